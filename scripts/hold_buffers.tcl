# Hold buffers of a routed layout, by the kind of end that each chain pads and by unit

set_thread_count 4
set timing_corners ff
source flow/settings.tcl
source grade/common.tcl

set database $::env(HOLD_DATABASE)
set parasitics $::env(HOLD_SPEF)
set report_file $::env(HOLD_REPORT)
set table_file $::env(HOLD_TABLE)
set ends_file [expr {[info exists ::env(HOLD_ENDS)] ? $::env(HOLD_ENDS) : ""}]

read_db $database
source $platform/setRC.tcl
set block [ord::get_db_block]

# Hold does not depend on the period, so every revision is timed with the flow's
# constraints at the base's 980 ps
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $parasitics

# Clock gate above each register and SRAM, or "free" for the ungated tree
set sink_gates [dict create]
set queue [list [list [[$block findBTerm clk] getNet] free]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net gate
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master_name]} {
      set below [expr {[string match ICG* $master_name] ? [$inst getName] : $gate}]
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $below]
        }
      }
    } else {
      dict set sink_gates [string map {\\ {}} [$inst getName]] $gate
    }
  }
}

# Hold buffers, and the heads of their chains: those that no other hold buffer drives
set hold_buffers 0
set heads {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(HB[1-4]xp67|BUFx)} $master_name]} {
    error "hold_buffers.tcl: [$inst getName] is a $master_name, not a buffer"
  }
  incr hold_buffers
  set head 1
  foreach in [$inst getITerms] {
    if {[$in getIoType] ne "INPUT" || [$in getNet] eq "NULL"} continue
    foreach driver [[$in getNet] getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [string match hold* [[$driver getInst] getName]]} {
        set head 0
      }
    }
  }
  if {$head} {
    lappend heads $inst
  }
}
if {!$hold_buffers} {
  error "hold_buffers.tcl: no hold buffer (instance named hold*) in $database"
}

proc is_end {load} {
  set master [[$load getInst] getMaster]
  expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

proc end_slack {end} {
  if {[string first / $end] < 0} {
    return [get_property [get_ports $end] slack_min]
  }
  return [get_property [get_pins $end] slack_min]
}

# Kind of end as the table names it. Data into the pass-through's first stage is kept
# apart, since the limits' minimum input delay at its pins sets that padding.
proc table_kind {end} {
  if {$end eq "unconstrained"} {
    return unconstrained
  }
  switch -glob -- [end_kind $end] {
    "scan link*" {return scan_link}
    "SRAM pin" {return sram_pin}
    port {return port_output}
  }
  if {[regexp {^u_pass_through\.first_} $end]} {
    return pass_through
  }
  return functional
}

# Walk each chain from its head, collecting its buffers' loads. A load on logic rather
# than on an end stands for the end of the worst FF hold path through the buffer. A chain
# that pads several ends counts whole with the end of least hold slack, which needs the
# padding most. An end without a hold check leaves its chain unconstrained.
set kinds [dict create]
set units [dict create]
set pins [dict create]
set shared_chains 0
set shared_buffers 0
set mixed {}
set unconstrained {}
set scan_pairs [dict create same 0 different 0]
set traced {}

# Clock gate of the cell that owns a pin, and the FF clock arrival at its clock pin
proc owner_clock {pin_name} {
  global sink_gates
  set cell [string map {\\ {}} [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
  set gate [expr {[dict exists $sink_gates $cell] ? [dict get $sink_gates $cell] : "none"}]
  set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects [get_pins $pin_name]]]/CLK"]
  if {![llength $clock_pin]} {
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects [get_pins $pin_name]]]/clk"]
  }
  set arrival [expr {[llength $clock_pin] ? [get_property $clock_pin arrival_min_rise] : "none"}]
  list $cell $gate $arrival
}

# Worst FF hold path into a chain's end: launch and capture cells, their gates and
# clock arrivals, and the slack with the padding in place
proc trace_end {head members kind unit end} {
  if {[string first / $end] < 0} {
    return [list $head $members $kind $unit $end port none none none none none none none]
  }
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0]
  set start [get_full_name [get_property $path startpoint]]
  if {[string first / $start] < 0} {
    set launch [list $start port none]
  } else {
    set launch [owner_clock $start]
  }
  set capture [owner_clock $end]
  list $head $members $kind $unit $end {*}$launch {*}$capture [get_property $path slack]
}
foreach head $heads {
  set members 0
  set queue [list $head]
  set ends {}
  while {[llength $queue]} {
    set here [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr members
    foreach out [$here getITerms] {
      if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
      set net [$out getNet]
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set load_inst [$load getInst]
        if {[string match hold* [$load_inst getName]]} {
          lappend queue $load_inst
        } elseif {[is_end $load]} {
          lappend ends "[$load_inst getName]/[[$load getMTerm] getName]"
        } else {
          set through [find_timing_paths -path_delay min \
            -through [get_pins "[$here getName]/[[$out getMTerm] getName]"]]
          if {[llength $through]} {
            lappend ends [get_full_name [get_property [lindex $through 0] endpoint]]
          } else {
            lappend ends unconstrained
          }
        }
      }
      foreach bterm [$net getBTerms] {
        lappend ends [$bterm getName]
      }
    }
  }

  set ends [lsort -unique $ends]
  set end unconstrained
  set worst ""
  foreach candidate $ends {
    if {$candidate eq "unconstrained"} continue
    set slack [end_slack $candidate]
    if {![string is double -strict $slack] || $slack > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end $candidate
    }
  }
  if {[llength $ends] > 1} {
    incr shared_chains
    incr shared_buffers $members
    set chain_kinds [lsort -unique [lmap candidate $ends {table_kind $candidate}]]
    if {[llength $chain_kinds] > 1} {
      lappend mixed [list [$head getName] $members [table_kind $end] $chain_kinds]
    }
  }

  set kind [table_kind $end]
  set unit [unit_of $end]
  if {$kind eq "port_output"} {
    set unit port
  } elseif {$kind eq "unconstrained"} {
    set unit none
  }
  dict incr kinds $kind $members
  if {$ends_file ne "" && $kind ni {unconstrained port_output}} {
    lappend traced [trace_end [$head getName] $members $kind $unit $end]
  }
  dict incr units "$kind|$unit" $members
  if {$kind eq "unconstrained"} {
    lappend unconstrained [list [$head getName] $members $ends]
  } else {
    dict incr pins [end_kind $end] $members
  }

  # Launch and capture flops of a scan link behind the same clock gate, or not
  if {$kind eq "scan_link"} {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0]
    set launch [string map {\\ {}} [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
    set capture [string map {\\ {}} [get_full_name [get_cells -of_objects [get_pins $end]]]]
    set same [expr {[dict exists $sink_gates $launch] && [dict exists $sink_gates $capture]
                    && [dict get $sink_gates $launch] eq [dict get $sink_gates $capture]}]
    dict incr scan_pairs [expr {$same ? "same" : "different"}] $members
  }
}

if {$ends_file ne ""} {
  set ends_out [open $ends_file w]
  puts $ends_out "head,buffers,kind,unit,end,launch,launch_gate,launch_clock_ps,capture,capture_gate,capture_clock_ps,slack_ps"
  foreach row $traced {
    puts $ends_out [join $row ,]
  }
  close $ends_out
}

# Table
set kind_order {scan_link sram_pin pass_through functional port_output unconstrained}
set table [open $table_file w]
puts $table "kind,unit,buffers"
foreach kind $kind_order {
  set rows [dict filter $units key "$kind|*"]
  if {![dict size $rows]} {
    puts $table "$kind,none,0"
  }
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $rows] {
    puts $table "[string map {| ,} $key],$count"
  }
}
close $table

# Report
set report [open $report_file w]
puts $report "Hold buffers of $database"
puts $report "$hold_buffers hold buffers in [llength $heads] chains, each chain counted with the end it pads"
puts $report "$shared_chains chains ($shared_buffers buffers) pad several ends and count with the end of least hold slack at FF"
puts $report "\nkind of end          buffers"
foreach kind $kind_order {
  puts $report [format "%-20s %7d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
puts $report [format "%-20s %7d" total $hold_buffers]

puts $report "\nScan-link buffers whose launch and capture flops are behind"
puts $report [format "  the same clock gate (or both ungated)  %6d" [dict get $scan_pairs same]]
puts $report [format "  different gates, or gated and ungated  %6d" [dict get $scan_pairs different]]

puts $report "\nend pin                              buffers"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $pins] {
  puts $report [format "%-36s %7d" $name $count]
}

puts $report "\nkind of end          unit                     buffers"
foreach kind $kind_order {
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing [dict filter $units key "$kind|*"]] {
    puts $report [format "%-20s %-24s %7d" $kind [lindex [split $key |] 1] $count]
  }
}

puts $report "\nChains that pad ends of several kinds: [llength $mixed]"
foreach chain $mixed {
  lassign $chain name members kind chain_kinds
  puts $report [format "  %-16s %3d buffers  counted as %-14s pads %s" $name $members $kind [join $chain_kinds ", "]]
}

puts $report "\nUnconstrained chains: [llength $unconstrained]"
foreach chain $unconstrained {
  lassign $chain name members chain_ends
  puts $report [format "  %-16s %3d buffers  pads %s" $name $members [join [lrange $chain_ends 0 2] ", "]]
}
close $report
puts "hold buffers: $hold_buffers, report $report_file, table $table_file"
