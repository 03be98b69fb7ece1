# Scan chains, stitched by location after the first global placement.
# The flops are cut into eight chains of equal length (within one) across x, and each
# chain runs as a serpentine through its strip. The reset synchronizer's second stage
# always follows its first, with SI on its own D net, so that the first stage still
# feeds nothing but the second and no chain ends on it.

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

# Units in order of x: single flops, and the synchronizer pair as one unit of two
set units {}
foreach inst $flops {
  lassign [location $inst] x y
  lappend units [list $x $y [list $inst]]
}
lassign [location $first_stage] x y
lappend units [list $x $y [list $first_stage $second_stage]]
set units [lsort -real -index 0 $units]

set total [expr {[llength $flops] + 2}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

# Cut into chains; a pair that would overfill a chain moves to the next one
set chains {}
set chain {}
set length 0
set deferred {}
foreach unit $units {
  set target [expr {$base + ([llength $chains] < $extra ? 1 : 0)}]
  set size [llength [lindex $unit 2]]
  if {$length + $size > $target} {
    if {$size > 1} {
      lappend deferred $unit
      continue
    }
    lappend chains $chain
    set chain $deferred
    set length [expr {[llength $deferred] ? 2 : 0}]
    set deferred {}
  }
  lappend chain $unit
  incr length $size
}
lappend chains [concat $chain $deferred]
if {[llength $chains] != $chain_count} {
  error "scan stitch made [llength $chains] chains"
}

# Serpentine through each strip, band by band from the north
set report [open [stage_dir place]/scan_chains.rpt w]
set listing [open [stage_dir place]/scan_chains.txt w]
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
  set keyed {}
  foreach unit [lindex $chains $c] {
    lassign $unit x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {-$band}] $along $unit]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

  set previous [port_net "scan_in\[$c\]"]
  set count 0
  foreach item $ordered {
    foreach inst [lindex $item 2 2] {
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
      puts $listing "$c [$inst getName]"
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
  puts $report "chain $c: $count flops, scan_in\[$c\] to scan_out\[$c\], ends on [$last getName]"
}
puts $report "lengths [lsort -integer $lengths], total $total"
close $report
close $listing

if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains differ by more than one flop: $lengths"
}
