# lz4_append_engine

An LZ4 append-resume engine for a backup storage controller, in ASAP7 at
1.1 GHz. To append to an existing LZ4 stream, the engine decodes the stream's
last blocks into a 64 KB history window held in eight SRAMs, rehashes that
history into a hash table in two register-file macros, and then looks up every
position of new data in the table, verifies the candidates against the window
and sends them to the sequence encoder that sits in the notch of the block's
L-shaped outline. Configuration and counters are on APB at 100 MHz.

![routed layout](doc/images/layout.png)

The picture is the routed layout of commit 89d667e: a 418.8 x 279.2 um
bounding box with the notch at the upper right, the even window banks in the
left leg, the odd banks in the bottom band and the hash macros beside the
notch, with the signal wires on M2 to M7 (power hidden).
[doc/images/placement.png](doc/images/placement.png) shows the placement alone.

## Status

The RTL is frozen at commit 89d667e (see the specification, RTL freeze). The
copy engine gained an intake queue of ten commands and a source store of ten
8-byte entries, which port 0 fills with the source bytes of short matches
during long ones, so the bank 0 group streams of design review R4-5 and R4-6
now decode at 16.27 and 16.09 bytes a cycle and the lowest decode figure held
to 16 is 16.07. A unit testbench written for the store's review found that the
read-ahead could take a row a 256 KB lap ahead of the output as written
(SS-18). The read-ahead now waits while a command ahead of its candidate has
4,096 bytes or more left. Synthesis keeps a 5% derate on register paths,
without which the store's netlist placed 276 ps short on a parser path
([runs/synthesis-derate.rst](runs/synthesis-derate.rst)), and the outline was
sized again for the larger netlist, to 418.8 x 279.2 um.

`make signoff NUM_CORES=14 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record` on commit
d19f9e3 (the RTL, constraints and flow of 89d667e) gave SIGNOFF FAIL with 27
checks passed, so nothing is signed off. Goals stay open on the die area
alone, because the decode goal now passes at 16.07, and the faults check
failed: the project's own views check fails on this layout with no fault
planted (below), so the planted fault of that check cannot be judged. Every
other check passed, among them setup and hold at every corner (+6.3 ps setup
at SS and +11.3 ps hold at FF in `func`), the timing audit (clocks,
constraints, exceptions), the bench, coverage, mutants, gate-level
simulation, equivalence of the final netlist with the synthesized one and
with the RTL, LVS, DRC, routing, the transition limit, power and IR drop. The
run renewed `runs/signoff.csv`. The own checks that followed passed but for
the views check: the RC check, the final floorplan and scan targets, the scan
shift of the routed netlist, the four-state reset check and the drift table.

Release 1.0, the layout of commit 5ec71bf released from commit bc86974, is
superseded. Besides its lower decode figure (14.01 bytes a cycle on the
R4-6 stream), its copy engine has the read-ahead defect of SS-18. Its own unit
testbench, run on its RTL with the `lapped` stream, gives wrong output bytes
once a command is queued more than about 128 KB ahead of the output (a first
match of 131 KB or more, followed by short-offset commands that reuse its
source rows). Its records stay in [runs/release-1.0.rst](runs/release-1.0.rst).

The parser takes one full input beat a cycle on literal-heavy and stored
streams, and the copy engine shares row pairs, keeps a ring of eight rows,
reads row pairs ahead into a buffer of four entries on both idle ports,
repeats bytes of its own chunk at short offsets and reads the sources of short
matches ahead into the store. The flow takes its wire estimates from an RC
table fitted to sign-off's extraction (`flow/rc_table.tcl`), repairs each
stage with setup margins derived from per-endpoint drift, clocks each SRAM
by arrival, takes half the global-route capacity just below the notch's inner
corner, and ends with an ECO on the routed database that moves output buffers
to their pins and repairs transition
([runs/route-corner-eco.rst](runs/route-corner-eco.rst)).

Unless a figure names another run, it comes from the layout that `make final
NUM_CORES=14` built on commit 89d667e and from `make signoff NUM_CORES=14
SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record` on commit d19f9e3 (the same RTL,
constraints and flow), recorded in
[runs/signoff-source-store.rst](runs/signoff-source-store.rst).

Open, with figures in `signoff/pending`:

- The die area is 116,929 um2 against the locked 97,691 um2, the first
  freeze's outline. The requirements ask for 52% utilization at RTL freeze,
  and each reopening of the RTL placed above that on the outline before it.

Also open, outside the pending list:

- The hand-off views check fails on one port. Under the stand-alone SDC of
  `func` at SS, the hold slack of `cmp_tready` reads 24.24 ps below that of
  the mode's own constraints, on the safe side but beyond the 18.18 ps (2% of
  the period) that the check allows. The stand-alone budgets count from the
  clock pin at one reference register's arrival, and the register that drives
  `cmp_tready` shares less of the clock tree with that register than on the
  earlier layout (12.5 ps there). The Liberty models pass (+0.64 ps on the
  safe side, -0.26 ps on the other). The sign-off's faults check fails with
  it; `signoff/pending` lists that item now.
- The static drop on VDD rose to 2.60% at a hash macro, against 1.33% on
  release 1.0's layout, within the 3% limit. The cause is not examined.
- Three mutants survive (below).
- SS-13's second part (moved-source compares that hold buffer entries A never
  uses) is not settled, no (8, 4) group stream of SS-15 and no occupancy
  coverage of SS-16 were run, and no stream reached the case of R4-1's second
  clear (a high pair read after the write of row *t* + 2,048).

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
| setup, `func` | 0.909 ns, 5% OCV, 27 ps uncertainty | +6.3 ps at SS, +138.6 ps at TT, +190.7 ps at FF | met |
| hold, `func` | 8 ps uncertainty, and 6 ps kept for flat timing at the top | +25.3 ps at SS, +17.1 ps at TT, +11.3 ps at FF | met |
| `shift` mode | both clocks at 10 ns | setup +4.888 ns at SS, hold +11.3 ps at FF | met |
| transition | at most 0.32 ns | electrical passes (13 of 13 items) after the transition ECO | met |
| clocks, constraints, exceptions | built tree, clock slew at most 60 ps at TT, port registers near their mean arrival; nothing unconstrained; every exception with a reason | clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 items pass | met |
| SRAM clocks | at or up to about 30 ps before the mean of their input registers | 3.7 to 30.2 ps before (flow's final report) | met |
| static IR drop | at most 3% per rail | ir passes (2 of 2 items), 2.60% on VDD (18.2 mV) and 1.29% on VSS (9.0 mV), at a hash macro (estimates) | met |
| power | reported on the workload | 136.1 mW on the workload at TT (macros 81.9 mW, registers 27.2 mW, combinational 15.2 mW, clock 11.7 mW, leakage 1.9 mW; an estimate) | reported |
| routing and DRC | no router or deck violation, signals on M1 to M7 | 0 router violations; routing 6 of 6 and DRC 3 of 3 items pass | met |
| LVS | every pin on its net | lvs 7 of 7 items: ASAP7 has no LVS deck, so sign-off traces metal and vias to the cells' pins (the SRAMs are black boxes) | met as far as checked |
| equivalence | final netlist equal to the synthesized one and to the RTL | equiv 6 of 6 items, functional mode (scan held off); rtl 7 of 7 items | met |
| gate-level simulation | the bench on the synthesized and final netlists | 24 of 24 runs pass | met |
| coverage | 90% of lines and branches | 97.69% of lines, 97.71% of branches | met |
| mutants | 26 of 30 drawn, 14 of 20 in control | 28 of 30 and 19 of 20 caught | met, 3 survivors (below) |
| size (locked) | at most 1.5 times the planned 100,000 cells, synthesized | 134,371 (23,205 registers) | met |
| placed cells | about 100,000 placed and 90,000 synthesized (the corrected plan, see the specification, Budgets) | 157,763 after placement, 172,823 in the final layout | over the plan, by the decode changes |
| die area (locked goal) | at most 97,691 um2 | 116,929 um2 | missed (pending) |
| utilization over the L | 52% at RTL freeze | 52.4% after placement, 53.9% in the final layout (`scripts/check_floorplan.py`) | met |
| SLVT share | at most 25% of cells | 21.7% in the final layout | met |
| floorplan and scan targets | L outline, notch free, pins by edge, macro orientation, 8 chains | all pass on the final DEF | met |
| scan shift | a pattern through every chain of the routed netlist | 8 chains of up to 3,303 flip-flops, pass (`make scan-shift-final`) | met |
| four-state reset | no unknown at the outputs after reset | pass | met |
| RC table | estimate within 5% (capacitance) and 3% (path delay) of extraction | median +0.88% net capacitance, +0.34% path delay over the 1,000 worst setup paths (global route, `make rc-check`) | met |
| hand-off views | LEF as an L, Liberty within 0.5 ps on the unsafe side | LEF abstract passes, Liberty within +0.64 ps on the safe side and -0.26 ps on the unsafe side; the stand-alone SDC of `func` at SS reads the hold of `cmp_tready` 24.24 ps more pessimistic than the mode's own constraints, beyond the 18.18 ps that the check allows (`make check-views`) | missed (open) |

Decode by bench section (bytes a cycle, `make bench` on commit 89d667e, all
twelve runs in 25.0 s): (33, 8) 17.72, (200, 5) 16.07, (200, 4) 16.01 at the
input rate with no bubble, stored blocks of 1,000 to 8,000 bytes 15.98, a 64K
literal-only block 16.00, literal runs 16 to 255 with 4-byte matches 15.99 at
the input rate, constant offsets at every bank distance and at 100, 296 and
1,000 between 19.6 and 19.7, offsets 256k + 32 to 64 at 19.24, overlapped
offsets 1 to 31 at 31.8 or more, the workload 22.58, the bank 0 groups of
R4-5 and R4-6 at 16.27 and 16.09 (bank bounds 19.4 and 21.9), and the
bank-defeat stream 15.72 against its bound of 15.91 (floor 11.6).

Closure measurements of the final layout (`make drift` against sign-off's
extraction, and the flow's reports):

| stage | flow's worst setup (ps) | drift P10 (ps) | margin | flow's worst hold (ps) | drift P10 (ps) |
|---|---|---|---|---|---|
| placement (with the tree's final arrivals) | -12.2 | -2.7 | 3 | | |
| clock tree | -3.3 | -3.4 | 4 | +14.0 | -1.4 |
| global route | -2.0 | -2.2 | 3 | +13.5 | -1.4 |
| final (flow's extraction, after the ECO) | -0.3 | | | +10.3 | |

Sign-off's extraction reads the final layout at +6.3 ps setup (SS) and
+11.3 ps hold (FF). The committed stage margins (6, 21 and 4 ps) stay above
what this table derives (3, 4 and 3 ps, hold 2 ps), and the flow's repairs
insert 13,764 hold buffers (17,134 delay cells in the final netlist).

The three survivors of the mutation run (the `--record` run on d19f9e3) are
the stop of the lookup latency count at 31 in the match finder (two draws)
and bit 2 of the parser's free literal count.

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
