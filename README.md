# lz4_append_engine

An LZ4 append-resume engine for a backup storage controller, in ASAP7 at
1.1 GHz. To append to an existing LZ4 stream, the engine decodes the stream's
last blocks into a 64 KB history window held in eight SRAMs, rehashes that
history into a hash table in two register-file macros, and then looks up every
position of new data in the table, verifies the candidates against the window
and sends them to the sequence encoder that sits in the notch of the block's
L-shaped outline. Configuration and counters are on APB at 100 MHz.

![routed layout](doc/images/layout.png)

The picture is the routed layout built on commit ec676b3: a 418.8 x 279.2 um
bounding box with the notch at the upper right, the even window banks in the
left leg, the odd banks in the bottom band and the hash macros beside the
notch, with the signal wires on M2 to M7 (power hidden).
[doc/images/placement.png](doc/images/placement.png) shows the placement alone.

## Status

The RTL is frozen at commit ec676b3 (see the specification, RTL freeze). The
copy engine has an intake queue of ten commands and a source store of ten
8-byte entries, which port 0 fills with the source bytes of short matches
during long ones, so the bank 0 group streams of design review R4-5 and R4-6
decode at 16.27 and 16.09 bytes a cycle and the lowest decode figure held to
16 is 16.07. The read-ahead waits while a command ahead of its candidate has
4,096 bytes or more left (SS-18), and each port reads its store entry as an
AND-OR over the ten entries (SS-19), which the equivalence check of the placed
netlist needs ([runs/equivalence-store-read.rst](runs/equivalence-store-read.rst)).
Synthesis keeps a 5% derate on register paths
([runs/synthesis-derate.rst](runs/synthesis-derate.rst)), and the outline is
418.8 x 279.2 um.

The token parser checks the offset of a second sequence whose match goes on
past an extension byte of 255 in the step that reads it, so an extension cut
by the block's or the packet's end no longer hides a bad offset (design
review TP-1). A literal length of 1,035 or more costs no input bubble inside
a block: the header step reads up to 15 extension bytes, and the adding step
takes the run's first chunk (TP-2). Both were seen at the ports and have
bench runs that failed before the change
([runs/parser-offset-bubbles.rst](runs/parser-offset-bubbles.rst)).

The floorplan check (`make check-floorplan`, in `make ci`) fails a placed
layout whose utilization over the L lies outside 51.5% to 52.5%, the band in
which the specification keeps the outline. This layout places at 52.39%.

`make signoff NUM_CORES=14 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record` on a clean
checkout of commit b3482cd beside the locked limits (the RTL, constraints and
flow of the layout above) gave SIGNOFF OPEN with 28 checks passed, faults (8
of 8) among them. Only the goals are open, on the die area alone, which
`signoff/pending` lists ([runs/signoff-parser.rst](runs/signoff-parser.rst)).
Nothing is signed off. The own checks that followed all passed: the RC check
(median +0.53% net capacitance and -0.27% path delay), the final floorplan
and scan targets (54.20% over the L), the scan shift of the routed netlist,
the four-state reset check, the views check and the drift table.

Release 1.0, the layout of commit 5ec71bf released from commit bc86974, is
superseded. Besides its lower decode figure (14.01 bytes a cycle on the
R4-6 stream), its copy engine has the read-ahead defect of SS-18, and its
token parser, whose RTL equals that of cb7df46, the two defects above. Its records stay in
[runs/release-1.0.rst](runs/release-1.0.rst). No release has been made of the
present design.

The parser takes one full input beat a cycle on literal-heavy and stored
streams, and the copy engine shares row pairs, keeps a ring of eight rows,
reads row pairs ahead into a buffer of four entries on both idle ports,
repeats bytes of its own chunk at short offsets and reads the sources of short
matches ahead into the store. The flow takes its wire estimates from an RC
table fitted to sign-off's extraction (`flow/rc_table.tcl`), repairs each
stage with setup margins derived from per-endpoint drift, clocks each SRAM
by arrival, takes half the global-route capacity just below the notch's inner
corner, offsets the M7 strap pairs from the hash macros' edge
([runs/ir-hash-strap.rst](runs/ir-hash-strap.rst)), and ends with an ECO on
the routed database that moves output buffers to their pins and repairs
transition and timing, repeating its timing round while setup or hold is
missed ([runs/route-corner-eco.rst](runs/route-corner-eco.rst)). The
stand-alone SDCs of the hand-off views give each port's budget the clock
reconvergence credit of its worst path
([runs/views-check.rst](runs/views-check.rst)).

Unless a figure names another run, it comes from the layout that `make final
NUM_CORES=14` built on commit ec676b3 (26 minutes from synthesis to the final
stage) and from the sign-off run above.

Open, with figures in `signoff/pending`:

- The die area is 116,929 um2 against the locked 97,691 um2, the first
  freeze's outline. The requirements ask for 52% utilization at RTL freeze,
  and each reopening of the RTL for throughput placed above that on the
  outline before it (52.39% on this one after placement).

Also open, outside the pending list:

- Three mutants survive (below). A fourth that the sign-off run left, in
  the parser's extension scan, is caught by a `test=lengths` section added
  after the run's commit (commit 219195a).
- SS-13's second part (moved-source compares that hold buffer entries A never
  uses) is not settled, no occupancy coverage of SS-16 was run, and no stream
  reached the case of R4-1's second clear (a high pair read after the write
  of row *t* + 2,048).
- The VSS drop at the hash macros (1.30%) did not move with the M7 change,
  and its cause was not examined.
- The drift table of this layout derives setup margins of 23 ps at placement
  and 5 ps at global route, above the committed 6 and 4 ps (below).
- Hold at FF is +8.1 ps at sign-off, of which 6 ps is kept for flat timing at
  the top, and the worst port hold in `func` at FF is +6.1 ps (`new_t*`).

## Targets and results

Timing is sign-off's, on its own extraction of the routed layout, in both
modes at the SS, TT and FF corners. The level is flat, so its flat timing is
the block's sign-off timing. Paths through the SRAMs rest on their
typical-only views with a 10% derate.

| target | required | measured | state |
|---|---|---|---|
| decode throughput, lowest run (`bench_min_decode_bytes_per_cycle`) | at least 16 bytes a cycle | 16.07 (bench `test=alternating`, the (200, 5) section); the R4-6 and R4-5 sections of `test=offsets` 16.09 and 16.27 | met |
| decode throughput, workload (`bench_decode_bytes_per_cycle`) | at least 16 bytes a cycle | 22.57 (bench `test=workload`) | met |
| full rehash, random 64 KB (`bench_rehash_cycles`) | at most 18,000 cycles | 14,979 with 4 lanes | met |
| lookup latency (`bench_lookup_latency_cycles`) | at most 12 cycles | 11 | met |
| setup, `func` | 0.909 ns, 5% OCV, 27 ps uncertainty | +10.6 ps at SS, +143.8 ps at TT, +201.2 ps at FF | met |
| hold, `func` | 8 ps uncertainty, and 6 ps kept for flat timing at the top | +18.3 ps at SS, +11.6 ps at TT, +8.1 ps at FF | met |
| `shift` mode | both clocks at 10 ns | setup +4.979 ns at SS, hold +8.1 ps at FF | met |
| transition | at most 0.32 ns | electrical passes (13 of 13 items) after the transition ECO | met |
| clocks, constraints, exceptions | built tree, clock slew at most 60 ps at TT, port registers near their mean arrival; nothing unconstrained; every exception with a reason | clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 items pass | met |
| SRAM clocks | at or up to about 30 ps before the mean of their input registers | 2.6 to 35.5 ps before (flow's final report) | met |
| static IR drop | at most 3% per rail | ir passes (2 of 2 items), 1.12% on VDD (7.8 mV) and 1.30% on VSS (9.1 mV), at the hash macros (estimates) | met |
| power | reported on the workload | 136.8 mW on the workload at TT (macros 81.8 mW, registers 27.5 mW, combinational 15.6 mW, clock 11.9 mW, leakage 1.9 mW; an estimate) | reported |
| routing and DRC | no router or deck violation, signals on M1 to M7 | 0 router violations; routing 6 of 6 and DRC 3 of 3 items pass | met |
| LVS | every pin on its net | lvs 7 of 7 items: ASAP7 has no LVS deck, so sign-off traces metal and vias to the cells' pins (the SRAMs are black boxes) | met as far as checked |
| equivalence | final netlist equal to the synthesized one and to the RTL | equiv 6 of 6 items, functional mode (scan held off); rtl 7 of 7 items | met |
| gate-level simulation | the bench on the synthesized and final netlists | 24 of 24 runs pass | met |
| coverage | 90% of lines and branches | 97.87% of lines, 97.93% of branches | met |
| mutants | 26 of 30 drawn, 14 of 20 in control | 28 of 30 and 18 of 20 caught (one survivor since caught by `test=lengths`) | met, 3 survivors (below) |
| size (locked) | at most 1.5 times the planned 100,000 cells, synthesized | 134,957 (23,205 registers) | met |
| placed cells | about 100,000 placed and 90,000 synthesized (the corrected plan, see the specification, Budgets) | 157,789 after placement, 174,870 in the final layout | over the plan, by the decode changes |
| die area (locked goal) | at most 97,691 um2 | 116,929 um2 | missed (pending) |
| utilization over the L | 52% at RTL freeze | 52.39% after placement, held to 51.5% to 52.5% by `make check-floorplan`; 54.20% in the final layout, reported only (`scripts/check_floorplan.py`) | met |
| SLVT share | at most 25% of cells | 22.0% in the final layout (floorplan check) | met |
| floorplan and scan targets | L outline, notch free, pins by edge, macro orientation, 8 chains | all pass on the final DEF | met |
| scan shift | a pattern through every chain of the routed netlist | 8 chains of up to 3,303 flip-flops, pass (`make scan-shift-final`) | met |
| four-state reset | no unknown at the outputs after reset | pass | met |
| RC table | estimate within 5% (capacitance) and 3% (path delay) of extraction | median +0.53% net capacitance, -0.27% path delay over the 1,000 worst setup paths (global route, `make rc-check`) | met |
| hand-off views | LEF as an L, Liberty within 0.5 ps on the unsafe side, stand-alone SDCs within 2% of the period on the safe side | LEF abstract passes, Liberty within +0.57 ps on the safe side and -0.28 ps on the unsafe side, the stand-alone SDCs equal to each mode's own constraints at every port group (`make check-views`) | met |

Decode by bench section (bytes a cycle, `make bench` on commit 955eb3c, with
the parser mends of ec676b3, all twelve runs in 36 s): (33, 8) 17.72, (200, 5) 16.07, (200, 4) 16.01 at the
input rate with no bubble, stored blocks of 1,000 to 8,000 bytes 15.98, a 64K
literal-only block 16.00, literal runs 16 to 255 with 4-byte matches 15.99 at
the input rate, constant offsets at every bank distance and at 100, 296 and
1,000 between 19.6 and 19.7, offsets 256k + 32 to 64 at 19.24, overlapped
offsets 1 to 31 at 31.8 or more, the workload 22.58, the bank 0 groups of
R4-5 and R4-6 at 16.27 and 16.09 (bank bounds 19.8 and 21.8), the (8, 4)
group of SS-15 at 16.20 (bank bound 21.9), the bank-defeat stream 15.72
against its bound of 15.91 (floor 11.6), and the sections of long literal
lengths inside a block (TP-2) at 15.93 to 16.03, at the input rate with 0 to
3 input bubbles against 2 to 8 allowed.

Closure measurements of the final layout (`make drift` against sign-off's
extraction, and the flow's reports):

| stage | flow's worst setup (ps) | drift P10 (ps) | margin | flow's worst hold (ps) | drift P10 (ps) |
|---|---|---|---|---|---|
| placement (with the tree's final arrivals) | +11.5 | -22.8 | 23 | | |
| clock tree | +10.8 | -10.0 | 11 | +14.0 | -1.2 |
| global route | -9.5 | -4.4 | 5 | +13.9 | -1.3 |
| final (flow's extraction, after the ECO) | +3.8 | | | +10.9 | |

Sign-off's extraction reads the final layout at +10.6 ps setup (SS) and
+8.1 ps hold (FF). `make drift` in the sign-off run wrote this table. It
derives setup margins of 23, 11 and 5 ps and a hold margin of 2 ps, so the
committed margins (6, 21 and 4 ps) lie below what it derives at placement and
at global route. They were not changed: the margins move from run to run
(8, 9 and 8 ps on the previous layout), and the sign-off slack here is
positive. The flow's repairs insert 14,321 hold buffers (17,239 delay cells
in the final netlist).

The three survivors of the mutation run (the `--record` run on b3482cd, which
also left survivor 103 that commit 219195a's `test=lengths` section now
catches) are the stop of the lookup latency count at 31 in the match finder
(two draws) and bit 2 of the parser's free literal count.

The match finder's survivors cannot be seen at the ports: a record whose age
the mutants change is always presented after an older record that reads 31 in
both designs. `tb/match_age_check.sv` checks the invariant behind that
argument in every run of `make bench`. The free-literal survivor overstates
the literal budget of the extension scan by 4 when bit 2 of 223 minus the
stored count is 0. That moves only where literal runs are cut into commands,
which the interface leaves open, so output, records and every counter but
`DEC_CYCLES` stay equal unless the literal queue would pass 255 bytes.
Streams built to fill the queue reached 250 bytes with the mutant in place and
passed (on the RTL of release 1.0); `DEC_CYCLES` differed by -4 to +1 cycles
in 6 of 28 runs. Whether the overflow can be reached is not settled: a bounded
proof reached depth 14 only and was stopped.

## Using the repository

The test command is `make ci` (also run by `.ci/run`). It runs:

- `signoff run signoff/lz4_append_engine.toml --only lock,design,bench,coverage,mutants`,
- the testbench runs again with the match finder's age check bound in
  (`make bench`),
- the unit testbenches under `tests/unit`, side by side (`make unit`; one
  unit alone with `make unit-copy_engine`),
- synthesis, floorplan and placement (`make place`), with the floorplan and
  scan target check (`make check-floorplan`), which also holds the placed
  utilization over the L to 51.5% to 52.5%,
- equivalence of the placed netlist with the RTL (`make equiv`),
- `signoff run --early` on the placed DEF (`make early`),
- the four-state reset check (`make xcheck`),
- the scan shift simulation of the placed netlist through all eight chains
  (`make scan-shift`).

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off (`signoff run signoff/lz4_append_engine.toml`, both modes, every
corner; about 36 GB, so run it alone), builds the hand-off views, then runs the
project's own checks on the final layout: the floorplan and scan targets with
SLVT share, and utilization over the L and placed cells reported (`make
check-floorplan-final`), the scan shift simulation of the routed netlist (`make
scan-shift-final`), the four-state reset check (`make xcheck`), the abstract's
L check and the views check (`make check-abstract`, `make check-views`), the RC
check (`make rc-check`) and the stage-margin drift table. Each of these own checks has a planted
fault in `signoff/lz4_append_engine.toml` (patches and scripts in
`tests/faults/`), which `signoff run signoff/lz4_append_engine.toml --only
faults` plants in a copy of the project and build.
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. The flow's
stage stamps include the thread count (`NUM_CORES`), so `make signoff` must be
given the thread count of the flow run, or it rebuilds the layout from the
floorplan on.

Other targets: `make bench` runs the twelve testbench runs in Verilator;
`make synth`, `make floorplan`, `make place`, `make cts`, `make route` and
`make final` run the flow stage by stage (`make final` begins with a
transition ECO on the routed database, see
[runs/route-corner-eco.rst](runs/route-corner-eco.rst)); `make views` writes the hand-off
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
