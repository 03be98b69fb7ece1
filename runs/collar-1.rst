collar-1: the SRAM test collars in the RTL
==========================================

Reason
------

Run test-4 left the stuck-at test at 96.83% test coverage against the aim of at least
98%: 4,940 faults could be controlled only by an SRAM's read data and 7,302 observed
only at an SRAM's input pins, which caps coverage near 97.0% while the 18 macros are
black boxes. That record is the reason for an RTL change after the freeze.

Change
------

Commit f2ecbfa. Each SRAM wrapper (``asrc_sram_256x32``, ``asrc_sram_256x128``) gains a
shadow register as wide as its read data, loaded with the write data with the address
(bits 7 to 0), chip enable (bit 8) and write enable (bit 9) folded in by XOR, and a
2:1 mux per read-data bit that reads the shadow register with ``scan_mode`` at 1 and
the macro with ``scan_mode`` at 0. The shadow registers run on clock gates of their own
(``asrc_clock_gate``, enable ``scan_mode``, test enable ``scan_en``): one per lane for its
two banks (``u_collar_gate`` in ``asrc_lane``) and one for both kernel stores (in
``asrc_coef_gen``). ``scan_mode`` is carried to the lanes and the coefficient generator,
and ``scan_en`` to the coefficient generator.

Results
-------

Every run of the Verilator bench passes unchanged (``make bench``, 12 runs; the
workload measures 512 cycles per instant). The sign-off's function groups on the new
RTL (``--only lock,design,bench,coverage,mutants``) passed lock, design, bench and
coverage; two of its mutants in the collars survived the locked bench, which holds
``scan_mode`` at 0, and the collar bench with ``scan_mode`` at 1 was added as an extra
bench, which catches both (see the test records of the release).

Synthesis of f2ecbfa against release 1.4's (commit 36fcfe6, the same script), cells
by kind, from ``cell_usage.rpt`` of both:

=========================== ============ ============ =========
Kind                         Release 1.4  Release 1.5  Change
=========================== ============ ============ =========
Cells                             44,483       47,717    +3,234
Registers (DFFHQN)                10,036       10,804      +768
Clock gates (ICG)                     61           70        +9
Inverters                         10,085       11,572    +1,487
AO32                               6,484        7,524    +1,040
Other logic                       17,817       17,767       -50
Cell area, Liberty               14,827.8     15,210.9    +383.1
Cell area at the floorplan (LEF)  6,572.2      6,955.3    +383.1
=========================== ============ ============ =========

The plan estimated about 1,730 cells (768 flops, 768 muxes, 180 fold gates, nine
gates). Synthesis gives 3,234 more cells. The kit's flops have only QN, so each
shadow flop brings an inverter (768 of the 1,487 inverters); the read muxes were
merged with the history's merge and tap selects into AO32 cells, and the rest of
the logic was restructured around them (the other kinds net -50). The area, 383.1
um2, matches the plan's 370 to 407 um2. With the outline frozen, utilization at the
floorplan is 53.1% against the target of 52% plus the collars' area, 53.32% (the
floorplan check, ``make check-floorplan``).

Equivalence with release 1.4
----------------------------

``make rtl-release-equivalence`` proves the new RTL equal to release 1.4's with
``scan_mode`` and ``scan_en`` at 0 through each release's synthesized netlist, since the
equivalence checker takes no RTL as the candidate: release 1.5's netlist against
release 1.4's RTL, release 1.4's netlist against release 1.5's RTL, and each netlist
against its own RTL, registers free, all four equivalent, about 20 s each. Its broken
form (the history banks' read select swapped in a copy of the RTL) is not equivalent,
first at a history bank's write data. ``make release-1.4-equivalence`` proves the
routed base equal to release 1.4's base (rebuilt from 36fcfe6 by
``make release-1.4-base``) with registers and release 1.4's clock gates paired by name,
``scan_mode`` and ``scan_en`` at 0, after ``scripts/cut_registers.py`` takes the 768
shadow flops and the nine collar gates out of the new netlist and drives each
shadow's output from an input of its own name, so the proof holds whatever the
shadows hold; its broken form, with a register reading a shadow's output among three
planted faults, is not equivalent and names all three. The figures of the release
are those of run signoff-15.
