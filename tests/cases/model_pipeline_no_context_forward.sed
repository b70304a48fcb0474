# model: zgw_context_pipeline
# expect: stored sum differs from the XOR of the terms of the PDU
s/^  FAULT_NO_CONTEXT_FORWARD   : false;/  FAULT_NO_CONTEXT_FORWARD   : true;/
