# Shift-mode SDC with a variable and without the budget of sw_in_ready
/^set_output_delay .*\[get_ports {sw_in_ready}\]$/d
/^current_design/a\
set outside 20.0
