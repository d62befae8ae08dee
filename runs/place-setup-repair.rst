Setup repair at placement
=========================

The first placement of the full RTL (units still in progress, 106,577 cells
after synthesis) missed the placement target by far. The stock placement step
runs only ``repair_design``, so the netlist reached detailed placement as
synthesis left it, and the copy engine's assembly paths set the worst slack.

::

   u_copy.u_assembler.write_data[57]$_DFF_P_/D   833.35  1055.76  -222.41 (VIOLATED)
   u_copy.u_planner.a_rest[12]$_DFFE_PP_/D       845.49  1027.30  -181.81 (VIOLATED)

We added a setup repair at the slow corner after detailed placement
(``flow/scripts/place_repair.tcl`` as the detailed-placement hook), followed by
another legalization. Hold is left to the clock tree step, because the clocks
are still ideal. At the same time synthesis went back to the default price on
the SLVT flavour, which had kept SLVT at a few percent of the cells and left
the repair most of the work. The repair log of the next run shows the change
on the same stage:

::

   Iter | Removed | Resized | Inserted |  Area |     WNS |     TNS | Viol
      0 |       0 |       0 |        0 | +0.0% | -197.913 | -57967.1 | 1296
    31c |    3451 |   69114 |     3602 | -0.8% |   13.964 |      0.0 |    0

=============================  =============  =============
figure (slow corner, ideal)    before         after
=============================  =============  =============
setup WNS at placement         -222.4 ps      +16.3 ps
setup TNS at placement         -67,995 ps     0 ps
hold WNS at placement          -10.3 ps       -9.1 ps
placed cells                   118,882        117,307
SLVT share                     9.5%           13.4%
utilization over the L         68.4%          67.6%
=============================  =============  =============

The RTL changed between the two runs, so the figures compare flows rather than
netlists. A trial of the clock tree step on the later placement read the
constraints again after the tree, with the port delays then referred to the
mean register arrival, and its repair ended at +18 ps of setup slack with 989
hold buffers. That trial only checked the hook and is not part of the
placement flow. Routing was not run.

Cell count and utilization are both about twice the plan (50,000 cells, 52%),
which the RTL must bring down before the outline is frozen. The figures for
timing rest on the typical-only SRAM views and are estimates.
