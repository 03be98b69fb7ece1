# Netlist of a layout stage, without its physical-only cells

set stage_database $::env(NETLIST_DATABASE)
set netlist $::env(NETLIST_OUT)

read_db $stage_database

# Taps, fill and decaps have supply pins alone
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $master
  }
}
puts "left out: $physical"

write_verilog -remove_cells $physical $netlist
