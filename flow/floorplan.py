#!/usr/bin/env python3
# ============================================================================
# floorplan.py    macros and pins in the fixed outline
# ============================================================================
#
# openroad -python -exit flow/floorplan.py --db 1_synth.odb --out FOLDER
# writes FOLDER/floorplan.mk (die and core), FOLDER/pins.tcl and
# FOLDER/macros.tcl, which the ORFS floorplan stage reads.

import argparse
import contextlib
import io
import json
import math
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze (run p19) and no longer follows the netlist.
DIE  = (0.0, 0.0, 3006.0, 2004.0)
CORE = (10.12, 10.88, 2995.98, 1993.76)

ASPECT            = 1.5             # die width over height
UTILISATION       = 0.46            # cells, taps and macros over the core at freeze
UTILISATION_RANGE = (0.40, 0.52)    # outside it the design has changed size

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TAP_PITCH     = 28.0    # tapcell -distance 14 puts one tap in each row every 28 um
EDGE_KEEPOUT  = 30.0    # least space between a macro and the core's west or east edge
GAP_LEAST     = 45.0    # least space between two macros in a row
GAP_WEIGHTS   = (1.0, 1.0, 1.1, 1.65)   # share of the spare width per gap, west to east
GCELL         = 6.9     # global routing cell, 15 met2 tracks, from the die origin
GCELL_OVERLAP = 0.8     # how far a macro's channel face reaches into a routing cell
CHANNEL       = 200.0   # read capture channel between the macro rows

# Share of the remaining height below row A. The south band's height sets
# the horizontal tracks across the child-port logic, where global routing
# left 221 cells of overflow at 0.6 (p21) and 33 at 0.7 (trial f1).
SOUTH_SHARE   = 0.7

PIN_LAYER     = "met2"
PIN_SIZE      = (0.28, 2.0)
PIN_EDGE      = 20.0    # first and last south pin from the core's corners
GROUP_GAP     = 10.0    # between two pin groups on the south edge
NORTH_PITCH   = 4.6
NORTH_OFFSET  = 20.0    # from the centre to the APB and test groups

SOUTH_GROUPS = ["hreq", "hcpl", "cmd0", "cmd1", "cmd2", "cmd3", "dcpl0", "dcpl1"]
APB_PORTS    = ["pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
CENTRE_PORTS = ["clk", "rst_n"]
TEST_PORTS   = ["test_mode", "scan_en", "scan_in", "scan_out"]

SRAM_1K = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_2K = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Row A holds the parent banks and lock way 0, row B the map and lock way 1,
# each west to east. Each row's read data faces the channel between them.
ROW_A = [("parent", 0), ("parent", 1), ("parent", 2), ("parent", 3), ("lock", 0)]
ROW_B = [("map", 0), ("map", 1), ("map", 2), ("map", 3), ("lock", 1)]
READ_DATA_PIN = "dout1"


def fail(message):
    print(f"floorplan: ERROR {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

def macro_roles(block):
    """Map (role, index) to the macro instance, from its master and hierarchy."""
    roles = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        path = name.lower()
        if master.getName() == SRAM_2K and "lock" in path:
            role = "lock"
        elif master.getName() == SRAM_1K and "map" in path:
            role = "map"
        elif master.getName() == SRAM_1K and ("parent" in path or "bank" in path):
            role = "parent"
        else:
            fail(f"macro {name} ({master.getName()}) has no role in the floorplan")
        indices = re.findall(r"\\?\[(\d+)\\?\]", name)
        if not indices:
            fail(f"macro {name} has no index in its hierarchy")
        key = (role, int(indices[-1]))
        if key in roles:
            fail(f"macros {roles[key].getName()} and {name} both look like {key}")
        roles[key] = inst
    missing = [key for key in ROW_A + ROW_B if key not in roles]
    if missing or len(roles) != len(ROW_A + ROW_B):
        fail(f"macro roles found {sorted(roles)}, missing {missing}")
    return roles


def pin_side(master, prefix):
    """Face of the master (N, S, E, W) that holds the pins of a bus, as drawn."""
    width, height = master.getWidth(), master.getHeight()
    sides = set()
    for mterm in master.getMTerms():
        if not re.fullmatch(re.escape(prefix) + r"(\[\d+\])?", mterm.getName()):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                distances = {"S": box.yMin(), "N": height - box.yMax(), "W": box.xMin(), "E": width - box.xMax()}
                sides.add(min(distances, key=distances.get))
    if len(sides) != 1:
        fail(f"{prefix} of {master.getName()} lies on faces {sorted(sides)}")
    return sides.pop()


def orientation_facing(master, face):
    """R0 or MX, whichever turns the read data towards the given face."""
    drawn = pin_side(master, READ_DATA_PIN)
    if drawn == face:
        return "R0"
    if {drawn, face} == {"N", "S"}:
        return "MX"
    fail(f"{READ_DATA_PIN} of {master.getName()} is on face {drawn} and cannot face {face} by mirroring")


def port_bits(block, stem):
    """Ports of one bus or one scalar, least significant bit first."""
    found = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        match = re.fullmatch(re.escape(stem) + r"(?:\[(\d+)\])?", name)
        if match:
            found.append((int(match.group(1) or 0), name))
    return [name for _, name in sorted(found)]


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def near_gcell(value, residue, grid, origin, up=False, tolerance=None):
    """The grid point nearest value (or nearest above it) that lies at
    residue in a routing cell, give or take half a grid step, searched over
    40 grid steps each way."""
    if tolerance is None:
        tolerance = max(0.25, grid / 2)
    base = snap(value, grid, origin=origin)
    best = None
    for step in range(-40, 41):
        point = base + step * grid
        offset = (point - residue + GCELL / 2) % GCELL - GCELL / 2
        if up and point < value - 1e-6:
            continue
        if abs(offset) <= tolerance and (best is None or abs(point - value) < abs(best - value)):
            best = point
    if best is None:
        fail(f"no grid point near {value:.2f} um lies {residue:.2f} um into a routing cell")
    return round(best, 3)


def snap(value, grid, origin=0.0, up=False):
    steps = (value - origin) / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return origin + steps * grid


def plan(db, block):
    dbu = block.getDbUnitsPerMicron()
    site = next(s for lib in db.getLibs() for s in lib.getSites() if s.getName() == "unithd")
    site_width, row_height = site.getWidth() / dbu, site.getHeight() / dbu

    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    tap_share = site_width / TAP_PITCH

    # Die and core
    _, _, width, height = DIE
    core_x0, core_y0, core_x1, core_y1 = CORE
    if abs(width / height - ASPECT) > 1e-9:
        fail(f"the die is {width} x {height} um, not {ASPECT}:1")
    for name, value, grid, origin in (("x0", core_x0, site_width, 0.0), ("y0", core_y0, row_height, 0.0),
                                      ("x1", core_x1, site_width, core_x0), ("y1", core_y1, row_height, core_y0)):
        if abs(snap(value, grid, origin=origin) - value) > 1e-6:
            fail(f"core {name} at {value} um is off the {grid} um grid")
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilisation = (cell_area + macro_area + tap_share * (core_area - macro_area)) / core_area
    if not UTILISATION_RANGE[0] <= utilisation <= UTILISATION_RANGE[1]:
        fail(f"starting utilisation {100 * utilisation:.1f}% of the fixed core, outside "
             f"{100 * UTILISATION_RANGE[0]:.0f}% to {100 * UTILISATION_RANGE[1]:.0f}%, so the design has changed size")

    roles = macro_roles(block)
    size = {key: (inst.getMaster().getWidth() / dbu, inst.getMaster().getHeight() / dbu)
            for key, inst in roles.items()}

    # Columns, west to east
    # The edge strips keep their least width and the gaps take the rest,
    # because the gaps carry the signals between the south band and the
    # channel. The gaps share it by the nets that cross row A through them
    # in run p11 (76, 87, 98 and 185 from west to east, record 016), most of
    # them between the lock ways and the lock stages in the south band. The
    # router counts a routing cell that a macro covers in part as blocked,
    # so the pins on that face have little room to leave it. Each macro's
    # west and east edges therefore share what its width leaves over whole
    # routing cells.
    widths = [max(size[a][0], size[b][0]) for a, b in zip(ROW_A, ROW_B)]
    if len(GAP_WEIGHTS) != len(widths) - 1:
        fail(f"{len(GAP_WEIGHTS)} gap weights for {len(widths) - 1} gaps")
    spare = (core_x1 - core_x0) - sum(widths)
    edge = EDGE_KEEPOUT + site_width
    column_x = []
    for column, column_width in enumerate(widths):
        leftover = round(column_width % GCELL, 3) % GCELL
        overlap = max(GCELL_OVERLAP / 2, leftover / 2)
        if column == 0:
            x = core_x0 + edge
            gap_total = spare - 2 * edge - GCELL
            gaps = [gap_total * weight / sum(GAP_WEIGHTS) for weight in GAP_WEIGHTS]
            if min(gaps) < GAP_LEAST:
                fail(f"the core is {core_x1 - core_x0:.1f} um wide, too narrow for the macro rows "
                     f"(gap {min(gaps):.1f} um, edge {edge:.1f} um)")
        else:
            x = column_x[0] + sum(widths[:column]) + sum(gaps[:column])
        column_x.append(near_gcell(x, GCELL - overlap, site_width, core_x0, up=True))
        if column == 0:
            gaps = [gap - (column_x[0] - x) / len(gaps) for gap in gaps]
    if column_x[-1] + widths[-1] > core_x1 - EDGE_KEEPOUT:
        fail("the macro rows run into the east edge strip")
    gaps = [round(column_x[k + 1] - column_x[k] - widths[k], 2) for k in range(len(gaps))]

    # Rows, south to north
    row_a_height = max(size[key][1] for key in ROW_A)
    row_b_height = max(size[key][1] for key in ROW_B)
    free = (core_y1 - core_y0) - row_a_height - row_b_height - CHANNEL
    if free <= 0:
        fail(f"the core is {core_y1 - core_y0:.1f} um high, too low for two macro rows and the channel")
    channel_y0 = core_y0 + SOUTH_SHARE * free + row_a_height
    channel_y1 = channel_y0 + CHANNEL

    macros = []
    for row, keys, face in (("A", ROW_A, "N"), ("B", ROW_B, "S")):
        for column, key in enumerate(keys):
            inst = roles[key]
            macro_width, macro_height = size[key]
            macro_x = column_x[column]
            if row == "A":
                # Within half a row of the residue, the top faces ended 1.92 um
                # into their routing cell, and the cells over the read pins
                # held 123 of the 333 overflowing cells that p20's congestion
                # report lists. Held within 0.3 um, trial c10 left none there
                # (221 cells of overflow in all, p20 405).
                top = near_gcell(channel_y0, GCELL_OVERLAP, row_height, core_y0, tolerance=0.3)
                macro_y = top - macro_height
            else:
                macro_y = near_gcell(channel_y1, GCELL - GCELL_OVERLAP, row_height, core_y0)
            macros.append({
                "name": inst.getName(), "role": key[0], "index": key[1], "row": row, "column": column,
                "orient": orientation_facing(inst.getMaster(), face),
                "x": round(macro_x, 3), "y": round(macro_y, 3), "width": macro_width, "height": macro_height,
            })

    # Soft blockages over the gaps between neighbours in a row
    blockages = []
    for row in ("A", "B"):
        placed = sorted((m for m in macros if m["row"] == row), key=lambda m: m["x"])
        for west, east in zip(placed, placed[1:]):
            blockages.append((west["x"] + west["width"], min(west["y"], east["y"]), east["x"],
                              max(west["y"] + west["height"], east["y"] + east["height"])))

    # South pins, in the fabric's order
    groups = []
    for group in SOUTH_GROUPS:
        names = port_bits(block, f"{group}_valid") + port_bits(block, f"{group}_ready") + port_bits(block, f"{group}_data")
        if len(names) < 3:
            fail(f"the {group} interface has too few ports")
        groups.append(names)
    count = sum(len(names) for names in groups)
    span = (core_x1 - core_x0) - 2 * PIN_EDGE - GROUP_GAP * (len(groups) - 1)
    pitch = span / (count - 1)
    pins = []
    x = core_x0 + PIN_EDGE
    for names in groups:
        for name in names:
            pins.append((name, "S", x))
            x += pitch
        x += GROUP_GAP
    # North pins, APB west of the centre, clock and reset at it, test east
    centre = width / 2
    apb = [name for stem in APB_PORTS for name in port_bits(block, stem)]
    test = [name for stem in TEST_PORTS for name in port_bits(block, stem)]
    for position, name in enumerate(reversed(apb)):
        pins.append((name, "N", centre - NORTH_OFFSET - position * NORTH_PITCH))
    pins.append(("clk", "N", centre - NORTH_PITCH / 2))
    pins.append(("rst_n", "N", centre + NORTH_PITCH / 2))
    for position, name in enumerate(test):
        pins.append((name, "N", centre + NORTH_OFFSET + position * NORTH_PITCH))

    placed_names = {name for name, _, _ in pins}
    unplaced = [b.getName() for b in block.getBTerms() if b.getName() not in placed_names]
    if unplaced:
        fail(f"ports with no place in the floorplan: {', '.join(unplaced)}")
    if len(placed_names) != len(pins):
        fail("a port is placed twice")

    # met2 tracks
    track_offset, track_pitch = 0.23, 0.46
    pins = [(name, side, round(snap(x, track_pitch, origin=track_offset), 3)) for name, side, x in pins]
    if min(x for _, _, x in pins) < 0 or max(x for _, _, x in pins) > width:
        fail("pins run off the die")

    return {
        "die": [0.0, 0.0, width, height],
        "core": [core_x0, core_y0, core_x1, core_y1],
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "estimated_utilisation": round(utilisation, 4),
        "gaps_um": gaps, "edge_um": round(edge, 2),
        "channel": [channel_y0, channel_y1],
        "macros": macros, "blockages": blockages, "pins": pins, "pin_pitch_um": round(pitch, 3),
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# A file whose text is unchanged keeps its date, so that make does not run
# the floorplan and the stages after it again.
@contextlib.contextmanager
def output(path):
    buffer = io.StringIO()
    yield buffer
    text = buffer.getvalue()
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def write_outputs(result, out):
    die, core = result["die"], result["core"]
    with output(os.path.join(out, "floorplan.mk")) as mk:
        mk.write("# Generated by flow/floorplan.py\n")
        mk.write("export DIE_AREA  = " + " ".join(f"{v:.3f}" for v in die) + "\n")
        mk.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")

    with output(os.path.join(out, "pins.tcl")) as tcl:
        tcl.write("# Generated by flow/floorplan.py\n")
        for name, side, x in result["pins"]:
            y = 0.0 if side == "S" else die[3]
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x} {y}}} "
                      f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} -force_to_die_boundary\n")

    with output(os.path.join(out, "macros.tcl")) as tcl:
        tcl.write("# Generated by flow/floorplan.py\n")
        tcl.write("set block [ord::get_db_block]\n")
        tcl.write("set dbu   [$block getDbUnitsPerMicron]\n\n")
        for macro in result["macros"]:
            tcl.write(f"# {macro['role']} {macro['index']}, row {macro['row']}\n")
            tcl.write(f"set inst [$block findInst {{{macro['name']}}}]\n")
            tcl.write(f"$inst setOrient {macro['orient']}\n")
            tcl.write(f"$inst setLocation [expr {{round({macro['x']} * $dbu)}}] [expr {{round({macro['y']} * $dbu)}}]\n")
            tcl.write("$inst setPlacementStatus FIRM\n\n")
        tcl.write("# soft blockages over the gaps between macros\n")
        for x0, y0, x1, y1 in result["blockages"]:
            tcl.write(f"[odb::dbBlockage_create $block [expr {{round({x0:.3f} * $dbu)}}] [expr {{round({y0:.3f} * $dbu)}}] "
                      f"[expr {{round({x1:.3f} * $dbu)}}] [expr {{round({y1:.3f} * $dbu)}}]] setSoft\n")

    with output(os.path.join(out, "floorplan.json")) as handle:
        json.dump(result, handle, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    result = plan(db, block)
    os.makedirs(args.out, exist_ok=True)
    write_outputs(result, args.out)

    die, core = result["die"], result["core"]
    print(f"floorplan: die {die[2]:.1f} x {die[3]:.1f} um, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")
    print(f"floorplan: cells {result['cell_area_um2']:.0f} um2, macros {result['macro_area_um2']:.0f} um2, "
          f"estimated utilisation {100 * result['estimated_utilisation']:.1f}%")
    print(f"floorplan: macro gaps {', '.join(str(g) for g in result['gaps_um'])} um, edge {result['edge_um']} um, "
          f"channel {result['channel'][0]:.1f} to {result['channel'][1]:.1f} um")
    for macro in result["macros"]:
        print(f"floorplan: {macro['role']:6s} {macro['index']}  row {macro['row']}  {macro['orient']:2s}  "
              f"({macro['x']:.2f}, {macro['y']:.2f})  {macro['name']}")
    print(f"floorplan: {len(result['pins'])} pins, south pitch {result['pin_pitch_um']} um")


if __name__ == "__main__":
    main()
