# lz4_append_engine

An LZ4 append-resume engine for a backup storage controller, in ASAP7 at
1.1 GHz. To append to an existing LZ4 stream, the engine decodes the stream's
last blocks into a 64 KB history window held in eight SRAMs, rehashes that
history into a hash table in two register-file macros, and then looks up every
position of new data in the table, verifies the candidates against the window
and sends them to the sequence encoder that sits in the notch of the block's
L-shaped outline. Configuration and counters are on APB at 100 MHz.

![placed layout](doc/images/placement.png)

The picture is the placed layout of the trial netlist (345 x 230 um bounding
box, notch at the upper right; even window banks in the left leg, odd banks in
the bottom band, hash macros by the notch). The block does not route clean yet
and is not signed off.

## Targets and results

Figures come from `make ci` on commit ab5679b (synthesis, placement, the
floorplan check and the function sign-off of that run), unless the row says
otherwise. Timing at placement uses ideal clocks and placement wire estimates
at the slow corner, and rests on typical-only SRAM views, so it is an estimate.

| target | required | measured | state |
|---|---|---|---|
| decode throughput (`bench_decode_bytes_per_cycle`) | at least 16 bytes a cycle | 20.28 (bench `test=workload`) | met |
| full rehash, random 64 KB (`bench_rehash_cycles`) | at most 18,000 cycles | 14,979 with 4 lanes (bench `test=rehash_random`) | met |
| lookup latency (`bench_lookup_latency_cycles`) | at most 12 cycles | 11 (bench `test=workload`) | met |
| core clock | 0.909 ns at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | placed setup WNS +20.1 ps, TNS 0 | met at placement |
| hold | 8 ps uncertainty, SS and FF | +10.0 ps at FF after the clock tree and hold repair (run record cts-sram-clocks) | met at the tree, open after routing |
| placed cells | about 50,000 | 99,109 (89,535 after synthesis, 15,914 registers) | missed, about twice the plan |
| cell ceiling (locked) | 100,000 | 89,535 after synthesis | met |
| utilization over the L | 52% at RTL freeze | 64.0% in the provisional 345 x 230 um outline | open until the outline is fixed at freeze |
| SLVT share | at most 25% of cells | 21.7% placed | met |
| signal layers | M1 to M7, M8 and M9 power only | trial route: signals on M1 to M7 only, but 4,607 violations and 1 open left (run record route-detailed-corner) | open |
| static IR drop | at most 3% per rail | not run | open |
| equivalence | placed netlist equal to the RTL | proved (functional mode, scan held off) | met |
| floorplan and scan targets | L outline, notch free, pins by edge, macro orientation, 8 chains | all pass (`make check-floorplan`) | met |
| mutants | 26 of 30 drawn, 14 of 20 in control | 29 of 30 and 18 of 20 caught | met, 3 survivors open |

The three survivors of the mutation run are the stop of the lookup latency
count at 31 in the match finder (two draws) and the phase qualifier of the
decode counters in the control. No test at the ports has been found for
them: a record can wait in the match finder only behind older records that
also stop at 31, and the decode counters differ only in the cycle or two after
a decode error, which the interface leaves open.

Known weaknesses:

- Decode falls below 16 bytes a cycle when offsets are chosen so that the
  reads collide on the window banks. Fifteen (1, 4) sequences and one (1, 180)
  sequence, which average 8 bytes a token, decoded at 14.5 bytes a cycle with
  offsets of 256k + 32 to 64 and at 12.9 with a constant offset of 296, against
  17.9 with offsets spread from 32 to 4,096 (probe runs outside the bench; the
  bench's own alternating cases pass at 18.6 to 25.8).
- Stored blocks decode at about 7 bytes a cycle, and sequences of 33 literals
  at about 4.6; neither has a target.
- The engine is about twice its planned size in cells, mostly in the parser
  and the copy engine.

What is not done yet: a clean detailed route (the channel mouth below the
notch corner is short of tracks at the present cell count), GDS from a clean
route, the full sign-off run, the RTL freeze and the final outline. The
coverage check has been run once (98.3% of lines and 97.3% of branches) and is
not in CI before the freeze.
`signoff/pending` lists the open sign-off items with their figures.

## Using the repository

The test command is `make ci` (also run by `.ci/run`). It runs:

- `signoff run signoff/lz4_append_engine.toml --only lock,design,bench,mutants`,
- synthesis, floorplan and placement (`make place`), with the floorplan and
  scan target check (`make check-floorplan`),
- equivalence of the placed netlist with the RTL (`make equiv`),
- `signoff run --early` on the placed DEF (`make early`),
- the four-state reset check (`make xcheck`),
- the scan shift simulation of the placed netlist through all eight chains
  (`make scan-shift`).

Other targets: `make bench` runs the twelve testbench runs in Verilator, and
`make synth`, `make floorplan`, `make place`, `make cts`, `make route` and
`make final` run the flow stage by stage; `make route` does not close yet.
Each stage reruns only when the content of its inputs changes. `build/` holds
every result and is never committed.

Tools needed: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Verilator, OpenROAD, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), Python 3, and the
team's synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the top-level testbench and the simulation models of the macros and the clock gate |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | generated test vectors (`cases/`) and the unit benches (`unit/`) |
| `flow/` | constraints by mode, technology set-up, floorplan, power grid, scan and placement scripts |
| `scripts/` | the bench runner and the floorplan and scan target check |
| `tools/` | everything that names the team's own tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, integration notes and the design review |
| `runs/` | the table of runs and the records of runs that decided something |
