Integration notes
=================

``lz4_append_engine`` is delivered as one flat hard block with an L-shaped
outline. The sequence encoder sits in the notch at the upper right and meets
the candidate link on the notch's two inner edges. The DMA streams enter on the
west edge, and APB, scan, clocks and resets are on the south edge. The block
has its own clock tree, power grid up to M9 and scan chains, and its sign-off
timing is the flat timing of this one level.

Unless a figure says otherwise, it comes from the layout that ``make final
NUM_CORES=14`` built on commit ec676b3, and from ``make signoff NUM_CORES=14``
on that build (clean checkout of commit b3482cd), which ran ``make extract``,
the whole sign-off run, ``make views`` and ``make check-views``, as
``runs/signoff-parser.rst`` records.

.. include:: pin_map.rst

Clocks
------

=============  ===========  =========  ==========================================
clock          func         shift      source
=============  ===========  =========  ==========================================
``core_clk``   0.909 ns     10 ns      data fabric
``apb_clk``    10 ns        10 ns      management subsystem, asynchronous to
                                       ``core_clk``
=============  ===========  =========  ==========================================

Each clock pin drives the block's own tree. The budgets at the ports count
from the mean clock arrival at the registers, and the registers on port paths
sit close to that mean.

==============  ======  ==================  ================================
clock           corner  mean arrival (ps)   port registers
==============  ======  ==================  ================================
``core_clk``    SS      302.6               553, within 23.9 ps of the mean
``core_clk``    TT      229.6               553, within 16.4 ps of the mean
``core_clk``    FF      188.4               553, within 12.5 ps of the mean
``apb_clk``     SS      66.9                83, within 0.4 ps of the mean
``apb_clk``     TT      49.0                83, within 0.5 ps of the mean
``apb_clk``     FF      38.8                83, within 0.5 ps of the mean
==============  ======  ==================  ================================

These are sign-off's figures (its clock check in the run above), on its own
extraction, with a ``BUFx2`` driving each clock pin. The port skew limit is
45.5 ps for ``core_clk`` in the ``func`` mode. The timing models carry the
tree as clock tree paths from the clock pin.

Resets
------

=================  ==============  =============================================
reset              minimum low     what it clears
=================  ==============  =============================================
``core_rst_n``     40 ns           the core run, its streams, counters and status
``apb_rst_n``      40 ns           the APB slave and ``SCRATCH``
=================  ==============  =============================================

Both resets are asynchronous to both clocks, active low, and pass two-stage
synchronizers inside the block, so both clocks must run while either reset is
low. A reset of one domain alone, and the first access after it, behave as the
interface document describes (Clocks and resets). The reset pins carry no
budget. Their wires are bounded to one core period.

Port budgets
------------

The budgets below are the specification's. Each counts from the mean clock
arrival at the registers, with a ``BUFx2`` driving every input and 4 fF on
every output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``cmp_t*`` (compressed stream)
     - ``core_clk``
     - 480 and 0 ps
     - 480 and 0 ps
   * - ``new_t*`` (new-data stream)
     - ``core_clk``
     - 400 and 0 ps
     - 400 and 0 ps
   * - ``cand_*`` (candidate link)
     - ``core_clk``
     - 320 and 0 ps
     - 320 and 0 ps
   * - ``apb_p*``
     - ``apb_clk``
     - 4.5 and 0 ns
     - 4.5 and 0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 40% of the core period and 0 (0.364 ns in func, 4 ns in shift)
     - as the inputs
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_clk``
     - as the other chains
     - as the inputs

A candidate record reaches ``cand_data`` at most 12 cycles after its bucket
read while ``cand_ready`` stays high, and the workload bench measured 11
(``LOOKUP_LATENCY``, see the interface document). The scan ports serve only the
shift mode, and ``scan_mode`` and ``scan_en`` must be tied low in functional
operation.

Streams and software
--------------------

The handshake outputs change only on ``core_clk`` edges, at reset assertion
too, so the DMA and the encoder sample them without a synchronizer. The DMA
sends each compressed packet as whole LZ4 blocks and ends it with
``cmp_tlast`` at a block end. ``tkeep`` must be a run of ones from bit 0 on
every beat. Beats shorter than 16 bytes and null beats are accepted anywhere.
Every new-data position produces at least one record, the last record of each
lookup has its ``last`` bit set, and the records of one lookup arrive in way
order. The largest offset sent is 65,472.

After a run that ended with ``STATUS.ERROR``, software must issue
``DRAIN_NEW`` before the next ``START`` if the DMA has already offered the
failed run's new-data packet. After a core reset alone, the DMA channels must
be restarted with the engine, or both drains issued, because a packet in
progress is lost.

Timing at the boundary
----------------------

The Liberty models give the block's ports as the top sees them. Setup and hold
are the requirements at the pin against the clock edge at the block's clock
pin, without clock uncertainty, which the top adds. Clock to output is the
arrival at the pin with the 5% derate that the top applies to the model's
arcs. ``make check-views`` finds every port of these figures within 0.5 ps
of the flat block on the unsafe side. Each output is driven by a buffer
placed at its pin, so the model's load tables start near the outside load.
The largest differences are +0.57 ps (the late clock to output of
``cand_data[0]`` at FF, on the safe side) and -0.28 ps (the early clock to
output of ``cmp_tready`` at FF). On the safe side, APB inputs ask up to
13.0 ps more setup in the model than in the flat block.

=========  ======  ==========  =========  =====================  ======================
ports      corner  setup (ps)  hold (ps)  clock to output, late  clock to output, early
=========  ======  ==========  =========  =====================  ======================
cmp_t*     SS      50.2        220.3      587.6                  481.7
new_t*     SS      91.1        255.4      716.9                  556.6
cand_*     SS      98.8        230.7      723.9                  404.7
apb_p*     SS      446.1       -24.9      350.1                  162.9
cmp_t*     FF      3.6         144.9      363.6                  282.0
new_t*     FF      49.7        160.2      426.9                  325.9
cand_*     FF      34.4        148.7      429.9                  242.8
apb_p*     FF      232.3       -5.3       185.3                  90.4
=========  ======  ==========  =========  =====================  ======================

With the budgets above and sign-off's extraction, the worst port slack in
``func`` is +33.7 ps for setup at SS (``cmp_t*``) and +6.1 ps for hold at FF
(``new_t*``). The block keeps +8.1 ps of hold at FF inside it at sign-off,
which covers the 6 ps that flat timing at the top has read worse than the
block alone on this kit.

Power and IR drop
-----------------

=============================  ============================================
figure                         value
=============================  ============================================
power on the workload, TT      136.8 mW (estimate)
of which SRAM macros           81.8 mW (estimate)
registers and combinational    27.5 mW and 15.6 mW
clock tree                     11.9 mW
leakage                        1.9 mW
static drop, VDD               1.12% (7.8 mV), at a hash macro (estimate)
static drop, VSS               1.30% (9.1 mV), at a hash macro (estimate)
=============================  ============================================

The drop is measured with ideal supplies on the block's M9 straps. The
specification allows 3% per rail in all, and drops of the levels add, so the
top's grid, from its bumps to the block's straps, may drop at most 1.88% on
VDD (about 13 mV) and 1.70% on VSS (about 12 mV) while this block draws the
workload's power.

Estimates
---------

The SRAM views are typical only. Every figure that rests on them is an
estimate: paths into and out of the ten macros (timed with a 10% derate on the
macros), the macros' power, which rests on their Liberty and the
specification's 5 mW for each window SRAM and 2 mW for each hash SRAM, and the
static drop, which uses that power.

Hand-off views
--------------

``make views`` builds every view from the final database of the flow
(``build/flow/layout/results/asap7/lz4_append_engine/base/6_final.odb``) into
``build/flow/views``, and ``make check-views`` reads them back against the
block. No view is committed. From a clean checkout, ``make final
NUM_CORES=14`` builds the layout first (26 minutes on 15 cores for ec676b3), then
``make views NUM_CORES=14`` and ``make check-views NUM_CORES=14`` take a few
minutes each. The layout stages record the thread count, so every later target
must be given the same ``NUM_CORES``, or the layout is built again.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``lz4_append_engine.gds``
     - the layout as merged by the flow
   * - ``lz4_append_engine.lef``
     - abstract as an L: pins, obstructions and the ``OVERLAP`` outline cover
       the L only
   * - ``lz4_append_engine.v``
     - the final netlist, without taps and fillers
   * - ``lz4_append_engine_ss.lib``, ``lz4_append_engine_ff.lib``
     - timing models at SS and FF, each written in a session of its own, from
       constraints without driving cells
   * - ``lz4_append_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of each corner. ASAP7's extraction rules hold one model, so
       the three are equal
   * - ``lz4_append_engine_func_ss.sdc``, ``_func_ff.sdc``, ``_shift_ss.sdc``,
       ``_shift_ff.sdc``
     - stand-alone constraints of each mode at each model's corner

The stand-alone SDCs source nothing. Their port budgets are plain numbers
counted from the clock pins, for the clock arrival at that corner, because the
tree's arrival differs by about 100 ps between SS and FF and no single number
holds at both. Their header names the register and the arrivals used. Under
the mode's own constraints the timer credits each port path with the clock
reconvergence pessimism of the tree that its register shares with the
reference register, and a number counted from the clock pin shares no tree.
Each port's budget therefore carries the credit of its worst path under the
mode's own constraints: 0 to 20.8 ps at SS and 0 to 19.5 ps at FF on this
layout, listed in the header by range. The worst path of every port then has
the same slack under both files, which ``make check-views`` holds.

Flow baseline
-------------

The technology set-up is written from the installed kit by
``flow/platform/make_tech.py`` and only restricts it.

===============  ==================================================================
list             cells
===============  ==================================================================
dont-use         the kit's ``*xp*`` and ``*x1p*`` cells; flip-flops without a scan
                 twin (``DFFHQx4``, ``DFFLQx4``, ``DFFASRHQNx1``) and latches;
                 scan flip-flops and clock gates in synthesis, which come from the
                 scan step and the clock gate wrapper; clock gates in layout
clock            ``BUFx4``, ``BUFx8``, ``BUFx12f``, ``BUFx16f`` (LVT)
hold-fix         ``HB1xp67`` to ``HB4xp67``, LVT and SLVT, freed from the ``*xp*``
                 bar for every layout step (``BUFx2`` is not under the bar)
tie              ``TIEHIx1``, ``TIELOx1`` (LVT)
filler           ``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to ``DECAPx10``, LVT and
                 SLVT
tap              ``TAPCELL_ASAP7_75t_L``
Vt               LVT and SLVT, SLVT 22.0% of the 174,870 cells of the final layout
                 of commit ec676b3 (final floorplan check)
===============  ==================================================================

The per-layer resistance and capacitance for the estimates are in
``flow/rc_table.tcl``, and the setup margins of placement, clock tree and
global route are the stage margins in the stage scripts. Both belong to the
baseline, and their figures and derivation stand with them. The global route
takes half the capacity in a small box below the notch's inner corner
(``flow/scripts/grt_setup.tcl``), and the final stage begins with an ECO on
the routed database, which moves output buffers to their pins and repairs
transition on the extraction (``flow/scripts/eco_slew.tcl``,
``runs/route-corner-eco.rst``).
