# Power estimate of a placed database at TT, on the workload's activity
#
# POWER_DATABASE names the placed database, POWER_ACTIVITY the activity of its netlist
# in the workload (the sign-off's simulation of the placed DEF, one line per pin:
# transitions per second and duty) and POWER_REPORT the report. Wires are those of the
# placement estimate and the clock is ideal, so the figure is an estimate for the
# decision at placement, not a sign-off figure.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(POWER_DATABASE)
source $platform/setRC.tcl
set ::SIGNOFF_MODE func
read_sdc constraints/asrc_slice.sdc
estimate_parasitics -placement

# Activity, per pin; ports carry no instance
# The file's own lines that apply the figures call the sign-off's commands, so only the
# figures are read
namespace eval ::so {}
set handle [open $::env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $handle
set period_s [expr {[get_property [get_clocks clk] period] * 1e-12}]
set annotated 0
set missing 0
foreach key [array names ::so::activity] {
  lassign $::so::activity($key) rate duty
  set split [string last . $key]
  if {$split < 0} {
    set objects [list -input_ports [get_ports -quiet $key]]
  } else {
    set objects [list -pins [get_pins -quiet "[string range $key 0 [expr {$split - 1}]]/[string range $key [expr {$split + 1}] end]"]]
  }
  if {![llength [lindex $objects 1]]} {
    incr missing
    continue
  }
  set_power_activity {*}$objects -activity [expr {$rate * $period_s}] -duty $duty
  incr annotated
}
if {$annotated == 0 || $missing > $annotated / 100} {
  error "place_power.tcl: $annotated pins annotated, $missing names not found"
}

set report [open $::env(POWER_REPORT) w]
puts $report "Activity on $annotated pins ($missing names not found)"
close $report
report_power -digits 4 >> $::env(POWER_REPORT)
