Release 1.0: the layout of the RTL frozen at 6897de0
====================================================

The layout was built by ``make final NUM_CORES=14`` on commit 678feb9
(synthesis to GDS). Detailed routing stopped at the router's 20-minute limit
with one M2 short below the notch corner, and the route stage's hook, which
now reroutes every net named in the router's report, cleared it in one round.
The flow's own extraction then read setup -6.0 ps at SS and hold +12.4 ps at
FF. A ``make signoff`` with ``NUM_CORES=8`` found the stage stamps changed
(they hold the thread count) and began the flow again from the floorplan, so
it was stopped. The final files outside the flow's work folder were kept, the
stages up to global route were rebuilt with 14 threads (the global-route
database is identical to the one the final layout was routed from, by its
checksum), and the routed database, GDS and constraints were put back from
those copies. The steps of ``make signoff`` then ran one by one with the
final files held as they were.

Sign-off's extraction and timing alone (``make extract``) read:

=============  ==========  ==========  ==========
mode, check    SS (ps)     TT (ps)     FF (ps)
=============  ==========  ==========  ==========
func, setup    +8.2        +142.5      +204.4
func, hold     +19.7       +13.2       +11.3
shift, setup   +4,984.7    +5,132.6    +5,214.5
shift, hold    +19.7       +13.2       +11.3
=============  ==========  ==========  ==========

The whole run (``signoff run signoff/lz4_append_engine.toml --record``)
printed these verdicts before the machine ran out of memory during its planted
faults, when the release run, the drift table and the scan shift simulation
had been started beside it. Its verdict line and its record were not written.

::

   PASS  lock, size, bench (16 of 16), structure, placement, design, grid, crossings,
         coverage, equiv, lvs, rtl, gatesim (24 of 24), macros, parasitics, slack (36 of 36),
         corners, mutants, power, drc, ir, routing, exceptions, constrained, clocks, sdc
   FAIL  electrical   7 of 13 items passed, 1061 s
         fail slew/func/SS: 33 pins over; worst remap29675/A2 0.4279 ns (at most 0.32),
              rebuffer17902/A 0.3995 ns (at most 0.32)
         fail slew/func/TT, slew/func/FF: 3 pins over (and the same in shift)
   OPEN  goals        4 of 5 items passed
         fail die_area_um2: 1.136e+05 (at most 97691)

The transition failures are new with this layout: the flow's slew repair
works on its own estimate, and sign-off's extraction reads these nets slower.
They and the views check's planted fault stand in ``signoff/pending``. An ECO
of the routed database for them is not written.

The release run (``signoff run signoff/lz4_append_engine.toml --release``)
passed every check up to the IR drop, with the same transition failure, and
was then stopped before its end to free the machine for a check of the test
command on a clean checkout. Its verdict is not recorded, and
``runs/signoff.csv`` still holds the first freeze's figures.

The project's own checks on the final layout:

==============================  ==========================================================
check                           result
==============================  ==========================================================
``make check-floorplan-final``  every target passes; 53.5% over the L core of 83,659 um2,
                                SLVT 22.4% of 159,277 cells
``make check-floorplan``        51.6% over the L core after placement, 143,312 cells
``make scan-shift-final``       8 chains of up to 3,043 flip-flops, pass
``make xcheck``                 pass
``make check-abstract``         pass
``make check-views``            FAIL: the SS model's late clock to output of
                                ``cand_data[39]`` is 0.51 ps under the flat block's,
                                against 0.5 ps. The stand-alone SDCs are within bounds.
``make rc-check``               pass: median +0.59% net capacitance, +0.52% path delay
``make drift``                  margins derived 0, 3 and 0 ps (committed 6, 21 and 4 ps)
==============================  ==========================================================

A whole run of the layout before the read-ahead change (commit c28402f,
outline 403.2 x 268.8 um) finished with setup +20.5 ps at SS and hold
+10.1 ps at FF, and every layout check passing. Its planted faults could not
run, because the copies of the project take only the report from a sign-off
run's folder and the views were built after the run. Commit d8f01a1 moved the
extraction's SPEF out of that folder and the views ahead of the run, and a
faults-only run then passed six of the seven faults.
