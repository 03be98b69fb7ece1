# Paths into and out of the SRAMs, by macro kind, at one revision's period
#
# SRAM_DATABASE names a final database (with its SPEF beside it), SRAM_REVISION the
# revision whose constraints time it (base, eco or grade), SRAM_SDC their file and
# SRAM_REPORT the report.

set timing_corners {ss ff}
source flow/settings.tcl

set ::ASRC_REVISION $::env(SRAM_REVISION)
set sdc_file $::env(SRAM_SDC)
set database $::env(SRAM_DATABASE)
set report_file $::env(SRAM_REPORT)

read_db $database
set_thread_count 4
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set spef_file [file rootname $database].spef
if {![file exists $spef_file]} {
  error "sram_paths.tcl: no SPEF beside $database"
}
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}

# Worst slack of a set of pins, with its start and end
proc worst {side scene args} {
  set paths [find_timing_paths -path_delay $side -scenes $scene {*}$args]
  if {![llength $paths]} {
    error "sram_paths.tcl: no path for $args"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# FF hold at an input pin, with and without the delay of the hold buffers on its path
proc pin_hold {pin} {
  set paths [find_timing_paths -path_delay min -scenes ff -to $pin]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set padding 0.0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$previous ne "" && $cell ne "" && [string match hold* [get_full_name $cell]]
        && [get_property [get_property $point pin] direction] eq "output"} {
      set padding [expr {$padding + $arrival - $previous}]
    }
    set previous $arrival
  }
  set slack [get_property $path slack]
  list $slack [expr {$slack - $padding}] $padding
}

set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend kinds [[$inst getMaster] getName] [$inst getName]
  }
}

set report [open $report_file w]
puts $report [format "Revision %s, period %.1f ps, flow extraction; setup at SS, hold at FF, slack in ps" \
  $::ASRC_REVISION [get_property [get_clocks clk] period]]
dict for {kind names} $kinds {
  set cells [get_cells $names]
  puts $report "\n$kind, [llength $names] macros"
  foreach {label patterns} {address addr_in* data wd_in* enables {we_in ce_in}} {
    set pins [get_pins [concat {*}[lmap name $names {lmap pattern $patterns {string cat $name/$pattern}}]]]
    lassign [worst max ss -to $pins] slack from to
    puts $report [format "  setup into %-8s %8.1f  %s -> %s" $label $slack $from $to]
  }
  lassign [worst max ss -from $cells] slack from to
  puts $report [format "  read path out       %8.1f  %s -> %s" $slack $from $to]

  set pins [get_pins [concat {*}[lmap name $names {list $name/addr_in* $name/wd_in* $name/we_in $name/ce_in}]]]
  set worst_after {}
  set worst_before {}
  set padded 0
  set short [dict create 0 0 10 0 20 0 30 0 40 0]
  foreach pin $pins {
    set hold [pin_hold $pin]
    if {![llength $hold]} continue
    lassign $hold after before padding
    if {$padding > 0} {
      incr padded
    }
    foreach gain [dict keys $short] {
      if {$before + $gain < 15.0} {
        dict incr short $gain
      }
    }
    if {![llength $worst_after] || $after < [lindex $worst_after 0]} {
      set worst_after [list $after [get_full_name $pin]]
    }
    if {![llength $worst_before] || $before < [lindex $worst_before 0]} {
      set worst_before [list $before [get_full_name $pin]]
    }
  }
  puts $report [format "  FF hold at inputs   %8.1f  %s" {*}$worst_after]
  puts $report [format "  without hold cells  %8.1f  %s  (%d of %d pins padded)" {*}$worst_before $padded [llength $pins]]
  puts $report "  pins under the 15 ps hold margin without hold cells, if the SRAM clock came earlier at FF by"
  dict for {gain count} $short {
    puts $report [format "    %2d ps  %4d pins" $gain $count]
  }
}

# Clock arrival of each SRAM against its registers, at SS
puts $report "\nClock arrival at SS, ps: SRAM, its registers' earliest, latest and mean, and the mean less the SRAM"
dict for {kind names} $kinds {
  foreach name [lsort $names] {
    lassign [partner_span $name] earliest latest partners mean
    set arrival [clock_arrival $name/clk]
    puts $report [format "  %-34s %7.1f  %7.1f %7.1f %7.1f  %+6.1f" $name $arrival $earliest $latest $mean \
      [expr {$mean - $arrival}]]
  }
}
close $report
