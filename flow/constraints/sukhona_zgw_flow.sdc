# ============================================================================
# sukhona_zgw_flow.sdc
# Functional constraints for the flow, test pins free
# ============================================================================

source $::env(CONSTRAINTS_DIR)/sukhona_zgw_func.sdc

# The flow times shift paths together with functional ones, so that hold
# repair also serves the chains. Sign-off holds both pins in each mode.
unset_case_analysis [get_ports {test_mode scan_en}]

# Both pins are static within a mode. A zero delay on core_clk lets repair
# see their fanout trees without a budget of their own.
set_input_delay {*}$core_edge -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {test_mode scan_en}]
