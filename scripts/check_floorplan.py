#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    floorplan and scan targets of a placed database
# ============================================================================
#
# openroad -python -exit scripts/check_floorplan.py --floorplan 2_floorplan.odb
#   --placed 3_place.odb --config flow/config.mk
# Prints PASS or FAIL for each target and exits non-zero on any FAIL.

import argparse
import os
import re
import sys
import tomllib

import odb

PROJECT_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(PROJECT_ROOT, "flow"))
import floorplan as plan  # noqa: E402

LIMITS                = os.path.join(PROJECT_ROOT, "signoff", "raid_engine.limits.toml")
DIE_AREA_GOAL         = "die_area_um2"
ASPECT_TOLERANCE      = 0.001
CENTRE_TOLERANCE      = 50.0
ROUTING_LAYERS        = ("met1", "met4")
SCAN_CHAINS           = 8
APB_CHAIN             = 7

failures = []


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------------------

def die_area_limit(path):
    """Upper bound of the die area goal in the sign-off limits, or None."""
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError):
        return None
    bounds = [goal.get("max") for goal in limits.get("goal", []) if goal.get("figure") == DIE_AREA_GOAL]
    return bounds[0] if len(bounds) == 1 and isinstance(bounds[0], (int, float)) else None


def outline_problems(block, stage, limit):
    die, core = block.getDieArea(), block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    problems = []
    found_die = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
    found_core = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
    for name, found, fixed in (("die", found_die, plan.DIE), ("core", found_core, plan.CORE)):
        if found != [round(value * dbu) for value in fixed]:
            problems.append(f"{stage} {name} is ({', '.join(f'{v / dbu:.3f}' for v in found)}) um, "
                            f"not the fixed ({', '.join(f'{v:.3f}' for v in fixed)})")
    width, height = microns(block, die.dx()), microns(block, die.dy())
    if abs(width / height - plan.ASPECT) > ASPECT_TOLERANCE:
        problems.append(f"{stage} die ratio is {width / height:.4f}, not 3:2")
    if limit is not None and width * height > limit:
        problems.append(f"{stage} die area is {width * height:,.0f} um2, over {limit:,} um2")
    return problems


def check_outline(floorplan_block, placed_block, limits):
    limit = die_area_limit(limits)
    problems = [] if limit is not None else [f"no single {DIE_AREA_GOAL} goal with a max in {limits}"]
    problems += outline_problems(floorplan_block, "floorplan", limit)
    problems += outline_problems(placed_block, "placed", limit)
    die = floorplan_block.getDieArea()
    width, height = microns(floorplan_block, die.dx()), microns(floorplan_block, die.dy())
    verdict("outline", not problems,
            "; ".join(problems) if problems else
            f"die {width:.1f} x {height:.1f} um (3:2), {width * height:,.0f} um2 of at most {limit:,} um2, "
            f"die and core the fixed outline in both databases")

    area = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        area += microns(floorplan_block, master.getWidth()) * microns(floorplan_block, master.getHeight())
    core = floorplan_block.getCoreArea()
    core_area = microns(floorplan_block, core.dx()) * microns(floorplan_block, core.dy())
    utilisation = area / core_area
    least, most = plan.UTILISATION_RANGE
    verdict("utilisation", least <= utilisation <= most,
            f"{100 * utilisation:.2f}% of the core at the floorplan (cells, taps and macros; "
            f"{100 * least:.0f}% to {100 * most:.0f}% wanted, {100 * plan.UTILISATION:.0f}% at freeze)")


# ----------------------------------------------------------------------------
# Macros: rows, keep-outs, blockages and orientation
# ----------------------------------------------------------------------------

def check_macros(block):
    core = block.getCoreArea()
    try:
        roles = plan.macro_roles(block)
    except SystemExit:
        verdict("macro roles", False, "the macros do not match the floorplan's rows")
        return
    box = {key: inst.getBBox() for key, inst in roles.items()}

    problems = []
    for name, keys in (("A", plan.ROW_A), ("B", plan.ROW_B)):
        row = [box[key] for key in keys]
        if [b.xMin() for b in row] != sorted(b.xMin() for b in row):
            problems.append(f"row {name} is not in the order {keys}")
        for west, east in zip(row, row[1:]):
            gap = microns(block, east.xMin() - west.xMax())
            if gap < plan.GAP_LEAST:
                problems.append(f"row {name} has a gap of {gap:.1f} um")
        for b in row:
            west_space = microns(block, b.xMin() - core.xMin())
            east_space = microns(block, core.xMax() - b.xMax())
            if min(west_space, east_space) < plan.EDGE_KEEPOUT and b in (row[0], row[-1]):
                problems.append(f"row {name} stands {min(west_space, east_space):.1f} um from the core edge")
    row_a_top = max(box[key].yMax() for key in plan.ROW_A)
    row_b_bottom = min(box[key].yMin() for key in plan.ROW_B)
    channel = microns(block, row_b_bottom - row_a_top)
    if channel < plan.GAP_LEAST:
        problems.append(f"the channel between the rows is {channel:.1f} um")
    verdict("keep-outs", not problems,
            "; ".join(problems) if problems else
            f"rows in order, gaps and edges at least {plan.GAP_LEAST:.0f} and {plan.EDGE_KEEPOUT:.0f} um, "
            f"channel {channel:.1f} um")

    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    uncovered = []
    for keys in (plan.ROW_A, plan.ROW_B):
        for west_key, east_key in zip(keys, keys[1:]):
            west, east = box[west_key], box[east_key]
            low, high = max(west.yMin(), east.yMin()), min(west.yMax(), east.yMax())
            if not any(s.xMin() <= west.xMax() and s.xMax() >= east.xMin() and s.yMin() <= low and s.yMax() >= high
                       for s in soft):
                uncovered.append(f"{west_key}-{east_key}")
    verdict("blockages", not uncovered,
            f"gaps without a soft blockage: {', '.join(uncovered)}" if uncovered else
            "a soft blockage covers every gap between macros")

    wrong = []
    for keys, face in ((plan.ROW_A, "N"), (plan.ROW_B, "S")):
        for key in keys:
            inst = roles[key]
            edge = box[key].yMax() if face == "N" else box[key].yMin()
            for iterm in inst.getITerms():
                if not re.fullmatch(plan.READ_DATA_PIN + r"\[\d+\]", iterm.getMTerm().getName()):
                    continue
                pin = iterm.getBBox()
                pin_y = pin.yMax() if face == "N" else pin.yMin()
                if abs(pin_y - edge) > block.getDbUnitsPerMicron():
                    wrong.append(f"{key} ({inst.getOrient()})")
                    break
    verdict("orientation", not wrong,
            f"read data not facing the channel: {', '.join(wrong)}" if wrong else
            "every read port's data faces the capture channel")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_places(block):
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(box.getTechLayer().getName(), box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            places[bterm.getName()] = None
            continue
        layer, box = boxes[0]
        if box.yMin() <= die.yMin():
            side = "S"
        elif box.yMax() >= die.yMax():
            side = "N"
        elif box.xMin() <= die.xMin():
            side = "W"
        elif box.xMax() >= die.xMax():
            side = "E"
        else:
            side = "inside"
        places[bterm.getName()] = (side, layer, (box.xMin() + box.xMax()) / 2)
    return places


def check_pins(block):
    places = pin_places(block)
    problems = [f"{name} is not placed" for name, place in places.items() if place is None]
    problems += [f"{name} on {place[1]}" for name, place in places.items() if place and place[1] != plan.PIN_LAYER]
    verdict("pin layer", not problems, "; ".join(problems[:5]) if problems else f"every pin on {plan.PIN_LAYER}")

    order_problems = []
    expected = []
    for group in plan.SOUTH_GROUPS:
        expected += (plan.port_bits(block, f"{group}_valid") + plan.port_bits(block, f"{group}_ready")
                     + plan.port_bits(block, f"{group}_data"))
    south = sorted((place[2], name) for name, place in places.items() if place and place[0] == "S")
    if [name for _, name in south] != expected:
        first = next((i for i, (a, b) in enumerate(zip([n for _, n in south], expected)) if a != b), None)
        if first is None:
            order_problems.append(f"{len(south)} pins on the south edge, {len(expected)} expected")
        else:
            order_problems.append(f"south pin {first} is {south[first][1]}, {expected[first]} expected")

    centre = block.getDieArea().xCenter()
    north = {name: place[2] for name, place in places.items() if place and place[0] == "N"}
    apb = [name for stem in plan.APB_PORTS for name in plan.port_bits(block, stem)]
    test = [name for stem in plan.TEST_PORTS for name in plan.port_bits(block, stem)]
    missing = [name for name in apb + test + plan.CENTRE_PORTS if name not in north]
    if missing:
        order_problems.append(f"not on the north edge: {', '.join(missing[:5])}")
    else:
        for name in plan.CENTRE_PORTS:
            if abs(microns(block, north[name] - centre)) > CENTRE_TOLERANCE:
                order_problems.append(f"{name} is {microns(block, north[name] - centre):.1f} um from the centre")
        if max(north[name] for name in apb) >= min(north[name] for name in plan.CENTRE_PORTS):
            order_problems.append("an APB pin lies east of clk and rst_n")
        if min(north[name] for name in test) <= max(north[name] for name in plan.CENTRE_PORTS):
            order_problems.append("a test pin lies west of clk and rst_n")
    verdict("pin order", not order_problems,
            "; ".join(order_problems) if order_problems else
            f"{len(expected)} fabric pins on the south edge in order, APB, clock and test on the north edge")


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

def check_layers(block, config):
    settings = dict(re.findall(r"^export\s+(\w+_ROUTING_LAYER)\s*=\s*(\S+)", open(config).read(), re.M))
    wanted = {"MIN_ROUTING_LAYER": ROUTING_LAYERS[0], "MAX_ROUTING_LAYER": ROUTING_LAYERS[1]}
    problems = [f"{key} is {settings.get(key)}" for key, value in wanted.items() if settings.get(key) != value]

    top = block.getTech().findLayer(ROUTING_LAYERS[1]).getRoutingLevel()
    high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high += 1
                break
    if high:
        problems.append(f"{high} signal nets with wires above {ROUTING_LAYERS[1]}")
    verdict("routing layers", not problems,
            "; ".join(problems) if problems else f"signals on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?df|s?edf|dl[xr])")
BUFFER = re.compile(r"__(clk)?buf_\d+$")


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if re.search(r"__s?dlclkp_", master):
            net = inst.findITerm("CLK").getNet()
        elif re.search(r"__(clk)?(buf|inv)_\d+$", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def through_buffers(net):
    """Loads of a net, with buffers looked through."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in loads(current):
            if BUFFER.search(iterm.getInst().getMaster().getName()):
                pending.append(iterm.getInst().findITerm("X").getNet())
            else:
                found.append(iterm)
        found += [("port", bterm.getName()) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def feeds_one_flop(flop):
    """True for a flop whose Q feeds only the D of one other flop."""
    targets = [item for item in through_buffers(flop.findITerm("Q").getNet())
               if not isinstance(item, tuple) and item.getMTerm().getName() != "SCD"]
    return len(targets) == 1 and targets[0].getMTerm().getName() == "D"


def check_scan(block):
    flops = [inst for inst in block.getInsts() if SEQUENTIAL.search(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")]
    verdict("scan flops", not plain and flops,
            f"{len(plain)} of {len(flops)} flops without scan: {', '.join(plain[:3])}" if plain else
            f"all {len(flops)} flops are scan flops")

    scan_en = block.findBTerm("scan_en")
    enable_names = set()
    if scan_en is not None and scan_en.getNet() is not None:
        enable_names = {(item.getInst().getName(), item.getMTerm().getName())
                        for item in through_buffers(scan_en.getNet()) if not isinstance(item, tuple)}
    loose = [inst.getName() for inst in flops if (inst.getName(), "SCE") not in enable_names]
    verdict("scan enable", not loose,
            f"{len(loose)} flops whose SCE is not scan_en: {', '.join(loose[:3])}" if loose else
            "every flop's SCE comes from scan_en")

    problems, chained, lengths = [], set(), []
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{chain}] drives nothing")
            lengths.append(0)
            continue
        clock = "pclk" if chain == APB_CHAIN else "clk"
        net, members, end = port.getNet(), [], None
        while net is not None and len(members) <= len(flops):
            items = through_buffers(net)
            ports = [item[1] for item in items if isinstance(item, tuple)]
            nexts = [item.getInst() for item in items if not isinstance(item, tuple) and item.getMTerm().getName() == "SCD"]
            if f"scan_out[{chain}]" in ports and not nexts:
                end = f"scan_out[{chain}]"
                break
            if len(nexts) != 1:
                problems.append(f"chain {chain} forks or stops after {len(members)} flops")
                break
            flop = nexts[0]
            if flop.getName() in chained:
                problems.append(f"chain {chain} reaches {flop.getName()} twice")
                break
            chained.add(flop.getName())
            members.append(flop)
            if clock_port(flop.findITerm("CLK")) != clock:
                problems.append(f"chain {chain} holds {flop.getName()}, not clocked from {clock}")
            net = flop.findITerm("Q").getNet()
        lengths.append(len(members))
        if end is None:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        elif members and ("first_stage" in members[-1].getName() or feeds_one_flop(members[-1])):
            problems.append(f"chain {chain} ends on {members[-1].getName()}, which feeds a single flop")
    missing = len([inst for inst in flops if inst.getName() not in chained])
    if missing:
        problems.append(f"{missing} flops in no chain")
    verdict("scan chains", not problems,
            "; ".join(problems[:6]) if problems else
            f"{SCAN_CHAINS} chains of {', '.join(str(n) for n in lengths)} flops, none crossing clocks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database at the end of the floorplan")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--config", required=True, help="ORFS configuration")
    parser.add_argument("--limits", default=LIMITS, help="sign-off limits with the die area goal")
    args = parser.parse_args()
    for path in (args.floorplan, args.placed, args.config, args.limits):
        if not os.path.exists(path):
            print(f"FAIL inputs: {path} is missing")
            sys.exit(1)

    _, floorplan_block = open_block(args.floorplan)
    _, block = open_block(args.placed)
    check_outline(floorplan_block, block, args.limits)

    check_macros(block)
    check_pins(block)
    check_layers(block, args.config)
    check_scan(block)

    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
