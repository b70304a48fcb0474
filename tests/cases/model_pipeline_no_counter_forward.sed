# model: zgw_context_pipeline
# expect: receive counter read is not the newest value
s/^  FAULT_NO_COUNTER_FORWARD   : false;/  FAULT_NO_COUNTER_FORWARD   : true;/
