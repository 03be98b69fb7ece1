# Timing constraints of asrc_slice, in ps and fF

# Mode: func and shift for sign-off, flow for the layout
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  error "asrc_slice.sdc: set SIGNOFF_MODE to func, shift or flow"
}

# Revision: base at 980 ps, or the ECO revision at 940 ps
if {[info exists ::ASRC_REVISION]} {
  set revision $::ASRC_REVISION
} elseif {[info exists ::env(ASRC_REVISION)]} {
  set revision $::env(ASRC_REVISION)
} else {
  set revision base
}
if {$revision ni {base eco}} {
  error "asrc_slice.sdc: unknown revision $revision"
}

switch -- $sdc_mode {
  func -
  flow {
    if {$revision eq "eco"} {
      set clock_period 940.0
      set setup_uncertainty 29.4 ;# the limits hold the base's figure, more than 3% of 940 ps
    } else {
      set clock_period 980.0
      set setup_uncertainty 29.4
    }
  }
  shift {
    set clock_period 10000.0
    set setup_uncertainty 300.0
  }
  default {
    error "asrc_slice.sdc: unknown mode $sdc_mode"
  }
}

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Test mode
switch -- $sdc_mode {
  func {
    # Functional mode holds the scan controls low, as the tester's board does
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift mode holds scan_mode and scan_en high for the whole shift
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# Boundary drive and load
# The block's timing views are read with SDC_DRIVING_CELL = 0, because the timing model
# would otherwise count the input drive into every arc, and the top gives its own drive.
set drive_inputs 1
if {[info exists ::SDC_DRIVING_CELL]} {
  set drive_inputs $::SDC_DRIVING_CELL
} elseif {[info exists ::env(SDC_DRIVING_CELL)]} {
  set drive_inputs $::env(SDC_DRIVING_CELL)
}
if {$drive_inputs ni {0 1}} {
  error "asrc_slice.sdc: SDC_DRIVING_CELL must be 0 or 1"
}
if {$drive_inputs} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {direction share ports} {
  global clock_period outside
  set_${direction}_delay {*}$outside -max [expr {$share * $clock_period}] $ports
  set_${direction}_delay {*}$outside -min 0.0 $ports
}

set stream_inputs [get_ports {in_valid in_kind* in_group* in_timestamp* in_data*}]
set output_stream [get_ports {out_valid out_kind* out_group* out_timestamp* out_data*}]
set control_inputs [get_ports {rst_n scan_mode scan_en scan_in*}]

if {$sdc_mode eq "shift"} {
  # The tester drives rst_n with the shift clock, so it is an ordinary input here
  port_budget input 0.40 [all_inputs -no_clocks]
  port_budget output 0.40 [all_outputs]
} else {
  # Input stream
  port_budget input 0.40 $stream_inputs
  port_budget output 0.40 [get_ports in_ready]

  # Output stream
  port_budget input 0.50 [get_ports out_ready]
  port_budget output 0.50 $output_stream

  # Pass-through
  port_budget input 0.45 [get_ports pass_in_*]
  port_budget output 0.45 [get_ports pass_out_*]

  # Output instant
  port_budget input 0.40 [get_ports instant_*]

  # Reset and scan
  port_budget input 0.40 $control_inputs
  port_budget output 0.50 [get_ports scan_out*]
}

if {$sdc_mode eq "func"} {
  # rst_n is asynchronous at the pin and only the reset synchronizer samples it, so its
  # paths get no hold check and one period from the pin as a bound, clock latency aside.
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
}

if {$sdc_mode eq "flow"} {
  # With scan_mode free, rst_n and scan_mode reach every reset and the port valids through
  # the synchronizer's bypass. Those paths exist only in shift mode, at its own period, so
  # the layout does not repair their setup at 980 ps. Their hold stays, to be repaired.
  set_false_path -setup -from [get_ports scan_mode]
  # Only the synchronizer's first stage keeps the bound that func gives rst_n, so that
  # hold repair on the pin's own path stops short of its setup: unbounded here, it took
  # four hold cells, 147 ps of hold at SS where none was needed, and func missed the
  # bound by 7 ps (run route-7).
  set first_stage [get_pins -quiet -of_objects [get_cells -quiet u_reset_sync.stage1_n*] -filter "lib_pin_name == D"]
  if {[llength $first_stage] != 1} {
    error "asrc_slice.sdc: no single first stage of the reset synchronizer"
  }
  set first_name [get_full_name $first_stage]
  set reset_ends [lmap pin [get_fanout -from [get_ports rst_n] -endpoints_only] {
    expr {[get_full_name $pin] eq $first_name ? [continue] : $pin}
  }]
  set_false_path -setup -from [get_ports rst_n] -to $reset_ends
  set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n] -to $first_stage

  # scan_en reaches the test enable of every clock gate and the SE pin of every scan
  # flop. Sign-off holds it at 0 in func and at 1 in shift, so these paths are never
  # timed at the functional period, and the layout does not repair their setup. Their
  # hold stays, for the scan paths. The pins are found by library cell, so that new
  # gates are covered without being named.
  set gate_test_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] \
    -filter "lib_pin_name == SE"]
  if {![llength $gate_test_enables]} {
    error "asrc_slice.sdc: no clock gate test enable (ICG*/SE) found"
  }
  set_false_path -setup -from [get_ports scan_en] -to $gate_test_enables

  # Up to the scan swap the registers are synthesis's plain DFFHQN flops, which have
  # no SE pin. Once they are gone, the scan flops must be found.
  set flop_scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] \
    -filter "lib_pin_name == SE"]
  if {[llength $flop_scan_enables]} {
    set_false_path -setup -from [get_ports scan_en] -to $flop_scan_enables
  } elseif {![llength [get_cells -quiet -filter "ref_name =~ DFFHQN*"]]} {
    error "asrc_slice.sdc: no scan flop enable (SDFH*/SE) found"
  }
}
