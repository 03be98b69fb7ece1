# Clock skew and insertion delay of a stage with a clock tree, at the slow corner

source flow/settings.tcl
set stage $::env(CLOCK_STAGE)
set report_file $::env(CLOCK_REPORT)

open_stage $stage
set_thread_count 4

# Timed over the built tree, with the port budgets read again from its mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# Routed stages are extracted, earlier ones estimated from placement
set clock_net [[ord::get_db_block] findNet clk]
if {[$clock_net getWire] ne "NULL"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc note {text} {
  global report_file
  set report [open $report_file a]
  puts $report $text
  close $report
}

file delete $report_file
note "stage $stage"
note "parasitics $parasitics"
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
note "clock nets $clock_nets"

note "section latency with derates"
report_clock_latency -digits 1 >> $report_file

# Skew between registers alone. A clock gate's clock pin sits a level above the
# registers it feeds, so its enable check would stand for the whole tree's skew.
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
set_disable_timing -from CLK -to SE [get_lib_cells */ICG*]
note "section skew with derates"
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file

# The timing budget counts skew apart from the on-chip variation
unset_timing_derate
note "section skew without derates"
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
note "section latency without derates"
report_clock_latency -digits 1 >> $report_file
