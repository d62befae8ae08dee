Whole sign-off of the frozen RTL on the fixed outline
=====================================================

``make signoff`` ran from a clean checkout of commit 36f541d: synthesis to
GDS in about 6 minutes on 8 threads, then the whole sign-off run in both
modes at SS, TT and FF (38 minutes, 8 jobs), then the project's own checks.
The run stood in a folder with no copy of the locked limits beside it, so its
lock check had nothing to compare, and its own checks were cut short when its
build folder was moved during them. The same build was then signed off again
from a checkout beside the locked limits (same commit, no stage rebuilt,
since every stage's inputs were unchanged), and that run's figures are the
ones below. Both runs gave the same figures.

::

   PASS  lock ... PASS  design ... PASS  bench ... PASS  coverage ... PASS  equiv ... PASS  rtl
   PASS  electrical   13 of 13 items passed, 416 s
   PASS  slack        36 of 36 items passed, 435 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  power        4 of 4 items passed, 1122 s
   PASS  ir           2 of 2 items passed, 1674 s
   PASS  routing      6 of 6 items passed, 1732 s
   PASS  gatesim      24 of 24 items passed, 1766 s
   PASS  clocks       16 of 16 items passed, 1773 s
   PASS  mutants      2 of 2 items passed, 2021 s
   PASS  drc          3 of 3 items passed, 2267 s
           note: the deck ran on 203 of the die's 1014 windows; --seed draws others
           note: 155055 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lz4_append_engine: run once with --record, and commit it
   SIGNOFF FAIL lz4_append_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The only failure was the missing record: the make variable that passes
``--record`` had not been committed, so neither run wrote
``runs/signoff.csv``. A third run of the same build, ``make signoff
SIGNOFF_ARGS=--record`` on commit 7f9f0b0 (37 minutes, no stage rebuilt),
wrote it and passed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2170 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lz4_append_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   make signoff: every step passed

Its own checks: the floorplan and scan targets on the final DEF (all pass,
utilization 52.8% over the L, SLVT 17.2%, 104,559 placed cells against the
planned 50,000), the scan shift simulation of the routed netlist (all eight
chains, 13,950 to 18,296 bits compared each), the four-state reset check
(pass), the RC fit and the drift table below. ``runs/signoff.csv`` is written
by that ``--record`` run and committed as it came out.

Timing
------

==========  ==========  ==========  ==========  ==========
mode        check       SS          TT          FF
==========  ==========  ==========  ==========  ==========
``func``    setup       +43.0 ps    +152.0 ps   +208.0 ps
``func``    hold        +22.6 ps    +13.3 ps    +2.3 ps
``shift``   setup       +4.956 ns   +5.110 ns   +5.194 ns
``shift``   hold        +22.6 ps    +13.3 ps    +2.3 ps
==========  ==========  ==========  ==========  ==========

Clock latency 255 ps at SS, skew 34 ps, worst clock slew 35.9 ps at TT
(limit 60 ps), port-register skew at most 8.1 ps against 45 ps. The SRAM paths
rest on typical-only views with a 10% derate.

Layout
------

================================  ==================================================
figure                            value
================================  ==================================================
die (bounding box)                382.8 x 255.2 um, 97,691 um2; the L 73,268 um2
utilization over the L            52.0% after placement, 52.8% final (own check)
cells                             104,559 placed (89,525 synthesized), 7,303 taps,
                                  10 macros; cell area 14,819 um2
SLVT share                        17.2% (own check)
router violations                 0
DRC                               0 on the sampled windows
signal wire                       1,394,454 um on M2 to M7, 1,332,091 vias, none on
                                  M8 or M9
static drop                       1.29% on VDD (9.06 mV), 0.94% on VSS, at the hash
                                  macros
power (workload, TT)              122.65 mW, of which macros 81.8 mW, clock 8.9 mW,
                                  leakage 1.6 mW
================================  ==================================================

Hand-off views
--------------

``make views`` on the same build (40 s at 2 threads) wrote the LEF abstract
(83,943 bytes; its L check passed with no obstruction in the notch, the L
covered on every layer, 34 candidate pins on the notch's west edge and 32 on
its south edge), Liberty for the slow and the fast corner each in a session of
its own (917 timing groups each), the SPEF (211.5 MB), the netlist and the
SDC. The views are not committed and were not read back by a top level.

Stage-margin drift and RC fit
-----------------------------

The flow's own slack at each stage against sign-off's, ``func`` mode, setup at
SS and hold at FF (``scripts/stage_drift.py``):

::

   stage             setup (ps)     drift   hold (ps)     drift
   placement              +21.6     +21.4       -11.0     +13.3
   clock tree              +2.5     +40.5       +10.0      -7.7
   global route           +26.1     +16.9       +10.0      -7.8
   detailed route         +35.9      +7.1        +5.7      -3.4
   final                  +35.9      +7.1        +5.7      -3.4

Placement is the worst of both corners with ideal clocks, and global route the
worst of both corners after its repair, as the flow reports them. The routed
stages use the flow's own extraction. Setup came out 7 ps better at sign-off
than the flow's last figure, and hold 3.4 ps worse.

The RC fit (``flow/scripts/rc_fit.tcl``) on the final layout: 2,689 sampled
nets carry 7,014.7 fF of wire capacitance extracted against 6,064.3 fF by
placement estimate (ratio 1.157, least-squares slope 1.184), and the setup
slack of the 648 worst endpoints moved by -4.0 ps on average, from -53.1 to
+48.3 ps, from estimate to extraction.

Not judged
----------

Antenna rules (ASAP7 has none), LVS devices (no deck; metal and vias were
traced to the cells' pins, the SRAMs as black boxes), DRC outside the sampled
windows, glitch power, and the SRAMs' own timing beyond their typical views.
