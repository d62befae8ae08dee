RC table for the estimates
==========================

Until now every estimate of the flow took the platform's wire values, which
were fitted to other designs, and the clock tree stage replaced the clock value
with M5's. The flow now reads ``flow/rc_table.tcl`` at every stage
(``LAYER_PARASITICS_FILE``). The table is fitted to sign-off's extraction of
this block by ``make rc-fit``, and ``make rc-check`` judges the estimates
against that extraction on the final layout. ``make signoff`` runs the check
after sign-off.

Fit
---

We did not extract again. The fit reads sign-off's SS extraction
(``build/signoff/full/parasitics/SS.spef``: OpenROAD's extraction with the
platform's ``rcx_patterns.rules``, its one model, and sign-off's via
resistances) of the signed-off layout of commit 791324d, the final DEF that it
was made from, and the per-layer lengths that the router's global-route
estimate lays out on the same database (``flow/scripts/rc_lengths.tcl``, one
estimate for each layer with 1 fF/um on that layer alone). Each of the
107,617 signal nets gives one row. Clock nets enter only the clock's layer mix.

- Resistance: the sum of a net's extracted resistors against its
  detailed-routed length on M2 to M7 and its cuts on V1 to V6. The residual is
  +0.06% at the median (10th to 90th percentile -0.14% to +0.41%), and the via
  values come out 2 to 5% above sign-off's (17.2, 11.8 and 8.2 ohm).
- Capacitance: a net's extracted wire capacitance (the SPEF's total, without
  pins) against the estimate's own lengths. The estimate prices no via
  capacitance, so vias are left out of this fit.
- Rows are weighed by one over the square root of the extracted value, because
  the scatter of a net grows with its length.

The global routes are 14% longer than the detailed wires (1.55 against
1.37 m over the signal nets), so the capacitance has to be fitted to the
lengths that the estimate prices. A first table that fitted capacitance to the
detailed lengths by plain least squares put the global-route estimate 21% high
on wire capacitance and failed the path-delay bound (below).

The placement estimate takes one value a direction. Each direction's layers are
weighed by their routed signal length, and the resistance of all signal vias,
15.7 ohm per um of routed wire, is added, since the placement estimate has no
vias. Without it the placement estimate read the net delay on the worst paths
34% low. The clock value takes the clock nets' layers alone. It moved nothing
that we measured: the router prices clock trunks by their layers, and the
clock tree step on the rebuilt placement gave the same 848 buffers and 2,377
hold buffers with M5's clock value as with the table's.

Command: ``make rc-fit NUM_CORES=4 RC_FIT_RUN="the signed-off layout of commit
791324d"`` (report in ``build/flow/rc_fit.txt``).

=====  ==========  =========  =========  ============  =========
layer  ohm per um  fF per um  routed um  estimated um  via (ohm)
=====  ==========  =========  =========  ============  =========
M2     29.76       0.1589     181,902    212,310       V1 17.54
M3     31.30       0.1388     292,082    311,513       V2 17.69
M4     18.02       0.1629     288,893    324,111       V3 17.77
M5     18.99       0.1563     224,176    202,058       V4 12.28
M6     11.88       0.1626     271,816    350,376       V5 12.21
M7     12.51       0.1529     106,600    153,336       V6 8.59
=====  ==========  =========  =========  ============  =========

Placement values: horizontal 34.33 ohm/um and 0.1618 fF/um, vertical 39.33
ohm/um and 0.1475 fF/um. Clock: 18.60 and 23.69 ohm/um, 0.1619 and 0.1466
fF/um.

Check
-----

``flow/scripts/rc_check.tcl`` runs in the router on ``6_final.odb`` with the
functional constraints, the built tree and the slow corner, as sign-off times
setup. It reads sign-off's SPEF, then makes the global-route estimate, then the
placement estimate. ``flow/scripts/rc_check.py`` judges the tables that it
writes, and fails when the DEF's hash differs from the one in sign-off's
``report.json`` or when any figure is missing.

- Net capacitance: each signal net with a driver and a load, wire plus pin
  capacitance, as (estimate - extracted) / extracted. Its median must lie
  within 5% for the global-route estimate.
- Path delay: the 1,000 worst setup paths by extraction, one for each endpoint,
  from the launching clock pin (or input port) to the endpoint. Each path is
  timed again through the same load pins under each estimate. The median
  relative error must lie within 3% for the global-route estimate.
- Beside them: wire capacitance alone, the net delay along those paths, the
  clock arrival at their endpoints, the placement estimate's figures, and the
  10th to 90th percentiles.

Results on the signed-off layout of 791324d (``make rc-check NUM_CORES=4``,
with ``LAYER_PARASITICS_FILE`` set on the command line for the first two rows;
the first fit's table came from an earlier state of the fit script and is not
kept):

=========================  =========  ==========  =========  =========  =========  ==========  =======
values                     net cap.   path delay  wire cap.  net delay  placement  placement   check
                           (GR)       (GR)        (GR)       (GR)       net cap.   path delay
=========================  =========  ==========  =========  =========  =========  ==========  =======
platform                   +3.87%     +2.24%      +16.72%    +9.41%     +1.70%     -1.79%      pass
first fit (detailed)       +4.82%     +3.20%      +20.97%    +6.53%     +2.16%     -2.64%      fail
fitted table               +0.80%     +0.41%      +3.66%     -2.14%     -0.61%     -3.70%      pass
=========================  =========  ==========  =========  =========  =========  ==========  =======

::

   global-route estimate, path delay               1000  median  +3.20%  10th to 90th  +2.03% to  +5.45%
   global-route path delay: median +3.20% OUT OF +-3%
   rc check: FAIL, global-route path delay out of bounds

The platform's values pass both bounded figures on this block, because pin
capacitance is most of a short net's load and the cells set most of a path's
delay. Their error shows in wire capacitance (+16.7%) and net delay (+9.4%),
which the fitted table brings to +3.7% and -2.1%.

Rebuild with the table
----------------------

``make final NUM_CORES=4`` rebuilt the layout from the floorplan, and
``signoff run signoff/lz4_append_engine.toml --only parasitics,slack --out
build/signoff/full -j 4`` extracted and timed it (SIGNOFF PARTIAL, both checks
pass). The flow with the platform's values, run again at four threads in a
scratch folder, gave the signed-off layout exactly (104,559 cells, +35.9 ps
final setup by the flow's extraction, 532 clock buffers), so every difference
below comes from the table.

========================================  ===============  ============
figure                                    platform values  fitted table
========================================  ===============  ============
setup at placement (flow, ideal clocks)   +21.6 ps         +21.2 ps
setup after the clock tree (flow, SS)     +2.5 ps          +27.0 ps
setup at global route (flow)              +26.1 ps         +31.6 ps
setup, final (flow's extraction, SS)      +35.9 ps         +3.0 ps
setup, sign-off func SS                   +43.0 ps         +24.0 ps
hold, sign-off func FF                    +2.3 ps          +9.0 ps
cells                                     104,559          105,004
clock buffers                             538              853
hold buffers                              5,822            5,871
SLVT share                                17.2%            15.3%
global-route overflow, router DRC         0, 0             0, 0
========================================  ===============  ============

``make rc-check NUM_CORES=4`` on the rebuilt layout passes:

::

   global-route estimate, signal net capacitance           107750  median  +0.53%  10th to 90th  -6.87% to  +7.03%
   global-route estimate, signal wire capacitance          107750  median  +2.36%  10th to 90th -15.94% to +35.88%
   placement estimate, signal net capacitance              107750  median  -1.14%  10th to 90th -17.64% to  +5.67%
   placement estimate, signal wire capacitance             107750  median  -5.41%  10th to 90th -29.61% to +32.52%
   global-route estimate, path delay                         1000  median  -0.62%  10th to 90th  -2.50% to  +1.28%
   global-route estimate, net delay on the paths             1000  median  -9.91%  10th to 90th -22.96% to +14.43%
   placement estimate, path delay                            1000  median  -6.20%  10th to 90th  -9.18% to  +1.07%
   placement estimate, net delay on the paths                1000  median  -1.61%  10th to 90th -20.71% to +20.58%
   global-route net capacitance: median +0.53% within +-5%
   global-route path delay: median -0.62% within +-3%
   rc check: PASS

The planted fault ``tests/faults/rc_table_double_capacitance.patch`` (every
layer's capacitance doubled) fails it: net capacitance +29.73% and path delay
+26.11%, ``rc check: FAIL, global-route net capacitance and global-route path
delay out of bounds``.

The platform's values read the global-route paths about 2% long. That
pessimism most likely acted as a setup margin: with the fitted table the
repair at global route stops nearer the real slack, and sign-off's setup falls
from +43.0 to +24.0 ps. The stage margins now have to supply that margin,
measured on this layout.

Not checked
-----------

The whole sign-off on the rebuilt layout (only parasitics and slack ran), hold
paths and the fast corner (the extraction has one model), clock wire delay
beyond the clock arrival at the path ends, and the fault entry under
sign-off's own faults check. The flow's own supply drop analysis now takes M1's
resistance from the router's own default, since the table has no M1
(no signal wire runs there). Run by hand on the signed-off layout
(``analyze_power_grid -net VDD`` at the slow corner), it read 1.59% of drop
with the table against 1.68% with the platform's values. Sign-off's own drop
check sets its layer resistances itself. The net-delay error on the rebuilt layout (-9.9%) is wider than on the
layout that the table was fitted to (-2.1%). Figures on paths that touch the
SRAMs rest on their typical-only views and are estimates.
