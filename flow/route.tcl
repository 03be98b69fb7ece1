# Routing: global route, repair on the global routes, detailed route

set timing_corners {ss ff}
source flow/settings.tcl

open_stage cts
set_thread_count 8
set route_dir [stage_dir route]
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG* CKINVDC*}

# Signals on M2 to M7, clock trunks on M4 and up; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $route_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slacks $route_dir/slack_global_route.rpt

# Repair on the global routes, with the setup and hold margins of the tree stage. The
# nets that the repair and legalization change are routed again at the end of the
# incremental session.
global_route -start_incremental
repair_design
set setup_margin 5
with_gate_port_room $setup_margin {
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
  }
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
}
repair_hold 15 $route_stream_hold_room
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slacks $route_dir/slack_repaired.rpt
save_stage grt

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $route_dir/drc.rpt -verbose 1
check_antennas -report_file $route_dir/antenna.rpt

global_connect
check_supplies
save_stage route

estimate_parasitics -global_routing
report_slacks $route_dir/slack.rpt
report_design_area > $route_dir/area.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
check_grade_floors $route_dir/grade_floors.rpt
report_flavours $route_dir/cells.rpt
