route-5: the base laid out again for register skew, global-route overflow and power
===================================================================================

Release 1.7's base (run route-3, signed off in run signoff-17) missed the own check's
register skew (33.3 ps against 30 ps) and the global-route overflow after repair (24
edges against at most one), and its standard cells drew 26.56 mW against release 1.6's
25.82 mW. This run read the causes on release 1.7's layout and laid the base out again
on the same outline, macros, pins, power grid and clock structure (one tree from
``clk``, the SRAMs on the register tree with their planned offsets, the gates' branches
tuned at the final stage). The RTL, constraints and round scripts are release 1.7's.
Each attempt ran the flow from placement (or from the stage that changed) to the final
stage in a copy of the tree, in 2 to 4 minutes on eight threads. Figures are the flow's
unless named: SS setup and FF hold on the final extraction, the register skew of
``scripts/check_targets.py`` on the final stage, the global-route overflow after the
route stage's repair, hold buffers of ``scripts/hold_buffers.tcl`` (all, other
functional ends), and the standard-cell power of ``signoff run signoff/asrc_slice.toml
--only power`` on the attempt's layout (total less the SRAMs).

What the release 1.7 layout showed
----------------------------------

* Register skew. Without derates the registers' clocks span 299.2 to 321.2 ps (mean
  306.3 ps). Only one leaf stands far out: ``clkbuf_leaf_69_clk``, a BUFx8 already at
  the fastest threshold, drives 15 registers in two columns 22 um apart on both sides
  of kernel A (``u_tracker.status_phase``, ``u_framer.head_data``,
  ``u_coef_gen.word``), at 320.4 ps. On placed wires it already stood 16 ps behind the
  mean. Its siblings under the same buffer stood 6.4 and 2.9 ps late, so the tuning
  stage's rule, a step above a leaf only where every leaf below is more than 4 ps off,
  found nothing.
* Power. Sign-off's power of release 1.6's base, rebuilt from commit 662830a, and
  release 1.7's, split by ``make power-classes``: the layout's repair buffers on data
  nets rose from 1,616 to 1,911 cells and from 1.58 to 1.96 mW, their inverters by
  0.08 mW, and the mended RTL's logic and registers by about 0.25 mW. Of the repair
  buffers' rise, 0.37 mW hangs on nets of synthesized logic, by the unit of the cell
  that drives them. The pass-through bus took 2.0 mW in 1,079 buffers and inverters in
  release 1.7 and 1.9 mW in release 1.6.
* Overflow. Every overflowing edge lay at a kernel store's edge, horizontal, where the
  stores leave M6 alone to cross them, and eight in the gcell column that ends 6 nm
  inside kernel A's west edge. Global placement had put 195 of the 257 first-stage
  pass-through flops in the north (release 1.6: 54), 74 of them for bits whose pins are
  in the south third, so those bits climbed along the west edge and crossed over the
  kernel stores with the north half, with cells at kernel A's west edge and in the
  kernel channel. The coefficient words in the kernel channel also feed the Horner
  pipeline, which stood west of kernel A, across its foot.

Attempts
--------

====== ================================================= ======= ======= ======== ======== ============== ========
Run    Change (from release 1.7's flow unless named)      Setup   FF hold Skew     Overflow Hold buffers   Power
                                                          ps      ps      ps       edges    all, other     mW
                                                                                            functional
====== ================================================= ======= ======= ======== ======== ============== ========
A      the tree builder told to spend no skew on data     \+27.6  \+13.2  33.3     24       \-             \-
       paths (``-useful_skew 0``)
B      the routed tree evened out after detailed routing  \-      \+9.4   26.7     28       \-             \-
C      the tree evened out on the global routes, before   \+24.7  \+12.8  27.8     47       \-             26.51
       the route stage's repair
D      200 congestion rounds in both global routes        \+27.6  \+13.2  33.3     24       \-             \-
E      power recovered at the route stage                 \+30.2  \+12.0  33.1     38       \-             26.53
F      each pass-through stage in its pins' band          \+14.0  \+12.3  61.4     10       \-             \-
G      estimates foretell extraction in every stage       \+18.3  \+11.1  49.3     6        \-             \-
H      the Horner pipeline fenced south of the stores     \+28.2  \+12.4  50.0     1,791    \-             \-
I      power priced on the workload's port activity       \+18.5  \+12.6  28.3     17       \-             25.62
J      I with F, with G, with both                        \-      \-      \-       \-       \-             \-
K      I with setup room at the gate ports in setup       \-      \-      \-       20       \-             \-
       repair
L      K with the same room in hold repair                \+33.5  \+14.7  26.9     15       1,106, 389     25.68
M      L with F                                           \+34.1  \+13.1  29.4     7        1,977, 976     25.09
N      M with a placement density of 0.55                 \+23.3  \+11.5  35.9     14       \-             \-
O      M with routability-driven placement at 0.9         \+23.1  \+10.3  26.7     17       \-             \-
P      M with the Horner pipeline south of the stores     \-      \-      \-       3,881    \-             \-
       and the configuration west of them
Q      L with the tree evened out in the tree stage       \+33.3  \+14.2  25.1     17       1,201, 461     25.95
R      M with the tree evened out in the tree stage       \+28.4  \+11.5  33.8     2        1,017, 353     24.88
S      R with the tree evened out again on the global     \+23.9  \+12.5  33.6     4        1,240, 441     \-
       routes
T      R with tuning above the leaves, through the gates  \+28.4  \+11.5  28.0     2        1,017, 353     24.88
U      T with one site of room beside the configuration   \+23.9  \+14.1  25.8     33       1,437, 540     \-
       registers
====== ================================================= ======= ======= ======== ======== ============== ========

* A gave release 1.7's figures in every column that was measured.
* B and C even the tree with ``repair_clock_tree -no_timing -max_skew 20``. After
  detailed routing (B) it rerouted the changed clock nets, and its overflow is read
  after those reroutes. It left FF hold through a collar's scan link at 9.4 ps, under
  the final stage's floor of 15 ps, and the final stage stopped. On the global routes
  (C) the final stage stopped with out_ready to the packer's gate enables at 10.0 ps at
  909 ps, on its floor.
* G (``set_extraction_rules_file`` in every stage) stopped at the route stage's floors
  (out_ready to the gate enables 0.5 ps at 909 ps); with the floors only reported it
  read the skew above.
* H and P hold the Horner pipeline's registers in the band south of the kernel stores.
  Its logic then crowded that band and the global routes failed there by far; P was
  stopped before detailed routing.
* I gives the placement, tree and route stages the workload's port activity over 2,048
  cycles from the second instant, where sign-off's power window starts, so that
  placement and repair price power. The repair buffers on data nets fell from 1.96 to
  0.90 mW (M against release 1.7, by ``make power-classes``).
* J: each combination stopped at the route stage's floors, out_ready to the gate
  enables at -5.4, 8.9 and -16.2 ps at 909 ps. In K the setup repairs see in_valid and
  out_ready later by what 909 ps and the 10 ps floor ask (47.6 and 40.5 ps above the
  tree and route stages' 5 ps margin), and still stopped at 6.9 ps: a hold cell of
  51.5 ps sat on out_ready's shared trunk after the input buffer. L gives hold repair
  the same room, and out_ready's floor held at +58.9 ps.
* M: the bands took the overflow to 7 edges and the power to 25.09 mW, but 563 hold
  buffers went to the tracker's copies of the framer's group state
  (``u_framer.group_newest_time`` to ``u_tracker.pending_newest_time`` alone took 242
  ends): the framer's group gates and the tracker's loop gate stood apart when the
  tree stage repaired hold, before the tuning stage brought them together. 1,977 hold
  buffers and 976 at other functional ends miss the targets of 1,700 and 500.
* N, O and U spread cells (lower density, routability-driven placement, room beside
  the configuration's registers, whose ratio-seed logic was the tightest area of M's
  global routes at 102%). Each moved the placement and raised the overflow.
* R evens out the tree once more in the tree stage (``repair_clock_tree -no_timing
  -max_skew 20``), after the SRAM feeds and before any repair. Hold repair then padded
  353 other functional ends. Its skew missed: ``u_sequencer.u_instant_gate`` stood
  33.2 ps behind the mean of all registers, and every cell of its branch had taken its
  step (314.3 ps). Q, the same on L's placement, stopped at the final stage with FF
  hold through a collar's scan link under its 15 ps floor; its figures are those of
  the final stage's reports before the stop.
* T adds a tuning step above the leaves that stay more than 4 ps off: a buffer up to
  four levels above, through a clock gate, takes one threshold step where that brings
  the worst leaf below it nearer and leaves no leaf further off than that one was. It
  swapped three buffers more in R's layout. T is the base of release 1.8.

T's two overflowing edges after repair are one track each: one over kernel A's west
edge at y 46.2 um, in a gcell row where an M6 strap pair leaves a capacity of 3, and
one in the configuration's ratio-seed logic at (83.2, 17.7) um, capacity 18. The
detailed router finished with no violation. Holding the Horner pipeline south of the
stores, spreading cells, routability-driven placement and more rounds of global
routing (D, H, N, O, P, U) did not bring it to one edge, so the overflow stays a listed
miss at 2 edges.

T's rounds on the new base: the 940 ps round touched 1 cell and the grade's rounds
559 (0.99%). A sign-off timing run (``--only slack,clocks,electrical``) on M's layout, with
the first form of T's step (not through the gates), passed with setup +41.7 ps and FF hold +11.8 ps. The release run is signoff-18.
