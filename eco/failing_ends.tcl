# Failing setup ends at SS, grouped by unit and cause, and the cells on their paths

# Unit of a path, from its start and end
proc path_unit {start end} {
  if {[string first / [get_full_name $start]] < 0 || [string first / [get_full_name $end]] < 0} {
    return ports
  }
  set start_cell [get_cells -of_objects $start]
  set start_name [get_full_name $start_cell]
  set end_name [get_full_name [get_cells -of_objects $end]]
  if {[string match fakeram* [get_property $start_cell ref_name]]} {
    return "SRAM read"
  }
  if {[string match fakeram* [get_property [get_cells -of_objects $end] ref_name]]} {
    return "SRAM input"
  }
  if {[string match {u_coef_gen.coef\[*} $start_name] && [string match {g_lane*} $end_name]} {
    return "coefficient broadcast"
  }
  if {[string match {u_coef_gen.*} $end_name]} {
    return "Horner stage"
  }
  if {[string match {u_tracker.*} $end_name]} {
    return "tracker adder"
  }
  if {[regexp {^g_lane\[\d\]\.u_lane\.(accumulator|product|lower_product|upper_product)\[} $end_name]} {
    return "lane accumulator and product"
  }
  return "other ([lindex [split $end_name .] 0])"
}

# Allowed drive strengths of each cell family, over the three thresholds
proc drive_value {drive} {
  regsub {f$} $drive {} drive
  regsub {^x} $drive {} drive
  return [string map {p .} [expr {[string index $drive 0] eq "p" ? "0$drive" : $drive}]]
}

proc family_drives {dont_use} {
  set largest [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $name -> family drive flavour]} continue
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} continue
      set value [drive_value $drive]
      if {![dict exists $largest $family] || $value > [dict get $largest $family]} {
        dict set largest $family $value
      }
    }
  }
  return $largest
}

# Writes PREFIX.rpt (ends by unit) and PREFIX_cells.rpt (cells on their paths)
proc report_failing_ends {prefix dont_use {scene ss}} {
  set largest [family_drives $dont_use]
  set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  set groups [dict create]
  set cells [dict create]
  set ends {}
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set unit [path_unit $start $end]

    # Wire share of the data path: the time from each driver to the next input pin
    set points [get_property $path points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    set wire 0.0
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $arrival - $previous}]
      }
      set previous $arrival
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        dict set cells [get_full_name $cell] [get_property $cell ref_name]
      }
    }
    set share [expr {$last > $first ? $wire / ($last - $first) : 0.0}]
    set cause [expr {$share > 0.3 ? "wire" : "logic"}]
    set hold [get_property [find_timing_paths -path_delay min -scenes ff -to $end] slack]

    dict update groups "$unit|$cause" group {
      if {![info exists group]} {
        set group [list 0 0.0 0.0 1e9]
      }
      lassign $group count worst total hold_worst
      set group [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}] [expr {min($hold_worst, $hold)}]]
    }
    lappend ends [format "%8.1f %8.1f %5.0f%%  %-30s %s -> %s" $slack $hold [expr {100 * $share}] $unit \
      [get_full_name $start] [get_full_name $end]]
  }

  set report [open $prefix.rpt w]
  puts $report [format "%d failing setup ends at %s" [llength $paths] $scene]
  puts $report [format "%-32s %-6s %6s %9s %10s %9s" unit cause ends "WNS ps" "TNS ps" "FF hold"]
  foreach key [lsort [dict keys $groups]] {
    lassign [split $key |] unit cause
    lassign [dict get $groups $key] count worst total hold_worst
    puts $report [format "%-32s %-6s %6d %9.1f %10.1f %9.1f" $unit $cause $count $worst $total $hold_worst]
  }
  puts $report "\n   slack  FF hold  wire  unit                           start -> end"
  puts $report [join $ends \n]
  close $report

  # Cells that a swap or a larger drive can still speed up, and those that are SLVT
  # at their largest allowed drive already
  set open_cells 0
  set limit_cells 0
  set macros 0
  set listing {}
  dict for {name master} $cells {
    if {[string match fakeram* $master]} {
      incr macros
      continue
    }
    if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master -> family drive flavour]} {
      lappend listing "other   $name $master"
      continue
    }
    set at_limit [expr {$flavour eq "SL" && [dict exists $largest $family]
                        && [drive_value $drive] >= [dict get $largest $family]}]
    if {$at_limit} {
      incr limit_cells
      lappend listing "limit   $name $master"
    } else {
      incr open_cells
      lappend listing "open    $name $master"
    }
  }
  set report [open ${prefix}_cells.rpt w]
  puts $report [format "%-48s %6d" "cells on failing paths" [dict size $cells]]
  puts $report [format "%-48s %6d" "can be sped up (swap or larger drive)" $open_cells]
  puts $report [format "%-48s %6d" "SLVT at their largest allowed drive" $limit_cells]
  puts $report [format "%-48s %6d" "SRAM macros" $macros]
  puts $report ""
  puts $report [join [lsort $listing] \n]
  close $report
}
