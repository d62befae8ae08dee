Stage margins from per-endpoint drift
=====================================

The flow repaired setup at every stage to zero slack, and its drift table
compared only each stage's worst slack with sign-off's. We now time every
endpoint twice: on the stage's own database with the stage's estimate, and
on the signed-off layout as sign-off reads it. ``make drift`` does both and
writes the table (``scripts/stage_drift.py``). The stage readings run in the
router with both corners loaded, as the flow read them. The sign-off reading
runs in sign-off's own timer, one corner a session, on the final DEF with the
sign-off run's SPEF and the functional constraints. Setup is read at SS and
hold at FF. At placement each register, SRAM and clock-gate clock pin takes
the routed tree's arrival (midway between early and late at SS) as an ideal
latency, and each clock its registers' mean arrival, from which the port
budgets count once the tree is built. The router's own timer was tried for
the sign-off reading first and gave +42.0 ps of setup against sign-off's
+43.0 ps (a different worst path into ``u_parser.u_commit.decoded[4]``), so
sign-off's timer reads it.

Drift is sign-off's slack minus the stage's, over the endpoints within 50 ps
of the stage's worst slack. Endpoints that sign-off does not time in the
functional mode are left out. The table fails when a file is missing, when
fewer than 20 near-critical endpoints are found at sign-off, or when its
sign-off reading is more than 1 ps from sign-off's report.

Release layout
--------------

On the signed-off release build (platform RC values, no margins), the
sign-off reading gave +43.0 ps of setup and +2.3 ps of hold, equal to
sign-off's report. Setup drifted upward at every stage, because the platform's
estimate was pessimistic there:

::

   stage         check     worst  count    mean  median     P10      P5     min
   placement     setup     +16.5    701   +43.7   +39.6   +17.0   +11.2   -10.6
   clock tree    setup      +2.5     75   +36.4   +32.6    +9.8    +3.9    -4.0
   global route  setup     +25.1    882   +26.6   +26.0   +15.4   +13.3    +4.1
   clock tree    hold      +10.0  28857    +2.1    -0.2    -2.1    -3.6   -40.9
   global route  hold       +8.4  28457    +0.3    -0.4    -2.2    -3.3   -38.1

Derivation with the fitted RC table
-----------------------------------

The flow was rebuilt from the floorplan with the fitted RC table and still no
margins (``make final NUM_CORES=3``), extracted and timed by sign-off
(``signoff run signoff/lz4_append_engine.toml --only slack --out
build/signoff/margins_1 -j 2``, PASS, setup +24.0 ps at SS, hold +9.0 ps at
FF), and read again (``make drift NUM_CORES=3
DRIFT_SIGNOFF=build/signoff/margins_1``):

::

   stage         check     worst  count    mean  median     P10      P5     min  margin
   placement     setup     +15.2    721   +16.3   +14.3    -5.9   -11.2   -31.8       6
   clock tree    setup     +27.0    471    +4.8    +5.5   -20.4   -28.7   -44.3      21
   global route  setup     +24.0   1251    +7.2    +7.7    -3.5    -7.3   -28.5       4
   clock tree    hold      +10.0  28718    +3.2    +0.4    -1.0    -1.9   -41.8       1
   global route  hold      +10.0  28673    +1.5    +0.2    -0.9    -1.6   -18.0       1

With the estimate no longer pessimistic, the tail of the setup drift shows.
Its worst tenth is almost all the copy assembler's write-data registers (65 of
72 endpoints at placement, 43 of 47 after the tree, 115 of 125 at global
route), which lose up to 44 ps between the estimate and sign-off. The setup
margins were set from the 10th percentile: 6 ps at placement, 21 ps after the
tree and 4 ps at global route (``flow/scripts/place_repair.tcl``,
``post_cts.tcl`` and ``grt_setup.tcl``). The specification, Budgets, gives
the reasons.

The hold drift after the tree and at global route has a 10th percentile of
-1.0 and -0.9 ps, so a hold margin of 6 + 1 = 7 ps keeps the block's 6 ps
integration allowance at FF. Over the endpoints that global route left within
15 ps of hold, the drift is -0.8 ps at P10 and -2.9 ps at worst. The flow's
hold margin (10 ps, ``HOLD_SLACK_MARGIN``) was not changed. On the release
build, the three endpoints under 6 ps of hold at sign-off were window-bank
write-data pins (``wd_in``) that global route read at 21 to 40 ps and sign-off
at 2.3 to 3.9 ps. No uniform hold margin covers that drift at a sensible cost.

Confirming run
--------------

The flow was rebuilt with the margins (``make final NUM_CORES=3``, from
placement on), timed by sign-off (``--only slack --out
build/signoff/margins_2 -j 2``, PASS) and read again (``make drift
NUM_CORES=3 DRIFT_SIGNOFF=build/signoff/margins_2``). The router's log shows
each margin applied (``repair_timing ... -setup -setup_margin 21`` after the
tree, ``repair_timing -setup_margin 4 -hold_margin 10`` at global route).

::

   sign-off setup at SS: worst +26.5 ps over 34372 endpoints, sign-off report +26.5 ps
   sign-off hold at FF: worst +8.9 ps over 34367 endpoints, sign-off report +8.9 ps
   stage         check     worst  count    mean  median     P10      P5     min  margin
   placement     setup     +11.8    287   +28.4   +23.7    +1.7    -1.4   -25.8       0
   clock tree    setup     +41.5    874    -0.6    -0.2   -22.1   -27.6   -58.1      23
   global route  setup     +27.9    970    +8.1    +8.6    -5.3    -8.9   -26.6       6
   clock tree    hold      +10.0  28878    +3.7    +0.4    -1.1    -2.4   -25.9       2
   global route  hold       +9.9  28544    +1.7    +0.2    -1.2    -2.1   -20.4       2

Sign-off keeps positive setup and 8.9 ps of hold at FF, so the margins hold
for sign-off. The 10th percentile itself moved by 2 ps after the tree and at
global route, and would now ask for 23 and 6 ps. The margins stay at 21 and
4 ps, the values that this run confirmed. A margin set from its own run is
not a fixed point, because the margin moves which endpoints are near-critical.

==========================================  ============  ============  ============
figure                                      release       RC table      RC table
                                                          no margins    margins
==========================================  ============  ============  ============
sign-off setup, ``func`` SS                 +43.0 ps      +24.0 ps      +26.5 ps
sign-off hold, ``func`` FF                  +2.3 ps       +9.0 ps       +8.9 ps
flow's setup at placement (ideal clocks)    +21.6 ps      +21.2 ps      +25.7 ps
flow's setup after the tree, slow           +2.5 ps       +27.0 ps      +41.5 ps
flow's setup after detailed route, slow     +35.9 ps      +3.0 ps       +11.7 ps
SLVT share after placement                  20.0%         19.9%         21.2%
SLVT share, final                           17.2%         15.3%         16.7%
hold buffers, final                         5,822         5,871         6,352
cells, final (taps excluded)                104,559       105,004       105,299
==========================================  ============  ============  ============

The margins cost 295 cells (0.3%) and 1.4 points of SLVT share. Each
``make drift`` took about 6 minutes at three threads, most of it in sign-off's
timer reading the SPEF.

Checked by a fault
------------------

With the built-tree flag deleted from the sign-off reading
(``tests/faults/drift_ideal_ports.patch``), port budgets count from the ideal
clock edge, and ``make drift`` fails as it should:

::

   stage_drift: the sign-off reading gives -160.29 ps of setup at SS, the sign-off report +43.04 ps

Not checked
-----------

The drift was measured in the functional mode only, at SS for setup and FF
for hold, and on these three layouts only. TT, the shift mode and hold at SS
were not read. Only ``--only slack`` runs of sign-off were made on the two
new layouts, so their other checks were not run. The README's closure table
still shows the stage-level figures of the release run.
