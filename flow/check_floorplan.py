#!/usr/bin/env python3
# Runs inside OpenROAD: openroad -python -exit flow/check_floorplan.py PLACED.odb --floorplan FLOORPLAN.odb

import argparse
import glob
import re
import sys
from pathlib import Path

import odb

# FLOORPLAN TARGETS
UTILIZATION_PCT = 47.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.5  # width over height
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
ORIENTATIONS = {"R0": "N", "MY": "FN"}
PIN_SIDES = [("llr_", "west"), ("dec_", "east"), ("ring_", "north"), ("core_", "north"), ("scan_", "north"), ("test_mode", "north")]

# THRESHOLD VOLTAGE
SLVT_SHARE_PCT = 32.0
UNCOUNTED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# PORTS
CLOCK_PORTS = ["core_clk", "ring_clk"]
UNREAD_INPUTS = ["test_mode"]
BUFFER_CELLS = re.compile(r"^BUF")

# ROUTING
TOP_METAL = 7
ABOVE_TOP = re.compile(r"\b(M([89]|\d{2,})|V([789]|\d{2,})|Pad)\b")

# SCAN
SCAN_CHAINS = 9
RING_CHAIN = 8
SCAN_ENABLE = "scan_en"
PASSING_CELLS = re.compile(r"^(BUF|INV|HB\d|CKINV)")


class Checks:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}")


def listed(names, limit=5):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def load(path):
    if not Path(path).is_file():
        sys.exit(f"check_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect_of(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def bloated(rect, margin):
    return odb.Rect(rect.xMin() - margin, rect.yMin() - margin, rect.xMax() + margin, rect.yMax() + margin)


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def inside(outer, inner):
    return outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax() and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax()


def touches(a, b):
    return a.xMin() <= b.xMax() and b.xMin() <= a.xMax() and a.yMin() <= b.yMax() and b.yMin() <= a.yMax()


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def is_logic(master):
    return master.getType() == "CORE" and not master.isBlock()


# OUTLINE AND UTILIZATION
def check_outline(checks, block, floorplan_block):
    core = block.getCoreArea()
    ratio = core.dx() / core.dy()
    checks.result("outline", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
                  f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, width over height {ratio:.4f} "
                  f"(3:2 within {ASPECT_TOLERANCE:.0%})")
    die = block.getDieArea()
    checks.note("outline", f"die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, width over height {die.dx() / die.dy():.4f}")

    core = floorplan_block.getCoreArea()
    cells = sum(inst.getMaster().getArea() for inst in floorplan_block.getInsts() if is_logic(inst.getMaster()))
    macros = sum(inst.getMaster().getArea() for inst in macros_of(floorplan_block))
    utilization = 100.0 * (cells + macros) / core.area()
    scan = sum(1 for inst in floorplan_block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    checks.result("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"{utilization:.2f}% of the core at floorplan, cells {cells / 1e6:.1f} um2 and macros {macros / 1e6:.1f} um2 "
                  f"in {core.area() / 1e6:.1f} um2 (target {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE_PCT:g})")
    if scan:
        checks.note("utilization", f"the floorplan database already holds {scan} scan flops, which are counted as they are")


# THRESHOLD VOLTAGE
def check_slvt(checks, block):
    flavours = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not is_logic(inst.getMaster()) or UNCOUNTED_CELLS.match(name):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        flavour = match[1] if match else "unknown"
        flavours[flavour] = flavours.get(flavour, 0) + 1
    total = sum(flavours.values())
    if not total or "unknown" in flavours:
        checks.result("slvt", False, "no standard cell counted" if not total else f"{flavours['unknown']} cells of no known flavour")
        return
    share = 100.0 * flavours.get("SL", 0) / total
    checks.result("slvt", share <= SLVT_SHARE_PCT,
                  f"{flavours.get('SL', 0)} SLVT of {total} cells, {share:.1f}% (at most {SLVT_SHARE_PCT:g}%); "
                  f"LVT {flavours.get('L', 0)}, RVT {flavours.get('R', 0)}; taps, fill and decap not counted")


# MACROS
def check_macros(checks, tech, block):
    macros = macros_of(block)
    if not macros:
        checks.result("macros", False, "the database holds no macro")
        return
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    margin = round(HALO_UM * block.getDbUnitsPerMicron())
    core = block.getCoreArea()

    unplaced = [inst.getName() for inst in macros if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")]
    checks.result("macros/placed", not unplaced, f"{len(macros) - len(unplaced)} of {len(macros)} placed" + (f", not: {listed(unplaced)}" if unplaced else ""))

    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
    checks.result("macros/orientation", not turned, "all N or FN" if not turned else f"not N or FN: {listed(turned)}")

    off_grid = []
    for inst in macros:
        box = inst.getBBox()
        corners = (*inst.getLocation(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if any(value % grid for value in corners):
            off_grid.append(inst.getName())
    checks.result("macros/grid", not off_grid, f"on the {microns(block, grid) * 1000:g} nm manufacturing grid" if not off_grid
                  else f"off the {microns(block, grid) * 1000:g} nm grid: {listed(off_grid)}")

    outside = [inst.getName() for inst in macros if not inside(core, rect_of(inst.getBBox()))]
    checks.result("macros/core", not outside, "all inside the core" if not outside else f"outside the core: {listed(outside)}")

    crowded = []
    for index, inst in enumerate(macros):
        keep_out = bloated(rect_of(inst.getBBox()), margin)
        for other in macros[index + 1:]:
            if overlaps(keep_out, rect_of(other.getBBox())):
                crowded.append(f"{inst.getName()}/{other.getName()}")
    checks.result("macros/spacing", not crowded, f"at least {HALO_UM:g} um apart" if not crowded else f"closer than {HALO_UM:g} um: {listed(crowded)}")

    # An instance halo, where the flow sets one, must itself be wide enough.
    narrow = []
    for inst in macros:
        halo = inst.getHalo()
        if halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < margin:
            narrow.append(inst.getName())
    checks.result("macros/halo_setting", not narrow, f"instance halos at least {HALO_UM:g} um or unset" if not narrow
                  else f"instance halos under {HALO_UM:g} um: {listed(narrow)}")

    keep_outs = [(inst.getName(), bloated(rect_of(inst.getBBox()), margin)) for inst in macros]
    rows = [row for row in block.getRows()]
    crossed = sorted({name for row in rows for name, keep_out in keep_outs if overlaps(rect_of(row.getBBox()), keep_out)})
    checks.result("macros/halo_rows", bool(rows) and not crossed,
                  "no row" if not rows else f"no row within {HALO_UM:g} um of a macro" if not crossed else f"rows within {HALO_UM:g} um of {listed(crossed)}")

    # Global placement is not legal, so cells are only held to the halo once they sit on rows.
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    if cells and legalized(block, cells, rows):
        intruders = [inst.getName() for inst in cells for _, keep_out in keep_outs if overlaps(rect_of(inst.getBBox()), keep_out)]
        checks.result("macros/halo_cells", not intruders, f"no cell within {HALO_UM:g} um of a macro" if not intruders
                      else f"cells within {HALO_UM:g} um of a macro: {listed(intruders)}")
    else:
        checks.note("macros/halo_cells", "cells are not legalized yet, so the halo is judged by the rows alone")


def legalized(block, cells, rows):
    origins = {row.getOrigin()[1] for row in rows}
    return all(inst.getLocation()[1] in origins for inst in cells)


# SUPPLY
def check_supply(checks, block):
    supplies = {net.getName(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    if not supplies:
        checks.result("supply/nets", False, "no power or ground net")
        return
    bare = [name for name, net in supplies.items() if not net.getSWires()]
    checks.result("supply/nets", not bare, f"{listed(supplies)} carry special wiring" if not bare else f"no special wiring on {listed(bare)}")

    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    checks.result("supply/connected", not loose, "every supply pin is on a supply net" if not loose else f"supply pins on no supply net: {listed(loose)}")

    unfed = []
    for inst in macros_of(block):
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getSigType() not in ("POWER", "GROUND") or net is None:
                continue
            shapes = []
            for pin in iterm.getMTerm().getMPins():
                for box in pin.getGeometry():
                    shapes.append((box.getTechLayer().getName(), placed_rect(transform, box)))
            if not any(reaches(net, layer, rect) for layer, rect in shapes):
                unfed.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    checks.result("supply/macros", not unfed, "every macro supply pin meets its grid" if not unfed else f"macro supply pins that no grid shape meets: {listed(unfed)}")


def placed_rect(transform, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs, ys = [corner.getX() for corner in corners], [corner.getY() for corner in corners]
    return odb.Rect(min(xs), min(ys), max(xs), max(ys))


def reaches(net, layer, rect):
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {box.getTechLayer().getName()}
            if layer in layers and touches(rect, rect_of(box)):
                return True
    return False


# PINS
def side_of(die, box):
    sides = [side for side, on_edge in (("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()),
                                         ("north", box.yMax() >= die.yMax()), ("south", box.yMin() <= die.yMin())) if on_edge]
    return sides[0] if len(sides) == 1 else None


def check_pins(checks, block):
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        pins = bterm.getBPins()
        if not pins or not any(pin.getBoxes() for pin in pins):
            wrong.append(f"{name} (not placed)")
            continue
        found = side_of(die, bterm.getBBox())
        if wanted is None or found != wanted:
            wrong.append(f"{name} ({found or 'off the edge'}, wanted {wanted or 'no rule'})")
    checks.result("pins", not wrong, "llr_ west, dec_ east, ring_, core_, scan_ and test_mode north" if not wrong else f"on the wrong side: {listed(wrong)}")


# PORT BUFFERS
def pins_of(iterms):
    return ", ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in iterms[:3]) or "nothing"


def check_port_buffers(checks, block):
    # Scan ports are tied or open until the chains are stitched.
    stitched = any(inst.getName().startswith("scan_in_buffer") for inst in block.getInsts()) or any(
        iterm.getMTerm().getName() == "SI" for bterm in block.getBTerms() if bterm.getName().startswith("scan_in") and bterm.getNet()
        for iterm in bterm.getNet().getITerms())
    faults, waiting = [], []
    for bterm in block.getBTerms():
        name, net = bterm.getName(), bterm.getNet()
        if bterm.getSigType() in ("POWER", "GROUND") or name in CLOCK_PORTS:
            continue
        iterms = list(net.getITerms()) if net else []
        buffered = len(iterms) == 1 and bool(BUFFER_CELLS.match(iterms[0].getInst().getMaster().getName()))
        if bterm.getIoType() == "INPUT":
            if not iterms and (name in UNREAD_INPUTS or name.startswith("scan_in") and not stitched):
                waiting.append(name)
            elif not (buffered and iterms[0].isInputSignal()):
                faults.append(f"{name} drives {pins_of(iterms)}")
        elif name.startswith("scan_out") and not stitched:
            waiting.append(name)
        elif not (buffered and iterms[0].isOutputSignal()):
            faults.append(f"{name} is driven by {pins_of(iterms)}")
    checks.result("ports/buffers", not faults, "each input drives one buffer alone, and each output is driven by one alone" if not faults
                  else f"{len(faults)} ports without a buffer of their own: {'; '.join(faults[:4])}")
    checks.note("ports/buffers", f"{listed(CLOCK_PORTS)} are judged with the clock tree" + (f"; not connected yet: {listed(waiting, 4)}" if waiting else ""))


# ROUTING LAYERS
def check_layers(checks, tech, block, tech_lef, settings):
    if not Path(tech_lef).is_file():
        checks.result("layers/lef", False, f"no technology LEF {tech_lef}")
    else:
        text = re.sub(r"#.*", "", Path(tech_lef).read_text())
        names = re.findall(r"^\s*(?:LAYER|VIA|VIARULE)\s+(\S+)", text, re.M)
        above = sorted({name for name in names if ABOVE_TOP.search(name)})
        routing = [name for name in re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)]
        checks.result("layers/lef", not above and routing[-1:] == [f"M{TOP_METAL}"],
                      f"{Path(tech_lef).name} ends at {routing[-1] if routing else 'no routing layer'}" + (f", and names {listed(above)}" if above else ""))

    held = sorted({layer.getName() for layer in tech.getLayers() if ABOVE_TOP.fullmatch(layer.getName())})
    checks.result("layers/database", not held, f"the database's technology ends at M{TOP_METAL}" if not held else f"the database holds {listed(held)}")

    used = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    used |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    used.add(box.getTechLayer().getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            used |= {box.getTechLayer().getName() for box in pin.getBoxes()}
    high = sorted(name for name in used if ABOVE_TOP.fullmatch(name))
    checks.result("layers/shapes", not high, f"supply wires and pins on {listed(used, 12)}" if not high else f"shapes on {listed(high)}")

    files = [Path(name) for pattern in settings for name in sorted(glob.glob(pattern))]
    if not files:
        checks.result("layers/settings", False, f"no flow settings match {' '.join(settings)}")
        return
    mentions, halos = [], []
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            code = line.split("#", 1)[0]
            mentions += [f"{path.name}:{number} {match[0]}" for match in ABOVE_TOP.finditer(code)]
            for match in re.finditer(r"halo\w*\s+\{?\s*([\d.]+(?:\s+[\d.]+)*)\s*\}?", code, re.I):
                halos += [(f"{path.name}:{number}", float(value)) for value in match[1].split()]
    checks.result("layers/settings", not mentions, f"{len(files)} settings files name no layer above M{TOP_METAL}" if not mentions
                  else f"layers above M{TOP_METAL}: {listed(mentions)}")
    small = [f"{place} {value:g}" for place, value in halos if value < HALO_UM]
    if halos:
        checks.result("macros/halo_flow", not small, f"{len(halos)} halo settings, all at least {HALO_UM:g} um" if not small
                      else f"halo settings under {HALO_UM:g} um: {listed(small)}")
    else:
        checks.note("macros/halo_flow", "the flow settings give no halo value, so the layout alone is judged")


# SCAN
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def passes_through(inst):
    return bool(PASSING_CELLS.match(inst.getMaster().getName())) and sum(1 for iterm in inst.getITerms() if iterm.isInputSignal()) == 1


def source_port(net, seen=None):
    """The port that drives a net, through buffers, inverters and clock gates."""
    seen = seen or set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif passes_through(inst):
            net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
        else:
            return None
    return None


def next_stops(net):
    """Scan inputs and scan outputs that a net reaches, through buffers and inverters only."""
    stops, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        stops += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDF"):
                stops.append(("flop", inst))
            elif passes_through(inst):
                waiting += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
    return stops


def check_scan(checks, block):
    flops = [inst for inst in block.getInsts() if re.match(r"(S?DFF|SDF)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("DFF")]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    checks.result("scan/replaced", bool(scan) and not plain, f"{len(scan)} scan flops, no plain flop" if not plain
                  else f"{len(plain)} plain flops left: {listed(plain)}")

    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    enables = [f"{inst.getName()}/SE" for inst in scan + gates
               if inst.findITerm("SE").getNet() is None or source_port(inst.findITerm("SE").getNet()) != SCAN_ENABLE]
    checks.result("scan/enable", not enables, f"{SCAN_ENABLE} reaches the SE pin of {len(scan)} flops and {len(gates)} clock gates"
                  if not enables else f"SE pins not driven from {SCAN_ENABLE}: {listed(enables)}")

    starts = {}
    for index in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or block.findBTerm(f"scan_out[{index}]") is None:
            checks.result("scan/ports", False, f"no scan_in[{index}] or scan_out[{index}]")
            return
        starts[index] = bterm.getNet()
    stitched = {index: [stop for stop in next_stops(net) if stop[0] == "flop"] for index, net in starts.items() if net is not None}
    if not any(stitched.values()):
        checks.note("scan/chains", "no scan input reaches a flop yet, so the chains are not judged")
        return

    faults, members, lengths = [], set(), {}
    for index in range(SCAN_CHAINS):
        chain, stops, clocks = [], next_stops(starts[index]), set()
        while True:
            if len(stops) != 1:
                faults.append(f"chain {index} after {chain[-1].getName() if chain else f'scan_in[{index}]'} reaches {len(stops)} stops")
                break
            kind, stop = stops[0]
            if kind == "port":
                if stop != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {stop}")
                elif chain and "sync_stage1" in chain[-1].getName():
                    faults.append(f"chain {index} ends on the synchronizer stage {chain[-1].getName()}")
                break
            if stop.getName() in members:
                faults.append(f"chain {index} loops at {stop.getName()}")
                break
            chain.append(stop)
            members.add(stop.getName())
            clocks.add(source_port(stop.findITerm("CLK").getNet()))
            output = stop.findITerm("QN") or stop.findITerm("Q")
            stops = next_stops(output.getNet())
        lengths[index] = len(chain)
        wanted = "ring_clk" if index == RING_CHAIN else "core_clk"
        if clocks and clocks != {wanted}:
            faults.append(f"chain {index} is clocked by {listed({str(clock) for clock in clocks})}, wanted {wanted}")
    outside = [inst.getName() for inst in scan if inst.getName() not in members]
    if outside:
        faults.append(f"{len(outside)} scan flops on no chain: {listed(outside, 3)}")
    checks.result("scan/chains", not faults, f"{SCAN_CHAINS} chains of {', '.join(str(lengths[index]) for index in sorted(lengths))} flops"
                  if not faults else "; ".join(faults[:6]))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed PDEC database and the flow settings to the floorplan and scan targets.")
    parser.add_argument("placed", help="database after global placement or later")
    parser.add_argument("--floorplan", help="database written by the floorplan stage, for utilization (default: the placed one)")
    parser.add_argument("--tech-lef", default="build/platform/asap7_tech_1x_201209.lef")
    parser.add_argument("--settings", nargs="+", default=["flow/*.tcl", "flow/*.mk", "Makefile"], help="flow settings files (patterns)")
    parser.add_argument("--no-scan", action="store_true", help="skip the scan checks, for a database from before the scan stage")
    args = parser.parse_args(sys.argv[1:])

    db, block = load(args.placed)
    floorplan_block = load(args.floorplan)[1] if args.floorplan else block
    tech = db.getTech()
    checks = Checks()
    check_outline(checks, block, floorplan_block)
    check_slvt(checks, block)
    check_macros(checks, tech, block)
    check_supply(checks, block)
    check_pins(checks, block)
    check_port_buffers(checks, block)
    check_layers(checks, tech, block, args.tech_lef, args.settings)
    if not args.no_scan:
        check_scan(checks, block)
    print(f"check_floorplan: {checks.failed} failed" if checks.failed else "check_floorplan: all passed")
    sys.exit(1 if checks.failed else 0)


main()
