# Clock tuning on the routed layout: threshold swaps in the trees behind the clock gates

source flow/settings.tcl

open_stage route
set_thread_count 8
set tune_dir [stage_dir tune]
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The tree builder balances the branches behind the gates from placed wires. From
# there to extraction they shift by 7 to 17 ps, the configuration banks least and the
# lanes and packer most, which left 31.4 ps between registers against the timing
# budget's 30. Each gate whose registers' mean arrival stands more than 3 ps from the
# mean of all registers has its gate and then the buffers behind it swapped to the
# next faster or slower threshold, cell by cell while that brings it nearer. A swap
# keeps the cell's footprint and pins, so the routing stands.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Registers and tree cells behind one gate
proc gate_branch {gate} {
  set registers {}
  set cells [list $gate]
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend registers "[$load getName]/CLK"
      } elseif {[string match BUF* $master]} {
        lappend cells $load
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return [list $registers $cells]
}

set db [ord::get_db]
proc flavoured {master flavour} {
  global db
  set name [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour"]
  foreach library [$db getLibs] {
    set found [$library findMaster $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

set registers {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend registers "[$inst getName]/CLK"
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  }
}
set register_mean [mean_arrival $registers]

set faster {R L L SL}
set slower {SL L L R}
set swaps [open $tune_dir/swaps.txt w]
set report [open $tune_dir/tune.rpt w]
puts $report [format "mean arrival of all %d registers %.1f ps at SS, extracted" [llength $registers] $register_mean]
# A collar's shadow flops capture the write data, address and enables of their macro,
# so their gate is aimed at the mean of the registers that launch that data rather
# than at the mean of all registers. Hold at their D pins then rests on the data path
# alone, as it does for the macro's own inputs. The aim stays within 4 ps of the mean
# of all registers, the leaf buffers' tolerance below: the history writers stand up to
# 11 ps late, and a lane collar aimed at them took the register skew to 32.1 ps
# against the budget's 30 (run route-2).
proc launch_mean {pins} {
  set data_pins [lmap pin $pins {regsub {/CLK$} $pin /D}]
  set launch {}
  foreach cell [get_fanin -to [get_pins $data_pins] -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[string match SDFH* [get_property $cell ref_name]] && "$name/CLK" ni $pins} {
      lappend launch "$name/CLK"
    }
  }
  if {![llength $launch]} {
    error "clock_tune.tcl: no register launches the data of [lindex $pins 0]"
  }
  list [mean_arrival $launch] [llength $launch]
}

set branch_aims [dict create]
foreach gate $gates {
  lassign [gate_branch $gate] pins cells
  if {![llength $pins]} continue
  set aim $register_mean
  if {[string match *u_collar_gate* [$gate getName]]} {
    lassign [launch_mean $pins] launch launchers
    set aim [expr {min(max($launch, $register_mean - 4.0), $register_mean + 4.0)}]
    puts $report [format "%-58s aim %.1f ps, from the mean of %d launching registers, %.1f ps" \
      [$gate getName] $aim $launchers $launch]
  }
  foreach cell $cells {
    dict set branch_aims [$cell getName] $aim
  }
  set start [mean_arrival $pins]
  set arrival $start
  set swapped 0

  # The gate first, then the buffers from the top of the branch down, one threshold
  # step each, kept where it brings the registers nearer the mean
  foreach cell $cells {
    if {abs($arrival - $aim) <= 3.0} break
    set order [expr {$arrival > $aim ? $faster : $slower}]
    # A gate never goes to a slower threshold: its enable's setup time grows with it,
    # which took 19 ps from out_ready's path to a packer gate at 909 ps (run route-4)
    if {$cell eq $gate && $arrival < $aim} continue
    set master [$cell getMaster]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] || ![dict exists $order $flavour]} continue
    set other [flavoured $master [dict get $order $flavour]]
    if {$other eq "NULL"} continue
    $cell swapMaster $other
    set moved [mean_arrival $pins]
    if {abs($moved - $aim) < abs($arrival - $aim)} {
      set arrival $moved
      incr swapped
      puts $swaps "[$cell getName] [$other getName]"
    } else {
      $cell swapMaster $master
    }
  }
  puts $report [format "%-58s %4d registers %6.1f -> %6.1f ps, %d cell(s) swapped" [$gate getName] [llength $pins] $start $arrival $swapped]
}

# Then each leaf buffer, behind a gate or not, whose registers' mean stands more than
# 4 ps from the mean of all registers, one threshold step where that brings it nearer
set leaves 0
set leaf_swaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins "[[$iterm getInst] getName]/CLK"
    }
  }
  if {![llength $pins]} continue
  incr leaves
  set aim [expr {[dict exists $branch_aims [$inst getName]] ? [dict get $branch_aims [$inst getName]] : $register_mean}]
  set arrival [mean_arrival $pins]
  if {abs($arrival - $aim) <= 4.0} continue
  set order [expr {$arrival > $aim ? $faster : $slower}]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] || ![dict exists $order $flavour]} continue
  set other [flavoured $master [dict get $order $flavour]]
  if {$other eq "NULL"} continue
  $inst swapMaster $other
  set moved [mean_arrival $pins]
  if {abs($moved - $aim) < abs($arrival - $aim)} {
    incr leaf_swaps
    puts $swaps "[$inst getName] [$other getName]"
  } else {
    $inst swapMaster $master
  }
}
puts $report [format "leaf buffers: %d swapped of %d" $leaf_swaps $leaves]

# Then the buffers above the leaves that are still more than 4 ps off after their own
# step, from the leaf's driver up to four levels, through a clock gate where the leaf
# stands behind one: a buffer takes one threshold step where
# that brings the worst leaf below it nearer the aim, weighed by each leaf's registers'
# mean, and leaves no leaf below it further off than that worst one was. This reaches a
# leaf whose own buffer has no faster threshold left, where its siblings stand off the
# same way.
proc clock_output {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  return $output
}

proc leaf_pins {inst} {
  set pins {}
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins "[[$iterm getInst] getName]/CLK"
    }
  }
  return $pins
}

# Leaf buffers below a clock buffer, through buffers and clock gates: {leaf pins ...}
proc leaves_below {inst} {
  set found [dict create]
  set cells [list $inst]
  while {[llength $cells]} {
    set cell [lindex $cells 0]
    set cells [lrange $cells 1 end]
    set pins [leaf_pins $cell]
    if {[llength $pins]} {
      dict set found [$cell getName] $pins
    }
    foreach iterm [[[clock_output $cell] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [[$load getMaster] getName]
      if {([string match BUF* $kind] && $pin eq "A") || ([string match ICG* $kind] && $pin eq "CLK")} {
        lappend cells $load
      }
    }
  }
  return $found
}

proc worst_offset {below} {
  global register_mean branch_aims
  set worst 0.0
  dict for {name pins} $below {
    set aim [expr {[dict exists $branch_aims $name] ? [dict get $branch_aims $name] : $register_mean}]
    set offset [expr {[mean_arrival $pins] - $aim}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

set upper_swaps 0
set tuned_uppers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set pins [leaf_pins $inst]
  if {![llength $pins]} continue
  set aim [expr {[dict exists $branch_aims [$inst getName]] ? [dict get $branch_aims [$inst getName]] : $register_mean}]
  set offset [expr {[mean_arrival $pins] - $aim}]
  if {abs($offset) <= 4.0} continue
  set upper $inst
  for {set level 1} {$level <= 4} {incr level} {
    set input [$upper findITerm A]
    if {$input eq "NULL"} {
      set input [$upper findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set upper [$driver getInst]
    set upper_master [$upper getMaster]
    # A clock gate is passed on the way up, its own threshold left to the gate pass
    if {[string match ICG* [$upper_master getName]]} continue
    if {![string match BUF* [$upper_master getName]] || [string match clkbuf_sram_* [$upper getName]]} break
    if {[dict exists $tuned_uppers [$upper getName]]} continue
    set below [leaves_below $upper]
    set before [worst_offset $below]
    if {abs($before) <= 4.0} break
    set order [expr {$before > 0 ? $faster : $slower}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$upper_master getName] -> flavour] || ![dict exists $order $flavour]} continue
    set other [flavoured $upper_master [dict get $order $flavour]]
    if {$other eq "NULL"} continue
    $upper swapMaster $other
    set after [worst_offset $below]
    if {abs($after) < abs($before)} {
      incr upper_swaps
      dict set tuned_uppers [$upper getName] 1
      puts $swaps "[$upper getName] [$other getName]"
      puts $report [format "%-58s %3d leaves below, worst %+.1f -> %+.1f ps" [$upper getName] [dict size $below] $before $after]
    } else {
      $upper swapMaster $upper_master
    }
  }
}
puts $report [format "buffers above the leaves: %d swapped" $upper_swaps]

set sram_swaps [dict create]
# Each SRAM's clock buffers, placed by the tree stage, get the same treatment against
# the tree stage's aim: the mean of the registers that it exchanges data with, less
# the planned offset of its kind
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lassign [partner_span $name] earliest latest partners mean
  set aim [expr {$mean - [sram_clock_offset $name]}]
  set cells {}
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clkbuf_sram_* [[$driver getInst] getName]]} {
    lappend cells [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set start [clock_arrival $name/clk]
  set arrival $start
  set swapped 0
  dict set sram_swaps $name {}
  foreach step {1 2} {
    foreach cell $cells {
      if {abs($arrival - $aim) <= 3.0} break
      set order [expr {$arrival > $aim ? $faster : $slower}]
      set master [$cell getMaster]
      if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] || ![dict exists $order $flavour]} continue
      set other [flavoured $master [dict get $order $flavour]]
      if {$other eq "NULL"} continue
      $cell swapMaster $other
      set moved [clock_arrival $name/clk]
      if {abs($moved - $aim) < abs($arrival - $aim)} {
        set arrival $moved
        incr swapped
        dict lappend sram_swaps $name [list $cell $master $other]
      } else {
        $cell swapMaster $master
      }
    }
  }
  puts $report [format "%-58s registers %.1f to %.1f ps, mean %.1f, aim %.1f, SRAM %6.1f -> %6.1f ps, %d swap(s)" \
    $name $earliest $latest $mean $aim $start $arrival $swapped]
}


# The SRAM inputs keep the grade's floor at 909 ps: an SRAM clock moved earlier takes
# setup from its inputs, which no round of the grade may give back. Where an SRAM's
# inputs fall below the floor, its swaps are undone, last first, until they meet it
# (run route-4: kernel B's address 30.5 ps at the route stage, 20.6 after the swaps).
set base_sdc $sdc_file
set sdc_file $::env(GRADE_SDC_FILE)
set ::ASRC_REVISION grade
read_constraints
set_propagated_clock [all_clocks]
set floor [dict get $grade_floors sram_inputs]
proc input_slack {name} {
  set paths [find_timing_paths -path_delay max -to [get_pins [lmap pin {addr_in* wd_in* we_in ce_in} {string cat $name / $pin}]]]
  if {![llength $paths]} {
    error "clock_tune.tcl: no path into the inputs of $name"
  }
  return [get_property [lindex $paths 0] slack]
}
dict for {name kept} $sram_swaps {
  set slack [input_slack $name]
  set undone 0
  while {$slack < $floor && [llength $kept]} {
    lassign [lindex $kept end] cell master other
    $cell swapMaster $master
    set kept [lrange $kept 0 end-1]
    incr undone
    set slack [input_slack $name]
  }
  foreach swap $kept {
    lassign $swap cell master other
    puts $swaps "[$cell getName] [$other getName]"
  }
  puts $report [format "%-58s inputs at 909 ps %.1f ps (floor %.1f), %d swap(s) kept, %d undone" \
    $name $slack $floor [llength $kept] $undone]
}
set sdc_file $base_sdc
unset ::ASRC_REVISION
read_constraints

close $swaps
close $report
