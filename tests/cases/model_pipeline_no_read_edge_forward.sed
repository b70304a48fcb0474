# model: zgw_context_pipeline
# expect: stored sum differs from the XOR of the terms of the PDU
s/^  FAULT_NO_READ_EDGE_FORWARD : false;/  FAULT_NO_READ_EDGE_FORWARD : true;/
