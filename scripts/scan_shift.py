#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed netlist of lz4_append_engine."""

import argparse
import gzip
import hashlib
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "lz4_append_engine"
CHAINS = 8
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_L"
SEEDS = (1, 2)


def log(message):
    print(f"scan_shift: {message}", flush=True)


def make_list(path, name):
    """The words of a variable in a make include, continuation lines joined."""
    text = Path(path).read_text().replace("\\\n", " ")
    match = re.search(rf"^(?:export\s+)?{name}\s*[:?]?=(.*)$", text, re.M)
    return match.group(1).split() if match else []


def read_liberty(paths):
    """Pin directions of every cell, and the function of each output pin."""
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                if line.startswith("cell ("):
                    cell = {"pins": {}, "functions": {}}
                    cells[line[6:line.index(")")].strip().strip('"')] = cell
                    pin = None
                elif line.startswith("pin (") and cell is not None:
                    pin = line[5:line.index(")")].strip().strip('"')
                    cell["pins"].setdefault(pin, "input")
                elif pin and line.startswith("direction"):
                    cell["pins"][pin] = line.split(":")[1].strip(" ;")
                elif pin and line.startswith("function"):
                    cell["functions"][pin] = line.split('"')[1].replace(" ", "")
    return cells


def model_ports(path):
    """Port directions of each module in a Verilog file."""
    modules = {}
    text = re.sub(r"//.*", "", Path(path).read_text())
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        ports = {}
        for port in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
            ports[port.group(2)] = port.group(1)
        modules[match.group(1)] = ports
    return modules


def buffer_kinds(liberty):
    """Cells with one input and one output that copy or invert it: name to (input, output, inverts)."""
    kinds = {}
    for name, cell in liberty.items():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        function, source = cell["functions"].get(outputs[0], ""), inputs[0]
        if function in (source, f"({source})"):
            kinds[name] = (source, outputs[0], False)
        elif function in (f"!{source}", f"(!{source})", f"{source}'"):
            kinds[name] = (source, outputs[0], True)
    return kinds


class Netlist:
    """Instances and their pin connections, from the flow's Verilog or DEF."""

    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}

    def net(self, name):
        seen = {name}
        while name in self.alias and self.alias[name] not in seen:
            name = self.alias[name]
            seen.add(name)
        return name


def plain(name):
    return name.replace("\\", "").strip()


def read_verilog(path):
    netlist = Netlist()
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(rf"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S)
    body = next((body for name, body in modules if name == TOP), None)
    if body is None:
        raise SystemExit(f"scan_shift: no module {TOP} in {path}")
    body = body.split(";", 1)[1]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
            for name in match.group(4).split(","):
                name = name.strip()
                if match.group(2) is None:
                    netlist.ports[name] = (head, None)
                else:
                    netlist.ports[name] = (head, (int(match.group(2)), int(match.group(3))))
        elif head in ("wire", "supply0", "supply1"):
            continue
        elif head == "assign":
            left, right = (plain(side) for side in statement[6:].split("=", 1))
            if left != right:
                netlist.alias[left] = right
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"scan_shift: cannot read statement '{statement[:80]}'")
            master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            netlist.masters[name] = master
            netlist.pins[name] = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)
                                  if net.strip()}
    return netlist


def read_def(path):
    netlist = Netlist()
    text = Path(path).read_text()

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return [part.strip() for part in re.split(r";\s*\n", match.group(1) if match else "") if part.strip().startswith("-")]

    for item in section("COMPONENTS"):
        words = item.split()
        netlist.masters[plain(words[1])] = words[2]
        netlist.pins[plain(words[1])] = {}
    for item in section("NETS"):
        head = re.split(r"\s\+\s", item, maxsplit=1)[0]
        net = plain(head.split()[1])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "PIN":
                if plain(pin) != net:
                    netlist.alias.setdefault(plain(pin), net)
            else:
                netlist.pins[plain(inst)][pin] = net
    return netlist


def trace_chains(netlist, directions, kinds):
    """Each chain from scan_in to scan_out: its flops, inversions and any fault on the way."""
    loads = defaultdict(list)
    for inst, pins in netlist.pins.items():
        master = netlist.masters[inst]
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "input":
                loads[netlist.net(net)].append((inst, pin))
    scan_flops = {inst for inst, pins in netlist.pins.items() if "SI" in directions.get(netlist.masters[inst], {})}
    out_nets = {netlist.net(f"scan_out[{index}]"): index for index in range(CHAINS)}

    def reach(net):
        flops, ends, todo, seen = [], [], [(net, False)], set()
        while todo:
            current, inverted = todo.pop()
            current = netlist.net(current)
            if current in seen:
                continue
            seen.add(current)
            if current in out_nets:
                ends.append((out_nets[current], inverted))
            for inst, pin in loads.get(current, ()):
                kind = kinds.get(netlist.masters[inst])
                if pin == "SI" and inst in scan_flops:
                    flops.append((inst, inverted))
                elif kind and pin == kind[0] and kind[1] in netlist.pins[inst]:
                    todo.append((netlist.pins[inst][kind[1]], inverted ^ kind[2]))
        return flops, ends

    chains, chained = [], set()
    for index in range(CHAINS):
        flops, inverted, fault = [], False, None
        net = netlist.net(f"scan_in[{index}]")
        while True:
            reached, ends = reach(net)
            if len(reached) > 1:
                fault = f"{len(reached)} scan inputs on one net after {len(flops)} flops"
                break
            if not reached:
                if [end for end, _ in ends] != [index]:
                    fault = f"broken after {len(flops)} flops (reaches {sorted(end for end, _ in ends) or 'no port'})"
                else:
                    inverted ^= ends[0][1]
                break
            if ends:
                fault = f"scan_out{sorted(end for end, _ in ends)} taps the chain after {len(flops)} flops"
                break
            flop, path_inverted = reached[0]
            if flop in chained or flop in flops:
                fault = f"loops back to {flop} after {len(flops)} flops"
                break
            flops.append(flop)
            inverted ^= path_inverted ^ True
            if "QN" not in netlist.pins[flop]:
                fault = f"{flop} has no QN connection"
                break
            net = netlist.pins[flop]["QN"]
        chained.update(flops)
        chains.append({"flops": flops, "invert": inverted, "fault": fault})
    left_out = sorted(scan_flops - chained)
    return chains, left_out


def build_models(work, liberty_files, netlist, liberty):
    """Cell models from the kit's Liberty, the team's clock gate and SRAM models, and stubs."""
    cells = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files)
    script += f"write_verilog -noattr {cells}\n"
    (work / "cells.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-s", str(work / "cells.ys")], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"scan_shift: yosys failed on the Liberty\n{result.stderr[-2000:]}")

    team_models = sorted((ROOT / "tb" / "models").glob("*.sv"))
    defined = set(model_ports(cells))
    for model in team_models:
        defined.update(model_ports(model))

    # Physical cells without pins get empty modules, and other clock gates wrap the team's model.
    extra = []
    missing = []
    for master in sorted(set(netlist.masters.values()) - defined):
        used = any(netlist.pins[inst] for inst, name in netlist.masters.items() if name == master)
        pins = liberty.get(master, {}).get("pins", {})
        if not used:
            extra.append(f"module {master};\nendmodule\n")
        elif master.startswith("ICG") and sorted(pins) == ["CLK", "ENA", "GCLK", "SE"]:
            extra.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  {CLOCK_GATE_MODEL} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise SystemExit(f"scan_shift: no model for {', '.join(missing)}")
    with open(cells, "a") as handle:
        handle.write("\n" + "\n".join(extra))
    return [cells] + team_models


def fill_testbench(work, netlist):
    own = {"core_clk", "apb_clk", "core_rst_n", "apb_rst_n", "scan_mode", "scan_en", "scan_in", "scan_out"}
    declarations, connections = [], []
    for name, (direction, width) in sorted(netlist.ports.items()):
        if name not in own:
            vector = f"[{width[0]}:{width[1]}] " if width else ""
            if direction == "input":
                declarations.append(f"  logic {vector}{name} = '0;")
            else:
                declarations.append(f"  wire  {vector}{name};")
        connections.append(f"    .{name}({name})")
    template = (ROOT / "tests" / "scan" / "scan_shift_tb.sv.in").read_text()
    testbench = work / "scan_shift_tb.sv"
    testbench.write_text(template.replace("@PORTS@", "\n".join(declarations))
                         .replace("@CONNECTIONS@", ",\n".join(connections)))
    return testbench


def build_simulator(work, sources, jobs):
    """Verilator build, skipped when its inputs are unchanged."""
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--threads", "1", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Werror-PINMISSING", "-Werror-PINNOTFOUND", "--top-module", "scan_shift_tb",
               "-Mdir", str(work / "obj"), "-o", "scan_shift"] + [str(source) for source in sources]
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "obj" / "inputs.sha256"
    binary = work / "obj" / "scan_shift"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        log("simulator unchanged, build skipped")
        return binary
    shutil.rmtree(work / "obj", ignore_errors=True)
    started = time.time()
    with open(work / "build.log", "w") as build_log:
        result = subprocess.run(command, stdout=build_log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        print((work / "build.log").read_text()[-3000:])
        raise SystemExit("scan_shift: Verilator build failed")
    stamp.write_text(digest.hexdigest())
    log(f"simulator built in {time.time() - started:.0f} s")
    return binary


def run_simulator(binary, work, plan, extra, seed):
    """Results by chain of one run, with the initial state random for the seed."""
    run_log = work / f"run_seed{seed}.log"
    command = [str(binary), f"+plan={plan}", f"+extra={extra}", f"+seed={seed}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    with open(run_log, "w") as handle:
        try:
            returncode = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=900).returncode
        except subprocess.TimeoutExpired:
            returncode = None
    text = run_log.read_text()
    results = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) invert (\d) compared (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)",
                             text, re.M):
        values = [int(value) for value in match.groups()]
        results[values[0]] = dict(zip(("length", "invert", "compared", "mismatches", "unknown", "first"), values[1:]))
    done = re.search(r"^shift done after (\d+) cycles", text, re.M)
    if returncode != 0 or not done:
        return results, None, run_log
    return results, int(done.group(1)), run_log


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of the flow's netlist in Verilator.")
    parser.add_argument("--netlist", default="build/flow/lz4_append_engine_placed.v")
    parser.add_argument("--def", dest="def_file", help="layout whose chains the netlist must match, and which sets the expected lengths")
    parser.add_argument("--tech", default="build/flow/tech/tech.mk", help="make include that lists the kit's Liberty")
    parser.add_argument("--work", help="folder for the models, testbench and build (build/scan/<netlist name>)")
    parser.add_argument("--extra", type=int, default=64, help="cycles beyond the longest chain in each phase")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    netlist_path = Path(args.netlist)
    work = (Path(args.work) if args.work else ROOT / "build" / "scan" / netlist_path.stem).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # kit's Liberty, macros left to their own models
    macro_libs = set(make_list(args.tech, "TECH_MACRO_LIBS"))
    liberty_files = [path for path in make_list(args.tech, "TECH_SLOW_LIB_FILES") if path not in macro_libs]
    if not liberty_files:
        raise SystemExit(f"scan_shift: no Liberty listed in {args.tech}")
    liberty = read_liberty(liberty_files)
    kinds = buffer_kinds(liberty)

    # netlist, and the chains in it
    netlist = read_verilog(netlist_path)
    sources = build_models(work, liberty_files, netlist, liberty)
    directions = {name: cell["pins"] for name, cell in liberty.items()}
    for source in sources:
        directions.update(model_ports(source))
    chains, left_out = trace_chains(netlist, directions, kinds)
    log(f"{netlist_path}: {len(netlist.masters)} instances, chains of {', '.join(str(len(chain['flops'])) for chain in chains)} flops")

    # The layout's chains, where given, set the expected lengths and must equal the netlist's.
    reference = chains
    differences = {}
    layout_left_out = []
    if args.def_file:
        layout = read_def(args.def_file)
        reference, layout_left_out = trace_chains(layout, directions, kinds)
        log(f"{args.def_file}: chains of {', '.join(str(len(chain['flops'])) for chain in reference)} flops")
        for index in range(CHAINS):
            if chains[index]["flops"] != reference[index]["flops"] or chains[index]["invert"] != reference[index]["invert"]:
                differences[index] = "netlist chain differs from the layout's"

    plan = work / "chains.hex"
    plan.write_text("".join(f"{len(chain['flops']):08x}\n{int(chain['invert']):08x}\n" for chain in reference))
    testbench = fill_testbench(work, netlist)
    binary = build_simulator(work, [netlist_path.resolve()] + sources + [testbench], args.jobs)

    runs = []
    for seed in SEEDS:
        sim_started = time.time()
        results, cycles, run_log = run_simulator(binary, work, plan, args.extra, seed)
        log(f"run with seed {seed}: {cycles} cycles in {time.time() - sim_started:.0f} s, {run_log}")
        runs.append((results, cycles))

    # verdict by chain
    failed = 0
    for index in range(CHAINS):
        expected, found = reference[index], chains[index]
        problems = []
        if found["fault"]:
            problems.append(f"netlist {found['fault']}")
        if args.def_file and expected["fault"]:
            problems.append(f"layout {expected['fault']}")
        if index in differences:
            problems.append(differences[index])
        if not expected["flops"]:
            problems.append("no chain")
        compared = 0
        for seed, (results, cycles) in zip(SEEDS, runs):
            result = results.get(index)
            if cycles is None or result is None:
                problems.append(f"simulation with seed {seed} did not finish")
                continue
            compared += result["compared"]
            if result["length"] != len(expected["flops"]) or result["compared"] != cycles - len(expected["flops"]):
                problems.append(f"seed {seed}: {result['compared']} bits compared of {cycles - len(expected['flops'])}")
            if result["mismatches"]:
                problems.append(f"seed {seed}: {result['mismatches']} mismatches of {result['compared']}, first at cycle {result['first']}")
            if result["unknown"]:
                problems.append(f"seed {seed}: {result['unknown']} unknown values")
        inversion = "inverting" if expected["invert"] else "not inverting"
        detail = f"chain {index}: {len(expected['flops'])} flops, {inversion}, {compared} bits compared"
        if problems:
            failed += 1
            print(f"FAIL  {detail}; {'; '.join(problems)}")
        else:
            print(f"PASS  {detail}")

    if left_out or layout_left_out:
        failed += 1
        print(f"FAIL  coverage: {len(left_out)} scan flops on no chain in the netlist"
              + (f", such as {left_out[0]}" if left_out else "") + f", {len(layout_left_out)} in the layout")
    else:
        print(f"PASS  coverage: all {sum(len(chain['flops']) for chain in chains)} scan flops on a chain")
    log(f"done in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
