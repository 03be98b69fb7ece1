# Scan flops: every DFFHQN becomes its scan twin SDFH of the same size and flavour.
# SE goes to scan_en, so the function is unchanged while scan_en is low; SI stays
# open until the chains are stitched after the first global placement.

source flow/settings.tcl

set db [ord::get_db]
read_db $build_dir/floorplan/$design.odb
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} continue

  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "$master has no scan twin"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set leftover [lmap inst [$block getInsts] {
  expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $leftover]} {
  error "[llength $leftover] flip-flops have no scan twin, such as [lrange $leftover 0 4]"
}

set report [open [stage_dir scan]/swap.rpt w]
puts $report "$swapped flip-flops swapped to SDFH"
close $report

save_stage scan
