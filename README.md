# lz4_append_engine

An LZ4 append-resume engine for a backup storage controller, in ASAP7 at
1.1 GHz. To append to an existing LZ4 stream, the engine decodes the stream's
last blocks into a 64 KB history window held in eight SRAMs, rehashes that
history into a hash table in two register-file macros, and then looks up every
position of new data in the table, verifies the candidates against the window
and sends them to the sequence encoder that sits in the notch of the block's
L-shaped outline. Configuration and counters are on APB at 100 MHz.

![routed layout](doc/images/layout.png)

The picture is the routed layout of commit 5ec71bf: a 412.8 x 275.2 um
bounding box with the notch at the upper right, the even window banks in the
left leg, the odd banks in the bottom band and the hash macros beside the
notch, with the signal wires on M2 to M7 (power hidden).
[doc/images/placement.png](doc/images/placement.png) shows the placement alone.

## Status

Release 1.0 is the layout of commit 5ec71bf, released from commit bc86974
(the same RTL, constraints and flow, with the bench of ab831b6). It is not
signed off: two goals on the pending list stay open (below). `make signoff
NUM_CORES=14 SIGNOFF_ARGS=--release`, run alone on a clean checkout of
bc86974 beside the locked limits, gave SIGNOFF FAIL under the release bars
with 29 checks passed: only goals failed, on those two pending items, which
the release bars do not allow to stay open. Every check of the design passed
in it, among them the bench, coverage, mutants, gate-level simulation,
equivalence, LVS, DRC, routing, the transition limit, setup and hold at every
corner, the timing audit (clocks, constraints, exceptions), power, IR drop,
the seven planted faults of the own checks and the record (`runs/signoff.csv`,
written by the `--record` run on ab831b6). The own checks of the command all
passed, and the views that it built equal those of the earlier runs byte for
byte. The plain whole run on ab831b6 (`make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`) gave SIGNOFF OPEN with 28 checks passed and goals open
on the same two items. All runs are in
[runs/release-1.0.rst](runs/release-1.0.rst).

The RTL was reopened after the first full pass for decode throughput and is
frozen again at commit 6897de0 (see the specification, RTL freeze). The token
parser takes one full input beat a cycle on literal-heavy and stored streams,
and the copy engine shares row pairs, keeps a ring of eight rows, reads row
pairs ahead into a buffer of four entries on both idle ports and repeats bytes
of its own chunk at short offsets. The outline was sized again for that
netlist at 412.8 x 275.2 um. The flow takes its wire estimates from an RC
table fitted to sign-off's extraction (`flow/rc_table.tcl`), repairs each
stage with setup margins derived from per-endpoint drift, clocks each SRAM
by arrival, takes half the global-route capacity just below the notch's inner
corner, and ends with an ECO on the routed database that moves output buffers
to their pins and repairs transition
([runs/route-corner-eco.rst](runs/route-corner-eco.rst)).

Unless a figure names another run, it comes from the layout of 5ec71bf, from
the release run on bc86974 (`make extract`, the whole sign-off run under the
release bars and the project's own checks), which gave the same figures as
the runs on 5ec71bf and ab831b6, all described in
[runs/release-1.0.rst](runs/release-1.0.rst). The bench figures are those of
ab831b6 and bc86974, which share the bench.

The source store, which closes the decode goal, is on the branch
`source-store` (commits 23210ec to b10b596) and not on this branch: with it
the copy engine gains an intake queue of ten commands and a source store of
ten 8-byte entries, synthesis keeps a 5% derate on register paths
([runs/synthesis-derate.rst](runs/synthesis-derate.rst)), and the outline
grows to 418.8 x 279.2 um. Its layout reached `make signoff` (SIGNOFF FAIL,
27 checks passed, the decode goal met at 16.07, setup +6.3 ps at SS and hold
+11.3 ps at FF; the views check fails on the stand-alone SDC's hold of
`cmp_tready`, and with it the faults check,
[runs/signoff-source-store.rst](runs/signoff-source-store.rst)). It is held
back because `make ci` fails on it: the equivalence of its placed netlist with
the RTL (`make equiv`) gives no answer within its 1,800 s budget (twice, once
alone on the machine), and a run that pairs registers one to one stops on the
registers that synthesis removes. Sign-off's own equivalence checks of its
final netlist against the synthesized netlist and the RTL pass.

The same branch holds a fix for a defect that this layout has too (design
review SS-18 there): the read-ahead's 13-bit row test takes a source row a
256 KB lap ahead of the output as written, so a command queued behind long
matches can be read ahead from the old SRAM row, and a later command at a
short offset then takes wrong bytes. On this RTL the copy engine's unit
testbench, given that branch's `lapped` stream, gives wrong output bytes
whenever the first match is 131 KB or longer (none at 125 KB). The top-level
bench has no such stream. Until the branch is merged, streams that queue a
command more than 128 KB ahead of the output must not be sent to this layout.

Open, with figures in `signoff/pending`:

- Decode throughput on the bank 0 group streams of design review R4-5 and
  R4-6: groups of 31 (1, 4) sequences on 31 lines of bank 0 and one (1, 380)
  at offset 8 decode at 14.01 bytes a cycle, and the groups of 23 with a
  (1, 284) at 14.14, against 16 (bank bounds 21.9 and 19.4, so neither is
  bank-bound). The `offsets` run holds both as listed misses, so the lowest
  decode figure (`bench_min_decode_bytes_per_cycle`) is 14.01. The copy
  engine's read-ahead reaches only its four queued commands. A prototype with
  an intake queue of six commands and eight read-ahead entries reached 16.19
  and 15.27 on the two streams for 11% more cells, and was not taken
  ([runs/read-ahead-prototype.rst](runs/read-ahead-prototype.rst)). A
  second prototype reads the few source bytes of each short match into a
  store of 8-byte entries behind an intake queue: at a depth of ten it
  reached 16.27 and 16.09 for 7.6% more cells, with every bench run, coverage
  and mutants passing on a corrected bank-defeat bound, but its placement
  started the setup repair 78 ps worse than the design's, on parser paths
  that synthesis mapped differently, and the repair stopped at -262.8 ps. It
  is not in the design
  ([runs/source-store-prototype.rst](runs/source-store-prototype.rst)).
- The die area is 113,603 um2 against the locked 97,691 um2, the first
  freeze's outline. The requirements ask for 52% utilization at RTL freeze,
  and the decode changes placed above that on each earlier outline.

Also open, outside the pending list:

- The bank-defeat stream decodes at 13.4 bytes a cycle against its bound of
  15.6 (floor 11.6, R4-4).
- Four mutants survive (below).
- A directed 256 KB decode of the read-ahead case R4-1 is not written; the
  unit bench's hit-range check stands in.
- The bank-defeat bound of the specification assumes that every use of a
  line costs a read. The source-store prototype showed that four row-pair
  entries can save some reads on the bench's stream, and its record derives a
  corrected stream and bound; the design's bench still has the old ones.

## Targets and results

Timing is sign-off's, on its own extraction of the routed layout, in both
modes at the SS, TT and FF corners. The level is flat, so its flat timing is
the block's sign-off timing. Paths through the SRAMs rest on their
typical-only views with a 10% derate.

| target | required | measured | state |
|---|---|---|---|
| decode throughput, lowest run (`bench_min_decode_bytes_per_cycle`) | at least 16 bytes a cycle | 14.01 (bench `test=offsets`, the R4-6 section, a listed miss; 14.14 on the R4-5 section); 16.07 without them (`test=alternating`, the (200, 5) section) | missed (pending) |
| decode throughput, workload (`bench_decode_bytes_per_cycle`) | at least 16 bytes a cycle | 22.47 (bench `test=workload`) | met |
| full rehash, random 64 KB (`bench_rehash_cycles`) | at most 18,000 cycles | 14,979 with 4 lanes | met |
| lookup latency (`bench_lookup_latency_cycles`) | at most 12 cycles | 11 | met |
| setup, `func` | 0.909 ns, 5% OCV, 27 ps uncertainty | +10.2 ps at SS, +141.9 ps at TT, +204.1 ps at FF | met |
| hold, `func` | 8 ps uncertainty, and 6 ps kept for flat timing at the top | +21.7 ps at SS, +14.5 ps at TT, +11.5 ps at FF | met |
| `shift` mode | both clocks at 10 ns | setup +4.984 ns at SS, hold +11.5 ps at FF | met |
| transition | at most 0.32 ns | electrical passes (13 of 13 items) after the transition ECO | met |
| clocks, constraints, exceptions | built tree, clock slew at most 60 ps at TT, port registers near their mean arrival; nothing unconstrained; every exception with a reason | clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 items pass (release run and the run on ab831b6, with `patience = 3`; the audit took about 82 minutes a mode at four jobs) | met |
| SRAM clocks | at or up to about 30 ps before the mean of their input registers | 4.9 to 28.6 ps before (flow's final report) | met |
| static IR drop | at most 3% per rail | ir passes (2 of 2 items), 1.33% on VDD (9.3 mV) and 1.61% on VSS (11.3 mV), at a hash macro (estimates) | met |
| power | reported on the workload | 133.9 mW on the workload at TT (macros 81.8 mW, clock 11.7 mW, leakage 1.9 mW; an estimate) | reported |
| routing and DRC | no router or deck violation, signals on M1 to M7 | 0 router violations; routing 6 of 6 and DRC 3 of 3 items pass | met |
| LVS | every pin on its net | met: ASAP7 has no LVS deck, so sign-off traces metal and vias to the cells' pins (the SRAMs are black boxes) | met as far as checked |
| equivalence | final netlist equal to the synthesized one and to the RTL | equiv 6 of 6 items, functional mode (scan held off); final netlist proved equal to the RTL (rtl 6 of 6 items: 21,383 registers, 101 outputs, 2,428 macro inputs) | met |
| gate-level simulation | the bench on the synthesized and final netlists | 24 of 24 runs pass, each from three random starts and from all ones | met |
| coverage | 90% of lines and branches | 97.6% of lines, 97.6% of branches | met |
| mutants | 26 of 30 drawn, 14 of 20 in control | 28 of 30 and 18 of 20 caught | met, 4 survivors (below) |
| size (locked) | at most 1.5 times the planned 100,000 cells, synthesized | 124,709 (21,383 registers) | met |
| placed cells | about 100,000 placed and 90,000 synthesized (the corrected plan, see the specification, Budgets) | 143,312 after placement, 159,495 in the final layout | over the plan, by the decode changes |
| die area (locked goal) | at most 97,691 um2 | 113,603 um2 | missed (pending) |
| utilization over the L | 52% at RTL freeze | 51.6% after placement, 53.4% in the final layout (`scripts/check_floorplan.py`) | met |
| SLVT share | at most 25% of cells | 22.4% in the final layout | met |
| floorplan and scan targets | L outline, notch free, pins by edge, macro orientation, 8 chains | all pass on the final DEF | met |
| scan shift | a pattern through every chain of the routed netlist | 8 chains of up to 3,043 flip-flops, pass (`make scan-shift-final`) | met |
| four-state reset | no unknown at the outputs after reset | pass | met |
| RC table | estimate within 5% (capacitance) and 3% (path delay) of extraction | median +0.61% net capacitance, +0.40% path delay over the 1,000 worst setup paths (global route, `make rc-check`) | met |
| hand-off views | LEF as an L, Liberty within 0.5 ps on the unsafe side | LEF abstract passes; every port within bounds, largest +0.53 ps on the safe side and -0.26 ps on the unsafe side (`make check-views`) | met |

Decode by bench section (bytes a cycle, `make bench` on commit 01c2adc):
(33, 8) 17.7, (200, 5) 16.07, (200, 4) 16.0 at the input rate with no bubble,
stored blocks of 1,000 to 8,000 bytes 15.98 with no bubble, a 64K literal-only
block 16.0 with one bubble, literal runs 16 to 255 with 4-byte matches 15.99 at
the input rate, constant offsets at every bank distance and at 100, 296 and
1,000 between 19.6 and 19.7, offsets 256k + 32 to 64 at 17.8 and 256k + 32 to
40 at 17.3, overlapped offsets 1 to 31 at 31.8 or more, the workload 22.47,
the bank-defeat stream 13.4 against its bound of 15.6, and the R4-5 stream
14.14 against 16 (its bank bound is 19.4), a listed miss. The R4-6 stream,
added at commit ab831b6, decodes at 14.01 against 16 (bank bound 21.9), also a
listed miss (`make bench` on ab831b6, all twelve runs in 32.9 s).

Closure measurements of the final layout (`make drift` against sign-off's
extraction, and the flow's reports):

| stage | flow's worst setup (ps) | drift P10 (ps) | margin | flow's worst hold (ps) | drift P10 (ps) |
|---|---|---|---|---|---|
| placement (ideal clocks) | -44.9 | +30.1 | 0 | | |
| clock tree | +4.8 | -6.6 | 7 | +14.0 | -1.2 |
| global route | +1.0 | -0.4 | 1 | +13.6 | -1.1 |
| final (flow's extraction, after the ECO) | +2.3 | | | +12.5 | |

Sign-off's extraction reads the final layout at +10.2 ps setup (SS) and
+11.5 ps hold (FF). The committed stage margins (6, 21 and 4 ps) stay above
what this table derives (0, 7 and 1 ps, hold 2 ps), and the flow's repairs
insert 11,451 hold buffers (14,795 delay cells in the final netlist).

The four survivors of the mutation run (the release run on commit
5ec71bf) are the stop of the lookup latency count at 31 in the match finder
(two draws), the phase qualifier of the decode counters in the control, and
bit 2 of the parser's free literal count. The fifth survivor of the earlier
run, a stop term of the extension-byte scan, is now caught by the `lengths`
run, whose literal lengths end their run of 255s at every position.

The match finder's survivors cannot be seen at the ports: a record whose age
the mutants change is always presented after an older record that reads 31 in
both designs. `tb/match_age_check.sv` checks the invariant behind that
argument in every run of `make bench`. The decode-counter survivor adds to the
decode byte and cycle counts the chunk that leaves the copy path in the cycle
after a decode error, which stays within the bounds that the `errors` run
checks. The free-literal survivor overstates the literal budget of the
extension scan by 4 when bit 2 of 223 minus the stored count is 0. That moves
only where literal runs are cut into commands, which the interface leaves
open, so output, records and every counter but `DEC_CYCLES` stay equal unless
the literal queue would pass 255 bytes. Streams built to fill the queue
reached 250 bytes with the mutant in place and passed; `DEC_CYCLES` differed
by -4 to +1 cycles in 6 of 28 runs. Whether the overflow can be reached is not
settled: a bounded proof reached depth 14 only and was stopped.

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
