Inner corner of the route, and the transition ECO
================================================

The layout of the RTL frozen at 6897de0 was built again from synthesis on a new
build machine with ``make final NUM_CORES=14`` (commit deeb7ec's flow). The
stages up to global route ran as before, but the detailed route did not close.
This record covers the cause, the global-route change that closed it (commit
0c18568), the ECO stage that now ends the flow (commit 87933ca), and the
ECO's first round, which moves output buffers to their pins.

Detailed route at the inner corner
----------------------------------

The router stopped on its own after about 14 minutes with 28 violations, all
but one between x = 205.8 and 207.9 um and y = 128 and 137.3 um, just below
the notch's inner corner at (206.4, 137.6). The route stage's hook routed the
named nets again. Its first round left 20 and its second hovered between 20
and 125, so the run was stopped::

   [INFO DRT-0199]   Number of violations = 28.        (end of the router's own run)
   [WARNING DRT-9910] 20 violations are left after 6 rounds; this call does not close the route.

The global route's congestion report showed why. The gcell at the corner
carried 24 wires on 18 tracks, and the gcells below it were full (25 on 25,
26 on 26), among them the candidate link's high word. Its output buffers are placed beside the notch's west edge
at y = 161 to 177 um, while its pins lie on the notch's south edge at
x = 209.4 to 215.4 um, so 24 nets turn round the corner, and the global
route took them all through the first gcells below it, where the local
logic's nets also run. The global route counts every track (no layer
adjustment, see the global-route record), so it saw no reason to spread them.

The fix takes half the capacity away on M2 to M7 in a box 3 um either side of
the corner and 13 um below it (``flow/scripts/grt_setup.tcl``).

=======================================  ===================  ===================
figure                                   every track counted  corner box at 0.5
=======================================  ===================  ===================
violations at the router's end           28                   0
after the hook's first round             20                   (not needed)
detailed route time                      about 14 min         4.4 min
=======================================  ===================  ===================

A second trial ran beside it with a placement blockage of 25% density under
the corner as well. Its detailed placement failed its placement check
(DPL-0033) and the trial was dropped, since the route closed without it.

Transition ECO
--------------

The earlier layout (commit 678feb9) failed sign-off's transition limit at 33
pins. The flow's slew repair works on its global-route estimate, so the final
stage now starts with an ECO on the routed database
(``flow/scripts/eco_slew.tcl``). It extracts the routed nets with the rules
that sign-off uses, repairs slew with a margin of 5%, routes only the nets on
changed cells again, extracts again and, if setup or hold has fallen below its
aim, repairs them in a second round of the same kind.

The first trial used a 20% margin and an unconditional hold repair. It touched
62 nets, and the router's hold repair padded 858 ends that met hold with 720
delay cells. The flow's own extraction afterwards read setup at -42.5 ps: a
weak buffer from the slew repair sat on an SRAM read path (156 ps for 22 fF).
The committed version keeps the margin small and the hold repair conditional:

===============================  ==============  ===============  ===============
flow's timer on the extraction   before the ECO  after slew round after timing round
===============================  ==============  ===============  ===============
slew violations                  7 (worst 351 ps) 0               0
setup, slow corner               -1.1 ps         -0.8 ps          +2.5 ps
hold, fast corner                +12.7 ps        +12.6 ps         +12.6 ps
cells changed                                    23               1
nets routed again                                37               3
===============================  ==============  ===============  ===============

Both ECO routes closed with no violation. The ECO takes about five minutes.
The flow's timer reads the worst slew 22 ps higher than sign-off's on the same
extraction (345 against 323 ps on ``remap29675/A2``, the pin that both
named), so the flow's
count of violations is the stricter one.

Output buffers at their pins
----------------------------

The views check failed on this layout at one port: the SS model's late clock
to output of ``cand_data[42]`` lay 0.58 ps below the flat block's, against the
check's 0.5 ps. The model tables each output's delay against the load
outside, counted from the block's own net behind the pin, which was 23.78 fF
on that port. Its first two load points were 23.78 and 46.08 fF, and at the
4 fF outside the linear reading between them (477.54 ps, 501.42 ps derated)
fell short of the flat block's 502.00 ps. The nets were long because the
output buffers of the candidate link stood beside the notch's west edge at
y = 163 to 188 um, 20 to 49 um of wire from their pins on the notch's west
and south edges.

The ECO now begins with a round that moves each output buffer that stands
more than 10 um from its pin onto the row site nearest the pin, and routes
its two nets again. The scan outputs keep their buffers: they are timed in
shift mode only, with nanoseconds of slack. On this layout (``make final
NUM_CORES=14``, the ECO's summary in ``reports/eco_summary.txt``):

===============================  ==============  ==============  ===============  ===============
flow's timer on the extraction   before the ECO  after port round after slew round after timing round
===============================  ==============  ==============  ===============  ===============
slew violations                  7               7               0                0
setup, slow corner               -1.1 ps         -0.8 ps         -0.8 ps          +2.5 ps
hold, fast corner                +12.7 ps        +12.6 ps        +12.5 ps         +12.5 ps
cells changed                                    58              22               1
nets routed again                                116             36               3
===============================  ==============  ==============  ===============  ===============

The 58 buffers (``cand_data[55:0]``, ``cand_valid``, ``new_tready``) moved 16
to 49 um; legalization moved them at most 2.4 um further. The incremental
global route left an overflow of 16 and rerouted it with the nets around it;
each of the three detailed routes closed with no violation. The whole ECO took
about six minutes.

Not checked here
----------------

Sign-off's figures for this layout are in the release record
(``runs/release-1.0.rst``). The placement-density trial was not taken further.

Repeated timing rounds
----------------------

On the layout of commit f39b7c2 (hash macros under their own M7 pair, see
the record of the static drop at the hash macros) the ECO's single timing
round read +0.3 ps by its own estimate, but -5.7 ps once its 125 changed nets
were routed again and extracted, and the flow's final report read -6.9 ps,
all on one endpoint (``u_copy.u_assembler.g_ring[6].slot_row[180]``; the next
four stood within 0.5 ps of zero). Commit 94a6026 repeats the round on each
new extraction, up to three rounds, while setup or hold is missed, and the
rounds after the first keep 5 ps of setup in hand for that move. Rerun from
the routed database (``make final NUM_CORES=14``, 2 min 50 s):

=====================  =================  =================
after                  setup SS (ps)      hold FF (ps)
=====================  =================  =================
routing                -15.5              +12.1
timing round 1         -5.7               +12.1
timing round 2         +4.6               +12.0
final report           +3.8 (TNS 0)       +12.0
=====================  =================  =================

Round 2 changed 86 cells and routed 286 nets again, with no router
violation. A third round was not needed.
