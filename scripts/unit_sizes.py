#!/usr/bin/env python3
# ============================================================================
# unit_sizes.py    synthesised cells and registers of each unit
# ============================================================================
#
# python3 scripts/unit_sizes.py --run p19 --out doc/unit_sizes.rst \
#   --netlist build/flow/results/sky130hd/raid_engine/base/1_2_yosys.v
# reads the hierarchical netlist of synthesis (SYNTH_HIERARCHICAL=1) and
# writes the sizing table that the specification includes.

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Rows of the specification's unit table, with the estimates that sized the die
UNITS = [
    ("req_ingress",      ["req_ingress"],      800),
    ("map_lookup",       ["map_lookup"],       1500),
    ("geometry",         ["geometry"],         4500),
    ("splitter",         ["splitter"],         5000),
    ("stripe_lock",      ["stripe_lock"],      2500),
    ("wait_list",        ["wait_list"],        6000),
    ("child_issue",      ["child_issue"],      3500),
    ("cpl_ingress",      ["cpl_ingress"],      3500),
    ("parent_table",     ["parent_table"],     3000),
    ("host_cpl",         ["host_cpl"],         800),
    ("apb",              ["apb_regs", "cmd_channel", "counters"], 2800),
    ("reset_generation", ["reset_generation"], 10),
    ("wrappers",         ["sram_256x32", "sram_512x32", "clock_gate", "sync_2ff", "reset_sync"], 300),
]
TOP = "raid_engine"

CELL     = re.compile(r"^sky130_fd_sc_hd__")
MACRO    = re.compile(r"^sky130_sram_")
REGISTER = re.compile(r"^sky130_fd_sc_hd__s?e?df")


def fail(message):
    print(f"unit_sizes: ERROR {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Each module's own cells, registers and macros, and its submodule instances."""
    modules, current = {}, None
    instance = re.compile(r"^\s+(\\?\S+)\s+(\\?\S+)\s*\($")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0].lstrip("\\")
                current = modules.setdefault(name, {"cells": 0, "registers": 0, "macros": 0, "children": []})
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = instance.match(line) if current is not None else None
            if not match:
                continue
            kind, name = match.group(1).lstrip("\\"), match.group(2).lstrip("\\")
            if CELL.match(kind):
                current["cells"] += 1
                current["registers"] += bool(REGISTER.match(kind))
            elif MACRO.match(kind):
                current["macros"] += 1
            elif kind not in ("wire", "input", "output", "inout", "reg", "assign"):
                current["children"].append((name, kind))
    if TOP not in modules:
        fail(f"{path} has no module {TOP}")
    for module in modules.values():
        for name, kind in module["children"]:
            if kind not in modules:
                fail(f"instance {name} is of {kind}, which {path} does not define")
    return modules


def module_type(name):
    return name.split("$")[0]


def unit_of(kind):
    for label, kinds, _ in UNITS:
        if module_type(kind) in kinds:
            return label
    return None


def tally(modules):
    """Counts of each unit instance, with the submodules that are no unit of their own."""
    rows = {}

    def visit(kind, path, owner):
        label = unit_of(kind)
        if label is not None or path == "":
            owner = (label or TOP, module_type(kind), path)
            rows.setdefault(owner, [0, 0, 0, 0])
            rows[owner][3] += 1
        module = modules[kind]
        counts = rows[owner]
        counts[0] += module["cells"]
        counts[1] += module["registers"]
        counts[2] += module["macros"]
        for name, child in module["children"]:
            visit(child, f"{path}/{name}" if path else name, owner)

    strays = [name for name, kind in modules[TOP]["children"] if unit_of(kind) is None]
    if strays:
        fail(f"instances of {TOP} in no unit: {', '.join(strays)}")
    visit(TOP, "", None)
    missing = [kind for _, kinds, _ in UNITS for kind in kinds
               if not any(row_kind == kind for _, row_kind, _ in rows)]
    if missing:
        fail(f"no instance of {', '.join(missing)} in the netlist")
    return rows


def totals(modules):
    """Cells, registers and macros of the whole netlist, counted apart from the units."""
    def visit(kind):
        module = modules[kind]
        result = [module["cells"], module["registers"], module["macros"]]
        for _, child in module["children"]:
            result = [a + b for a, b in zip(result, visit(child))]
        return result
    return visit(TOP)


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table_rows(rows):
    """Rows of the table and the estimate of each group of rows, in the units' order."""
    lines, groups = [], []
    for label, kinds, estimate in UNITS:
        first = len(lines)
        for kind in kinds:
            found = sorted((path, counts) for (row_label, row_kind, path), counts in rows.items()
                           if row_label == label and row_kind == kind)
            if label == "wrappers":
                summed = [sum(counts[i] for _, counts in found) for i in range(4)]
                lines.append([f"``{kind}``", f"{summed[3]} instances", summed[:3]])
            else:
                lines += [[f"``{kind}``", f"``{path}``", counts[:3]] for path, counts in found]
        groups.append((first, len(lines), f"{estimate:,}"))
    top = [counts for (label, _, path), counts in rows.items() if path == ""][0]
    lines.append([f"``{TOP}``", "top level", top[:3]])
    groups.append((len(lines) - 1, len(lines), ""))
    return lines, groups


def grid(header, body, spans, total):
    """A grid table whose estimate column (the third) spans each group's rows."""
    text = [header] + [[unit, instance, "", *[f"{n:,}" for n in counts]] for unit, instance, counts in body] + [total]
    for first, last, estimate in spans:
        text[1 + first][2] = estimate
    widths = [max(len(row[col]) for row in text) for col in range(len(header))]
    right = [False, False, True, True, True, True]

    def line(char, spanned=False):
        cells = [(" " if spanned and col == 2 else char) * (width + 2) for col, width in enumerate(widths)]
        return "+" + "+".join(cells) + "+"

    def row(cells):
        return "|" + "|".join(f" {cell.rjust(w) if r else cell.ljust(w)} "
                              for cell, w, r in zip(cells, widths, right)) + "|"

    group_ends = {last for _, last, _ in spans}
    out = [line("-"), row(text[0]), line("=")]
    for index, cells in enumerate(text[1:-1]):
        out.append(row(cells))
        out.append(line("-", spanned=index + 1 not in group_ends))
    out += [row(text[-1]), line("-")]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="hierarchical netlist from synthesis (1_2_yosys.v)")
    parser.add_argument("--run", required=True, help="run that made the netlist, named in the output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    rows = tally(modules)
    body, spans = table_rows(rows)
    sums = [sum(counts[i] for _, _, counts in body) for i in range(3)]
    whole = totals(modules)
    if sums != whole:
        fail(f"the units hold {sums} cells, registers and macros, the netlist {whole}")
    estimate = sum(estimate for _, _, estimate in UNITS)

    header = ["Unit", "Instance", "Est. cells", "Cells", "Registers", "Macros"]
    total = ["total", "", f"{estimate:,}", *[f"{n:,}" for n in sums]]
    with open(args.out, "w") as handle:
        handle.write(f".. Generated by scripts/unit_sizes.py from {os.path.basename(args.netlist)} "
                     f"of run {args.run}. Do not edit.\n\n")
        handle.write("\n".join(grid(header, body, spans, total)) + "\n")

    print(f"unit_sizes: {sums[0]:,} cells, {sums[1]:,} registers, {sums[2]} macros in {len(body)} rows, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
