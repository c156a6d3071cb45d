#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

SHIFT_PERIOD_NS = 10.0
WALK_WINDOW     = 64
TAIL_CYCLES     = 64
COMPILE_SECONDS = 900
RUN_SECONDS     = 1800

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_chains(path):
    """Chain list from the stitcher: {bit: (domain, length)}."""
    if not os.path.isfile(path):
        raise CheckError(f"chain list {path} not found")
    pattern = re.compile(r"^scan_in\[(\d+)\]\s+(\S+)\s+(\d+)\s+(\S+), (\S+)$")
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].split()[:3] == ["port", "domain", "flops"]:
        raise CheckError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = pattern.match(line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        bit = int(match.group(1))
        if bit in chains:
            raise CheckError(f"{path}:{number}: scan_in[{bit}] listed twice")
        chains[bit] = (match.group(2), int(match.group(3)))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def read_module(path, name):
    """Text of one module of a netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module {re.escape(name)}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{path}: no module {name}")
    end = text.find("\nendmodule", start.start())
    if end < 0:
        raise CheckError(f"{path}: module {name} has no end")
    return text, text[start.start():end + len("\nendmodule")]


def module_ports(module_text):
    """Ports of a netlist module as (direction, name, width)."""
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
    for match in declaration.finditer(module_text):
        width = 1
        if match.group(2) is not None:
            width = abs(int(match.group(2)) - int(match.group(3))) + 1
        ports.append((match.group(1), match.group(4), width))
    return ports


def scan_flop_count(module_text):
    return len(re.findall(r"^\s*SDFH\w+\s", module_text, re.M))


def reset_levels(design_json):
    """Inactive level of every reset port named in design.json."""
    with open(design_json) as handle:
        design = json.load(handle)
    levels = {}
    for entry in [design.get("reset")] + list(design.get("more_resets") or []):
        if entry:
            levels[entry["port"]] = 0 if entry["active"] == "high" else 1
    return levels


# ============================================================================
# Patterns
# ============================================================================
# Each chain gets its own walking one, at a cycle given by its place in the
# list, and then its own pseudo-random sequence, so that a chain that is one
# flop short or long, stuck, inverted or fed from another port never matches.

def chain_pattern(index, cycles, window):
    bits = [0] * cycles
    bits[1 + index] = 1
    state = (0xACE1 ^ (index * 0x3B5D)) & 0xFFFF or 0x1D0F
    for cycle in range(window, cycles):
        feedback = state & 1
        state >>= 1
        if feedback:
            state ^= 0xB400
        bits[cycle] = feedback
    return bits


def expected_stream(pattern, length, inverted, cycles):
    """Value at scan_out after each of cycles shift edges (None before the chain fills)."""
    stream = [None] * (cycles + 1)
    for cycle in range(length, cycles + 1):
        stream[cycle] = pattern[cycle - length] ^ inverted
    return stream


def diagnose(observed, patterns, first, cycles):
    """Describe what a failing chain's output does instead."""
    tail = observed[first:]
    if len(set(tail)) == 1:
        return f"stuck at {tail[0]}"
    text = "".join(observed[1:])
    minimum = 32
    for source, pattern in patterns.items():
        for inverted in (0, 1):
            source_text = "".join(str(bit ^ inverted) for bit in pattern)
            for length in range(1, cycles - minimum + 1):
                if text[length - 1:] == source_text[:cycles - length + 1]:
                    polarity = "inverted" if inverted else "true"
                    return f"behaves as {length} flops from scan_in[{source}], {polarity}"
    return "matches no chain of any length"


# ============================================================================
# Bench
# ============================================================================

def write_bench(path, top, ports, resets, clock_bits, width, cycles):
    clock_mask = sum(1 << bit for bit in clock_bits["clk"])
    ring_mask  = sum(1 << bit for bit in clock_bits["ring_clk"])
    half       = SHIFT_PERIOD_NS / 2
    lines = [
        "// ============================================================================",
        "// scan_shift_tb.v : scan shift bench written by scan_shift.py",
        "// ============================================================================",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam integer CYCLES = {cycles};",
        "",
        "  reg clk      = 1'b0;",
        "  reg ring_clk = 1'b0;",
        "",
        f"  always #{half} clk = ~clk;",
        "",
        "  // The ring clock runs a quarter period behind, as an unrelated clock.",
        "  initial begin",
        f"    #{half / 2};",
        f"    forever #{half} ring_clk = ~ring_clk;",
        "  end",
        "",
        f"  reg  [{width - 1}:0] pattern [0:CYCLES];",
        f"  reg  [{width - 1}:0] clk_bits;",
        f"  reg  [{width - 1}:0] ring_bits;",
        f"  wire [{width - 1}:0] scan_in  = (clk_bits & {width}'h{clock_mask:x}) | (ring_bits & {width}'h{ring_mask:x});",
        f"  wire [{width - 1}:0] scan_out;",
        "",
    ]

    connections = []
    for direction, name, port_width in ports:
        if name in ("clk", "ring_clk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "output":
            lines.append(f"  wire [{port_width - 1}:0] {name};")
            connections.append(f"    .{name}({name})")
        elif name == "scan_en":
            connections.append(f"    .{name}(1'b1)")
        elif name in resets:
            connections.append(f"    .{name}(1'b{resets[name]})")
        else:
            connections.append(f"    .{name}({port_width}'d0)")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]

    lines += [
        "  initial $readmemb(\"pattern.mem\", pattern);",
        "",
        "  // Sample each domain's outputs before its next input bit goes in",
        "  integer clk_cycle;",
        "  initial begin",
        "    clk_bits = pattern[0];",
        "    #1;",
        "    for (clk_cycle = 1; clk_cycle <= CYCLES; clk_cycle = clk_cycle + 1) begin",
        "      @(negedge clk);",
        "      $display(\"sample clk %0d %b\", clk_cycle, scan_out);",
        "      clk_bits = pattern[clk_cycle];",
        "    end",
        "  end",
        "",
        "  integer ring_cycle;",
        "  initial begin",
        "    ring_bits = pattern[0];",
        "    #1;",
        "    for (ring_cycle = 1; ring_cycle <= CYCLES; ring_cycle = ring_cycle + 1) begin",
        "      @(negedge ring_clk);",
        "      $display(\"sample ring_clk %0d %b\", ring_cycle, scan_out);",
        "      ring_bits = pattern[ring_cycle];",
        "    end",
        f"    #{2 * SHIFT_PERIOD_NS};",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Netlist copy
# ============================================================================
# The kit's behavioural models exist for RVT only. The other flavours have
# the same function, so each cell is renamed to its RVT twin in the copy.

def rvt_netlist(text):
    return re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)


# The kit's combinational, tap and fill models are read where they lie. Its
# sequential models are replaced by asap7_sequential.v.
def cell_models():
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = []
    for group in ("AO", "OA", "SIMPLE", "INVBUF"):
        found = sorted(glob.glob(os.path.join(stdcell, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            raise CheckError(f"no {group} cell models in {stdcell}")
        models.append(found[-1])
    models.append(os.path.join(stdcell, "empty.v"))
    models.append(os.path.join(SCRIPT_DIR, "asap7_sequential.v"))
    return models


def run(command, seconds, log, directory=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds, cwd=directory)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} timed out after {seconds} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    with open(log, "a") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} failed (exit {result.returncode}), see {log}")
    return result.stdout


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["vqm_tile", "vqm_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--design", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, "sim.log")
    if os.path.exists(log):
        os.remove(log)

    # Chains of this level, and of the tiles below the top
    chains = read_chains(args.chains)
    netlist_text, module_text = read_module(args.netlist, args.level)
    netlists = [rvt_netlist(netlist_text)]
    flop_checks = [(args.level, scan_flop_count(module_text), sum(length for _, length in chains.values()))]

    if args.level == "vqm_top":
        if not args.tile_netlist or not args.tile_chains:
            raise CheckError("the top needs the tile's netlist and chain list")
        if re.search(r"^module vqm_tile\s*\(", netlist_text, re.M):
            raise CheckError(f"{args.netlist} defines vqm_tile itself")
        tile_chains = read_chains(args.tile_chains)
        tile_text, tile_module = read_module(args.tile_netlist, "vqm_tile")
        tile_width = dict((name, width) for _, name, width in module_ports(tile_module))["scan_in"]
        tiles = sorted(int(index) for index in re.findall(r"^\s*vqm_tile\s+u_tile(\d+)\s", module_text, re.M))
        if tiles != [0, 1, 2, 3]:
            raise CheckError(f"{args.netlist}: tile instances {tiles}, not u_tile0 to u_tile3")
        for tile in tiles:
            for bit, chain in tile_chains.items():
                if tile * tile_width + bit in chains:
                    raise CheckError(f"scan_in[{tile * tile_width + bit}] is on the top's list and a tile's")
                chains[tile * tile_width + bit] = chain
        netlists.append(rvt_netlist(tile_text))
        flop_checks.append(("vqm_tile", scan_flop_count(tile_module),
                            sum(length for _, length in tile_chains.values())))

    # Every scan port bit has a chain, and every scan flop is on one
    ports = module_ports(module_text)
    widths = dict((name, width) for _, name, width in ports)
    width = widths.get("scan_in")
    if width is None or widths.get("scan_out") != width:
        raise CheckError(f"{args.level} has no matching scan_in and scan_out ports")
    missing = sorted(set(range(width)) - set(chains))
    extra = sorted(set(chains) - set(range(width)))
    problems = []
    if missing:
        problems.append(f"scan_out bits with no listed chain: {missing}")
    if extra:
        problems.append(f"listed chains beyond scan_in[{width - 1}:0]: {extra}")
    for module, in_netlist, on_chains in flop_checks:
        print(f"scan flops of {module}: {in_netlist} in the netlist, {on_chains} on listed chains")
        if in_netlist != on_chains:
            problems.append(f"{module} has {in_netlist} scan flops but its chains hold {on_chains}")
    clock_bits = {"clk": [], "ring_clk": []}
    for bit, (domain, _) in chains.items():
        if domain not in clock_bits:
            problems.append(f"scan_in[{bit}] is on unknown domain {domain}")
            continue
        clock_bits[domain].append(bit)

    # Patterns, bench and netlist copy
    order  = sorted(chains)
    window = max(WALK_WINDOW, len(order) + 2)
    cycles = max(length for _, length in chains.values()) + window + TAIL_CYCLES
    patterns = dict((bit, chain_pattern(index, cycles + 1, window)) for index, bit in enumerate(order))
    with open(os.path.join(args.out, "pattern.mem"), "w") as handle:
        for cycle in range(cycles + 1):
            handle.write("".join(str(patterns[bit][cycle]) if bit in patterns else "0"
                                 for bit in reversed(range(width))) + "\n")

    write_bench(os.path.join(args.out, "scan_shift_tb.v"), args.level, ports,
                reset_levels(args.design), clock_bits, width, cycles)
    with open(os.path.join(args.out, "netlist.v"), "w") as handle:
        handle.write("\n".join(netlists))

    # Simulation
    macro_models = sorted(glob.glob(os.path.join(args.macros, "*.v")))
    vvp = os.path.join(args.out, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", vvp,
         os.path.join(args.out, "scan_shift_tb.v"), os.path.join(args.out, "netlist.v")]
        + cell_models() + macro_models, COMPILE_SECONDS, log)
    output = run(["vvp", "-n", os.path.abspath(vvp)], RUN_SECONDS, log, args.out)
    if "shift done" not in output:
        raise CheckError(f"the simulation did not finish, see {log}")

    samples = {"clk": {}, "ring_clk": {}}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "sample":
            samples[fields[1]][int(fields[2])] = fields[3]
    for domain in samples:
        if sorted(samples[domain]) != list(range(1, cycles + 1)):
            raise CheckError(f"the bench gave {len(samples[domain])} {domain} samples, not {cycles}")

    # Comparison
    report = [f"{'port':<14}{'domain':<10}{'flops':>6}  {'polarity':<9}result"]
    passed = 0
    for bit in order:
        domain, length = chains[bit]
        if domain not in clock_bits:
            report.append(f"{'scan_out[' + str(bit) + ']':<14}{domain:<10}{length:>6}  {'':<9}FAIL  unknown domain")
            continue
        inverted = length % 2
        expected = expected_stream(patterns[bit], length, inverted, cycles)
        observed = [None] + [samples[domain][cycle][width - 1 - bit].lower() for cycle in range(1, cycles + 1)]
        mismatch = next((cycle for cycle in range(length, cycles + 1)
                         if observed[cycle] != str(expected[cycle])), None)
        polarity = "inverted" if inverted else "true"
        name = f"scan_out[{bit}]"
        if mismatch is None:
            passed += 1
            report.append(f"{name:<14}{domain:<10}{length:>6}  {polarity:<9}PASS")
        else:
            finding = diagnose(observed, patterns, length, cycles)
            report.append(f"{name:<14}{domain:<10}{length:>6}  {polarity:<9}FAIL  "
                          f"first mismatch after {mismatch} shifts, {finding}")

    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report + problems) + "\n")
    for line in report:
        if "FAIL" in line:
            print(line)
    for problem in problems:
        print(f"error: {problem}")
    verdict = "PASS" if passed == len(order) and not problems else "FAIL"
    print(f"scan shift {args.level}: {passed} of {width} chains shifted {cycles} cycles "
          f"at {SHIFT_PERIOD_NS:g} ns, limit all {width}  {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        print("scan shift: could not run  FAIL")
        sys.exit(2)
