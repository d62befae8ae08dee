Hand-off views read back against the signed-off block
=====================================================

The views were rebuilt from the layout of the signoff-release run (a copy of
its build, commit 7f9f0b0's layout) with the views scripts of this change,
and then held to the flat block by the new check:

::

   make views NUM_CORES=3           # 44 s: GDS, LEF, netlist, SPEF x3, Liberty x2, SDC x4
   make check-views NUM_CORES=3     # 35 s: ten timing sessions and scripts/check_views.py

``scripts/check_views.py`` compares each port's setup, hold and clock to output
in the Liberty models with the flat block at the same corner, with the same
SPEF and the models' own constraints (``flow/constraints/views/models.sdc``).
It then times the flat block under each stand-alone SDC and under the mode's
own SDC and compares the port slacks, and it compares the LEF abstract's pins
and outline with the final DEF. A view may differ on the safe side by up to 2%
of the port's clock period, and on the other side by at most 0.5 ps.

First reading and causes
------------------------

The first comparison found every setup 27.00 ps and every hold 8.00 ps below
the flat block, and the clock to output 18 to 45 ps early on the late side and
2 to 20 ps late on the early side.

The setup and hold offsets are the clock uncertainty. The model leaves it out,
and the top applies its own, so the check now times the flat block without it
for this comparison. After that, setup and hold agree within 0.04 ps.

The model's output tables are indexed by the whole net capacitance, and the
output pin's own capacitance in the model (5.04 fF on ``cmp_tready``) is the
block's net behind the pin. Looked up at the outside 4 fF alone, the late
figure read 12 ps low. The check now adds the pin's capacitance.

The rest of the clock-to-output offset was exactly the 5% derate, for
example 548.32 / 1.05 = 522.21 against the model's 522.38 on ``cmp_tready`` at
SS. The model writes its arcs without the derate, as delays that the top derates
with every other cell, while its setup and hold already hold the block's own
derates. The check applies the stand-alone SDC's derates to the model's
arcs.

The table gives the largest difference in each of the four port groups,
model minus flat block.

=====================================  ==================  =================
figure (ps)                            first reading       now
=====================================  ==================  =================
setup, SS and FF, core ports           -27.01 to -27.00    -0.00 to +0.01
hold, SS and FF                        -8.00               -0.00 to +0.04
clock to output, late, SS              -45.49 to -18.83    +0.06 to +0.41
clock to output, early, SS             +2.05 to +20.28     -0.34 to -0.05
clock to output, late, FF              -27.85 to -10.61    +0.22 to +0.30
clock to output, early, FF             +0.82 to +11.57     -0.21 to -0.02
=====================================  ==================  =================

Port by port, the clock to output now lies on the safe side (late later,
early earlier) or within 0.02 ps of it.

One difference is left. Six APB inputs (``apb_pwrite``, ``apb_paddr[2]`` and
``apb_pstrb[3:0]``), whose worst paths end at the write enable of
``SCRATCH``, ask 8.3 to 10.8 ps more setup in the model at SS, and up to
6.3 ps more at FF, than the flat block gives (305.88 ps against 295.07 ps on
``apb_pwrite``). It is not the reference register of the budget, since a
plain input delay gives the same flat figure, and not the transition of the
other APB inputs, which changed nothing when set to 320 ps. We did not trace it
further inside the model writer. It lies on the safe side, against a 10 ns
period.

Stand-alone SDC
---------------

As first written, each stand-alone SDC resolved the mode's budgets to plain numbers at the
clock arrival of the register that the budgets name, at its corner
(``core_clk`` 234.3 and 273.5 ps early and late at SS, 143.0 and 165.5 ps at
FF). Under them every input slack equals the mode's own, and the outputs
come out more pessimistic:

==========  ===========================  ===========================
corner      core outputs (ps)            APB outputs (ps)
==========  ===========================  ===========================
SS          -10.18 setup, -10.17 hold    -12.88
FF          -5.53                        -6.96 to -6.97
==========  ===========================  ===========================

The mode's own timing credits the clock path that the launching register
shares with the reference register (clock reconvergence pessimism removal,
6.70 ps for ``cmp_tready`` under the models' constraints). A number counted
from the clock pin cannot carry that credit. One SDC for both corners was
not possible, because the reference arrival moves by 108 ps (late) between SS
and FF.

Reconvergence credit in the stand-alone SDC
-------------------------------------------

On the source store's first layout (commit 89d667e) the views check failed
with no fault planted: under the stand-alone SDC of ``func`` at SS the hold
slack of ``cmp_tready`` read 24.24 ps below that of the mode's own
constraints, beyond the 18.18 ps (2% of the period) that the check allows on
the safe side. The timer's report of that path under the mode's own SDC shows
why. Its launching register shares the tree with the reference register down
to the fifth buffer level, and the timer credits 24.24 ps of clock
reconvergence pessimism for it::

   8.00  340.43   clock uncertainty
 -24.24  316.19   clock reconvergence pessimism
   0.00  316.19   output external delay

A number at the clock pin shares no tree, so it cannot carry that credit, and
the more of the tree a port's register shares with the reference register,
the more pessimistic the stand-alone file is. Input ports get no credit under
either file (their paths start at a port).

Commit 75b8f39 gives each port's budget the credit of its worst path under
the mode's own constraints, for setup and for hold: a ``-max`` budget is
lowered by it and a ``-min`` budget raised by it. The worst path of every port
then has the same slack under both files, and any other path of the port with
more credit reads more pessimistic, never less. On the layout of commit
d19f9e3 the check then read every port group within 0.00 ps of the mode's own
constraints in both modes at SS and FF (``make views-sdc`` and ``make
check-views`` on a copy of that build). The header of each stand-alone SDC
gives the range of the credits; on the present layout they are 0 to 19.5 ps
at SS and 0 to 11.3 ps at FF.

Abstract
--------

The LEF's 467 signal pins carry the same layers and rectangles as the final
DEF, its ``SIZE`` is the DEF's bounding box and its ``OVERLAP`` the DEF's L,
and both supply pins are there. ``make check-abstract`` passed as before (no
obstruction in the notch, 34 candidate pins on the notch's west edge and 32 on
its south edge).

Failing on bad inputs
---------------------

``signoff run signoff/lz4_append_engine.toml --only faults --out
build/signoff/faults -j 2`` (NUM_CORES=3, 221 s) planted each fault in a copy of
the project and build, and every own check passed on the clean copy and
failed on its fault:

==============================  =========================  =========================================
fault                           check                      printed
==============================  =========================  =========================================
``signal_layer_m8``             check-floorplan-final      ``check_floorplan: failed: routing layers``
``swapped_scan_inputs``         scan-shift-final           chain 3: ``netlist chain differs from the
                                                           layout's``, 5,758 mismatches of 6,975
``unreset_candidate_flags``     xcheck                     ``unknown core control output``,
                                                           ``reset check failed``
``abstract_over_notch``         check-abstract             ``obstructions on M1 reach into the notch``
                                                           and on every other layer
``fast_model_at_slow_corner``   check-views                16 failures, among them ``ff cand_*: clock
                                                           to output, early of 57 ports on the unsafe
                                                           side of the flat block, by up to 173.84 ps``
==============================  =========================  =========================================

By hand, the same check with the slow model copied over the fast one and
``cand_valid`` moved 0.1 um in the LEF also failed, on both.

Long output nets
----------------

On the layout of 87933ca the check failed on one port. The SS model read the
late clock to output of ``cand_data[42]`` 0.58 ps below the flat block
(501.42 ps derated against 502.00 ps), and the layout before it had failed
on ``cand_data[39]`` by 0.51 ps. The model's output tables count the load
from the pin's own net, which was 23.78 fF of wire on that port, and their
first two load points were 23.78 and 46.08 fF. At 4 fF outside, the linear
reading between them falls below the flat block's delay. The high word's
output buffers stood beside the notch's west edge, 30 to 49 um of wire from
their pins.

The final stage now moves each output buffer that stands more than 10 um
from its pin to the pin (``runs/route-corner-eco.rst``). On the layout of
5ec71bf (``make views`` and ``make check-views``, NUM_CORES=14) the check
passes:

=====================================  ==================  =================
largest difference, model minus flat   87933ca             5ec71bf
=====================================  ==================  =================
clock to output, late, SS, ``cand_*``  -0.58               +0.53
clock to output, early, SS, ``cand_*`` -0.49               -0.26
clock to output, late, FF, ``cand_*``  +0.56               +0.50
clock to output, early, FF, ``cand_*`` -0.26               -0.15
=====================================  ==================  =================

The candidate link's late clock to output rose from 692.9 to 717.3 ps at SS,
since the wire now lies ahead of the buffer. Its setup slack under the mode's
own constraints moved from +41.5 to +40.9 ps.

Not checked
-----------

The TT corner has SPEF only, and no model or SDC. The check times the flat
block with the flow's extraction (the views' SPEF), not sign-off's, so its
port slacks differ from sign-off's by the extraction (setup +35.9 ps against
+43.0 ps at SS on the worst path). It does not compare the GDS (a copy of
the flow's), the netlist's contents, the models' pin capacitance, power,
pulse width or minimum period, the clock tree paths, or the reset and scan
ports. The stand-alone SDCs' own exceptions and derates are taken as the
timer wrote them and only their budgets are compared.
