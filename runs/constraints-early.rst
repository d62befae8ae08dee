Constraints on the placed layout
================================

The constraints of both modes were read on the first placed DEF of the full
RTL, one mode a session, with both corners loaded. ``check_setup`` found the
two reset inputs without a start point, so the bound on them timed nothing and
the first stage of each reset synchronizer was an unconstrained endpoint:

::

   === func
   Warning: There are 2 input ports missing set_input_delay.
     apb_rst_n
     core_rst_n
   Warning: There are 3 unconstrained endpoints.
     u_apb_reset.stage$_DFF_P_/D
     u_apb_slave.u_core_reset_sync.stage$_DFF_P_/D
     u_core_reset.stage$_DFF_P_/D

Each reset port now has a zero input delay on its own clock, and the existing
``set_max_delay`` of one core period (with ``set_false_path -hold``) still
replaces the clock edge. The flow's own constraints had the same two gaps and
two more, the test pins, which the flow leaves free of case analysis. Those now
start at 40% of the core period on both edges, which times their trees without
hold buffers.

An early sign-off run then passed ``constrained`` and ``exceptions`` but failed
``sdc``, because the locked limits give port budgets for ``func`` only and none
for the scan ports or for the drivers of the clock and reset pins. With entries
for the shift mode, for ``scan_*`` (0.3636 ns in func and 4 ns in shift, 40% of
the core period) and a driver and load for every other port, added in a trial
configuration under build/, the same DEF passed all three.

============================  ======================  ======================
item                          before                  after
============================  ======================  ======================
func: inputs without delay    2                       0
func: unconstrained ends      3                       0
flow: inputs without delay    4                       0
flow: unconstrained ends      5                       0
shift: unconstrained ends     1,024                   1,024
early run, sdc                13 of 21 items          21 of 21 items
============================  ======================  ======================

The 1,024 shift-mode endpoints are SI pins of flops behind the RTL's clock
gates (the window read registers, the copy engine's source and ring registers
and a few in the match finder), counted again on the final placement. With
``scan_en`` held at 1 OpenSTA passes no clock edge through such a gate, so these
flops are untimed in our sessions. The
sign-off run times them itself and its ``constrained`` check passed in both
modes. Slack was not judged, since the early run has ideal clocks and no
parasitics.
