# Round 3: hold cells on setup-critical paths that have hold to spare
#
# After round 2 the worst end in sign-off is the skid register's bit 30 from in_valid
# (+2.4 ps). Behind its input select stand three hold cells, 196 ps at SS, put there
# for the in_data[30] path, whose FF hold keeps 73.6 ps. On every end within 10 ps of
# setup, each hold cell of the worst path goes down one size at a time while the FF
# hold through it keeps 15 ps in the flow, which reads FF hold 2.3 ps above sign-off.
set setup_watch 10
set hold_keep 15
set steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67}

proc hold_through {name} {
  set paths [find_timing_paths -path_delay min -scenes ff -through [get_pins $name/Y]]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

set done [dict create]
set downsized 0
foreach path [failing_paths $setup_watch] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    if {![string match HB* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set inst [$block findInst $name]
    while {[regexp {^(HB[2-4]xp67)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
      set before [$inst getMaster]
      set smaller [lindex $steps [expr {[lsearch $steps $size] + 1}]]
      $inst swapMaster [[ord::get_db] findMaster ${smaller}_ASAP7_75t_$flavour]
      if {[hold_through $name] < $hold_keep} {
        $inst swapMaster $before
        break
      }
      incr downsized
      puts "ECO $round: $name from [$before getName] to ${smaller}_ASAP7_75t_$flavour, FF hold [format %.1f [hold_through $name]] ps"
    }
  }
}
puts "ECO $round: $downsized steps down on hold cells"
