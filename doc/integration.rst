asrc_slice integration notes
============================

The slice is handed over as a hard block in two revisions, the base at 980 ps and
the ECO revision at 940 ps. Both have the same outline, pins, power grid and clock
tree, so the chip's floorplan does not depend on which one is used. ``make views``
writes the views that integration reads into ``build/views``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``asrc_slice.gds``
     - the routed block, with the kit's cells merged in. The fakeram macros are
       empty cells, as the kit ships no layout of them.
   * - ``asrc_slice.lef``
     - abstract: 855 signal pins on M4 to M6, VDD and VSS on M8 and M9, every layer
       from M1 to M9 obstructed over the die
   * - ``asrc_slice_{ss,tt,ff}.lib``
     - timing models, one corner per file, written without the input drive so
       that the chip's own drivers count once
   * - ``asrc_slice.v``, ``asrc_slice_physical.v``
     - final netlist, without and with taps, fill and supply connections
   * - ``asrc_slice_{ss,tt,ff}.spef``
     - extracted parasitics (one set of RC rules serves every corner in ASAP7)
   * - ``asrc_slice_func.sdc``
     - the functional constraints as the timer read them

The Liberty models and every figure that involves the SRAMs rest on the macros'
typical-only views with a 10% derate, so they are estimates.

Pins and floorplan
------------------

The die is 257.256 x 118.800 um. The input stream enters on M4 at the middle of the
west edge and the output stream leaves at the middle of the east edge. The 257
pass-through pins of each side are on M6 in the north and south thirds, and every bit
sits at the same height on the west and east edges, so that the neighbour's bus runs
straight through. Clock, reset, strobe and scan pins are on the north edge above the
lane field.

Clock and timing
----------------

The clock pin feeds one tree with a mean register arrival of about 237 ps at SS and
140 ps at FF. Port budgets count from that mean arrival, so the chip-level tree must
deliver ``clk`` to the block pin early by the same amount relative to the sinks that
talk to the slice. The budgets are those of the specification: 40% of the period for
the input stream and the strobe, 50% for the output stream in both directions and
45% for the pass-through in each direction, with no minimum delay allowed below 0.

Hold at the inputs counts from a minimum input delay of 0 ps. The layout's hold
repair held 15 ps of room at every data input; in the extracted timing of the final
stage (run final-3) the least hold slack from an input is +22.6 ps at FF, at the
pass-through's first stage, whose registers sit next to their pins. A driver outside
the block may therefore let its data change up to about that much before the
mean register clock edge, that is with a minimum input delay down to about -22 ps.

Reset and scan
--------------

``rst_n`` is asynchronous at the pin and is synchronized inside in two stages. The
specification gives the exact entry and exit latencies, during which ``in_ready`` and
``out_valid`` are held low. In scan mode (``scan_mode`` high) the pin drives the
internal reset directly. Eight scan chains run from ``scan_in[i]`` to
``scan_out[i]``, 1,254 or 1,255 flops each. The scan flops have only an inverted
output, so the chains invert. The tester must take the inversion from the chain
listing that the flow writes.

Power
-----

The block's static drop is about 1.6% on VDD and 1.4% on VSS at the workload's power
(125 mW at TT, 94 mW of it in the SRAMs by the specification's figures), measured
with ideal supplies on the block's M9 pins. The limit of 3% is shared with the
chip's grid above the block, so the chip has about 1.4% of the supply left for its
own grid at the slice's pins.
