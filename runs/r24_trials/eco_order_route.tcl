# Trial: detailed route of the database that eco_order.tcl wrote, in a new process
read_db $::env(OUT_DIR)/eco.odb
set_routing_layers -signal met1-met5
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
puts "TRIAL antenna nets [check_antennas]"
