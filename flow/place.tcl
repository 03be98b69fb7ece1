# Placement: global placement, scan stitch, timing-driven placement, repair and legalization

source flow/settings.tcl

open_stage pdn
set_thread_count 4
set place_dir [stage_dir place]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The clock inverters stay out of repair: as data buffers, 78 of drive 16 and 20 drew
# 0.19 mW more than release 1.3's 16 (release 1.5)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG* CKINVDC*}

# Pass-through stages next to their pins: the first along the west edge, the second
# along the east edge, so that the bus crosses the die between the two stages. Each
# stage's flops stand in the band of height of their own pins, the north third or the
# south third, so that each bit runs straight across on M6 as the pins are laid, and
# no bit climbs along an edge to cross over the kernel stores with the other half.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set stage_width [expr {round(8.0 * $dbu)}]
set band_reach [expr {round(2.0 * $dbu)}]

# The port that a stage's flop belongs to: pass_in_data[N] or pass_in_valid
proc stage_port {name} {
  if {[regexp {_data\[(\d+)\]} $name -> bit]} {
    return "pass_in_data\[$bit\]"
  }
  if {[string match *valid* $name]} {
    return pass_in_valid
  }
  error "pass-through flop $name has no bit"
}

proc stage_fence {name pattern x_low x_high} {
  global block core band_reach
  set members [lmap inst [$block getInsts] {
    expr {[string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
  }]
  if {[llength $members] != 257} {
    error "the pass-through stage $pattern has [llength $members] flops, not 257"
  }
  # Members by band of their pins' height: below or above the core's middle
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set bands [dict create south {} north {}]
  set spans [dict create]
  foreach inst $members {
    set port [stage_port [string map {\\ {}} [$inst getName]]]
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
      error "no port $port for [$inst getName]"
    }
    lassign [$term getFirstPinLocation] found x y
    if {!$found} {
      error "port $port has no pin"
    }
    set band [expr {$y < $middle ? "south" : "north"}]
    dict lappend bands $band $inst
    if {[dict exists $spans $band]} {
      lassign [dict get $spans $band] low high
      dict set spans $band [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
      dict set spans $band [list $y $y]
    }
  }
  dict for {band insts} $bands {
    if {![llength $insts]} {
      error "the pass-through stage $pattern has no flop in the $band band"
    }
    lassign [dict get $spans $band] low high
    set region [odb::dbRegion_create $block ${name}_$band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low [expr {max([$core yMin], $low - $band_reach)}] \
      $x_high [expr {min([$core yMax], $high + $band_reach)}]
    set group [odb::dbGroup_create $region ${name}_$band]
    foreach inst $insts {
      $group addInst $inst
    }
  }
}

stage_fence pass_first u_pass_through.first* [$core xMin] [expr {[$core xMin] + $stage_width}]
stage_fence pass_second u_pass_through.second* [expr {[$core xMax] - $stage_width}] [$core xMax]

# Test collars at their macros' pin edges
# Each SRAM's collar (shadow flops, the inverters at their QN, the fold gates into their
# D and the read-data muxes) goes into the channel that the macro's pins face: between
# a lane's two banks for both banks' collars and the lane's collar gate, between the
# kernel stores for theirs. The fold gates and muxes carry no wrapper name, so they are
# found from the shadow flops and the macros' read-data pins.
proc inst_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc collar_cells {macro} {
  global block
  set wrapper [string range [inst_name $macro] 0 end-[string length .u_macro]]
  set prefix "$wrapper.shadow\["
  set flops [lmap inst [$block getInsts] {
    expr {[string first $prefix [inst_name $inst]] == 0 ? $inst : [continue]}
  }]
  set width [llength [lmap mterm [[$macro getMaster] getMTerms] {
    expr {[string match rd_out* [$mterm getName]] ? $mterm : [continue]}
  }]]
  if {[llength $flops] != $width} {
    error "collar of [inst_name $macro]: [llength $flops] shadow flops for $width read-data bits"
  }
  set cells $flops
  foreach flop $flops {
    set driver [net_driver [[$flop findITerm D] getNet]]
    if {$driver ne "NULL" && ![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
      lappend cells $driver
    }
    foreach load [net_loads [[$flop findITerm QN] getNet]] {
      if {![[$load getMaster] isSequential]} {
        lappend cells $load
      }
    }
  }
  foreach iterm [$macro getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[net_loads [$iterm getNet]]
    }
  }

  # In a history bank, the gates that drive the write data, where the merge of the read
  # word and the new sample ends. Left out, the merge of the low bits, whose fold gates take the
  # shadows' D, was placed across the bank from its channel (run route-2).
  foreach iterm [$macro getITerms] {
    if {[[$macro getMaster] getName] ne "fakeram7_256x32"} break
    if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL" && ![[$driver getMaster] isSequential]} {
        lappend cells $driver
      }
    }
  }
  lsort -unique $cells
}

proc collar_fence {name macros gate_pattern} {
  global block
  set boxes [lmap macro $macros {$macro getBBox}]
  set left_edge [lindex [lsort -integer [lmap box $boxes {$box xMax}]] 0]
  set right_edge [lindex [lsort -integer -decreasing [lmap box $boxes {$box xMin}]] 0]
  set box [lindex $boxes 0]
  set members {}
  foreach macro $macros {
    lappend members {*}[collar_cells $macro]
  }
  set gates [lmap inst [$block getInsts] {expr {[string match $gate_pattern [inst_name $inst]] ? $inst : [continue]}}]
  if {[llength $gates] != 1} {
    error "collar $name: [llength $gates] gates match $gate_pattern"
  }
  lappend members {*}$gates
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left_edge [$box yMin] $right_edge [$box yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $members] {
    $group addInst $inst
  }
  return [llength [lsort -unique $members]]
}

set collar_report [open $place_dir/collars.rpt w]
set lane_macros [dict create]
set kernel_macros {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram7_256x32 {
      regexp {g_lane\[(\d+)\]} [inst_name $inst] -> lane
      dict lappend lane_macros $lane $inst
    }
    fakeram_256x128 {
      lappend kernel_macros $inst
    }
  }
}
dict for {lane macros} $lane_macros {
  set count [collar_fence collar_lane$lane $macros "g_lane\\\[$lane\\\].u_lane.u_collar_gate.*"]
  puts $collar_report "lane $lane: $count cells"
}
set count [collar_fence collar_kernels $kernel_macros u_coef_gen.u_collar_gate.*]
puts $collar_report "kernel stores: $count cells"

# The kernel stores' read register joins their collars. The Horner pipeline lies west of
# kernel A, whose pins face east into the channel: placed there, the register's select
# halves the wires that leave the channel and pass under kernel A, where the read data
# of both stores overflowed the global routes (run route-1).
set kernel_group [$block findGroup collar_kernels]
set read_cells {}
foreach macro $kernel_macros {
  foreach iterm [$macro getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach mux [net_loads [$iterm getNet]] {
      foreach output [$mux getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [net_loads [$output getNet]] {
          if {[[$load getMaster] isSequential]} {
            lappend read_cells $load
            continue
          }
          lappend read_cells $load
          foreach second [$load getITerms] {
            if {[$second isOutputSignal] && [$second getNet] ne "NULL"} {
              lappend read_cells {*}[lmap flop [net_loads [$second getNet]] {
                expr {[[$flop getMaster] isSequential] ? $flop : [continue]}
              }]
            }
          }
        }
      }
    }
  }
}
set read_flops 0
foreach inst [lsort -unique $read_cells] {
  if {[$inst getGroup] eq "NULL"} {
    $kernel_group addInst $inst
    incr read_flops [[$inst getMaster] isSequential]
  }
}
puts $collar_report "kernel read register: $read_flops flops, [llength [lsort -unique $read_cells]] cells"
close $collar_report

# First placement, to give the scan chains their order
set density 0.60
global_placement -density $density
source flow/scan_stitch.tcl

global_placement -timing_driven -density $density

# Ports get buffers of their own, so that their load and drive stay those of the budget
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $place_dir/check_placement.rpt

global_connect
check_supplies
check_constraints $place_dir/check_setup.rpt
save_stage place

# Timing at the slow corner, with OCV and uncertainty, on placed wires
estimate_parasitics -placement
report_checks -path_delay max -path_group clk -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $place_dir/setup_paths.rpt
report_checks -path_delay max -path_group clk -group_path_count 500 -format end -digits 1 > $place_dir/setup_ends.rpt
report_checks -path_delay max -from [get_ports rst_n] -group_path_count 5 -digits 1 > $place_dir/reset_paths.rpt
report_checks -path_delay min -path_group clk -group_path_count 10 -digits 1 > $place_dir/hold_paths.rpt
report_wns -digits 1 > $place_dir/timing.rpt
report_tns -digits 1 >> $place_dir/timing.rpt
report_wns -min -digits 1 >> $place_dir/timing.rpt
report_tns -min -digits 1 >> $place_dir/timing.rpt
report_design_area > $place_dir/area.rpt

# Cells by threshold flavour, taps aside
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
  incr cells
}
set report [open $place_dir/cells.rpt w]
puts $report "$cells standard cells"
dict for {flavour count} $flavours {
  puts $report [format "%-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/electrical.rpt

# Congestion from a trial global route of the placed design
global_route -allow_congestion -congestion_report_file $place_dir/congestion.rpt
