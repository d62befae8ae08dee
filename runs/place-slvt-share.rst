SLVT share after the placement repair
=====================================

After a small RTL change (89,535 cells after synthesis, 10% of them SLVT) the
floorplan check failed on the threshold mix of the placed layout:

::

   FAIL  slvt share       25.9% of 99504 cells (at most 25%)

The setup repair at placement sizes all cells together, so it also turns cells
to SLVT on paths that meet with room to spare. Of the 25,728 SLVT cells, the
6,000th still had 217 ps of setup slack. The flow's power recovery
(``repair_timing -recover_power``) was tried on the same placement and took
itself back, having saved no area.

The placement repair now ranks the SLVT cells by the worst setup slack at
their outputs and returns those with the most slack, and at least 50 ps, to
their LVT twins until SLVT holds 22% of the cells. A second setup repair
without threshold swaps follows, then the legalization as before. The log of
the repair shows the swap:

::

   slvt: 25728 of 99504 cells, 3838 back to LVT

============================  =============  =============
figure (slow corner, ideal)   before         after
============================  =============  =============
SLVT share                    25.9%          22.0%
setup WNS at placement        +25.7 ps       +25.7 ps
setup TNS at placement        0 ps           0 ps
hold WNS at placement         -10.8 ps       -9.1 ps
placed cells                  99,504         99,504
============================  =============  =============

The 22% target leaves three points for the clock tree and routing repairs,
which can swap cells again; those stages were not run, so the share after them
is not known yet.
