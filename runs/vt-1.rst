vt-1: LVT as the main flavour, tried and not kept
=================================================

Reason
------

The timing budget of the specification names LVT as the main threshold flavour.
Synthesis reads LVT first but prices each cell's leakier twin a little higher, so it
takes RVT wherever a path has time: on the flow of final-3 the final layout holds
76.2% RVT, 13.6% LVT and 10.2% SLVT cells, and its registers are RVT. This trial
measured what LVT as the main flavour would give.

Change
------

In a scratch build of the scripts of commit aba8fcb, RVT cells were barred
(``*_ASAP7_75t_R`` added to the cells not used) in synthesis and in every repair of
the layout, so that only LVT and SLVT remained. Nothing else changed. The flow ran
from synthesis to the routed, filled layout (``make final``).

Results
-------

The own final-stage reports (extracted, SS and FF), and the power of each final layout
at TT from a static estimate with 10% input activity, the same for both (not the
sign-off's workload power):

================================ ================== ==================
                                 final-3 (RVT main) vt-1 (LVT main)
================================ ================== ==================
Synthesized cells                44,204             43,991
Placement setup WNS / TNS        -26.8 / -76.5 ps   -20.4 / -78.0 ps
Hold buffers after the tree      1,849              4,294
Setup WNS at SS, extracted       +58.3 ps           +63.0 ps
Hold WNS at SS / FF, extracted   +31.9 / +12.3 ps   +32.4 / +4.1 ps
Least period, extracted          922 ps             917 ps
Standard cells                   51,974             54,643
Cell area, utilisation           16,680 um2, 58%    16,845 um2, 58%
Flavours (L / R / SL)            13.6 / 76.2 / 10.2 91.2 / 0 / 8.8
Cell leakage at TT               68 uW              103 uW
Power at TT, 10% activity        121 mW             126 mW
================================ ================== ==================

Decision
--------

LVT as the main flavour gained 4.7 ps of setup and 5 ps of least period, and cost
2,445 more hold buffers after the tree (2,669 more cells at the end), a FF hold
slack of +4.1 ps in place of +12.3 ps, and 5 mW (4%) more power at TT, mostly in the
internal power of the faster, larger cells. Every limit is met with RVT as the main
flavour, with more hold room at FF, so the flow keeps it. The specification's timing
budget says so with this run as its reason.
