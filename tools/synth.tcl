# Synthesis of asrc_slice at the slow corner (SS, 0.63 V, 100 C)

set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists rtl_files]} {
  set rtl_files [concat rtl/asrc_pkg.sv [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/asrc_pkg.sv]]
}
if {![info exists synth_dir]} {
  set synth_dir build/flow/synth
}
file mkdir $synth_dir
set_thread_count 4

# Libraries: LVT first, then RVT and SLVT, the SRAM macros last
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Cells
# Flip-flops map to DFFHQN, whose scan twin SDFH replaces them after the floorplan.
# DFFHQx4 and the falling-edge, set-reset and latch cells have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*}

# Registers stay as written, so that the layout and the RTL pair register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top asrc_slice $rtl_files

# The synchronizer is synthesized with the rest. Its scan-mode bypass is one instantiated
# kit cell (AO22), which keeps rst_n apart from the logic behind it; the check after
# synthesis holds that. Built apart (set_keep_hierarchy -ports), gatesyn budgets the
# module's border as if rst_n passed the bypass in functional mode: the reset output
# then started 830 ps into the cycle, the clock counted as out of reach (FLOW-042,
# 206 ps short) and the whole netlist was built slower.

# Constraints of the functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/asrc_slice.sdc

synthesize -stages $synth_dir/stages
report_estimate -path_count 4 > $synth_dir/estimate.rpt

# rst_n reaches only the synchronizer's first stage and, through one inverter, the
# bypass cell's scan-mode arm
proc check_reset_pin {} {
  set bypass [get_cells -quiet u_reset_sync.u_bypass]
  if {![llength $bypass] || [get_property $bypass ref_name] ne "AO22x1_ASAP7_75t_L"} {
    error "synth.tcl: the reset bypass u_reset_sync.u_bypass is not the kit's AO22x1 cell"
  }
  set loads [lsort [lmap pin [get_pins -quiet -of_objects [get_nets rst_n]] {get_full_name $pin}]]
  set inverter [lsearch -inline -not -glob $loads {u_reset_sync.stage1_n*/D}]
  if {[llength $loads] != 2 || [llength $inverter] != 1 || ![string match {*/A} $inverter]} {
    error "synth.tcl: rst_n reaches [join $loads {, }], not only the first stage and one inverter"
  }
  set inverter_name [file dirname $inverter]
  set arm [lsort [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $inverter_name/Y]]] {get_full_name $pin}]]
  if {![string match {INVx*} [get_property [get_cells $inverter_name] ref_name]]
      || $arm ne [lsort [list $inverter_name/Y u_reset_sync.u_bypass/A2]]} {
    error "synth.tcl: the inverted rst_n reaches $arm, not only the bypass arm u_reset_sync.u_bypass/A2"
  }
}
check_reset_pin

# Reports
report_results > $synth_dir/results.rpt
report_checks -path_count 20 > $synth_dir/paths.rpt
report_cell_usage > $synth_dir/cell_usage.rpt
report_design_area > $synth_dir/area.rpt

set counts [dict create cells 0 buffers 0 inverters 0 ties 0 registers 0 clock_gates 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } elseif {[string match DFF* $master]} {
    dict incr counts registers
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
set report [open $synth_dir/cell_count.rpt w]
dict for {name value} $counts {
  puts $report [format "%-12s %7d" $name $value]
}
puts $report [format "%-12s %7d  (planned 48000)" logic_cells $logic]
close $report

write_netlist -flat -paths $synth_dir/asrc_slice.v
