# Round 1: threshold swaps on the failing paths, then hold where an end falls short
repair_timing -setup -setup_margin 0 -sequence vt_swap -few_cells -skip_last_gasp

# Hold repair also pads ends that meet its margin, so it runs only where one misses
set hold_margin 5
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
