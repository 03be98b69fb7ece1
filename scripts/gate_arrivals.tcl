# Mean clock arrival behind each clock gate at one corner, extracted

set_thread_count 4
set timing_corners $::env(ARRIVAL_CORNER)
source flow/settings.tcl

read_db $::env(ARRIVAL_DATABASE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

# Registers and macros by the gate above them, or "free"
set members [dict create]
set queue [list [list [[$block findBTerm clk] getNet] free]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net gate
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master_name]} {
      set below [expr {[string match ICG* $master_name] ? [$inst getName] : $gate}]
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $below]
        }
      }
    } else {
      dict lappend members $gate "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set out [open $::env(ARRIVAL_TABLE) w]
puts $out "gate,sinks,mean_ps,earliest_ps,latest_ps"
dict for {gate pins} $members {
  set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "%s,%d,%.1f,%.1f,%.1f" [string map {\\ {}} $gate] [llength $pins] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $out
