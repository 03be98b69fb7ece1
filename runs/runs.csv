run,stage reached,corners,setup WNS ps,setup TNS ps,hold WNS ps,overflow gcell edges,DRC violations,standard cells,cell area um2,utilisation %,LVT %,RVT %,SLVT %,record
synth-1,synthesis,SS,,,,,,45213,,,,,,runs/synth-1.rst
place-1,placement,SS,-24.0,-54.3,met (ideal clock),5,,50271,16401,57,14.2,78.4,7.4,runs/place-1.rst
place-2,placement,SS,-108.3,-4396.6,met (ideal clock),33,,51244,16467,57,12.0,77.5,10.5,runs/place-2.rst
cts-1,clock tree,SS FF,+56.1,0,+10.0,,,54191,16773,58,14.0,74.9,11.1,runs/cts-1.rst
cts-2,clock tree,SS FF,+57.2,0,+10.0,,,53719,16740,58,13.7,75.0,11.3,runs/cts-2.rst
final-1,final (routed and filled),SS FF extracted,+56.0,0,+10.0,3,0,55166,16861,58,12.2,77.0,10.8,runs/final-1.rst
signoff-timing-1,sign-off timing groups on final-1,SS TT FF,+62.7,0,+10.0,,,55166,16861,58,12.2,77.0,10.8,runs/signoff-timing-1.rst
signoff-1,whole sign-off on final-1 (FAIL: structure and record),SS TT FF,+62.7,0,+10.0,,0,55166,16861,58.2,12.2,77.0,10.8,runs/signoff-1.rst
final-2,final (routed and filled),SS FF extracted,+61.3,0,+8.2,3,0,54660,16829,58,13.3,77.4,9.4,runs/final-2.rst
signoff-2,layout and timing checks on final-2,SS TT FF,+68.5,0,+4.6,,0,54660,16829,58.1,13.3,77.4,9.4,runs/signoff-2.rst
signoff-3,whole sign-off (record),SS TT FF,+68.5,0,+4.6,3,0,54660,,58,13.3,77.4,9.4,runs/signoff-3.rst
eco-1,ECO round 1 at 940 ps (0 of 54660 cells touched),SS FF extracted,+21.3,0,+8.2,3,0,54660,16829,58,13.3,77.4,9.4,runs/eco-1.rst
signoff-eco-timing-1,sign-off timing groups on eco-1 at 28.2 ps uncertainty (FAIL: sdc uncertainty and frozen start),SS TT FF,+29.7,0,+4.6,,,54660,16829,58.1,13.3,77.4,9.4,runs/eco-1.rst
signoff-eco-1,whole ECO sign-off on eco-1 at 940 ps (FAIL: record only),SS TT FF,+28.5,0,+4.6,,0,54660,16829,58.1,13.3,77.4,9.4,runs/eco-1.rst
signoff-4,whole sign-off of the clean rebuild,SS TT FF,+68.5,0,+4.6,3,0,54660,,58,13.3,77.4,9.4,runs/signoff-4.rst
eco-2,ECO sign-off of the clean rebuild at 940 ps,SS TT FF,+28.5,0,+4.6,3,0,54660,,58,13.3,77.4,9.4,runs/eco-2.rst
synth-2,synthesis (reset synchronizer taken in),SS,,,,,,44204,,,,,,runs/place-3.rst
place-3,placement (frozen outline),SS,-26.8,-76.5,met (ideal clock),4,,49239,16346,56,13.5,79.0,7.5,runs/place-3.rst
cts-3,clock tree (SRAM clocks weighed),SS FF,+57.4,0,+15.0,,,51316,16604,57,16.5,76.9,6.6,runs/final-3.rst
final-3,final (routed and filled),SS FF extracted,+58.3,0,+12.3,8,0,51974,16680,58,13.6,76.2,10.2,runs/final-3.rst
signoff-5,whole sign-off of the clean rebuild (base; ECO result not read),SS TT FF,+65.1,0,+12.3,8,0,51974,16680,58,13.6,76.2,10.2,runs/signoff-5.rst
signoff-6,whole sign-off of the rebuild on a new machine,SS TT FF,+65.1,0,+12.3,8,0,51974,16680,58,13.6,76.2,10.2,runs/signoff-6.rst
eco-3,ECO sign-off of that rebuild at 940 ps (0 cells touched),SS TT FF,+25.1,0,+12.3,8,0,51974,16680,58,13.6,76.2,10.2,runs/eco-3.rst
vt-1,LVT main flavour (RVT barred; not kept),SS FF extracted,+63.0,0,+4.1,,,54643,16845,58,91.2,0,8.8,runs/vt-1.rst
signoff-7,whole sign-off of both revisions with the bench of bench-2,SS TT FF,+65.1 / +25.1,0,+12.3,8,0,51974,16680,58,13.6,76.2,10.2,runs/signoff-7.rst
final-4,final (base closed at 980 ps: margin 5 ps and power recovery),SS FF extracted,+24.5,0,+9.3,20,0,52395,16706,58,13.1,82.3,4.6,runs/final-4.rst
signoff-final-4,whole sign-off of final-4 (FAIL: record only),SS TT FF,+29.5,0,+8.7,20,0,52395,16706,58,13.1,82.3,4.6,runs/final-4.rst
eco-start-4,sign-off timing of final-4 at 940 ps (FAIL: setup on 7 ends),SS TT FF,-10.5,-31.6,+8.7,,,52395,16706,58,13.1,82.3,4.6,runs/final-4.rst
eco-4,ECO round 1 at 940 ps (71 of 52395 cells touched),SS FF extracted,+0.4,0,+9.3,,0,52398,16707,58,13.0,82.3,4.7,runs/eco-4.rst
signoff-8,release run: whole sign-off of both revisions (980 / 940 ps),SS TT FF,+29.5 / +4.9,0,+8.7,20,0,52395 / 52398,16706 / 16707,58,13.1 / 13.0,82.3,4.6 / 4.7,runs/signoff-8.rst
eco-5,trial ECO round 2 for 10 ps of hold (not kept; 751 of 52395 touched in all),SS FF extracted,+0.4,0,+14.9,,0,52946,16750,58,12.9,82.4,4.7,runs/eco-5.rst
signoff-9,release 1.0 signed off again from its tag (record matched),SS TT FF,+29.5 / +4.9,0,+8.7,20,0,52395 / 52398,16706 / 16707,58,13.1 / 13.0,82.3,4.6 / 4.7,runs/signoff-9.rst
power-1,power of release 1.0 on the workload at TT (sign-off per instance) and per-bank gating estimate,TT,+29.5,0,+8.7,,0,52395,16706,58,13.1,82.3,4.6,runs/power-1.rst
hold-1,final (hold cells in hold repair; from release 1.0 placement),SS FF extracted,+23.9,0,+10.3,18,0,52076,16639,57,13.2,82.2,4.6,runs/hold-1.rst
cts-3,final (gated banks; tree with full non-default rule and clock tuning),SS FF extracted,+36.8,0,+11.8,,0,55306,16884,58,13.7,81.6,4.7,runs/cts-3.rst
signoff-10,release candidate: whole sign-off of the gated base (failed on slew; ECO revision not reached),SS TT FF,+46.1,0,+11.7,,0,,16884,58,,,,runs/signoff-10.rst
signoff-11,release 1.1: whole sign-off of both revisions (980 / 940 ps) from a clean checkout of d5ce3a1,SS TT FF,+46.2 / +12.6,0,+7.3,,0,55409 / 55409,16890 / 16890,58,13.3,81.7,5.0,runs/signoff-11.rst
eco-6,ECO round 1 on the gated base (no failing end at 940 ps; 0 of 55409 touched),SS FF extracted,+1.9,0,+9.6,,0,55409,16890,58,13.3,81.7,5.0,runs/eco-6.rst
release-1.1,release 1.0 against 1.1: power by part and unit and the figures of both revisions,TT,+46.2 / +12.6,0,+7.3,,0,55409,16890,58,13.3,81.7,5.0,runs/release-1.1.rst
grade-1,grade start: the frozen base at 909 ps before any edit (124 failing ends in the flow; 71 in sign-off),SS FF extracted,-29.1 / -18.4,-1288.3 / -487.6,+9.6 / +7.3,,0,55409,16890,58,13.3,81.7,5.0,runs/grade-1.rst
eco-7,grade round 2 at 909 ps: shared-cell threshold swaps (415 swapped and 4 added; 419 of 2216 touched),SS FF extracted,+0.3 / +2.4,0,+9.6 / +7.3,,0,55413,16890,58,12.7,81.6,5.7,runs/eco-7.rst
eco-8,grade round 3 at 909 ps: three hold cells on the in_valid path to the skid register resized (422 of 2216 touched),SS FF extracted,+0.3 / +8.0,0,+9.6 / +7.3,,0,55413,16890,58,12.7,81.6,5.7,runs/eco-8.rst
signoff-12,release 1.2: whole sign-off of the three revisions (980 / 940 / 909 ps) from a clean checkout of 3118767,SS TT FF,+46.2 / +12.6 / +8.0,0,+7.3,,0,55409 / 55409 / 55413,16890 / 16890 / 16890,58,12.7,81.6,5.7,runs/signoff-12.rst
release-1.2,the 940 ps revision against the 1.1 GHz grade: timing; power; thresholds; ports; touched cells,TT,+12.6 / +8.0,0,+7.3,,0,55409 / 55413,16890,58,12.7,81.6,5.7,runs/release-1.2.rst
hold-2,start of release 1.3: release 1.2's base read for the causes of its 4984 hold buffers (3607 scan crossings carry 2750; SRAM paths at 909 ps),SS FF extracted,,,+9.6,,0,55409,16890,58,13.3,81.7,5.0,runs/hold-2.rst
hold-3,release 1.3 base: chains by gate group and SRAM clocks 35 / 60 ps early (1290 hold buffers; 82 crossings; three attempts),SS FF extracted,+22.0,0,+12.8,1,0,51215,16577,57,11.4,84.8,3.8,runs/hold-3.rst
grade-2,grade start on the release 1.3 base at 909 ps before any edit (287 failing ends),SS FF extracted,-31.0,-4084.9,+12.8,,0,51215,16577,57,11.4,84.7,3.9,runs/grade-2.rst
eco-9,940 ps round 1 on the release 1.3 base: 100 threshold swaps (100 of 2048 touched),SS FF extracted,-0.0,0,+12.8,,0,51215,16577,57,11.4,84.7,3.9,runs/eco-9.rst
eco-10,grade rounds 2 and 3 on the release 1.3 base: 948 swaps and 9 hold cells resized (1054 of 2048 touched),SS FF extracted,-0.0,0,+10.3,,0,51215,16577,57,10.3,84.2,5.6,runs/eco-10.rst
signoff-13,release 1.3: whole sign-off of the three revisions (980 / 940 / 909 ps) from a clean checkout of 18d108e,SS TT FF,+32.4 / +6.7 / +6.1,0,+11.9 / +11.9 / +10.2,,0,51215 / 51215 / 51215,16577 / 16577 / 16577,57,11.4 / 11.4 / 10.3,84.8 / 84.7 / 84.2,3.8 / 3.9 / 5.6,runs/signoff-13.rst
release-1.3,release 1.2 against release 1.3 for each revision: hold buffers; crossings; SRAM offsets; timing; power; touched cells,SS TT FF,+32.4 / +6.7 / +6.1,0,+11.9 / +11.9 / +10.2,,0,51215 / 51215 / 51215,16577,57,11.4,84.8,3.8,runs/release-1.3.rst
test-1,"stuck-at test of the base, start: test coverage 96.239%, 3,530 not resolved, 1,550 patterns",,,,,,,51215,,,,,,runs/test-1.rst
test-2,"stuck-at test, attempt 1 (named flop for every scan-enable fault, SRAM-held class): 96.298%, 3,082 not resolved",,,,,,,51215,,,,,,runs/test-2.rst
test-3,"stuck-at test, attempt 2 (reset capture, shift faults run through it): 96.799%, 1,088 not resolved",,,,,,,51215,,,,,,runs/test-3.rst
test-4,"stuck-at test, attempt 3 (second reset with loads 1): 96.833%, 682 not resolved, 1,552 patterns; test-mode timing of the three revisions (setup and hold WNS of the base's SE and TE pins and rst_n paths)",SS FF,+5521.0,0,+2873.6,,,51215,,,,,,runs/test-4.rst
signoff-14,"release 1.4: whole sign-off of the three revisions (980 / 940 / 909 ps) and their stuck-at test from a clean checkout of 36fcfe6: test coverage 96.83%, patterns matching on the three netlists",SS TT FF,+32.4 / +6.7 / +6.1,0,+11.9 / +11.9 / +10.2,,0,51215 / 51215 / 51215,16577 / 16577 / 16577,57,11.4 / 11.4 / 10.3,84.8 / 84.7 / 84.2,3.8 / 3.9 / 5.6,runs/signoff-14.rst
test-5,"stuck-at test of the collared base, start (routed netlist of 51a8dff): test coverage 98.744%, 158 not resolved (0.034%), 4,072 memory test, 1,600 patterns; 827 loop faults credited by the argument, sample held from random power-up states",,,,,,,56264,,,,,,runs/test-5.rst
collar-1,"synthesis of the collared RTL: 47,717 cells (3,234 more than release 1.4), 10,804 registers, 70 clock gates, 383.1 um2 more; bench and equivalence with release 1.4 (scan controls at 0)",SS,,,,,,47717,,,,,,runs/collar-1.rst
route-1,"collared base, eight layout attempts to the final stage and a power attempt: attempt 8 is the base (overflow 15 / 1 edges before / after repair, 2,134 hold buffers, grade floors met)",SS FF,+13.2,0,+11.6,1,0,56264,,53.1,10.3,86.0,3.7,runs/route-1.rst
place-4,"placement read of the collared base against release 1.3: read paths at 980 and 909 ps (history read -272 ps, own read to write -115 ps, kernel read -201 ps), standard cells 22.86 mW at placement, kernel channel 76% of its tracks",SS TT,,,,,,,,,,,,runs/place-4.rst
eco-11,"940 ps round 1 (148 cells) and the grade's rounds 2 and 3 (1,094 cells, 1.94%) on the collared base; flow +0.0 ps at 940 ps, +0.2 ps at 909 ps",SS FF,+0.0 / +0.2,0,+11.6 / +7.9,,,56269 / 56269,,,,,,runs/eco-11.rst
signoff-15,"release 1.5: whole sign-off of the three collared revisions (980 / 940 / 909 ps) from a clean checkout of 4aeee8a, SIGNOFF PASS each; own checks pass but the base's standard-cell power (25.53 mW) and three Liberty view items; stuck-at 98.74%, 158 not resolved, patterns matching on the three netlists",SS TT FF,+22.3 / +6.5 / +4.0,0,+11.5 / +11.5 / +7.6,1,0,56264 / 56269 / 56269,8518 / 8518 / 8518,53.1,10.3 / 10.3 / 9.2,86.0 / 85.9 / 85.4,3.7 / 3.8 / 5.4,runs/signoff-15.rst
start-16,"start record of release 1.6 on release 1.5's and 1.3's layouts: hold buffers by launch and capture (tracker 450, stream inputs 565 against 3 and 334), FF clock arrivals behind each gate, power by instance class (0.90 mW: repair 0.56, collars 0.37), setup trace (lane carry chain, 10.1 ps)",SS TT FF,+22.3,0,+11.5,1,0,56264,,53.1,10.3,86.0,3.7,runs/start-16.rst
route-2,"release 1.6 base: three layout attempts with sign-off power (25.79, 25.24, 25.84 mW) and four floor failures; base is attempt 1 with the collar aim held within 4 ps of the register mean and 8 ps of hold room at the stream inputs (1,319 hold buffers, 499 at other functional ends, overflow 1 edge after repair)",SS FF,+21.4,0,+10.2,1,0,55487,,53.1,11.4,84.8,3.8,runs/route-2.rst
signoff-16,"release 1.6: whole sign-off of the three collared revisions (980 / 940 / 909 ps) from a clean checkout of 662830a, SIGNOFF PASS each; own checks pass but the base's standard-cell power (25.82 mW); views every item; stuck-at 98.71%, 145 not resolved, patterns matching on the three netlists",SS TT FF,+28.6 / +4.5 / +6.2,0,+10.0 / +10.0 / +10.0,1,0,55487 / 55489 / 55489,,53.1,11.4,84.8,3.8 / 3.9 / 5.0,runs/signoff-16.rst
route-3,"release 1.7 base for the mended RTL: five layout attempts (first framer mend; Horner region stopped at 1,131 overflow; the released framer; route-stage hold room of -10 ps at the input stream, 1,036 hold buffers, 26.43 mW, skew 30.4 ps and lane 3 SRAMs behind their registers; SRAM clocks aimed from the lower of their registers' and all registers' mean); base is E: 1,057 hold buffers, every SRAM ahead, register skew 33.3 ps against 30, overflow 24 edges after repair",SS FF,+27.6,0,+13.2,24,0,56239,,53.4,13.6,79.8,6.7,runs/route-3.rst
signoff-17,"release 1.7: the mended RTL laid out again and the three revisions (980 / 940 / 909 ps) signed off from a clean checkout of 69cffc3, SIGNOFF PASS each; own checks pass but the register skew (33.3 ps against 30) and the base's standard-cell power (26.56 mW); views every item; stuck-at 98.78%, 177 not resolved, patterns matching on the three netlists",SS TT FF,+35.3 / +6.0 / +6.0,0,+12.6 / +12.6 / +10.4,24,0,56239 / 56239 / 56242,8569 / 8569 / 8569,53.4,13.6 / 13.6 / 12.9,79.8 / 79.8 / 79.6,6.7 / 6.7 / 7.5,runs/signoff-17.rst
route-5,"release 1.8 base: register skew, overflow and power read on release 1.7 and 21 attempts (tree evened at three places, more global-route rounds, power recovery, pass-through bands, estimates foretelling extraction, Horner fences, power priced on the workload's port activity, setup room at the gate ports in setup and hold repair, density, routability, padding, tuning above the leaves); base is T: skew 28.0 ps, overflow 2 edges after repair, 1,017 hold buffers (353 other functional), standard cells 24.88 mW",SS FF,+28.4,0,+11.5,2,0,55223,,53.4,13.7,84.3,2.1,runs/route-5.rst
signoff-18,"release 1.8: the base laid out again (run route-5, attempt T) and the three revisions (980 / 940 / 909 ps) signed off from a clean checkout of 21d9a1e, SIGNOFF PASS each and OWN CHECKS PASS (register skew 28.0 ps, standard cells 24.88 mW); the case handling on both netlists; views every item; stuck-at 98.80%, 149 not resolved, patterns matching on the three netlists; global-route overflow 2 edges after repair, a listed miss",SS TT FF,+35.3 / +5.8 / +6.0,0,+10.9 / +10.9 / +10.8,2,0,55223 / 55227 / 55231,8455 / 8455 / 8455,53.4,13.7 / 13.6 / 12.5,84.3 / 84.2 / 84.1,2.1 / 2.2 / 3.5,runs/signoff-18.rst
