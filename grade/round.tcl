# Round of the 1.1 GHz grade at 909 ps on a copy of the previous round's routed database
#
# GRADE_ROUND names the round, whose edits are grade/ROUND.tcl, and GRADE_START the
# folder of the database it starts from: the 940 ps revision's last round for the
# first, the grade's previous round after that. ECO_BASE_CELLS lists the base's
# standard cells, for the running count against the 4% limit.

set timing_corners {ss ff}
source flow/settings.tcl
source eco/failing_ends.tcl
source grade/common.tcl

set ::ASRC_REVISION grade
set sdc_file build/grade/asrc_slice.sdc
set round $::env(GRADE_ROUND)
set start_dir $::env(GRADE_START)
set eco_dir $::env(GRADE_DIR)/$round
file mkdir $eco_dir

read_db $start_dir/$design.odb
set_thread_count 4
source $platform/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints $eco_dir/check_setup.rpt

# Parasitics of the start
foreach corner $timing_corners {
  read_spef -corner $corner $start_dir/$design.spef
}

# Cells of the repair: no clock cells, no flops, and none of the weak sizes
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set_dont_use $dont_use

report_slacks $eco_dir/slack_before.rpt
report_failing_ends $eco_dir/failing_ends_before $dont_use

# Standard cells as the round finds them, taps and fill aside
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![standard_cell $inst]} continue
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

proc write_cell_table {table file} {
  set out [open $file w]
  dict for {name cell} $table {
    puts $out [list $name {*}$cell]
  }
  close $out
}

proc read_cell_table {file} {
  set table [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  return $table
}

set start_cells [cell_table]
write_cell_table $start_cells $eco_dir/start_cells.txt

# The clock network stays as built: its cells are locked in legalization, and a
# round that changes one stops
set clock_cells [clock_network_cells]
write_clock_cells $clock_cells $eco_dir/clock_cells.txt

# Edits
# The round's own script repairs within an incremental global route. The clock tree,
# the logic and the pins are frozen, so setup is repaired by threshold swaps, sizing
# and buffers alone, with nothing changed on clock nets.
foreach name [dict keys $clock_cells] {
  [$block findInst $name] setDoNotTouch 1
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
source grade/$round.tcl

# Only new and resized cells are legalized: the others are locked while the placer
# runs
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $clock_cells $name] || [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Touched cells, against an earlier table
proc compare_cells {before after} {
  set kinds [dict create added {} removed {} resized {} swapped {} moved {}]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict lappend kinds added $name
      continue
    }
    lassign [dict get $before $name] master x y orient
    lassign $cell now now_x now_y now_orient
    if {$now ne $master} {
      # A swap to another threshold keeps the cell's footprint and pins
      if {[regsub {_ASAP7_75t_(L|R|SL)$} $now {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
        dict lappend kinds swapped $name
      } else {
        dict lappend kinds resized $name
      }
    } elseif {$now_x != $x || $now_y != $y || $now_orient ne $orient} {
      dict lappend kinds moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      dict lappend kinds removed $name
    }
  }
  return $kinds
}

set end_cells [cell_table]
set this_round [compare_cells $start_cells $end_cells]
set base_cells [read_cell_table $::env(ECO_BASE_CELLS)]
set running [compare_cells $base_cells $end_cells]

# Nets whose pins were added, changed or moved in this round are routed again; a
# threshold swap leaves every pin where it was
set rerouted [dict create]
foreach kind {added resized moved} {
  foreach name [dict get $this_round $kind] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# Touched counts of the round and of all rounds so far, each cell once
proc touched {kinds} {
  set total 0
  foreach kind {added removed resized swapped moved} {
    incr total [llength [dict get $kinds $kind]]
  }
  return $total
}

set base_count [dict size $base_cells]
set limit [expr {int(0.04 * $base_count)}]

# A clock-network cell that changed in any way, against the base, rejects the round
set clock_changed {}
foreach kind {removed resized swapped moved} {
  foreach name [dict get $running $kind] {
    if {[dict exists $clock_cells $name]} {
      lappend clock_changed "$kind $name"
    }
  }
}
if {[llength $clock_changed]} {
  error "ECO $round: clock-network cells changed, round rejected: [join $clock_changed {, }]"
}

set hold_cells 0
foreach name [dict get $running added] {
  if {[string match hold* $name] || [regexp {^HB[1-4]xp67_} [lindex [dict get $end_cells $name] 0]]} {
    incr hold_cells
  }
}

set report [open $eco_dir/touched.rpt w]
puts $report [format "%-28s %6d" "standard cells in the base" $base_count]
puts $report [format "%-28s %6d" "limit, 4%" [expr {int(0.04 * $base_count)}]]
puts $report [format "%-28s %8s %8s" "" "round" "running"]
foreach kind {added removed resized swapped moved} label {added removed resized "threshold swapped" moved} {
  puts $report [format "%-28s %8d %8d" $label [llength [dict get $this_round $kind]] [llength [dict get $running $kind]]]
}
puts $report [format "%-28s %8d %8d  %.2f%% of the base" touched [touched $this_round] [touched $running] \
  [expr {100.0 * [touched $running] / $base_count}]]
puts $report [format "%-28s %8d %8s" "of them hold buffers (added)" $hold_cells ""]
puts $report [format "%-28s %8d" "nets routed again" [dict size $rerouted]]
puts $report [format "%-28s %8d" "clock-network cells changed" 0]
foreach kind {added removed resized swapped moved} {
  foreach name [dict get $running $kind] {
    set master [expr {[dict exists $end_cells $name] ? [lindex [dict get $end_cells $name] 0] : "-"}]
    puts $report "$kind $name $master"
  }
}
close $report
puts "ECO $round: [touched $this_round] cells touched, [touched $running] of $base_count since the base"

# A round past the limit stops before it writes its database
if {[touched $running] > $limit} {
  error "ECO $round: [touched $running] cells touched since the base, over the limit of $limit; no database written"
}

# Routing of the changed nets. The incremental session also takes the wires off nets
# whose pins changed and changed back within the repair (seen: 12 nets in a round of
# two threshold swaps), so every signal net left without wires is routed too.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unwired
  }
}
puts "ECO $round: [dict size $rerouted] nets of touched cells and $unwired nets without wires to route"
if {[dict size $rerouted] || $unwired} {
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
write_cell_table $end_cells $eco_dir/cells.txt

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/$design.spef
foreach corner $timing_corners {
  read_spef -corner $corner $eco_dir/$design.spef
}
report_slacks $eco_dir/slack.rpt
report_failing_ends $eco_dir/failing_ends $dont_use
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $eco_dir/setup_paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 500 -format end -digits 1 > $eco_dir/setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $eco_dir/hold_paths.rpt
report_checks -path_delay min -scenes ss -group_path_count 10 -format end -digits 1 >> $eco_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt
report_design_area > $eco_dir/area.rpt
report_flavours $eco_dir/cells.rpt
