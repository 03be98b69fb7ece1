# Clock tree: one tree from the clk pin, with the SRAMs on the register tree

set timing_corners {ss ff}
source flow/settings.tcl

open_stage place
set_thread_count 8
set cts_dir [stage_dir cts]
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG* CKINVDC*}

# The platform prices clock wires at 51 ohm/um, nearly three times M5, where the
# trunks run, which makes the tree late and large
set_wire_rc -clock -layer M5

# SRAM clock pins leave the clock while the tree is built. Left on, they get a macro
# tree of their own that is balanced against neither the registers nor each other.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
    error "[$inst getName] is not clocked by clk"
  }
  lappend sram_clock_pins $pin
  $pin disconnect
}

# The tool's own bounds on the tree come in CTS_ARGS
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {*}$cts_args

# Leaf nets of the free-running clock: those that reach register clock pins and
# pass no clock gate on the way from the root
proc gated {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [gated [$iterm getNet]]
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net] || [$net getFirstOutput] eq "NULL"} continue
  if {[gated $net]} continue
  dict set leaves $net [[$net getFirstOutput] getAvgXY]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net ahead of
# the nearest leaf buffer. The pin's 25 fF on a leaf net slowed that net's edge to
# 140 ps and clocked the SRAM 50 ps after its registers. One level up, the new
# buffer's own delay takes the leaf buffer's place. A BUFx12f drives the pin.
set dbu [$block getDbUnitsPerMicron]
set sram_feeds [dict create]
foreach pin $sram_clock_pins {
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {net place} $leaves {
    lassign $place found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  $pin connect $feed

  # The buffer stands 3 um out from the pin edge, clear of the halo
  set box [$inst getBBox]
  set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -3.0 : 3.0}]
  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list [$inst getName]/clk] \
    -location [list [expr {double($x) / $dbu + $outward}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
  # insert_buffer appends a number to the names, so the buffer is found as the pin's driver
  set sram_buffer [[[$pin getNet] getFirstOutput] getInst]
  dict set sram_feeds [$inst getName] [list $name $sram_buffer $feed $leaf_buffer $best_distance \
    [expr {double($x) / $dbu + 2 * $outward}] [expr {double($y) / $dbu}]]
}

# Each SRAM's clock is aimed at the mean clock arrival of the registers that it
# exchanges data with (the fan-in of its inputs and the fan-out of its read data), less
# the planned offset of its kind (sram_clock_offsets), from placed wires at the slow
# corner. The offset gives the input pins that much hold, in place of hold buffers.
# Where the SRAM stands later than its aim, its buffer is fed through a BUFx4 from a
# higher net of the tree, at the level and place that bring it nearest.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# One to five levels up, with the BUFx4 beside the SRAM, on the way, or beside the
# higher net's driver, where a long wire would otherwise slow the higher net
proc search_feed {inst_name first feed aim} {
  lassign [$first getLocation] near_x near_y
  set best {}
  set upper_feed $feed
  for {set level 1} {$level <= 5} {incr level} {
    set upper_output [$upper_feed getFirstOutput]
    if {$upper_output eq "NULL"} break
    set upper_input [[$upper_output getInst] findITerm A]
    if {$upper_input eq "NULL" || [$upper_input getNet] eq "NULL"} break
    set upper_feed [$upper_input getNet]
    if {[$upper_feed getFirstOutput] eq "NULL"} break
    lassign [[$upper_feed getFirstOutput] getAvgXY] found driver_x driver_y
    [$first findITerm A] disconnect
    [$first findITerm A] connect $upper_feed
    foreach share {0.0 0.3 0.6 0.9} {
      $first setLocation [expr {round($near_x + $share * ($driver_x - $near_x))}] \
        [expr {round($near_y + $share * ($driver_y - $near_y))}]
      estimate_parasitics -placement
      set raised [clock_arrival $inst_name/clk]
      if {![llength $best] || abs($raised - $aim) < abs([lindex $best 0] - $aim)} {
        set best [list $raised $upper_feed $level $share [$first getLocation]]
      }
    }
  }
  [$first findITerm A] disconnect
  $first setLocation $near_x $near_y
  return $best
}

# The tuning stage later brings every gate's registers to within a few ps of the mean
# of all registers, so an SRAM whose registers stand later than that mean is aimed from
# it. Aimed from its own registers, lane 3's banks kept 22 ps of their 35 ps offset
# here and none after the tuning (run route-3).
set register_total 0.0
set register_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set register_total [expr {$register_total + [clock_arrival "[$inst getName]/CLK"]}]
    incr register_count
  }
}
set register_mean [expr {$register_total / $register_count}]

set firsts {}
dict for {inst_name feed_info} $sram_feeds {
  lassign $feed_info name sram_buffer feed leaf_buffer distance first_x first_y
  lassign [partner_span $inst_name] earliest latest partners mean
  set aim [expr {min($mean, $register_mean) - [sram_clock_offset $inst_name]}]
  set arrival [clock_arrival $inst_name/clk]
  set how "ahead of [$leaf_buffer getName], [format %.1f [expr {double($distance) / $dbu}]] um away"
  if {$arrival > $aim} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [$sram_buffer getName]/A] \
      -location [list $first_x $first_y] -buffer_name clkbuf_sram_first_$name -net_name clknet_sram_first_$name
    set first_net [[$sram_buffer findITerm A] getNet]
    set first [[$first_net getFirstOutput] getInst]
    lassign [search_feed $inst_name $first $feed $aim] raised upper_feed level share location
    if {abs($raised - $aim) < abs($arrival - $aim)} {
      [$first findITerm A] connect $upper_feed
      $first setLocation {*}$location
      dict set firsts $inst_name [list $first $feed $aim $arrival]
      set how "through [$first getName] from [$upper_feed getName], $level level(s) up, [expr {round(100 * $share)}]% of the way to its driver; [format %.1f $arrival] ps from [$feed getName]"
      set feed $upper_feed
    } else {
      # Back to the first feed
      [$first findITerm Y] disconnect
      [$sram_buffer findITerm A] disconnect
      [$sram_buffer findITerm A] connect $feed
      odb::dbInst_destroy $first
      odb::dbNet_destroy $first_net
    }
    estimate_parasitics -placement
  }
  dict set sram_feeds $inst_name [list $feed $how $partners $earliest $latest $mean $aim]
}

# Neighbours share the higher nets, so each choice is made once more with the others in place
dict for {inst_name first_info} $firsts {
  lassign $first_info first feed aim
  lassign [search_feed $inst_name $first $feed $aim] raised upper_feed level share location
  [$first findITerm A] connect $upper_feed
  $first setLocation {*}$location
  estimate_parasitics -placement
  lassign [dict get $sram_feeds $inst_name] old_feed how partners earliest latest mean
  set how "through [$first getName] from [$upper_feed getName], $level level(s) up, [expr {round(100 * $share)}]% of the way to its driver; [format %.1f [lindex $first_info 3]] ps from [$feed getName]"
  dict set sram_feeds $inst_name [list $upper_feed $how $partners $earliest $latest $mean $aim]
}

set joined [open $cts_dir/sram_clocks.rpt w]
dict for {inst_name feed_info} $sram_feeds {
  lassign $feed_info feed how partners earliest latest mean aim
  puts $joined [format "%s fed from %s (%s): %.1f ps, aim %.1f ps, its %d registers %.1f to %.1f ps, mean %.1f ps" \
    $inst_name [$feed getName] $how [clock_arrival $inst_name/clk] $aim $partners $earliest $latest $mean]
}
close $joined

# The tree is evened out once more, with the SRAM feeds in place and before any repair,
# so that hold repair pads no path for skew that the tuning stage would take away later:
# the framer's group state and the tracker's copies of it stood apart by enough for 500
# hold cells on those copies (run route-5).
repair_clock_tree -no_timing -max_skew 20

# Port budgets now count from the registers' mean clock arrival, so the constraints
# are read again over the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_latency -scenes ss -digits 1 > $cts_dir/latency_before_repair.rpt
report_slacks $cts_dir/slack_before_repair.rpt

# Setup is repaired to the base's 980 ps with 5 ps in hand (see the specification's
# timing budget). Sizing and buffering go first, and threshold swaps only take the
# paths that these leave short. The slack left over above the margin then goes back
# to power, mostly as swaps to slower thresholds, which also leaves the ECO room under
# the SLVT cap.
set setup_margin 5
with_gate_port_room $setup_margin {
  repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -recover_power 100 -setup_margin $setup_margin
}

# Hold gets 15 ps at both corners, with room at the input ports (repair_hold), and the
# SRAM inputs take their 50 ps from the library. With 10 ps, FF hold at the first
# pass-through stage came out at +2.8 ps after extraction; with 15, at +8.2.
repair_hold 15

# Hold buffers on the shared SRAM address nets drive macros in several lanes, so
# their slew is repaired afterwards
repair_design

# The slew repair may size a hold cell back to a plain buffer, which takes the padding
# off its path (seen on a port path at FF), so hold is repaired once more
repair_hold 15
detailed_placement
check_placement -verbose -report_file_name $cts_dir/check_placement.rpt

global_connect
check_supplies
save_stage cts

# Reports
estimate_parasitics -placement
report_slacks $cts_dir/slack.rpt
file delete $cts_dir/clock.rpt
foreach corner $timing_corners {
  report_clock_skew -setup -scenes $corner -digits 1 >> $cts_dir/clock.rpt
  report_clock_latency -scenes $corner -digits 1 >> $cts_dir/clock.rpt
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $cts_dir/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $cts_dir/hold_paths.rpt
report_design_area > $cts_dir/area.rpt
report_flavours $cts_dir/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $cts_dir/electrical.rpt
