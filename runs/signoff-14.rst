signoff-14: release 1.4, three revisions signed off and their stuck-at test from a clean checkout
=================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 36fcfe6 with an
empty build folder, from 15:15 to 17:05 (109 minutes). It rebuilt the base from
the RTL to GDS, ran the 940 ps revision's round and the grade's two rounds on copies
of it, wrote the grade's start record, ran the whole sign-off of the three revisions,
checked both ECO configurations' exceptions, and then the own checks. Those covered
the base and each ECO revision's last round, the hold buffers of all three
revisions, the base against release 1.2's, the databases against release 1.3's, and
the stuck-at test::

  SIGNOFF PASS asrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-grade: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the figures of each revision to ``runs/signoff.csv``. The file came
out byte for byte as run signoff-13 left it, so every sign-off figure of the three
revisions is release 1.3's. The table of run signoff-13 stands for this run:
setup at SS +32.4, +6.7 and +6.1 ps, FF hold +11.9, +11.9 and +10.2 ps, static IR drop
1.47%, 1.53% and 1.58% (VDD), power at TT 118.47, 121.63 and 124.30 mW, and DRC 0
with LVS passing in all three. ``make databases-check`` found the stage stamps and
final DEFs of the three databases equal to release 1.3's::

  DATABASES PASS: 16 files equal to the table

Own checks
----------

All passed in the same run, as in run signoff-13: floorplan and scan targets, scan
shift, four-state reset, SLVT share, cell count, pass-through stages, outline, clock
skew, insertion delay, SRAM offsets and equivalence with the RTL on the base's final
stage and on each ECO revision's last round. Each round was proven equivalent to the
base, and its supply wiring matched the base's. ``HOLD BUFFERS PASS: 8 passed, 0
failed``, and release 1.2's base was equivalent to the new base.

Stuck-at test (``make test-checks``, three checks at a time):

* ``make atpg`` on the base's routed netlist (662 s, 8 threads, seed 1), giving 1,552
  patterns and 19.51 ms at 10 ns. Its pattern file is byte for byte the one of run
  test-4, and so is its class table::

    classes: capture 320340, chain 74868, tied 11, blocked 188, redundant 22967, sram_control 4940, sram_observe 7302, not_resolved 682
    test coverage 96.833%, fault coverage 91.632%, ports unknown 93.187%, 1552 patterns

  The test coverage misses the aim of 98%, and the 682 not resolved (0.158%) miss
  the aim of at most 0.1%. Both are open items (runs test-1 to test-4).
* The pattern file simulated on the routed netlists::

    PATTERNS PASS: 1552 patterns, 15959343 bits compared      (base, 530 s)
    PATTERNS PASS: 1552 patterns, 15959343 bits compared      (940 ps revision round 1, 468 s)
    PATTERNS PASS: 1552 patterns, 15959343 bits compared      (grade round 3, 431 s)

* Planted faults in copies of the base's netlist::

    PLANTED PASS lane_accumulator: first failing pattern 4, as named
    PLANTED PASS lane_gate_enable: first failing pattern 2, as named
    PLANTED PASS scan_enable_buffer: first failing pattern 0, as named
    PLANTED PASS clock_buffer: first failing pattern 0, as named

  The refusals failed as they should: the first case named one pattern late, its
  pattern on the unplanted netlist, and a copy of the file with two expected bits
  flipped, which failed first at pattern 2 with both bits named.
* Test-mode timing on the three layouts with this run's parasitics: TEST TIMING PASS.
  Worst setup +5,521.0 ps and hold +2,873.6 ps (SE pins, SS), the same in all three
  revisions to within 4.1 ps, with the figures of run test-4. With the inputs moved
  to the clock edge it failed on hold at the SE pins (-126.4 ps SS, -91.9 ps FF), and
  on a report cut short, as it should.
* Self-tests: the generator on the small block (ATPG CHECK PASS, and both bad inputs
  refused), the solver on its four cases (SAT SELFTEST PASS: 24 faults, and two
  wrong expected classes refused), and the STIL reader (its good case, and all 12
  broken files refused).

Beside it
---------

In the same clone after the run, ``make views`` wrote and checked the three folders
(49 of 49, 50 of 50 and 50 of 50 items, 14 of 14 views in each). Each folder now has
the base's STIL file (sha256 1610baf2bec7bc01) and its revision's test record.
``make check-views-broken`` then refused the broken copies, as it should: the base's
record with its pattern count changed (11,552 against the file's 1,552), and the 940
ps revision's folder without its STIL file (13 of 14 views).

Continuous integration (``.ci/run``) passed on a clean clone of commit 36fcfe6 with an
empty HOME in 11 minutes 21 seconds, beside this run on the same machine. That
includes the stuck-at short form: a 255-pattern set on the placed netlist, 2,624,906
bits all matching, and its planted lane fault failing first at the named pattern 10.
