#!/usr/bin/env python3
"""Cell lists and corners for lz4_append_engine, taken from the installed ASAP7 kit."""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

# corners
CORNERS = {"slow": "SS", "fast": "FF"}
FLAVOURS = {"LVT": "L", "SLVT": "SL"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACROS = ["fakeram7_256x256", "fakeregfile_128x64"]

# kit bars, kept as they are
KIT_BARS = ["*x1p*_ASAP7*", "*xp*_ASAP7*"]

# flops without a scan twin, and latches, which full scan cannot take
NO_SCAN_TWIN = ["DFFHQx4_*", "DFFLQx4_*", "DFFASRHQNx1_*", "DHLx*", "DLLx*"]

# scan flops and clock gates come only from the scan step and the wrapper
SYNTH_ONLY_BARS = ["SDF*", "ICG*"]

# clock gates stay at the size the wrapper instantiates
LAYOUT_ONLY_BARS = ["ICG*"]

# delay cells freed from the kit's *xp* bar for hold repair
HOLD_CELLS = ["HB1xp67_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L", "HB3xp67_ASAP7_75t_L",
              "HB4xp67_ASAP7_75t_L", "BUFx2_ASAP7_75t_L"]

CLOCK_CELLS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L",
               "BUFx16f_ASAP7_75t_L"]

TIE_CELLS = {"high": ("TIEHIx1_ASAP7_75t_L", "H"), "low": ("TIELOx1_ASAP7_75t_L", "L")}

FILL_STEMS = ["FILLERxp5_ASAP7_75t_", "FILLER_ASAP7_75t_", "DECAPx1_ASAP7_75t_",
              "DECAPx2_ASAP7_75t_", "DECAPx4_ASAP7_75t_", "DECAPx6_ASAP7_75t_",
              "DECAPx10_ASAP7_75t_"]

TAP_CELL = "TAPCELL_ASAP7_75t_L"


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as text:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text.read(), re.M)


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


def one_file(folder, pattern):
    found = sorted(folder.glob(pattern))
    if len(found) != 1:
        sys.exit(f"make_tech: {pattern} gives {len(found)} files in {folder}")
    return found[0]


def expand(patterns, cells, what):
    matched = []
    for pattern in patterns:
        hits = sorted(cell for cell in cells if fnmatch.fnmatchcase(cell, pattern))
        if not hits:
            sys.exit(f"make_tech: the {what} pattern {pattern} matches no cell of the kit")
        matched.extend(hits)
    return sorted(set(matched))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    libdir = platform / "lib" / "NLDM"
    lefdir = platform / "lef"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Liberty by corner, LVT first because its cells give the flops and clock buffers
    libs = {corner: [] for corner in CORNERS}
    cells = set()
    for corner, tag in CORNERS.items():
        for flavour in FLAVOURS:
            for group in GROUPS:
                path = one_file(libdir, f"asap7sc7p5t_{group}_{flavour}_{tag}_nldm_2*.lib*")
                libs[corner].append(path)
                cells.update(liberty_cells(path))
    macro_libs = [one_file(libdir, f"{name}.lib") for name in MACROS]
    for corner in CORNERS:
        libs[corner].extend(macro_libs)

    # LEF
    tech_lef = one_file(lefdir, "asap7_tech_1x_*.lef")
    cell_lefs = {flavour: one_file(lefdir, f"asap7sc7p5t_28_{tag}_1x_*.lef") for flavour, tag in FLAVOURS.items()}
    macro_lefs = [one_file(lefdir, f"{name}.lef") for name in MACROS]
    lef_cells = set()
    for path in cell_lefs.values():
        lef_cells.update(lef_macros(path))
    for path in macro_lefs:
        lef_macros(path)

    # The register file's M4 obstruction starts 0.1 um inside its pin edge, and its M4 supply
    # rails start 0.024 um beyond the pins, so the router puts wire ends and via landings in that
    # gap, where no M4 line end keeps its spacing. The copy obstructs M4 from the edge, as the
    # SRAM's view does, and wires then reach the pins on M4 from outside only.
    regfile = macro_lefs[MACROS.index("fakeregfile_128x64")]
    text = regfile.read_text()
    obstruction = re.search(r"(OBS.*?LAYER M4 ;\s*RECT )0\.1 (0 [\d.]+ [\d.]+ ;)", text, re.S)
    if not obstruction:
        sys.exit(f"make_tech: no M4 obstruction from 0.1 um in {regfile}")
    copy = out / regfile.name
    copy.write_text(f"# written by flow/platform/make_tech.py from {regfile}, M4 obstruction from the pin edge\n"
                    + text[:obstruction.start()] + obstruction.group(1) + "0 " + obstruction.group(2)
                    + text[obstruction.end():])
    macro_lefs[MACROS.index("fakeregfile_128x64")] = copy

    # every named cell must exist
    for name in HOLD_CELLS + CLOCK_CELLS + [TAP_CELL] + [cell for cell, _ in TIE_CELLS.values()]:
        if name not in cells and name not in lef_cells:
            sys.exit(f"make_tech: {name} is not in the kit")
    fillers = [stem + tag for tag in FLAVOURS.values() for stem in FILL_STEMS]
    for name in fillers:
        if name not in lef_cells:
            sys.exit(f"make_tech: filler {name} is not in the kit's LEF")

    # bars
    kit_barred = expand(KIT_BARS, cells, "kit")
    no_twin = expand(NO_SCAN_TWIN, cells, "scan")
    synth_only = expand(SYNTH_ONLY_BARS, cells, "synthesis")
    layout_only = expand(LAYOUT_ONLY_BARS, cells, "layout")
    hold_freed = {name[:-1] + tag for name in HOLD_CELLS if name.endswith("_L") for tag in FLAVOURS.values()}
    synth_dont_use = sorted(set(kit_barred + no_twin + synth_only))
    layout_dont_use = sorted((set(kit_barred) - hold_freed) | set(no_twin) | set(layout_only))

    # make include for the flow
    def words(items):
        return " \\\n    ".join(str(item) for item in items)

    (out / "tech.mk").write_text(
        "# written by flow/platform/make_tech.py\n"
        f"export TECH_LEF = {tech_lef}\n"
        f"export SC_LEF = {cell_lefs['LVT']}\n"
        f"TECH_ADDITIONAL_LEFS = {words([cell_lefs['SLVT']] + macro_lefs)}\n"
        f"TECH_MACRO_LIBS = {words(macro_libs)}\n"
        f"TECH_SLOW_LIB_FILES = {words(libs['slow'])}\n"
        f"TECH_FAST_LIB_FILES = {words(libs['fast'])}\n"
        f"TECH_SYNTH_DONT_USE = {' '.join(synth_dont_use)}\n"
        f"TECH_LAYOUT_DONT_USE = {' '.join(layout_dont_use)}\n"
        f"TECH_CLOCK_CELLS = {' '.join(CLOCK_CELLS)}\n"
        f"TECH_HOLD_CELLS = {' '.join(HOLD_CELLS)}\n"
        f"TECH_TIEHI = {' '.join(TIE_CELLS['high'])}\n"
        f"TECH_TIELO = {' '.join(TIE_CELLS['low'])}\n"
        f"TECH_FILL_CELLS = {' '.join(fillers)}\n"
        f"TECH_TAP_CELL = {TAP_CELL}\n")

    # Tcl for synthesis
    def tcl_list(items):
        return "{\n    " + "\n    ".join(str(item) for item in items) + "\n}"

    (out / "tech.tcl").write_text(
        "# written by flow/platform/make_tech.py\n"
        f"set tech_lef {tech_lef}\n"
        f"set cell_lefs {tcl_list(cell_lefs.values())}\n"
        f"set macro_lefs {tcl_list(macro_lefs)}\n"
        f"set slow_libs {tcl_list(libs['slow'])}\n"
        f"set fast_libs {tcl_list(libs['fast'])}\n"
        f"set synth_dont_use {tcl_list(synth_dont_use)}\n"
        f"set tie_high {{{' '.join(TIE_CELLS['high'])}}}\n"
        f"set tie_low {{{' '.join(TIE_CELLS['low'])}}}\n")

    print(f"make_tech: {len(cells)} cells in {len(libs['slow']) - len(macro_libs)} libraries a corner, "
          f"{len(synth_dont_use)} barred in synthesis, {len(layout_dont_use)} in layout")


if __name__ == "__main__":
    main()
