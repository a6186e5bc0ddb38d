#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    shift simulation through every scan chain
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT    = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CELLS   = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
MODELS  = [os.path.join(ROOT, "tb/models", name) for name in
           ("sky130_sram_1kbyte_1rw1r_32x256_8.sv", "sky130_sram_2kbyte_1rw1r_32x512_8.sv")]
BENCH   = os.path.join(ROOT, "tb/scan/scan_shift_tb.sv")
CHAINS  = 8
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+)_\d+$")

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
POWER    = re.compile(r"\s*\.(VPWR|VGND|VPB|VNB|vccd1|vssd1)\([^()]*\)\s*,?")
ASSIGN   = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def netlist_text(path, out):
    """Verilog text of a netlist, written first from a database with OpenROAD."""
    if not os.path.isfile(path):
        fail(f"netlist: {path} does not exist")
    if path.endswith(".odb"):
        if not shutil.which("openroad"):
            fail("netlist: openroad is not on PATH")
        copy = os.path.join(out, "design.odb")
        verilog = os.path.join(out, "design_from_odb.v")
        shutil.copyfile(path, copy)
        script = f"read_db {copy}\nwrite_verilog -remove_cells {{}} {verilog}\n"
        result = subprocess.run(["openroad", "-no_init", "-exit"], input=script, text=True,
                                capture_output=True, timeout=600)
        if result.returncode or not os.path.isfile(verilog):
            last = (result.stdout + result.stderr).strip().splitlines()[-1:]
            fail(f"netlist: OpenROAD could not write {path}: {' '.join(last)}")
        path = verilog
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^module\s+raid_engine\b", text, re.M):
        fail(f"netlist: {path} holds no module raid_engine")
    return text


def simulation_netlist(text, path):
    """Netlist for simulation, without physical-only cells and power pins."""
    text = POWER.sub("", text)
    text = re.sub(r",(\s*\))", r"\1", text)
    text = re.sub(r"^\s*sky130_\w+\s+(\\\S+|\S+)\s*\(\s*\);\n", "", text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)


def read_cells(text):
    cells = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip()] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name.strip(), pin))
    if not cells:
        fail("netlist: no cell instances found")

    # a plain assign acts as a buffer
    for index, (target, source) in enumerate(ASSIGN.findall(text)):
        name = f"assign {index}"
        cells[name] = ("sky130_fd_sc_hd__buf_1", {"A": source.strip(), "X": target.strip()})
        loads.setdefault(source.strip(), []).append((name, "A"))
    return cells, loads


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def scan_loads(net, cells, loads, ports):
    """SCD pins and scan_out ports fed by a net, looking through buffers."""
    flops, outputs = [], []
    pending = [net]
    while pending:
        net = pending.pop()
        if net in ports:
            outputs.append(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SCD":
                flops.append(name)
            elif pin == "A" and BUFFERS.match(master):
                pending.append(pins.get("X", ""))
    return flops, outputs


def trace_chain(chain, cells, loads):
    """Flops of a chain in shift order, and what stopped the trace if it broke."""
    ports = {f"scan_out[{index}]" for index in range(CHAINS)}
    net = f"scan_in[{chain}]"
    members, visited = [], set()
    while True:
        flops, outputs = scan_loads(net, cells, loads, ports)
        if not flops and outputs == [f"scan_out[{chain}]"]:
            return members, None
        if len(flops) + len(outputs) != 1:
            return members, f"net {net} after {len(members)} flops feeds " \
                            f"{len(flops)} scan inputs and {outputs or 'no'} scan outputs"
        flop = flops[0]
        if flop in visited:
            return members, f"loop at {flop}"
        members.append(flop)
        visited.add(flop)
        master, pins = cells[flop]
        if not master.startswith("sky130_fd_sc_hd__sdf") or "Q" not in pins:
            return members, f"{flop} ({master}) is not a scan flop with Q connected"
        net = pins["Q"]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(netlist, lengths, extra, seed, out, timeout):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"simulation: {tool} is not on PATH")
    for path in [BENCH, *MODELS, os.path.join(CELLS, "primitives.v"), os.path.join(CELLS, "sky130_fd_sc_hd.v")]:
        if not os.path.isfile(path):
            fail(f"simulation: {path} does not exist")

    image = os.path.join(out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", f"-I{os.path.join(ROOT, 'tb')}", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", image,
                       BENCH, netlist, *MODELS, os.path.join(CELLS, "primitives.v"),
                       os.path.join(CELLS, "sky130_fd_sc_hd.v")]
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation: compile took more than {timeout} s")
    with open(os.path.join(out, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode:
        fail(f"simulation: compile failed, see {out}/compile.log: {result.stderr.strip()[:300]}")

    cycles = max(lengths) + extra
    plusargs = [f"+cycles={cycles}", f"+seed={seed}"] + [f"+length{chain}={length}"
                                                         for chain, length in enumerate(lengths)]
    try:
        result = subprocess.run(["vvp", "-n", image, *plusargs], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation: no result within {timeout} s")
    with open(os.path.join(out, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode or "scan_shift done" not in result.stdout:
        fail(f"simulation: did not finish, see {out}/simulation.log")

    report = {}
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            report[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    return report


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a raid_engine netlist")
    parser.add_argument("--netlist", required=True, help="netlist .v, or a .odb to write it from")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/scan_shift"))
    parser.add_argument("--extra", type=int, default=200, help="bits shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=2463534242, help="xorshift seed of the pattern, not 0")
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for each tool run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    text = netlist_text(os.path.abspath(args.netlist), args.out)
    cells, loads = read_cells(text)
    netlist = os.path.join(args.out, "netlist.v")
    simulation_netlist(text, netlist)

    lengths, problems = [], {}
    for chain in range(CHAINS):
        members, problem = trace_chain(chain, cells, loads)
        lengths.append(0 if problem else len(members))
        if problem:
            problems[chain] = problem
    print(f"scan_shift: {len(cells)} cells, {sum(lengths)} flops in whole chains, seed {args.seed}")

    # A broken chain is left out of the shift, which still runs for the rest.
    report = simulate(netlist, lengths, args.extra, args.seed, args.out, args.timeout)
    failed = False
    for chain, length in enumerate(lengths):
        checked, mismatches, first = report.get(chain, (0, -1, -1))
        ok = chain not in problems and checked >= args.extra and mismatches == 0
        failed |= not ok
        if chain in problems:
            detail = f"trace stops, {problems[chain]}"
        elif chain not in report:
            detail = f"length {length:5d}, no result from the simulation"
        else:
            detail = f"length {length:5d}, {checked} bits checked after {length} cycles"
            if mismatches:
                detail += f", {mismatches} mismatches, first at cycle {first}"
        print(f"{'PASS' if ok else 'FAIL'} chain {chain}: {detail}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
