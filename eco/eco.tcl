# ECO round at 940 ps on the routed base database

set timing_corners {ss ff}
source flow/settings.tcl

set ::ASRC_REVISION eco
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "round1"}]
set eco_dir build/eco/$round
file mkdir $eco_dir

read_db $build_dir/final/$design.odb
set_thread_count 4
source $platform/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints $eco_dir/check_setup.rpt

# Parasitics of the routed base. The final stage extracted them from this database;
# sign-off's own files per corner can be given instead in ECO_PARASITICS.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  read_spef -corner ss $::env(ECO_PARASITICS)/SS.spef
  read_spef -corner ff $::env(ECO_PARASITICS)/FF.spef
} else {
  foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/final/$design.spef
  }
}
report_slacks $eco_dir/slack_before.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 > $eco_dir/setup_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 > $eco_dir/hold_before.rpt

# Every standard cell as the base has it, taps and fill aside
proc standard_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master] && ![string match FILLER* $master]}
}

set base_cells [dict create]
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair
# The clock tree, the logic and the pins are frozen, so setup is repaired by sizing,
# threshold swaps and buffers alone, with nothing changed on clock nets. Each repair
# runs only where an end misses, since the repair also pads ends that meet. Sign-off's
# hold at FF read 3.6 ps under the flow's on the base, hence the hold margin.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
global_route -start_incremental
repair_design

set setup_margin 0.0
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence "size,vt_swap,buffer" -skip_last_gasp
}
set hold_margin 5.0
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# Only new and resized cells are legalized: the others are locked while the
# placer runs
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Touched cells against the base
set added {}
set resized {}
set swapped {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    # A swap to another threshold keeps the cell's footprint and pins
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $now {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
      lappend swapped $inst
    } else {
      lappend resized $inst
    }
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $inst
  }
}
set removed [lmap name [dict keys $base_cells] {expr {[dict exists $present $name] ? [continue] : $name}}]

# Nets whose pins were added, changed or moved are routed again; a threshold swap
# leaves every pin where it was
set rerouted [dict create]
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

set base_count [dict size $base_cells]
set touched [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $swapped] + [llength $moved]}]
set report [open $eco_dir/touched.rpt w]
puts $report [format "%-28s %6d" "standard cells in the base" $base_count]
puts $report [format "%-28s %6d" "limit, 4%" [expr {int(0.04 * $base_count)}]]
puts $report [format "%-28s %6d" "added" [llength $added]]
puts $report [format "%-28s %6d" "removed" [llength $removed]]
puts $report [format "%-28s %6d" "resized" [llength $resized]]
puts $report [format "%-28s %6d" "threshold swapped" [llength $swapped]]
puts $report [format "%-28s %6d" "moved" [llength $moved]]
puts $report [format "%-28s %6d  %.2f%%" "touched" $touched [expr {100.0 * $touched / $base_count}]]
puts $report [format "%-28s %6d" "nets routed again" [dict size $rerouted]]
foreach {kind list} [list added $added resized $resized swapped $swapped moved $moved] {
  foreach inst $list {
    puts $report "$kind [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach name $removed {
  puts $report "removed $name"
}
close $report
puts "ECO $round: $touched of $base_count standard cells touched"

# Routing of the changed nets
if {[dict size $rerouted]} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco_dir/drc.rpt -verbose 1
}
check_antennas -report_file $eco_dir/antenna.rpt

# Fill and supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_supplies
check_placement -verbose -report_file_name $eco_dir/check_placement.rpt

# The database is written before extraction, which drops the router's patches
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/$design.spef
foreach corner $timing_corners {
  read_spef -corner $corner $eco_dir/$design.spef
}
report_slacks $eco_dir/slack.rpt
file delete $eco_dir/clock.rpt
foreach corner $timing_corners {
  report_clock_skew -setup -scenes $corner -digits 1 >> $eco_dir/clock.rpt
  report_clock_latency -scenes $corner -digits 1 >> $eco_dir/clock.rpt
}
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $eco_dir/setup_paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 500 -format end -digits 1 > $eco_dir/setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $eco_dir/hold_paths.rpt
report_checks -path_delay min -scenes ss -group_path_count 10 -format end -digits 1 >> $eco_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt
report_design_area > $eco_dir/area.rpt
report_flavours $eco_dir/cells.rpt
