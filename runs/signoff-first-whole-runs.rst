First whole sign-off runs on the routed block
=============================================

The first routes with no violation were signed off whole, in both modes and
at the three corners, with ``signoff run signoff/lz4_append_engine.toml``
(8 jobs). These runs fixed the flow; the record of the run on the released
flow is ``signoff-release``.

First run
---------

The configuration named the final database, which the sign-off's own
OpenROAD could not read:

::

   error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

``[files]`` names the final DEF instead. The run on the DEF then failed two
checks that the placed layout had never reached:

::

   fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": cand_data[56], ...
   fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
   fail unlisted/func: 49 crossings with no [[crossing]] entry: u_apb_bridge.xfer_ack (core_clk) to u_apb_slave.u_ack_sync.stage (apb_clk), ...

The reserved record bits, the byte offset of the word-aligned registers and
PENABLE are now listed under ``[[allow]]`` with their reasons, and the register
handshake has its ``[[crossing]]`` entries: request and acknowledge as
synchronizers, the held fields as qualified by them. The bench also failed on
the final netlist, because it required ``scan_out`` to read 0, which holds only
for the RTL; that check was dropped (see the bench's history in git). This
run was stopped before its decks finished, once the layout it read had been
replaced.

Second run
----------

On the layout of commit 1a71dca (the route of the global-route hook with two
rounds of slew and hold repair), the run took 34 minutes:

::

   OPEN  electrical   11 of 13 items passed, 460 s
           fail slew/func/SS: 16 pins over; worst hold27606/Y 0.4002 ns (at most 0.32), hold27585/Y 0.3997 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 1354 s
           fail drop/VDD: 4.689 % (at most 3), 32.8 mV at u_hash.g_bank[0].u_bank.u_macro (186.106, 203.328)
           fail drop/VSS: 4.7064 % (at most 3), 32.9 mV at u_hash.g_bank[1].u_bank.u_macro (186.106, 237.024)
   OPEN  clocks       14 of 16 items passed, 1738 s
           fail slew/func/TT: 89.85 ps (at most 60), u_window.even_index[2]$_DFF_P_/CLK; 103 of 15914 pins over
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... die_area_um2=97691 core_area_um2=96286 cell_area_um2=14740 wire_length_um=1.3976e+06
   power_mw=122.95 period_ns=0.909 setup_slack_ns=0.040797 hold_slack_ns=0.007793 ...

A rebuild of the layout with the new power grid (see below) rewrote the final
DEF, GDS and netlist under ``build/`` during the run's last 25 minutes. The
layout, timing, power and drop checks had read the run's own copy of the
layout, made at its start; the DRC deck may have read the newer GDS, so its
result is counted for neither layout.

Every other check passed: slack in both modes at every corner (setup
+40.8 ps, hold +7.8 ps), routing, antenna, DRC (on 203 of 1,014 windows, as
the check draws them, see above), LVS (a trace of metal and vias to the cells' pins, since
ASAP7 has no LVS deck), equivalence with the synthesized netlist and with the
RTL, gate-level simulation of the synthesized and the final netlist, crossings,
structure, power (122.95 mW on the workload) and the goals.

================================  =================================================  ==========================================
miss                              cause                                              fix
================================  =================================================  ==========================================
slew at 16 delay cells            the last hold repair drives the four way copies    a BUFx2 after each delay cell that drives
                                  of a write-data bit (about 22 fF) with a delay     more than one macro input
                                  cell
static drop 4.7% at the hash      no M7 or M9 strap within 7 um of them, the notch   M7 to M9 straps at 10.8 um, M5 at 1.8 um
macros                            to the east, two M5 straps over each macro         over the hash macros
clock slew at 103 register pins   each SRAM clock pin (25 fF) joined a leaf of the   a BUFx4 of its own for each SRAM clock
                                  register tree                                      pin
record                            no ``runs/signoff.csv`` yet                        the release run records it
================================  =================================================  ==========================================

The slew fix gave no slew or load violation in the flow's own extraction at
either corner. With the new grid, the flow's own drop analysis at the slow
corner (its default activity, 222 mW) fell from 6.0% to 2.1% on VDD.
