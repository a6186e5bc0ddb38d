#!/usr/bin/env python3
# ============================================================================
# xcheck.py    unknown control outputs after reset
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import scan_shift
from scan_shift import CELLS, MODELS, ROOT, fail

BENCH = os.path.join(ROOT, "tb/xcheck/xcheck_tb.sv")
CASES = ("joint", "core", "apb")


def elaborate_rtl(out, timeout):
    """The RTL as Yosys elaborates it, before any mapping to cells.

    Icarus cannot read the RTL's unpacked arrays of structures, so the check
    simulates the RTL after read_slang and proc: the same registers, resets
    and multiplexers, written as plain Verilog."""
    if not shutil.which("yosys"):
        fail("xcheck: yosys is not on PATH")
    with open(os.path.join(ROOT, "design.json")) as handle:
        sources = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    elaborated = os.path.join(out, "rtl_elaborated.v")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
    views = [os.path.join(kit, "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"),
             os.path.join(kit, "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"),
             os.path.join(kit, "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")]
    for path in views:
        if not os.path.isfile(path):
            fail(f"xcheck: {path} does not exist")
    script = (f"read_liberty -lib {' '.join(views)}; "
              f"read_slang --top raid_engine {' '.join(sources)}; "
              "hierarchy -top raid_engine; proc; opt_clean; "
              f"write_verilog -noattr {elaborated}")
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                timeout=timeout, env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired:
        fail(f"xcheck: elaboration took more than {timeout} s")
    with open(os.path.join(out, "elaborate.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode or not os.path.isfile(elaborated):
        fail(f"xcheck: Yosys could not elaborate the RTL, see {out}/elaborate.log")
    return elaborated


def design_files(args):
    if args.design == "rtl":
        return [elaborate_rtl(args.out, args.timeout)]
    text = scan_shift.netlist_text(os.path.abspath(args.netlist), args.out)
    netlist = os.path.join(args.out, "netlist.v")
    scan_shift.simulation_netlist(text, netlist)
    return [netlist]


def compile_bench(files, out, timeout):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"xcheck: {tool} is not on PATH")
    library = [os.path.join(CELLS, "primitives.v"), os.path.join(CELLS, "sky130_fd_sc_hd.v")]
    for path in [BENCH, *files, *MODELS, *library]:
        if not os.path.isfile(path):
            fail(f"xcheck: {path} does not exist")

    image = os.path.join(out, "xcheck.vvp")
    command = ["iverilog", "-g2012", f"-I{os.path.join(ROOT, 'tb')}", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "xcheck_tb", "-o", image,
               BENCH, *files, *MODELS, *library]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"xcheck: compile took more than {timeout} s")
    with open(os.path.join(out, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode or not os.path.isfile(image):
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if "sorry: constant selects" not in line]
        for line in errors[:8]:
            print(f"  {line}")
        fail(f"xcheck: Icarus could not compile the design, see {out}/compile.log")
    return image


def run_case(image, case, out, timeout):
    """Samples and unknowns of one case, or None if the run gave no result."""
    try:
        result = subprocess.run(["vvp", "-n", image, f"+case={case}"], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, [f"no result within {timeout} s"]
    with open(os.path.join(out, f"{case}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    summary, details = None, []
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:3] == ["xcheck", "case", case] and len(words) >= 9:
            summary = (int(words[4]), int(words[6]), words[8])
        elif line.startswith("xcheck unknown") and len(details) < 3:
            details.append(line[len("xcheck unknown "):])
    if result.returncode or "xcheck done" not in result.stdout:
        return None, details + ["simulation did not finish"]
    return summary, details


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of raid_engine")
    parser.add_argument("--design", choices=("rtl", "netlist"), required=True)
    parser.add_argument("--netlist", help="netlist .v, or a .odb to write it from")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/xcheck"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for each tool run")
    args = parser.parse_args()
    if args.design == "netlist" and not args.netlist:
        fail("xcheck: --netlist is required for the netlist")
    os.makedirs(args.out, exist_ok=True)

    image = compile_bench(design_files(args), args.out, args.timeout)
    with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(CASES)))) as pool:
        results = list(pool.map(lambda case: run_case(image, case, args.out, args.timeout), CASES))

    failed = False
    for case, (summary, details) in zip(CASES, results):
        ok = summary is not None and summary[0] > 0 and summary[1] == 0
        failed |= not ok
        if summary is None:
            detail = "; ".join(details)
        else:
            detail = f"{summary[0]} samples, {summary[1]} with an unknown control output"
            detail += "".join(f"; {item}" for item in details)
            detail += f" (scan_out {summary[2]}, not checked)"
        print(f"{'PASS' if ok else 'FAIL'} xcheck {args.design} {case} reset: {detail}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
