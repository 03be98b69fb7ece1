# Scan chains, stitched after the first global placement, gate group by gate group.
# The flops behind one clock gate follow each other in one chain, so that a link
# between them shares the clock path down to the gate and its hold rests on the small
# tree below it. Groups and free-running flops are cut into eight chains of equal
# length (within one) across x, a group split only at a chain's end, and each chain
# runs as a serpentine through its strip with every group at the place of its centre.
# The reset synchronizer's second stage always follows its first, with SI on its own
# D net, so that the first stage still feeds nothing but the second and no chain ends
# on it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_height 5.4

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A net left with its driver alone goes, with the cells that only fed it
proc drop_dangling {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set only [lindex [$net getITerms] 0]
  if {![$only isOutputSignal]} return
  set driver [$only getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_dangling $input
  }
}

# Flops and the synchronizer pair
set first_stage ""
set second_stage ""
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_reset_sync.stage1_n* $name]} {
    set first_stage $inst
  } elseif {[string match u_reset_sync.stage2_n* $name]} {
    set second_stage $inst
  } else {
    lappend flops $inst
  }
}
if {$first_stage eq "" || $second_stage eq ""} {
  error "the reset synchronizer's stages are not found"
}

# Clock group of each flop: the gate that drives its clock pin, or the free-running clock
proc clock_group {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return free
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [location $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Units in order of x: a gate group at the centre of its flops, a free-running flop,
# and the synchronizer pair as one unit of two
set groups [dict create]
foreach inst $flops {
  dict lappend groups [clock_group $inst] $inst
}
set units {}
dict for {group members} $groups {
  if {$group eq "free"} {
    foreach inst $members {
      lassign [location $inst] x y
      lappend units [list $x $y [list $inst] free]
    }
    continue
  }
  set ordered [lsort -real -index 0 [lmap inst $members {list {*}[location $inst] $inst}]]
  lappend units [list {*}[centre $members] [lmap item $ordered {lindex $item 2}] [$group getName]]
}
lassign [location $first_stage] x y
lappend units [list $x $y [list $first_stage $second_stage] free]
set units [lsort -real -index 0 $units]

set total [expr {[llength $flops] + 2}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

# Cut into chains. A group that overfills a chain leaves its flops furthest east for
# the next one; the pair moves to the next chain whole.
set chains {}
set chain {}
set length 0
set deferred {}
set pending $units
while {[llength $pending]} {
  set target [expr {$base + ([llength $chains] < $extra ? 1 : 0)}]
  if {$length >= $target && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain $deferred
    set length [expr {2 * [llength $deferred]}]
    set deferred {}
    continue
  }
  set pending [lassign $pending unit]
  lassign $unit x y members group
  set room [expr {[llength $chains] == $chain_count - 1 ? [llength $members] : $target - $length}]
  if {[llength $members] > $room && $group eq "free"} {
    lappend deferred $unit
    continue
  }
  if {[llength $members] > $room} {
    set rest [lrange $members $room end]
    set pending [linsert $pending 0 [list {*}[centre $rest] $rest $group]]
    set members [lrange $members 0 [expr {$room - 1}]]
    lassign [centre $members] x y
  }
  lappend chain [list $x $y $members $group]
  incr length [llength $members]
}
lappend chains [concat $chain $deferred]
if {[llength $chains] != $chain_count} {
  error "scan stitch made [llength $chains] chains"
}

# A group's flops in a serpentine of their own, band by band from the north
proc serpentine {insts} {
  global band_height
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list [expr {-$band}] [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# A collar's shadow flops are clocked only with scan_mode at 1, so no chain starts or
# ends on them. Nor does one start on the synchronizer pair, whose first stage takes
# rst_n.
proc untimed_end {item at_start} {
  global first_stage
  lassign [lindex $item 2] x y members group
  expr {[string match *u_collar_gate* $group] || ($at_start && [lindex $members 0] eq $first_stage)}
}

proc settle_end {ordered end step} {
  set at_start [expr {$step > 0}]
  if {![untimed_end [lindex $ordered $end] $at_start]} {
    return $ordered
  }
  for {set index [expr {$end + $step}]} {$index >= 0 && $index < [llength $ordered]} {incr index $step} {
    if {![untimed_end [lindex $ordered $index] $at_start]} {
      set item [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      return [linsert $ordered [expr {$at_start ? 0 : "end"}] $item]
    }
  }
  error "scan stitch: no unit that the functional mode times to end a chain"
}

# Serpentine through each strip, band by band from the north. A link from one clock
# group to another is a crossing.
set report [open [stage_dir place]/scan_chains.rpt w]
set listing [open [stage_dir place]/scan_chains.txt w]
set lengths {}
set all_crossings 0
set all_wiring 0.0
for {set c 0} {$c < $chain_count} {incr c} {
  set keyed {}
  foreach unit [lindex $chains $c] {
    lassign $unit x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {-$band}] $along $unit]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

  # Both ends of a chain sit on flops that the functional mode times, so that the
  # functional views keep an arc at scan_in and scan_out. Where a collar group stands
  # at an end, the nearest unit that the functional mode times moves there.
  set ordered [settle_end $ordered 0 1]
  set ordered [settle_end $ordered [expr {[llength $ordered] - 1}] -1]

  set previous [port_net "scan_in\[$c\]"]
  set count 0
  set crossings 0
  set previous_group ""
  set groups_in_chain {}
  set wiring 0.0
  set here {}
  set first ""
  foreach item $ordered {
    lassign [lindex $item 2] x y members group
    if {$group ne "free"} {
      set members [serpentine $members]
      lappend groups_in_chain $group
    }
    if {$previous_group ne "" && $group ne $previous_group} {
      incr crossings
    }
    set previous_group $group
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      if {$inst eq $second_stage} {
        $si connect [[$inst findITerm D] getNet]
      } else {
        $si connect $previous
      }
      set previous [output_net $inst]
      set there [location $inst]
      if {[llength $here]} {
        set wiring [expr {$wiring + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
      }
      set here $there
      puts $listing "$c [$inst getName]"
      if {$first eq ""} {
        set first $inst
      }
      incr count
      set last $inst
    }
  }
  if {$last eq $first_stage} {
    error "scan chain $c ends on the reset synchronizer's first stage"
  }

  # scan_out leaves its tie-off for the chain's last flop
  set port [$block findBTerm "scan_out\[$c\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    drop_dangling $tied
  }
  $port connect $previous
  lappend lengths $count
  puts $report "chain $c: $count flops, scan_in\[$c\] to scan_out\[$c\], starts on [$first getName], ends on [$last getName]"
  puts $report [format "  %d gate groups, %d crossings between clock groups, %.0f um from flop to flop" \
    [llength [lsort -unique $groups_in_chain]] $crossings $wiring]
  incr all_crossings $crossings
  set all_wiring [expr {$all_wiring + $wiring}]
}
puts $report "lengths [lsort -integer $lengths], total $total"
puts $report [format "%d gate groups, %d crossings between clock groups, %.0f um from flop to flop" \
  [expr {[dict size $groups] - [dict exists $groups free]}] $all_crossings $all_wiring]
close $report
close $listing

if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains differ by more than one flop: $lengths"
}
