# Kit, libraries and checks shared by the layout stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}
set design asrc_slice
set sdc_file constraints/asrc_slice.sdc

# The layout times the flow mode, where scan_en and scan_mode are free
set SIGNOFF_MODE flow

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef

# Corners
# Placement times the slow corner alone. From the clock tree on, a stage sets
# timing_corners to {ss ff} before it sources this file, so that hold is repaired
# at both corners. The SRAMs have one typical view, which serves both.
if {![info exists timing_corners]} {
  set timing_corners ss
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  set which [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  set kit_corner [string toupper $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty {*}$which $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $kit_corner]
    }
  }
  read_liberty {*}$which $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty {*}$which $platform/lib/NLDM/fakeram_256x128.lib
}

# Constraints, with every query required to find something
proc read_constraints {} {
  global sdc_file
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint query 'QUERY $args' matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
  if {$failed} {
    error "$sdc_file: $message"
  }
}

# Hold repair with room at the input ports. Their min delays count from the register
# nearest the mean clock arrival, which the constraints pick again at each stage, and
# from the global routes to the extracted layout the hold of pass_in paths fell by up
# to 12 ps while the hold margin held elsewhere. The repair therefore sees the inputs
# earlier than the constraints give, and the constraints are read again after it, so
# that reports and later stages time the ports as written. The stream and instant
# inputs get 8 ps of room rather than 15: with 15 their ends in the framer and the
# sequencer were left 44 to 54 ps above hold at FF on 565 hold buffers (release 1.5,
# run start-16), and with none sign-off read 4.1 ps at instant_time[6] (run signoff-16's
# first build).
set port_hold_room 15.0
set stream_hold_room 8.0

# The kit's hold cells (HB1xp67 to HB4xp67, every flavour) fall under the stages'
# *xp* bar. Hold repair alone may use them: they are freed for that call and barred
# again afterwards, also when it fails, so that setup repair, sizing and the tree
# never pick them.
set hold_cell_patterns {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# On the global routes the input stream's ends in the framer read FF hold about 20 ps
# below the extracted layout (skid_data[38]: +31.3 ps after the tree stage's repair,
# +50.9 ps at the final stage with two more buffers from the route stage's). The route
# stage therefore repairs them against 10 ps less than the input delay gives.
set route_stream_hold_room -10.0

proc repair_hold {margin {input_stream_room {}}} {
  global outside port_hold_room stream_hold_room hold_cell_patterns
  set hold_cells [get_lib_cells -quiet $hold_cell_patterns]
  if {![llength $hold_cells]} {
    error "repair_hold: no hold cells match $hold_cell_patterns"
  }
  if {$input_stream_room eq {}} {
    set input_stream_room $stream_hold_room
  }
  set input_stream [get_ports {in_valid in_kind* in_group* in_timestamp* in_data*}]
  set instants [get_ports {instant_*}]
  set names [lmap port [concat $input_stream $instants] {get_full_name $port}]
  set others {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $names} {
      lappend others $port
    }
  }
  set_input_delay {*}$outside -min [expr {-$port_hold_room}] $others
  set_input_delay {*}$outside -min [expr {-$stream_hold_room}] $instants
  set_input_delay {*}$outside -min [expr {-$input_stream_room}] $input_stream
  # Hold repair keeps the setup slack that it finds, so it sees the gate ports' setup
  # room too and puts no hold cell on a gate enable's path that the room would not allow
  apply_gate_port_room 0.0

  # The hold cells drive weakly, and on a long scan link one came to 293 ps of slew
  # in the flow and 355 ps in sign-off, over the 320 ps limit. Slew is therefore
  # repaired after them with a fifth of the limit in hand, which sizes some of them
  # back to plain buffers, and hold is repaired once more.
  foreach pass {1 2} {
    unset_dont_use $hold_cells
    try {
      repair_timing -hold -hold_margin $margin
    } finally {
      set_dont_use $hold_cells
    }
    repair_design -slew_margin 20
  }
  read_constraints
}

# Setup room at the ports that open the clock gates. The grade's floors on in_valid and
# out_ready to the gate enables (grade_floors) are kept by the base alone, and a port's
# path loses (1 - share) x (980 - 909) ps at the grade's 909 ps, where share is its
# budget's part of the period (0.40 and 0.50 in the constraints). The tree and route
# stages' repairs therefore see these ports later by that much and the floor, less their
# own setup margin; the constraints are read again after.
set gate_port_shares {in_valid 0.40 out_ready 0.50}
set grade_period 909.0

proc apply_gate_port_room {margin} {
  global outside clock_period gate_port_shares grade_floors grade_period
  set floor [dict get $grade_floors enables]
  dict for {port share} $gate_port_shares {
    set room [expr {(1.0 - $share) * ($clock_period - $grade_period) + $floor - $margin}]
    set_input_delay {*}$outside -max [expr {$share * $clock_period + $room}] [get_ports $port]
  }
}

proc with_gate_port_room {margin body} {
  apply_gate_port_room $margin
  try {
    uplevel 1 $body
  } finally {
    read_constraints
  }
}

proc check_constraints {report} {
  if {![check_setup -verbose > $report]} {
    error "check_setup found unconstrained or unclocked paths, see $report"
  }
}

# Every supply pin on its net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
  }
}

proc stage_dir {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  return $build_dir/$stage
}

# The placement, tree and route stages price power on the workload's port activity
# (POWER_TEST_VCD, which the simulator writes from the locked bench: 2,048 cycles from
# the second instant on, where sign-off's power window starts), so that placement and
# repair keep the busy nets short.
proc open_stage {stage} {
  global build_dir design platform
  read_db $build_dir/$stage/$design.odb
  read_constraints
  source $platform/setRC.tcl
  if {[info exists ::env(POWER_TEST_VCD)]} {
    if {![file isfile $::env(POWER_TEST_VCD)]} {
      error "no port activity file $::env(POWER_TEST_VCD)"
    }
    set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope asrc_slice_tb/dut
  }
}

proc save_stage {stage} {
  global design
  set folder [stage_dir $stage]
  write_db $folder/$design.odb
  write_def $folder/$design.def
}

# The grade's ends that only the base can change, timed at 909 ps: the gate enables
# that start at in_valid and out_ready, and the SRAM inputs, whose clock is early. No
# round of the grade may touch a gate or the tree, so the base keeps floors of 10 ps
# and 30 ps there and stops below them. The base's constraints are read again after.
set grade_floors {enables 10.0 sram_inputs 30.0}

proc check_grade_floors {report_file} {
  global sdc_file grade_floors
  set base_sdc $sdc_file
  set sdc_file $::env(GRADE_SDC_FILE)
  set ::ASRC_REVISION grade
  read_constraints
  set_propagated_clock [all_clocks]

  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
  set sram_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_inputs {*}[get_pins [lmap pin {addr_in* wd_in* we_in ce_in} {string cat [$inst getName] / $pin}]]
    }
  }
  file delete [file rootname $report_file]_paths.rpt
  set report [open $report_file w]
  puts $report [format "Setup at SS, period %.1f ps, extracted" [get_property [get_clocks clk] period]]
  set missed {}
  foreach {label floor args} [list \
      "in_valid to the gate enables" [dict get $grade_floors enables] [list -from [get_ports in_valid] -to $enables] \
      "out_ready to the gate enables" [dict get $grade_floors enables] [list -from [get_ports out_ready] -to $enables] \
      "into the SRAM inputs" [dict get $grade_floors sram_inputs] [list -to $sram_inputs]] {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} {
      close $report
      error "no path $label at 909 ps"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $report [format "%-32s %8.1f ps, floor %4.1f  %s -> %s" $label $slack $floor \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < $floor} {
      lappend missed "$label [format %.1f $slack] ps"
    }
    report_checks -path_delay max -scenes ss {*}$args -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 >> [file rootname $report_file]_paths.rpt
  }
  close $report

  set sdc_file $base_sdc
  unset ::ASRC_REVISION
  read_constraints
  set_propagated_clock [all_clocks]
  if {[llength $missed]} {
    error "below the grade's floors at 909 ps: [join $missed {, }] (see $report_file)"
  }
}

# Standard cells by threshold flavour, taps and fill aside
proc report_flavours {file} {
  set flavours [dict create L 0 R 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    incr cells
  }
  set report [open $file w]
  puts $report "$cells standard cells"
  dict for {flavour count} $flavours {
    puts $report [format "%-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  close $report
}

# Setup and hold at each corner, in ps
proc report_slacks {file} {
  global timing_corners
  set report [open $file w]
  foreach corner $timing_corners {
    set scene [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach side {max min} check {setup hold} {
      puts $report [format "%-3s %-5s wns %8.1f  tns %10.1f" $corner $check \
        [worst_slack -$side {*}$scene] [total_negative_slack -$side {*}$scene]]
    }
  }
  close $report
}

# Planned SRAM clock offsets at the slow corner, ps: each kind is clocked this much
# ahead of the mean arrival of the registers that it exchanges data with. The history
# banks' write data had 71.7 ps of setup at 909 ps in release 1.2, and the offset must
# leave 30 ps; the kernel stores' address and enables had 128 ps.
set sram_clock_offsets {fakeram7_256x32 35.0 fakeram_256x128 60.0}

proc sram_clock_offset {inst_name} {
  global sram_clock_offsets
  set master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
  if {![dict exists $sram_clock_offsets $master]} {
    error "no planned clock offset for the SRAM $inst_name ($master)"
  }
  return [dict get $sram_clock_offsets $master]
}

# Clock arrival of a pin at the slow corner, and the span and mean of the registers
# that exchange data with an SRAM (its inputs' fan-in and its read data's fan-out)
proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc partner_span {inst_name} {
  set clocks {}
  set inputs [get_pins -quiet [list $inst_name/addr_in* $inst_name/wd_in* $inst_name/we_in $inst_name/ce_in]]
  set outputs [get_pins -quiet $inst_name/rd_out*]
  if {![llength $inputs] || ![llength $outputs]} {
    error "cts.tcl: $inst_name has no address or read data pins"
  }
  set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells] [get_fanout -from $outputs -endpoints_only -only_cells]]
  foreach cell $cells {
    set owner [get_full_name $cell]
    foreach cell_pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $cell_pin name] eq "CLK"} {
        dict set clocks $owner [get_property $cell_pin arrival_max_rise]
      }
    }
  }
  if {![dict size $clocks]} {
    error "cts.tcl: no register exchanges data with $inst_name"
  }
  set values [lsort -real [dict values $clocks]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] [lindex $values end] [dict size $clocks] $mean]
}
