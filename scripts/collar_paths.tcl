# SRAM read paths of a placed database, in functional mode, at one revision's period
#
# Read at placement to see what the collars' read-data muxes cost: the worst path out of
# each kind of macro, and each history bank's own read-modify-write path (its read
# data through the merge into its own write data). PATHS_DATABASE names the placed
# database, PATHS_REVISION the revision (base or grade), PATHS_SDC the constraints and
# PATHS_REPORT the report. Clocks are ideal at placement, so the SRAM clock offsets
# that the tree gives later are not in these figures.

source flow/settings.tcl

set ::SIGNOFF_MODE func
set ::ASRC_REVISION $::env(PATHS_REVISION)
set sdc_file $::env(PATHS_SDC)
read_db $::env(PATHS_DATABASE)
set_thread_count 4
source $platform/setRC.tcl
read_constraints
estimate_parasitics -placement

proc worst {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} {
    error "collar_paths.tcl: no path for $args"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend kinds [[$inst getMaster] getName] [$inst getName]
  }
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "Revision %s, period %.1f ps, placement parasitics, SS, func mode; setup slack in ps" \
  $::ASRC_REVISION [get_property [get_clocks clk] period]]
dict for {kind names} $kinds {
  puts $report "\n$kind, [llength $names] macros"
  lassign [worst -from [get_cells $names]] slack end
  puts $report [format "  read path out, worst            %8.1f  to %s" $slack $end]
  if {$kind ne "fakeram7_256x32"} continue
  set loop_worst {}
  foreach name [lsort $names] {
    lassign [worst -from [get_cells $name] -to [get_pins $name/wd_in*]] slack end
    puts $report [format "  own read to write  %-34s %8.1f" $name $slack]
    if {![llength $loop_worst] || $slack < $loop_worst} {
      set loop_worst $slack
    }
  }
  puts $report [format "  own read to write, worst        %8.1f" $loop_worst]
}
close $report
