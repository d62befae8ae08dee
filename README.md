# lz4_append_engine

An LZ4 append-resume engine for a backup storage controller, in ASAP7 at
1.1 GHz. To append to an existing LZ4 stream, the engine decodes the stream's
last blocks into a 64 KB history window held in eight SRAMs, rehashes that
history into a hash table in two register-file macros, and then looks up every
position of new data in the table, verifies the candidates against the window
and sends them to the sequence encoder that sits in the notch of the block's
L-shaped outline. Configuration and counters are on APB at 100 MHz.

![routed layout](doc/images/layout.png)

The picture is the routed layout of the first freeze's sign-off run: a 382.8 x 255.2 um
bounding box with the notch at the upper right, the even window banks in the
left leg, the odd banks in the bottom band and the hash macros beside the
notch, with the signal wires on M2 to M7 (power hidden).
[doc/images/placement.png](doc/images/placement.png) shows the placement alone.

## Status

Not signed off. The RTL was reopened after the first full pass and is frozen
again at commit 446cd10 (see the specification, RTL freeze): the token parser
now takes one full input beat a cycle on literal-heavy and stored streams, and
the copy engine shares row pairs, keeps a ring of eight rows, reads one row
pair ahead and repeats bytes of its own chunk at short offsets. The outline was
sized again for the changed netlist at 403.2 x 268.8 um (108,380 um2, above the
locked 97,691 um2). The flow now takes its wire estimates from an RC table
fitted to sign-off's extraction (`flow/rc_table.tcl`), repairs each stage with
setup margins derived from per-endpoint drift, and clocks each SRAM by arrival.

No whole sign-off run of this design has finished yet. The figures below that
name the first freeze come from the signed-off layout of that freeze (commit
791324d, [runs/signoff-release.rst](runs/signoff-release.rst)); the decode
figures come from the bench on commit 1ae9171; the layout figures of the
changed design come from the flow's own reports (`make final`) on commit
aebe707, not from sign-off. Release 1.0 has not been run.

Open, with figures in `signoff/pending`:

- The bench run `test=offsets` fails one section: the fifteen (1, 4) and one
  (1, 180) group with offsets drawn per sequence from 256k + 32 to 256k + 40
  decodes at 15.6 bytes a cycle against 16 (a read-ahead of several rows is
  needed). Every other decode section meets its bar.
- Because one run fails, sign-off does not measure coverage, mutants or
  gate-level simulation. A probe with that section's bar at 15.5 bytes a cycle
  measured coverage at 3 of 3 items passed; its mutant figures are not
  recorded.
- The die area, 108,380 um2 against the locked 97,691 um2.
- A sign-off run on commit aebe707 was cut short. Before the stop, it found
  that the SRAM clock branches of `flow/scripts/post_cts.tcl` name buffers and
  their nets alike (`sram_clock_N_k`). That leaves 25 nets without parasitics
  and a final netlist that the rtl, structure and crossings checks cannot
  read. Setup was +20.5 ps at SS and hold +10.1 ps at FF. This is not fixed yet.

Decode on commit 1ae9171 (bench): (33, 8) 17.7 bytes a cycle, (200, 5) 16.1,
stored and literal-only blocks and (200, 4) at the input rate within the listed
bubbles, constant offsets 19.4 to 19.7, offsets 1 to 31 at 19.7 or more, the
workload 21.2 to 22.5, and the bank-defeat stream 12.8 against its bound of
15.6. Rehash 14,979 cycles and lookup latency 11 cycles are unchanged.

Flow on commit aebe707 (`make final`, the flow's extraction): setup +7.8 ps at
SS and hold +8.7 ps at FF, 115,781 cells after synthesis, 128,886 after
placement (51.6% over the L core) and 141,740 in the final layout, every SRAM
clock 8.5 to 30.9 ps ahead of its input registers, 10,211 hold buffers.

## Targets and results

The table below is the first freeze's (commit 791324d, outline 382.8 x 255.2 um), kept until a whole sign-off run of the changed design replaces it. Timing is sign-off's, on its own extraction of the routed
layout, in both modes at the SS, TT and FF corners; the level is flat, so its
flat timing is the block's sign-off timing. Paths through the SRAMs rest on
their typical-only views with a 10% derate.

| target | required | measured | state |
|---|---|---|---|
| decode throughput (`bench_decode_bytes_per_cycle`) | at least 16 bytes a cycle | 20.28 (bench `test=workload`) | met |
| full rehash, random 64 KB (`bench_rehash_cycles`) | at most 18,000 cycles | 14,979 with 4 lanes (bench `test=rehash_random`) | met |
| lookup latency (`bench_lookup_latency_cycles`) | at most 12 cycles | 11 (bench `test=workload`) | met |
| setup, `func` | 0.909 ns, 5% OCV, 27 ps uncertainty | +43.0 ps at SS, +152.0 ps at TT, +208.0 ps at FF | met |
| hold, `func` | 8 ps uncertainty | +22.6 ps at SS, +13.3 ps at TT, +2.3 ps at FF | met, with little margin at FF |
| `shift` mode | both clocks at 10 ns | setup +4.956 ns, hold +2.3 ps (FF) | met |
| clocks | built tree, clock slew at most 60 ps at TT, port registers near their mean arrival | latency 255 ps (SS), skew 34 ps, clock slew 35.9 ps at TT, port registers within 8.1 ps of their mean | met |
| static IR drop | at most 3% per rail | 1.29% on VDD (9.06 mV), 0.94% on VSS, worst at the hash macros | met |
| power | reported on the workload | 122.65 mW on the workload at TT (macros 81.8 mW, clock 8.9 mW, leakage 1.6 mW) | reported |
| routing and DRC | no router or deck violation, signals on M1 to M7 | 0 router violations, 0 DRC violations on the sampled windows, 1,394,454 um of signal wire on M2 to M7 | met |
| LVS | every pin on its net | met: ASAP7 has no LVS deck, so sign-off traces metal and vias to the cells' pins (the SRAMs are black boxes) | met as far as checked |
| equivalence | final netlist equal to the synthesized one and to the RTL | proved, functional mode (scan held off) | met |
| gate-level simulation | the bench on the synthesized and final netlists | 24 of 24 runs pass (three random starts and all ones) | met |
| coverage | 90% of lines and branches | 98.3% of lines, 97.3% of branches | met |
| mutants | 26 of 30 drawn, 14 of 20 in control | 29 of 30 and 18 of 20 caught | met, 3 survivors (below) |
| placed cells | about 100,000 placed and 90,000 synthesized (the requirements' first estimate of 50,000, corrected after trial synthesis; see the specification, Budgets) | 104,559 in the final layout, 98,420 after placement, 89,525 after synthesis (15,914 registers) | met against the corrected plan |
| cell ceiling (locked) | 100,000 for the synthesized netlist | 89,525 | met |
| utilization over the L | 52% at RTL freeze | 52.0% after placement, 52.8% in the final layout (`scripts/check_floorplan.py`) | met |
| SLVT share | at most 25% of cells | 17.2% in the final layout | met |
| floorplan and scan targets | L outline, notch free, pins by edge, macro orientation, 8 chains | all pass on the final DEF | met |
| scan shift | a pattern through every chain of the routed netlist | 8 chains of up to 2,261 flip-flops, pass | met |
| four-state reset | no unknown at the outputs after reset | pass | met |

Closure measurements of the same run (`make signoff` writes both):

| stage | flow's setup (ps) | drift to sign-off | flow's hold (ps) | drift to sign-off |
|---|---|---|---|---|
| placement (ideal clocks, worst corner) | +21.6 | +21.4 | -11.0 | +13.3 |
| clock tree | +2.5 | +40.5 | +10.0 | -7.7 |
| global route (after repair, worst corner) | +26.1 | +16.9 | +10.0 | -7.8 |
| detailed route and final | +35.9 | +7.1 | +5.7 | -3.4 |

Sign-off's `func` figures are setup +43.0 ps at SS and hold +2.3 ps at FF.

The flow's wire estimates take per-layer values fitted to sign-off's
extraction of this block (`flow/rc_table.tcl`, written by `make rc-fit`).
`make rc-check` holds the global-route estimate on the final layout to the
specification's bounds. On the layout rebuilt with the table, the median error
of net capacitance is +0.53% and that of path delay over the 1,000 worst setup
paths -0.62%. The run record rc-table has the method and the figures.

The three survivors of the mutation run are the stop of the lookup latency
count at 31 in the match finder (two draws) and the phase qualifier of the
decode counters in the control. The first two cannot be seen at the ports: a
record whose age the mutants change is always presented after an older record
that reads 31 in both designs, so the latency register never differs (an
argument over the issue order of the slot pipeline, confirmed by probe runs
in which the register's history was the same with and without each mutant).
`tb/match_age_check.sv` checks the invariant behind the argument in every run
of `make bench`: while a lookup in the match finder has an age of 30 or more,
an older record aged 30 or more still waits in the verify stage or the
candidate queue, or the run has already presented a latency of 31. The check
is bound into the match finder, so the sign-off bench leaves it out, because
that bench must not reach inside the design and also runs on the flat
netlists. The third survivor adds to the decode byte and cycle counts the
chunk that leaves the copy path in the cycle after a decode error. The
interface bounds those counts after an error but does not fix them, because
how far the copy path trails the parser is not seen at the ports, and the
added chunk stays within the bounds that the `errors` run checks.

Known weaknesses:

- Hold at FF has 2.3 ps of margin at sign-off, after about 5,800
  delay cells, most of them on the write data of the SRAMs, whose views ask for
  over 200 ps of hold at their pins.
- Decode falls below 16 bytes a cycle when offsets are chosen so that the
  reads collide on the window banks. Fifteen (1, 4) sequences and one (1, 180)
  sequence, which average 8 bytes a token, decoded at 14.5 bytes a cycle with
  offsets of 256k + 32 to 64 and at 12.9 with a constant offset of 296, against
  17.9 with offsets spread from 32 to 4,096 (probe runs outside the bench; the
  bench's own alternating cases pass at 18.6 to 25.8).
- Stored blocks decode at about 7 bytes a cycle, and sequences of 33 literals
  at about 4.6; neither has a target.
- The engine is about twice the requirements' first estimate of 50,000 cells,
  mostly in the parser and the copy engine, and hold repair adds about 5,800
  delay cells. The plan was corrected to 90,000 synthesized and 100,000 placed
  cells after trial synthesis, with nothing added or cut to move the count.
- The DRC deck ran on 203 of the die's 1,014 windows, the sample that sign-off
  draws; markers of 13 rules that stock blocks also break are not judged.
- Power and drop rest on the SRAMs' Liberty power plus the specification's
  5 mW and 2 mW a macro.

`signoff/pending` lists the open items with their figures.

## Using the repository

The test command is `make ci` (also run by `.ci/run`). It runs:

- `signoff run signoff/lz4_append_engine.toml --only lock,design,bench,coverage,mutants`,
- the testbench runs again with the match finder's age check bound in
  (`make bench`),
- synthesis, floorplan and placement (`make place`), with the floorplan and
  scan target check (`make check-floorplan`),
- equivalence of the placed netlist with the RTL (`make equiv`),
- `signoff run --early` on the placed DEF (`make early`),
- the four-state reset check (`make xcheck`),
- the scan shift simulation of the placed netlist through all eight chains
  (`make scan-shift`).

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off (`signoff run signoff/lz4_append_engine.toml`, both modes, every
corner; about 36 GB, so run it alone), builds the hand-off views, then runs the
project's own checks on the final layout: the floorplan and scan targets with
utilization over the L, SLVT share and placed cells (`make
check-floorplan-final`), the scan shift simulation of the routed netlist (`make
scan-shift-final`), the four-state reset check (`make xcheck`), the abstract's
L check and the views check (`make check-abstract`, `make check-views`), the RC
check (`make rc-check`) and the stage-margin drift table. Each of these own checks has a planted
fault in `signoff/lz4_append_engine.toml` (patches and scripts in
`tests/faults/`), which `signoff run signoff/lz4_append_engine.toml --only
faults` plants in a copy of the project and build.
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets: `make bench` runs the twelve testbench runs in Verilator;
`make synth`, `make floorplan`, `make place`, `make cts`, `make route` and
`make final` run the flow stage by stage; `make views` writes the hand-off
views from the final database (GDS, LEF abstract as an L, netlist, Liberty at
SS and FF each in a session of its own, SPEF at SS, TT and FF, and a
stand-alone SDC for each mode at SS and FF), and `make check-views` reads them
back against the flat block ([runs/views-check.rst](runs/views-check.rst));
`make pin-table` writes the pin map of the integration notes from the final
DEF; `make picture` draws the routed layout; `make rc-fit` fits the RC table again from the final layout and sign-off's extraction of it, and `make rc-check` runs the RC check alone. Each stage reruns only when the content of its inputs changes.
`build/` holds every result and is never committed.

Tools needed: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Verilator, OpenROAD, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), Python 3, and the
team's synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the top-level testbench, the match finder's age check and the simulation models of the macros and the clock gate |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | generated test vectors (`cases/`) and the unit benches (`unit/`) |
| `flow/` | constraints by mode, technology set-up, and the scripts of every layout stage and of the hand-off views |
| `scripts/` | the bench runner, the floorplan and scan target check, the scan shift simulation, the stage-drift table and the LEF abstract's shaping and check |
| `tools/` | everything that names the team's own tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, integration notes and the design review |
| `runs/` | the table of runs and the records of runs that decided something |
