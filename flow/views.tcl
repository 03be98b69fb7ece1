# Hand-off views of one routed revision: the abstract and netlists, one mode's constraints, or one corner's timing

# VIEWS_STEP is layout, a mode (func or shift) whose constraints it writes, or the
# corner (ss, tt or ff) whose SPEF and Liberty it writes. Each corner gets a session
# of its own, because with several corners loaded the timing model takes the slow
# clock-to-output for every view.
set step $::env(VIEWS_STEP)
if {$step ni {layout func shift ss tt ff}} {
  error "views.tcl: VIEWS_STEP must be layout, func, shift, ss, tt or ff, not '$step'"
}
foreach name {VIEWS_DIR VIEWS_DATABASE ASRC_REVISION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views.tcl: $name is not set"
  }
}

set timing_corners [expr {$step in {ss tt ff} ? $step : "ss"}]
source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set ::ASRC_REVISION $::env(ASRC_REVISION)
if {[info exists ::env(VIEWS_SDC)] && $::env(VIEWS_SDC) ne ""} {
  set sdc_file $::env(VIEWS_SDC)
}
set SIGNOFF_MODE func
file mkdir $views_dir

read_db $::env(VIEWS_DATABASE)
set_thread_count 4
source $platform/setRC.tcl
set ::clock_tree_built 1

if {$step eq "layout"} {
  # Netlists
  set physical_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_physical.v

  # The grid has its block pins on M9 only. The M8 straps of each supply join the pin
  # in the abstract, so that the top can connect on either layer. The database is
  # not saved.
  set block [ord::get_db_block]
  set strap_layer [[ord::get_db_tech] findLayer M8]
  foreach net_name {VDD VSS} {
    set pin [lindex [[$block findBTerm $net_name] getBPins] 0]
    if {"M8" in [lmap box [$pin getBoxes] {[$box getTechLayer] getName}]} continue
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] ne "STRIPE"} continue
        odb::dbBox_create $pin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {!$straps} {
      error "views.tcl: $net_name has no M8 strap"
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
} elseif {$step in {func shift}} {
  # One mode's constraints as read. The port budgets take their reference register
  # from the clock arrivals, so the timer first reads this revision's slow-corner SPEF.
  set SIGNOFF_MODE $step
  read_spef $views_dir/${design}_ss.spef
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/${design}_$step.sdc
} else {
  # Parasitics. The kit has one set of RC rules, so every corner's SPEF is the same
  # extraction; each session writes its own so that its model is timed on that file.
  set spef_file $views_dir/${design}_$step.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file

  # Timing model, from the functional constraints without the input drive
  set SDC_DRIVING_CELL 0
  read_constraints
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$step -cell_name $design $views_dir/${design}_$step.lib

  # Period and slacks that the model was written at
  set report [open $views_dir/${design}_$step.rpt w]
  puts $report [format "%-3s period %.1f  revision %s" $step [get_property [get_clocks clk] period] $::ASRC_REVISION]
  foreach side {max min} check {setup hold} {
    puts $report [format "%-3s %-5s wns %8.1f  tns %10.1f" $step $check [worst_slack -$side] [total_negative_slack -$side]]
  }
  close $report
}
