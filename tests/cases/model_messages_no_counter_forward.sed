# model: zgw_messages
# expect: replay accepted
s/^  FAULT_NO_COUNTER_FORWARD : false;/  FAULT_NO_COUNTER_FORWARD : true;/
