# Final: fill, the final database, and timing on extracted parasitics

set timing_corners {ss ff}
source flow/settings.tcl

open_stage route
set_thread_count 8
set final_dir [stage_dir final]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# Threshold swaps of the clock tuning stage (flow/clock_tune.tcl)
set block [ord::get_db_block]
set tune_file $build_dir/tune/swaps.txt
set tune [open $tune_file]
set swapped 0
foreach line [split [read $tune] "\n"] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "$tune_file: no instance $name or cell $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $tune
puts "final: $swapped clock tree cells swapped as the tuning stage found"

# Fill every gap in the rows. The fillers carry only the rails, and each gap takes
# the flavour of its neighbours' implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_supplies
check_placement -verbose -report_file_name $final_dir/check_placement.rpt
save_stage final

# Timing on extracted parasitics. The database is written first, since extraction
# drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner $timing_corners {
  read_spef -corner $corner $final_dir/$design.spef
}
report_slacks $final_dir/slack.rpt

# The tuning swaps move SRAM clocks after the last hold repair, so FF hold is timed
# again here. The flow reads FF hold about 2 ps above sign-off, and 5 ps keeps sign-off
# clear of a miss.
set hold_floor 5.0
set ff_hold [worst_slack -min -corner ff]
if {$ff_hold < $hold_floor} {
  report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $final_dir/hold_missed.rpt
  error "FF hold [format %.1f $ff_hold] ps after the clock tuning swaps, below $hold_floor ps (see $final_dir/hold_missed.rpt)"
}

# Capture through the collars: the shadow flops' read paths through their muxes, their
# outgoing scan links and their write data keep the hold repair's 15 ps at FF, since the
# collar gates are aimed at their launching registers rather than at the macros' clocks
set collar_floor 15.0
set shadow_clocks {}
set shadow_data {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [string match *u_collar_gate* [[$driver getInst] getName]]} {
    lappend shadow_clocks [get_pins "[$inst getName]/CLK"]
    lappend shadow_data [get_pins "[$inst getName]/D"]
  }
}
if {![llength $shadow_clocks]} {
  error "no shadow flop behind a collar gate"
}
set collar_worst [dict create read {} scan_link {} write {}]
foreach path [find_timing_paths -path_delay min -corner ff -from $shadow_clocks -group_path_count 100000 \
                -endpoint_path_count 1] {
  set kind [expr {[get_property [get_property $path endpoint] lib_pin_name] eq "SI" ? "scan_link" : "read"}]
  set slack [get_property $path slack]
  if {[dict get $collar_worst $kind] eq "" || $slack < [lindex [dict get $collar_worst $kind] 0]} {
    dict set collar_worst $kind [list $slack [get_full_name [get_property $path endpoint]]]
  }
}
set path [lindex [find_timing_paths -path_delay min -corner ff -to $shadow_data] 0]
dict set collar_worst write [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
set collar_report [open $final_dir/collar_hold.rpt w]
puts $collar_report "FF hold through the collars, [llength $shadow_clocks] shadow flops, floor $collar_floor ps"
set collar_missed {}
dict for {kind worst} $collar_worst {
  if {$worst eq ""} {
    error "no FF hold path of kind $kind through the collars"
  }
  lassign $worst slack end
  puts $collar_report [format "%-10s %7.1f ps  %s" $kind $slack $end]
  if {$slack < $collar_floor} {
    lappend collar_missed $kind
  }
}
close $collar_report
if {[llength $collar_missed]} {
  error "FF hold through the collars below $collar_floor ps: $collar_missed (see $final_dir/collar_hold.rpt)"
}
check_grade_floors $final_dir/grade_floors.rpt
file delete $final_dir/clock.rpt
foreach corner $timing_corners {
  report_clock_skew -setup -scenes $corner -digits 1 >> $final_dir/clock.rpt
  report_clock_latency -scenes $corner -digits 1 >> $final_dir/clock.rpt
}
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $final_dir/setup_paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 500 -format end -digits 1 > $final_dir/setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $final_dir/hold_paths.rpt
report_checks -path_delay min -scenes ss -group_path_count 10 -format end -digits 1 >> $final_dir/hold_paths.rpt
report_clock_min_period -include_port_paths > $final_dir/min_period.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/electrical.rpt
report_design_area > $final_dir/area.rpt
report_flavours $final_dir/cells.rpt
