# model: zgw_context_pipeline
# expect: stored sum differs from the XOR of the terms of the PDU
s/^  FAULT_KEEP_MAPPING         : false;/  FAULT_KEEP_MAPPING         : true;/
