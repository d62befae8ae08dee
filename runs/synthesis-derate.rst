Synthesis derate for the source store
=====================================

The source store's netlist (intake queue and store of ten) placed with its
setup repair stopped at -262.8 ps, on a parser path from ``u_scan.head[3]`` to
``u_scan.head[4]`` through a ripple of four full adders whose last sum output
switched in 171 ps (run record of the source-store prototype). The parser's
RTL is unchanged, and the design's netlist built that path without full
adders. Synthesis had built it for the 909 ps clock by its own estimate of the
layout, with nothing to spare, and the placement repair can size such cells
but not rebuild the chain. So we gave synthesis room rather than rewriting the
parser: synthesis keeps no margin of its own, and a derate on its paths
between registers makes it build every near-critical path faster.

Four settings were tried on the same RTL, each synthesized and placed on the
412.8 x 275.2 um outline with the project's flow (``make place
check-floorplan NUM_CORES=4``; the first row is the prototype's placement at
``NUM_CORES=8``). "Before" is the placement's setup WNS before its timing
repair, "after" the WNS of the placement report after both repairs, under
ideal clocks and with the stage's 6 ps margin.

=====================================  ========  =================  ==========  =========  ===========
synthesis setting                      cells     estimate misses    before      after      utilization
                                                 the clock by (ps)  (ps)        (ps)       over the L
=====================================  ========  =================  ==========  =========  ===========
as before                              134,137   21                 -275.5      -262.8     53.6%
effort high                            128,471   19                 -248.5      -107.4     53.1%
derate 5%                              134,919   58                 -227.6      +13.8      53.6%
derate 5%, effort high                 132,973   52                 -255.1      +8.3       53.4%
derate 10%                             137,590   96                 -217.3      -9.6       53.8%
=====================================  ========  =================  ==========  =========  ===========

With the derate of 5% the repair ran to its end with no failing endpoint
(TNS 0 after the first repair, +23.5 ps), where without it the repair judged
the target out of reach after its first steps and took its changes back. The
higher effort alone made a smaller netlist but kept a late parser path. A
derate of 10% cost another 2% of cells and ended worse. The estimate's miss
grows with the derate because synthesis counts the derate in it.

The design takes the derate of 5% (``tools/``, the synthesis script). On the
resized outline (418.8 x 279.2 um) the same netlist placed at
``NUM_CORES=14`` with -227.2 ps before the repair and +13.9 ps, TNS 0, after
it, at 52.4% over the L with 22.0% SLVT (``make final NUM_CORES=14`` on
commit 6b854f9, and the floorplan check on its placement), and the flow
ended at -0.9 ps on its own extraction. The read-ahead fix of commit 89d667e
changed the netlist to 134,371 cells, which placed at -7.5 ps and ended at
-0.3 ps (TNS -0.4 ps) after the ECO, with hold at +10.3 ps at FF
(``make final NUM_CORES=14`` on 89d667e).

Not tried: a derate on the parser's logic alone, and a change of the
parser's RTL.
