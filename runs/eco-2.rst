eco-2: ECO revision signed off on the clean rebuild
===================================================

In the same ``make signoff`` run as signoff-4, the ECO round ran on the rebuilt base's
final database and, as in eco-1, found nothing to repair at 940 ps: it touched 0 of
54,660 standard cells (limit 2,186) and routed no net again. The whole sign-off of
the revision then passed::

  PASS  frozen       7 of 7 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PASS asrc_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

As in signoff-4, ``lock`` was not applicable only because the clone stood outside
the project's folder.

================================ ==============================
Setup slack, func at SS, 940 ps  +28.5 ps
Hold slack, worst (FF)           +4.6 ps (SS +17.1 ps)
Frozen items                     logic, ports, pins, pin order, outline, clock tree,
                                 placement: 0 changes each
Static IR drop                   VDD 1.65%, VSS 1.45% (limit 3%)
Power, workload window at TT     128.6 mW (SRAMs 95.9 mW, estimate)
DRC, router violations           0, 0
================================ ==============================

The frozen check's start is the base's final DEF read into a database
(``eco/start_database.tcl``). The check refuses a start file that is the final
layout's own file, and a round that changes nothing writes a DEF equal to the base's
byte for byte, so the two files would otherwise be the same. The comparison itself
runs in full and finds no change.

After the sign-off, the project's own checks ran on the final stage of the rebuild.
The floorplan, scan shift (all eight chains), four-state reset, Vt share, cell count,
pass-through stages, outline, insertion delay and equivalence checks passed. The
clock skew check failed at 30.8 ps against the budget's 30 ps (open item
``clock_skew``).
