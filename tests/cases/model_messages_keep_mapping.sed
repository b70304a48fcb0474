# model: zgw_messages
# expect: segment start on a slot that is not open
s/^  FAULT_KEEP_MAPPING       : false;/  FAULT_KEEP_MAPPING       : true;/
