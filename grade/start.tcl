# The 1.1 GHz grade's start: the 940 ps revision's last round, timed at 909 ps on its
# own extraction, before any edit
#
# GRADE_START names the folder of the database (the 940 ps revision's last round),
# GRADE_OUT the folder of the reports. Writes no database. The reports:
#   slack.rpt              worst and total slack by corner
#   failing_ends.rpt       failing setup ends by unit and cause (failing_ends_cells.rpt)
#   shared_cells.rpt       cells by the number of failing paths through them
#   ports.rpt              the port-started gate enables and the pass-through's segments
#   hold_worst.rpt         the worst FF hold path
#   hold_buffers.rpt       the base's hold buffers by the kind of end they pad and unit
#   estimate.rpt           the swap plans: touched count, ends left short, hold at risk
#   clock_cells.txt        the clock network's cells, which no round may change

set timing_corners {ss ff}
source flow/settings.tcl
source eco/failing_ends.tcl
source grade/common.tcl

set ::ASRC_REVISION grade
set sdc_file build/grade/asrc_slice.sdc
set start_dir $::env(GRADE_START)
set out_dir $::env(GRADE_OUT)
file mkdir $out_dir

read_db $start_dir/$design.odb
set_thread_count 4
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $start_dir/$design.spef
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set_dont_use $dont_use

report_slacks $out_dir/slack.rpt
report_failing_ends $out_dir/failing_ends $dont_use

set clock_cells [clock_network_cells]
write_clock_cells $clock_cells $out_dir/clock_cells.txt
puts "grade start: [dict size $clock_cells] clock-network cells"

# Cells shared by the failing paths
set paths [failing_paths]
set counts [path_cell_counts $paths]
set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
set report [open $out_dir/shared_cells.rpt w]
puts $report "[llength $paths] failing setup ends at SS, [dict size $counts] cells on their worst paths"
puts $report "\npaths through a cell   cells   of them swappable (not SLVT, not clock network)"
foreach {low high} {1 1 2 3 4 7 8 15 16 31 32 63 64 100000} {
  set in_band 0
  set open_band 0
  dict for {name count} $counts {
    if {$count >= $low && $count <= $high} {
      incr in_band
      if {[swappable $name $clock_cells $dont_use]} {
        incr open_band
      }
    }
  }
  puts $report [format "%6d to %-6s        %6d   %6d" $low [expr {$high == 100000 ? "more" : $high}] $in_band $open_band]
}
puts $report "\nThe 60 most shared cells"
foreach {name count} [lrange $ranked 0 119] {
  # A port on the paths counts under an empty name; timing names a cell without the
  # database's escapes of its brackets
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "grade start: no cell $name in the database"
  }
  set master [[$inst getMaster] getName]
  puts $report [format "%6d  %-24s %s" $count $master $name]
}
close $report

# Port-started gate enables and the pass-through's three segments
proc worst_of {label args} {
  set paths [find_timing_paths -path_delay max -scenes ss {*}$args]
  if {![llength $paths]} {
    error "grade start: no path for $label"
  }
  set path [lindex $paths 0]
  format "%-52s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set report [open $out_dir/ports.rpt w]
puts $report "Setup slack at SS, 909 ps, flow extraction"
puts $report [worst_of "in_valid to the clock gates' enables" -from [get_ports in_valid] -to $gate_enables]
puts $report [worst_of "out_ready to the clock gates' enables" -from [get_ports out_ready] -to $gate_enables]
puts $report [worst_of "pass-through: pins to the first stage" -from [get_ports pass_in_*] \
  -to [get_cells u_pass_through.first_*]]
puts $report [worst_of "pass-through: first to second stage" -from [get_cells u_pass_through.first_*] \
  -to [get_cells u_pass_through.second_*]]
puts $report [worst_of "pass-through: second stage to pins" -from [get_cells u_pass_through.second_*] \
  -to [get_ports pass_out_*]]
close $report
report_checks -path_delay max -scenes ss -from [get_ports in_valid] -to $gate_enables \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/port_in_valid.rpt
report_checks -path_delay max -scenes ss -from [get_ports out_ready] -to $gate_enables \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/port_out_ready.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out_dir/hold_worst.rpt

# The base's hold buffers, by the end that each chain pads. A chain starts at a hold
# buffer that no other hold buffer drives; where it ends on logic rather than on an
# end, the end is that of the worst FF hold path through its last buffer.
proc gate_of_sinks {} {
  set block [ord::get_db_block]
  set gates [dict create]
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
        dict set gates [string map {\\ {}} [$inst getName]] $gate
      }
    }
  }
  return $gates
}
set sink_gates [gate_of_sinks]

proc is_end {load} {
  set inst [$load getInst]
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

set chains 0
set hold_buffers 0
set kinds [dict create]
set units [dict create]
set scan_pairs [dict create same 0 different 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_buffers
  set head 1
  foreach in [$inst getITerms] {
    if {[$in getIoType] eq "INPUT" && [$in getNet] ne "NULL"} {
      foreach driver [[$in getNet] getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && [string match hold* [[$driver getInst] getName]]} {
          set head 0
        }
      }
    }
  }
  if {!$head} continue
  incr chains
  # Walk the chain, counting its buffers and collecting its loads
  set members 0
  set queue [list $inst]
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
          set through [find_timing_paths -path_delay min -scenes ff \
            -through [get_pins "[$here getName]/[[$out getMTerm] getName]"]]
          if {[llength $through]} {
            lappend ends [get_full_name [get_property [lindex $through 0] endpoint]]
          } else {
            lappend ends "unconstrained"
          }
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend ends [[lindex [$net getBTerms] 0] getName]
      }
    }
  }
  set ends [lsort -unique $ends]
  set end [lindex $ends 0]
  set kind [expr {$end eq "unconstrained" ? "unconstrained" : [end_kind $end]}]
  set unit [expr {$kind eq "port" ? "port" : [unit_of $end]}]
  if {[llength $ends] > 1} {
    set kind "$kind, and others"
  }
  dict incr kinds $kind $members
  dict incr units "$kind|$unit" $members
  # A scan link's launch and capture flops behind the same clock gate, or not
  if {$kind eq "scan link (SI)"} {
    set path [lindex [find_timing_paths -path_delay min -scenes ff -to [get_pins $end]] 0]
    set launch [string map {\\ {}} [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
    set capture [string map {\\ {}} [get_full_name [get_cells -of_objects [get_pins $end]]]]
    set same [expr {[dict exists $sink_gates $launch] && [dict exists $sink_gates $capture]
                    && [dict get $sink_gates $launch] eq [dict get $sink_gates $capture]}]
    dict incr scan_pairs [expr {$same ? "same" : "different"}] $members
  }
}
set report [open $out_dir/hold_buffers.rpt w]
puts $report "$hold_buffers hold buffers in the base, in $chains chains, counted by the end that each chain pads"
puts $report "\nkind of end                          buffers"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts $report [format "%-36s %7d" $kind $count]
}
puts $report "\nScan-link buffers whose launch and capture flops hang behind"
puts $report [format "  the same clock gate (or both ungated)  %6d" [dict get $scan_pairs same]]
puts $report [format "  different gates or gated and ungated   %6d" [dict get $scan_pairs different]]
puts $report "\nkind of end                          unit                   buffers"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  lassign [split $key |] kind unit
  puts $report [format "%-36s %-22s %7d" $kind $unit $count]
}
close $report

# Plan A, the bound: every swappable cell of every failing path to SLVT, again on the
# new worst paths until none is left to swap. The ends it leaves short are out of a
# swap's reach; the FF hold ends that it takes below zero are those whose slack is
# smaller than the speed-up of the swaps.
set start_wns [worst_slack -max -corner ss]
set masters_start [dict create]
foreach inst [$block getInsts] {
  dict set masters_start [$inst getName] [[$inst getMaster] getName]
}
set hold_before [hold_ends 0.080]
set swapped {}
dict for {name count} $counts {
  if {[swappable $name $clock_cells $dont_use]} {
    set inst [$block findInst $name]
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster [slvt_master [[$inst getMaster] getName]]
  }
}
set more_a [path_swaps $clock_cells $dont_use]
set left_a [failing_paths]
set hold_a [hold_ends 0.005]

proc hold_risk {before after} {
  set risk {}
  dict for {pin slack} $after {
    if {$slack < 0 && (![dict exists $before $pin] || [dict get $before $pin] >= 0)} {
      lappend risk $pin
    }
  }
  return $risk
}
set risk_a [hold_risk $hold_before $hold_a]

set report [open $out_dir/estimate.rpt w]
puts $report "Base at 909 ps (flow extraction): [llength $paths] failing setup ends at SS, WNS [format %.1f $start_wns] ps"
puts $report "Hold ends at FF below 0 ps before any edit: [dict size [dict filter $hold_before script {pin slack} {expr {$slack < 0}}]]"
puts $report ""
puts $report "Plan A, every swappable cell of every failing path to SLVT"
puts $report "  cells swapped                  [llength $swapped] on the start's worst paths, $more_a more on the new worst paths"
puts $report "  setup ends still failing       [llength $left_a], WNS [format %.1f [worst_slack -max -corner ss]] ps"
puts $report "  FF hold ends taken below 0     [llength $risk_a]"
puts $report "  FF hold ends below the rounds' 5 ps margin  [dict size [dict filter $hold_a script {pin slack} {expr {$slack < 0.005}}]]"
# An end that held more than 80 ps of hold before the swaps is not in the list of before
foreach pin $risk_a {
  set before [expr {[dict exists $hold_before $pin] ? [format %8.1f [dict get $hold_before $pin]] : "   >80.0"}]
  puts $report [format "    %s -> %8.1f ps  %-22s %s" $before [dict get $hold_a $pin] [end_kind $pin] $pin]
}
puts $report "  ends out of a swap's reach (still failing with every cell of their path SLVT):"
foreach path $left_a {
  puts $report [format "    %8.1f ps  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
flush $report

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_start $name] && [dict get $masters_start $name] ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster [dict get $masters_start $name]]
  }
}

# Plan B, the round's: shared cells first, then the repair's own threshold swaps for
# the ends still short, then whole paths for those it leaves
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set shared_b [shared_swaps $clock_cells $dont_use]
set left_shared [llength [failing_paths]]
repair_timing -setup -setup_margin 0 -sequence vt_swap -few_cells -skip_last_gasp
set path_b [path_swaps $clock_cells $dont_use]
set left_b [failing_paths]
set hold_b [hold_ends 0.0]
set risk_b [hold_risk $hold_before $hold_b]
set changed 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts $report ""
puts $report "Plan B, shared cells first, then the repair's threshold swaps per path, then whole paths"
puts $report "  cells swapped on shared paths   $shared_b, leaving [format %d $left_shared] failing ends"
puts $report "  cells swapped on whole paths    $path_b"
puts $report "  cells swapped in all            $changed (cells added: $added)"
puts $report "  setup ends still failing        [llength $left_b], WNS [format %.1f [worst_slack -max -corner ss]] ps"
puts $report "  FF hold ends taken below 0      [llength $risk_b]"
set hold_b5 [hold_ends 0.005]
puts $report "  FF hold ends below the rounds' 5 ps margin   [dict size $hold_b5] (before any edit: [dict size [dict filter $hold_before script {pin slack} {expr {$slack < 0.005}}]])"
foreach pin $risk_b {
  set before [expr {[dict exists $hold_before $pin] ? [format %8.1f [dict get $hold_before $pin]] : "   >80.0"}]
  puts $report [format "    %s -> %8.1f ps  %-22s %s" $before [dict get $hold_b $pin] \
    [end_kind $pin] $pin]
}
close $report
puts "grade start: reports in $out_dir"
