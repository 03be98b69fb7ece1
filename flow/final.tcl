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
