# Procedures of the 1.1 GHz grade's start analysis and rounds (sourced after
# flow/settings.tcl and eco/failing_ends.tcl)

# Cells of the clock network: every buffer, inverter and clock gate reached from the
# clk port through clock nets, up to the register and SRAM clock pins. These are the
# tree buffers, the clock gates and the SRAM feeds, which the rounds never change.
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set queue [list [[$block findBTerm clk] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set master_name [$master getName]
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $master_name]} continue
      dict set cells [$inst getName] $master_name
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  if {[dict size $cells] == 0} {
    error "no clock-network cell found from port clk"
  }
  return $cells
}

proc write_clock_cells {cells file} {
  set out [open $file w]
  foreach name [lsort [dict keys $cells]] {
    puts $out [list $name [dict get $cells $name]]
  }
  close $out
}

# Standard cells, taps and fill aside
proc standard_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master] && ![string match FILLER* $master]}
}

# The same cell in the SLVT flavour, or "" where there is none
proc slvt_master {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# Failing setup paths at SS, the worst one per end, below a margin in ps
proc failing_paths {{margin 0}} {
  find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin
}

# Cells on the given paths, with the number of paths through each
proc path_cell_counts {paths} {
  set counts [dict create]
  foreach path $paths {
    set on_path [dict create]
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set on_path [get_full_name $cell] 1
      }
    }
    foreach name [dict keys $on_path] {
      dict incr counts $name
    }
  }
  return $counts
}

# Cells that a threshold swap can still speed up: standard cells with an SLVT twin,
# outside the clock network and the cells the round may not use
proc swappable {name clock_cells dont_use} {
  if {[dict exists $clock_cells $name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![standard_cell $inst]} {
    return 0
  }
  set master_name [[$inst getMaster] getName]
  foreach pattern $dont_use {
    if {[string match $pattern $master_name]} {
      return 0
    }
  }
  expr {[slvt_master $master_name] ne ""}
}

# Hold slack at FF of every end below a bound, in ps, by end pin
proc hold_ends {bound} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 200000 -endpoint_path_count 1 \
                  -slack_max $bound] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# Kind of end at a pin: scan link (SI), functional data, SRAM pin, port or other
proc end_kind {pin_name} {
  if {[string first / $pin_name] < 0} {
    return port
  }
  set pin [get_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set lib_pin [get_property $pin lib_pin_name]
  if {[string match fakeram* $ref]} {
    return "SRAM pin"
  }
  if {[string match SDF* $ref] && $lib_pin eq "SI"} {
    return "scan link (SI)"
  }
  if {[string match ICG* $ref]} {
    return "clock gate enable"
  }
  if {$lib_pin in {D SE}} {
    return "functional data ($lib_pin)"
  }
  return "other ($ref/$lib_pin)"
}

# Unit of a cell name: the first level of its hierarchical name
proc unit_of {name} {
  if {[string first / $name] < 0 && [string first . $name] < 0} {
    return top
  }
  regsub {[./].*$} $name {} unit
  regsub {\\?\[.*$} $unit {} unit
  return $unit
}

# Threshold swaps on shared cells: every swappable cell on at least half as many
# failing paths as the most shared one goes to SLVT, timing is updated, and the
# bound halves, down to cells on two paths. Returns the number of cells swapped.
proc shared_swaps {clock_cells dont_use {margin 0}} {
  set block [ord::get_db_block]
  set counts [path_cell_counts [failing_paths $margin]]
  if {![dict size $counts]} {
    return 0
  }
  set most [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 1]
  set total 0
  for {set bound [expr {max(2, $most / 2)}]} {1} {set bound [expr {max(2, $bound / 2)}]} {
    set paths [failing_paths $margin]
    if {![llength $paths]} break
    set batch 0
    dict for {name count} [path_cell_counts $paths] {
      if {$count >= $bound && [swappable $name $clock_cells $dont_use]} {
        set inst [$block findInst $name]
        $inst swapMaster [slvt_master [[$inst getMaster] getName]]
        incr batch
      }
    }
    puts "shared swaps: $batch cells on $bound or more failing paths"
    incr total $batch
    if {$bound == 2} break
  }
  return $total
}

# Threshold swaps on whole paths: every swappable cell on the worst path of each end
# that still fails goes to SLVT, until none fails or none is left to swap
proc path_swaps {clock_cells dont_use {margin 0}} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set paths [failing_paths $margin]
    if {![llength $paths]} break
    set batch 0
    foreach name [dict keys [path_cell_counts $paths]] {
      if {[swappable $name $clock_cells $dont_use]} {
        set inst [$block findInst $name]
        $inst swapMaster [slvt_master [[$inst getMaster] getName]]
        incr batch
      }
    }
    puts "path swaps, pass $pass: $batch cells on [llength $paths] failing paths"
    if {!$batch} break
    incr total $batch
  }
  return $total
}
