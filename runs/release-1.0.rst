Release 1.0: the layout of the RTL frozen at 6897de0
====================================================

The layout was built from synthesis by ``make final NUM_CORES=14`` on commit
87933ca, on a new build machine. The stages up to the clock tree came out as
before (143,312 placed cells, 51.6% over the L core). The detailed route first
stalled below the notch's inner corner, and the global route now takes half
the capacity there. The final stage begins with the new transition ECO. Both
are described in ``runs/route-corner-eco.rst``. The layout has 159,496 cells,
53.4% over the L core, SLVT 22.4%.

Sign-off's extraction and timing (``make extract``):

=============  ==========  ==========  ==========
mode, check    SS (ps)     TT (ps)     FF (ps)
=============  ==========  ==========  ==========
func, setup    +10.2       +140.7      +204.0
func, hold     +21.7       +14.5       +12.2
shift, setup   +4,983.6    +5,131.9    +5,214.0
shift, hold    +21.7       +14.5       +12.2
=============  ==========  ==========  ==========

Whole sign-off run
------------------

``signoff run signoff/lz4_append_engine.toml --record`` on commit e93892b
(the same layout), with 8 jobs, alone on the machine but for the drift table
in its first minutes and the run of the audit checks in its last half hour:

::

   PASS  lock, size, design, bench (16 of 16), structure, placement, grid, coverage,
         crossings, equiv, rtl, lvs, macros, electrical (13 of 13), parasitics,
         slack (36 of 36), corners, gatesim (24 of 24), power, ir, mutants, routing, drc
   ERROR sdc, exceptions, clocks, constrained: openroad had not finished after
         60 minutes (timing/func/SS/audit.log)
   OPEN  goals        3 of 5 items passed
         fail bench_min_decode_bytes_per_cycle: 14.14 (at least 16) [open: ...R4-5]
         fail die_area_um2: 1.136e+05 (at most 97691) [open: ...]
   OPEN  faults       6 of 7 items passed
         error fast_model_at_slow_corner: the command fails without the fault
         (check-views) [open: ...]
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lz4_append_engine (not signed off): 23 passed; failed: clocks, sdc,
         constrained, exceptions; open: goals, faults

Figures of the run: coverage 97.55% of lines and 97.59% of branches; mutants
28 of 30 and 18 of 20 in control logic (survivors: the match finder's age stop
twice, the control's in_decode qualifier, bit 2 of the parser's free literal
count); power 133.9 mW on the workload at TT (macros 81.8, clock 11.7,
leakage 1.9 mW); static drop 1.33% on VDD and 1.61% on VSS, both at hash bank
1; 1,891,734 um of signal wire; 159,496 placed cells.

The four timing-audit checks (``sdc``, ``constrained``, ``exceptions`` and
``clocks``) share one audit session for each mode and corner. At ``func`` SS it
had not finished after sign-off's time-out of 60 minutes, and the four checks
were ended as errors. They passed on the earlier layout of 678feb9. The
configuration now sets ``patience = 3``, and a run of these four checks alone
(``--only sdc,constrained,exceptions,clocks --record``) was started beside the
end of the whole run. Its audit at ``func`` SS began after the timing sessions
and had not finished when the round ended, so the run was stopped and these
four checks are not judged on this layout.

The release run (``--release``) was not made on this layout in this round. It
takes as long as the whole run, and with the die-area goal and the decode goal
open it could only end in a failure of the release bars.

The project's own checks on the final layout
--------------------------------------------

==============================  ==========================================================
check                           result
==============================  ==========================================================
``make check-floorplan-final``  every target passes; 53.4% over the L core of 83,659 um2,
                                SLVT 22.4% of 159,496 cells
``make check-floorplan``        51.6% over the L core after placement, 143,312 cells
``make scan-shift-final``       8 chains of up to 3,043 flip-flops, pass (212 s)
``make xcheck``                 pass
``make check-abstract``         pass
``make check-views``            FAIL: the SS model's late clock to output of
                                ``cand_data[42]`` is 0.58 ps under the flat block's,
                                against 0.5 ps. The stand-alone SDCs are within bounds.
``make rc-check``               pass: median +0.62% net capacitance, +0.40% path delay
                                over the 1,000 worst setup paths
``make drift``                  margins derived 0, 7 and 1 ps for setup at placement,
                                clock tree and global route, 2 ps for hold (committed 6,
                                21 and 4 ps)
==============================  ==========================================================

These ran one by one with ``NUM_CORES=14`` on the built layout (the targets
that ``make signoff`` runs after the whole run), before it, not from a clean
checkout.

Drift table (``make drift``, sign-off slack minus the stage's, over the
endpoints within 50 ps of the stage's worst):

=============  =====  ======  =====  =====  ======  ======
stage          check  worst   count  P10    min     margin
=============  =====  ======  =====  =====  ======  ======
placement      setup  -44.9   218    +30.1  +20.3   0
clock tree     setup  +4.8    2147   -6.6   -26.6   7
global route   setup  +1.0    2254   -0.4   -17.7   1
clock tree     hold   +14.0   38442  -1.2   -40.2   2
global route   hold   +13.6   38435  -1.1   -39.9   2
=============  =====  ======  =====  =====  ======  ======

The SRAM clocks arrive 4.9 to 28.6 ps ahead of the mean of their input
registers (the flow's final report). The flow inserted 11,451 hold buffers,
and the final netlist has 14,795 delay cells.

Not run
-------

The release run, and ``make signoff`` as one command from a clean checkout:
its steps ran separately on the built layout as listed above.
