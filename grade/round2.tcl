# Round 2, the grade's first: threshold swaps on the cells that the most failing
# paths share, the repair's own swaps for the ends still short, whole paths and
# sizing for those it leaves, then hold cells where an end misses
set shared [shared_swaps $clock_cells $dont_use]
puts "ECO $round: $shared cells swapped on shared paths"

# The repair also pads scan links whose launch flops are now SLVT (four in this
# round, none missing hold), and the running count takes them in
repair_timing -setup -setup_margin 0 -sequence vt_swap -few_cells -skip_last_gasp

# The repair's swaps leave some full adders alone, so the ends still short get every
# cell of their worst path swapped, and sizing after that
set on_paths [path_swaps $clock_cells $dont_use]
puts "ECO $round: $on_paths cells swapped on the paths still short"
if {[worst_slack -max -corner ss] < 0} {
  repair_timing -setup -setup_margin 0 -sequence vt_swap,size -few_cells -skip_last_gasp
}

# Sign-off read FF hold 2.3 ps under the flow's extraction on this base, so ends
# under 5 ps count as missing. Only they are padded, with the kit's hold cells.
set hold_margin 5
if {[worst_slack -min -corner ff] < $hold_margin} {
  set hold_cells [get_lib_cells $hold_cell_patterns]
  unset_dont_use $hold_cells
  try {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  } finally {
    set_dont_use $hold_cells
  }
}
