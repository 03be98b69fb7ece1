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
# registers it feeds, so its enable check would stand for the whole tree's skew, and
# the SRAMs are clocked early by plan, which the SRAM section gives apart.
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
set_disable_timing -from CLK -to SE [get_lib_cells */ICG*]
set sram_arcs {}
foreach sram_cell [get_lib_cells */fakeram*] {
  foreach lib_pin [get_lib_pins -of_objects $sram_cell] {
    set pin_name [get_property $lib_pin name]
    if {$pin_name ne "clk"} {
      lappend sram_arcs [list $sram_cell $pin_name]
      set_disable_timing -from clk -to $pin_name $sram_cell
    }
  }
}
note "section skew with derates"
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file

# The timing budget counts skew apart from the on-chip variation
unset_timing_derate
note "section skew without derates"
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
foreach arc $sram_arcs {
  lassign $arc sram_cell pin_name
  unset_disable_timing -from clk -to $pin_name $sram_cell
}
note "section latency without derates"
report_clock_latency -digits 1 >> $report_file

# Each SRAM's clock against the mean of the registers that it exchanges data with
note "section sram arrivals"
note "macro, registers' mean, planned offset, aim, arrival, measured offset, ps at SS without derates"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lassign [partner_span $name] earliest latest partners mean
  set offset [sram_clock_offset $name]
  set arrival [clock_arrival $name/clk]
  note [format "sram %s %.1f %.1f %.1f %.1f %.1f" [string map {\\ {}} $name] $mean $offset [expr {$mean - $offset}] \
    $arrival [expr {$mean - $arrival}]]
}
