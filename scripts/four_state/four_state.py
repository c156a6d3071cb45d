#!/usr/bin/env python3
# ============================================================================
# four_state.py : unknown control outputs after reset, under Icarus
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(SCRIPT_DIR, "..", "scan_shift"))

from scan_shift import CheckError, cell_models, read_module, run, rvt_netlist  # noqa: E402

COMPILE_SECONDS = 900
RUN_SECONDS     = 1800

BENCHES = {
    "vqm_tile": "four_state_tile_tb",
    "vqm_top":  "four_state_top_tb",
}

# Reset ports that each bench asserts, with their active levels
BENCH_RESETS = {
    "vqm_tile": {"rst": "high", "ring_rst_main": "high", "ring_rst": "high", "rst_ring": "high"},
    "vqm_top":  {"rst_n": "low", "ring_rst_n": "low"},
}


def read_design(design_json, level):
    """design.json, with its resets held to those that the bench drives."""
    with open(design_json) as handle:
        design = json.load(handle)
    resets = {}
    for entry in [design.get("reset")] + list(design.get("more_resets") or []):
        if entry:
            resets[entry["port"]] = entry["active"]
    if resets != BENCH_RESETS[level]:
        raise CheckError(f"{design_json} names resets {resets}, the bench drives {BENCH_RESETS[level]}")
    return design


# Storage must start unknown, so no model or design file may hold an initial
# block.
def require_no_initial(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
        with open(path) as handle:
            if re.search(r"^\s*initial\b", handle.read(), re.M):
                raise CheckError(f"{path} has an initial block")


def design_sources(design, replacements):
    files = [replacements.pop(path, path) for path in design["files"]]
    if replacements:
        raise CheckError(f"replaced files not in the design's list: {sorted(replacements)}")
    require_no_initial(files)
    includes = [f"-I{folder}" for folder in design.get("inc") or []]
    return includes + files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--design", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--replace", action="append", default=[])
    parser.add_argument("--cycles", type=int, default=1000)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, "sim.log")
    if os.path.exists(log):
        os.remove(log)

    # Design: the RTL, or a netlist with the cell models
    design = read_design(args.design, args.level)
    macro_models = sorted(glob.glob(os.path.join(args.macros, "*.v")))
    require_no_initial(macro_models)
    if args.netlist:
        netlist_text, _ = read_module(args.netlist, args.level)
        netlists = [rvt_netlist(netlist_text)]
        if args.level == "vqm_top":
            if not args.tile_netlist:
                raise CheckError("the top's netlist needs the tile's")
            tile_text, _ = read_module(args.tile_netlist, "vqm_tile")
            netlists.append(rvt_netlist(tile_text))
        copy = os.path.join(args.out, "netlist.v")
        with open(copy, "w") as handle:
            handle.write("\n".join(netlists))
        sources = [copy] + cell_models()
        view = f"netlist {args.netlist}"
    else:
        replacements = dict(entry.split("=", 1) for entry in args.replace)
        sources = design_sources(design, replacements)
        view = "RTL"

    # Simulation
    bench = BENCHES[args.level]
    vvp = os.path.join(args.out, "four_state.vvp")
    run(["iverilog", "-g2012", "-s", bench, "-o", vvp,
         os.path.join(SCRIPT_DIR, "four_state_monitor.sv"),
         os.path.join(SCRIPT_DIR, f"{bench}.sv")] + sources + macro_models, COMPILE_SECONDS, log)
    output = run(["vvp", "-n", os.path.abspath(vvp), f"+cycles={args.cycles}"], RUN_SECONDS, log, args.out)
    if f"four state done after {args.cycles} cycles" not in output:
        raise CheckError(f"the simulation did not finish, see {log}")

    # Results
    defined = []
    unknown = []
    notes = []
    for line in output.splitlines():
        if line.startswith("note "):
            notes.append(line[5:])
        if not line.startswith("control "):
            continue
        match = re.match(r"^control (\S+) (?:(defined)|unknown from cycle (\d+) value (\S+))$", line)
        if not match:
            raise CheckError(f"unparsed bench line: {line}")
        if match.group(2):
            defined.append(match.group(1))
        else:
            unknown.append((int(match.group(3)), match.group(1), match.group(4)))
    if not defined and not unknown:
        raise CheckError("the bench reported no control output")

    report = [f"{args.level} {view}: {args.cycles} cycles of clk after reset"]
    for name in sorted(defined):
        report.append(f"  {name:<26} defined")
    for cycle, name, value in sorted(unknown):
        report.append(f"  {name:<26} unknown from cycle {cycle} ({value})")
    for note in notes:
        report.append(f"  note: {note}")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if "unknown" in line or "note:" in line))

    total = len(defined) + len(unknown)
    verdict = "FAIL" if unknown else "PASS"
    print(f"four state {args.level} ({view}): {len(unknown)} of {total} control outputs unknown "
          f"after reset, limit 0  {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        print("four state: could not run  FAIL")
        sys.exit(2)
