# Placement: global placement, scan stitch, timing-driven placement, repair and legalization

source flow/settings.tcl

open_stage pdn
set_thread_count 4
set place_dir [stage_dir place]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}

# Pass-through stages next to their pins: the first along the west edge, the second
# along the east edge, so that the bus crosses the die between the two stages
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set stage_width [expr {round(8.0 * $dbu)}]

proc stage_fence {name pattern x_low x_high} {
  global block core
  set members [lmap inst [$block getInsts] {
    expr {[string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
  }]
  if {[llength $members] != 257} {
    error "the pass-through stage $pattern has [llength $members] flops, not 257"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low [$core yMin] $x_high [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

stage_fence pass_first u_pass_through.first* [$core xMin] [expr {[$core xMin] + $stage_width}]
stage_fence pass_second u_pass_through.second* [expr {[$core xMax] - $stage_width}] [$core xMax]

# First placement, to give the scan chains their order
set density 0.60
global_placement -density $density
source flow/scan_stitch.tcl

global_placement -timing_driven -density $density

# Ports get buffers of their own, so that their load and drive stay those of the budget
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $place_dir/check_placement.rpt

global_connect
check_supplies
check_constraints $place_dir/check_setup.rpt
save_stage place

# Timing at the slow corner, with OCV and uncertainty, on placed wires
estimate_parasitics -placement
report_checks -path_delay max -path_group clk -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $place_dir/setup_paths.rpt
report_checks -path_delay max -path_group clk -group_path_count 500 -format end -digits 1 > $place_dir/setup_ends.rpt
report_checks -path_delay max -from [get_ports rst_n] -group_path_count 5 -digits 1 > $place_dir/reset_paths.rpt
report_checks -path_delay min -path_group clk -group_path_count 10 -digits 1 > $place_dir/hold_paths.rpt
report_wns -digits 1 > $place_dir/timing.rpt
report_tns -digits 1 >> $place_dir/timing.rpt
report_wns -min -digits 1 >> $place_dir/timing.rpt
report_tns -min -digits 1 >> $place_dir/timing.rpt
report_design_area > $place_dir/area.rpt

# Cells by threshold flavour, taps aside
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
  incr cells
}
set report [open $place_dir/cells.rpt w]
puts $report "$cells standard cells"
dict for {flavour count} $flavours {
  puts $report [format "%-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/electrical.rpt

# Congestion from a trial global route of the placed design
global_route -allow_congestion -congestion_report_file $place_dir/congestion.rpt
