# A faulty round edit for the grade's round script: one clock tree buffer taken off
# do-not-touch and swapped to another threshold, which the round must reject
set name [lindex [lsort [dict keys $clock_cells]] 0]
set inst [$block findInst $name]
$inst setDoNotTouch 0
regexp {^(.+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> stem flavour
$inst swapMaster [[ord::get_db] findMaster ${stem}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "SL"}]]
puts "faulty edit: $name swapped to [[$inst getMaster] getName]"
