Sign-off of the layout with the source store
============================================

The layout was built by ``make final NUM_CORES=14`` on commit 89d667e, the
RTL freeze with the intake queue, the source store and the read-ahead's
length test, synthesized with the 5% derate and placed on the 418.8 x
279.2 um outline (``runs/synthesis-derate.rst``). The flow ended at -0.3 ps
setup (TNS -0.4 ps) on its own extraction and +10.3 ps hold at FF, with 0
router violations. The sign-off run was made on commit d19f9e3, whose later
changes are records only, beside the locked limits (lock passes), with that
build:

::

   make signoff NUM_CORES=14 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record

Extraction and its timing took 27 minutes, the whole sign-off run 2 h 43 min
and the own checks about 30 minutes.

::

   PASS  parasitics, slack (36 of 36), lock, size, design (14 of 14),
         bench (16 of 16), structure, placement, grid, coverage, crossings,
         equiv (6 of 6), electrical (13 of 13), corners, rtl (7 of 7), lvs,
         power, macros, gatesim (24 of 24), ir, mutants, routing, drc,
         exceptions (3 of 3), constrained (19 of 19), clocks (16 of 16),
         sdc (21 of 21)
   OPEN  goals        4 of 5 items passed
           fail die_area_um2: 1.1693e+05 (at most 97691) [open: ...]
   ERROR faults       6 of 7 items passed
           error fast_model_at_slow_corner: the command fails without the
           fault: make[1]: *** [flow/views.mk:120: check-views] Error 1
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lz4_append_engine (not signed off): 27 passed; failed: faults;
     open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The decode goal passes: the bench's lowest figure held to 16 is 16.07 (the
(200, 5) section of ``test=alternating``), and the bank 0 group sections of
``test=offsets`` give 16.27 and 16.09.

==========================  =====================  =====================
figure                      this run               release 1.0 (5ec71bf)
==========================  =====================  =====================
setup, func, SS / TT / FF   +6.3 / +138.6 / +190.7 +10.2 / +141.9 / +204.1
hold, func, SS / TT / FF    +25.3 / +17.1 / +11.3  +21.7 / +14.5 / +11.5
shift setup at SS           +4,887.5 ps            +4,983.6 ps
synthesized cells           134,371                124,709
final cells                 172,823                159,495
utilization over the L      53.9% (52.4% placed)   53.4% (51.6% placed)
SLVT share                  21.7%                  22.4%
die area                    116,929 um2            113,603 um2
power on the workload, TT   136.1 mW               133.9 mW
static drop VDD / VSS       2.60% / 1.29%          1.33% / 1.61%
lines / branches            97.69% / 97.71%        97.55% / 97.59%
mutants (all / control)     28 of 30, 19 of 20     28 of 30, 18 of 20
bench, lowest held figure   16.07                  14.01
==========================  =====================  =====================

The own checks after the run: the RC check passed (median +0.88% net
capacitance, +0.34% path delay over the 1,000 worst setup paths), the final
floorplan and scan targets passed, the scan shift of the routed netlist and
the four-state reset check passed. The views check failed on one port:

::

   FAIL func ss cmp_t*: hold slack under the stand-alone SDC of 1 port on the
     safe side of the flat block by more than 18.18 ps, up to 24.24 ps
     (cmp_tready)

The Liberty models lie within +0.64 ps on the safe side and -0.26 ps on the
other, and the LEF abstract passes. The stand-alone SDC counts its port
budgets from the clock pin at the arrival of the register that the mode's
budgets name (``u_parser.u_ring.ring[166]``, 286.0 ps early and 332.4 ps
late at SS), so a port whose register shares little of the clock tree with
it loses the credit for the shared path. On the release 1.0 layout that loss
was at most 12.5 ps at SS. The faults check reruns the own checks on a clean
copy first, so it failed with this one and could not judge its planted fault.
Choosing the reference by port group, or counting the output budgets from
each port's own register, was not tried.

The static drop on VDD rose from 1.33% to 2.60% (18.2 mV, at hash macro 1),
within the 3% limit. The macros' power is the same estimate as before, so the
grid around the hash macros on the new outline is the likely cause; it was
not examined.
