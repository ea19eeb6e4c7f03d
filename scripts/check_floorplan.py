# ============================================================================
# check_floorplan.py  slice floorplan and scan targets
# ============================================================================
#
# Run inside OpenROAD:
#   openroad -no_init -exit -python scripts/check_floorplan.py \
#     --floorplan build/scu_slice/floorplan.odb --placed build/scu_slice/place.odb

import argparse
import re
import sys

import odb

from check_common import Report, load_block, microns

TARGET_UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
MACRO_ROW_EAST_LIMIT = 0.60
SOUTH_STRIP_RANGE_UM = (8.0, 12.0)
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
BAND_LAYER = "M6"
BAND_COUNT = 4
SLICE_CHAINS = 2

# West to east, each with its orientation and the side its pins face.
MACRO_ROW = [
    ("u_value_a0", "fakeram_256x64", "MY", "east"),
    ("u_value_a1", "fakeram_256x64", "R0", "west"),
    ("u_value_b0", "fakeram_256x64", "MY", "east"),
    ("u_value_b1", "fakeram_256x64", "R0", "west"),
    ("u_bitmap_a", "fakeram7_256x32", "MY", "east"),
    ("u_bitmap_b", "fakeram7_256x32", "R0", "west"),
]

EAST_PREFIXES = ("lane_",)


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def find_macro(block, tag, master):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and tag in inst.getName()]
    return found[0] if len(found) == 1 else None


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def expected_edge(name):
    if port_base(name).startswith(EAST_PREFIXES):
        return "east"
    return "west"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(report, block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * cell_area / core_area
    report.item("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{utilization:.2f}% at floorplan, target {TARGET_UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} point")


def check_macros(report, block):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    placed = []
    for tag, master, orient, facing in MACRO_ROW:
        inst = find_macro(block, tag, master)
        if inst is None:
            report.item("macro " + tag, False, f"no single {master} named *{tag}*")
            continue
        box = inst.getBBox()
        faults = []
        if str(inst.getOrient()) != orient:
            faults.append(f"orientation {inst.getOrient()}, expected {orient}")
        edges = set()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            edges.add("west" if pin.xMin() == box.xMin() else "east" if pin.xMax() == box.xMax() else "inside")
        if edges != {facing}:
            faults.append(f"pins on {sorted(edges)}, expected {facing}")
        if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
            faults.append("off the placement grid")
        if inst.getHalo() is None:
            faults.append("no halo")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"status {inst.getPlacementStatus()}")
        report.item("macro " + tag, not faults,
                    "; ".join(faults) or f"{orient}, pins face {facing}, at "
                    f"{microns(block, box.xMin()):.3f} {microns(block, box.yMin()):.3f}")
        placed.append((tag, inst, box))

    clashes = [f"{a} and {b}" for i, (a, _, box_a) in enumerate(placed)
               for b, _, box_b in placed[i + 1:] if overlaps(box_a, box_b)]
    report.item("macro overlap", not clashes, ", ".join(clashes) or "none")

    order = [tag for tag, _, box in sorted(placed, key=lambda entry: entry[2].xMin())]
    expected = [tag for tag, _, _, _ in MACRO_ROW]
    report.item("macro order", order == expected, " ".join(order) + " from west to east")

    if len(placed) == len(MACRO_ROW):
        pairs = [(placed[i][2], placed[i + 1][2]) for i in range(0, len(placed), 2)]
        channels = [microns(block, east.xMin() - west.xMax()) for west, east in pairs]
        report.item("pin channels", all(width > 0 for width in channels),
                    "pairs face channels of " + ", ".join(f"{width:.2f}" for width in channels) + " um")
        row_east = max(box.xMax() for _, _, box in placed)
        fraction = (row_east - core.xMin()) / core.dx()
        report.item("macro row extent", fraction <= MACRO_ROW_EAST_LIMIT,
                    f"ends at {100 * fraction:.1f}% of the core width, limit {100 * MACRO_ROW_EAST_LIMIT:.0f}%")
    return placed


def check_keepouts(report, block, placed):
    if not placed:
        report.item("keep-outs", False, "no macros to judge")
        return
    row_box = odb.Rect(min(box.xMin() for _, _, box in placed), min(box.yMin() for _, _, box in placed),
                       max(box.xMax() for _, _, box in placed), max(box.yMax() for _, _, box in placed))
    hard = [blockage.getBBox() for blockage in block.getBlockages()
            if blockage.getMaxDensity() == 0 and not blockage.isSoft()]
    covered = any(box.xMin() <= row_box.xMin() and box.xMax() >= row_box.xMax()
                  and box.yMin() <= row_box.yMin() and box.yMax() >= row_box.yMax() for box in hard)
    report.item("macro row blockage", covered, "hard blockage over the whole row" if covered else "missing")

    partial = [blockage for blockage in block.getBlockages() if 0 < blockage.getMaxDensity() < 100]
    strips = [blockage for blockage in partial
              if blockage.getBBox().yMax() <= row_box.yMin() and blockage.getBBox().xMax() >= row_box.xMax()]
    if strips:
        strip = strips[0].getBBox()
        height = microns(block, strip.yMax() - strip.yMin())
        low, high = SOUTH_STRIP_RANGE_UM
        report.item("south strip", low <= height <= high,
                    f"{height:.2f} um tall at {strips[0].getMaxDensity():.0f}% density, expected {low:.0f} to {high:.0f} um")
    else:
        report.item("south strip", False, "no partial blockage along the south side of the macro row")

    under = [row.getName() for row in block.getRows()
             for _, _, box in placed if overlaps(row.getBBox(), box)]
    report.item("rows under macros", not under, f"{len(under)} rows cross a macro" if under else "none")


def check_pins(report, block):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        layer = box.getTechLayer()
        if box.yMax() == die.yMax():
            edge = "north"
        elif box.yMin() == die.yMin():
            edge = "south"
        elif box.xMin() == die.xMin():
            edge = "west"
        elif box.xMax() == die.xMax():
            edge = "east"
        else:
            edge = "inside"
        horizontal = layer.getDirection() == "HORIZONTAL"
        fits_layer = horizontal if edge in ("east", "west") else not horizontal
        if edge != expected_edge(name) or not fits_layer:
            wrong.append(f"{name} on {edge} ({layer.getName()})")
    report.item("pins placed", not unplaced, ", ".join(unplaced[:5]) or "every port has a pin")
    report.item("pin sides", not wrong, ", ".join(wrong[:5]) + (" ..." if len(wrong) > 5 else "")
                or "lanes east, every other port west")


def full_width_bands(block, layer):
    die = block.getDieArea()
    bands = sorted((obstruction.getBBox() for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer() == layer), key=lambda box: box.yMin())
    return [box for box in bands if box.xMin() <= die.xMin() and box.xMax() >= die.xMax()]


def check_bands(report, block):
    tech = block.getTech()
    layer = tech.findLayer(BAND_LAYER)
    die = block.getDieArea()
    full_width = full_width_bands(block, layer)
    tracks = block.findTrackGrid(layer).getGridY()
    reserved = sum(1 for track in tracks if any(box.yMin() <= track <= box.yMax() for box in full_width))
    covered = sum(box.yMax() - box.yMin() for box in full_width)
    period = die.dy() / BAND_COUNT
    pitch = layer.getPitch()
    centred = all(abs((box.yMin() + box.yMax()) / 2 - (k + 0.5) * period) <= 2 * pitch
                  for k, box in enumerate(full_width))
    present = (len(full_width) == BAND_COUNT and centred
               and 3 * reserved >= len(tracks) and 3 * covered >= die.dy())
    report.item("M6 bands present", present,
                f"{len(full_width)} full-width bands, {reserved} of {len(tracks)} tracks, "
                f"{100.0 * covered / die.dy():.1f}% of the height, {'evenly' if centred else 'unevenly'} spaced")

    # Signal wires are judged only by the routing blockage itself: the check
    # reads placed databases, so a routed one is refused.
    intruders = []
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    if routed:
        intruders.append(f"{routed} routed nets, which this check does not read")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() == layer and any(overlaps(box, band) for band in full_width):
                    intruders.append(f"{net.getName()} strap")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer and any(overlaps(box, band) for band in full_width):
                    intruders.append(f"pin {bterm.getName()}")
    report.item("M6 bands free", not intruders, ", ".join(sorted(set(intruders))[:5]) or "no slice metal in them")


def separation(a, b):
    return max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), b.yMin() - a.yMax(), a.yMin() - b.yMax())


# A pin nearer a band than one free M6 track puts the top's access vias and
# stubs inside the band, where the top's own obstruction stands.
def check_pin_clearance(report, block):
    layer = block.getTech().findLayer(BAND_LAYER)
    bands = full_width_bands(block, layer)
    required = layer.getPitch() + layer.getSpacing()
    if len(bands) != BAND_COUNT or layer.getPitch() <= 0 or layer.getSpacing() <= 0:
        report.item("pin clearance", False,
                    f"{len(bands)} full-width {BAND_LAYER} bands, pitch {layer.getPitch()}, "
                    f"spacing {layer.getSpacing()}, so nothing to measure against")
        return

    closest = None
    close = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                gap, index = min((separation(box, band), index) for index, band in enumerate(bands))
                entry = (gap, bterm.getName(), box.getTechLayer().getName(), index,
                         "above" if box.yMin() >= bands[index].yMax() else "below")
                if closest is None or entry < closest:
                    closest = entry
                if gap < required:
                    close.append(entry)
    if closest is None:
        report.item("pin clearance", False, "no signal pins to measure")
        return

    limit = microns(block, required)
    if not close:
        gap, name, layer_name, index, side = closest
        report.item("pin clearance", True,
                    f"every signal pin {limit:.3f} um or more from a band, "
                    f"closest {name} ({layer_name}) {microns(block, gap):.3f} um {side} band {index}")
        return

    layers = sorted({entry[2] for entry in close})
    counts = ", ".join(f"{sum(1 for entry in close if entry[2] == name)} on {name}" for name in layers)
    report.item("pin clearance", False,
                f"{len(close)} signal pins ({counts}) closer than {limit:.3f} um to a band: "
                + ", ".join(name for _, name, _, _, _ in sorted(close)[:5]) + (" ..." if len(close) > 5 else ""))
    for gap, name, layer_name, index, side in sorted(close, key=lambda entry: (entry[3], entry[1])):
        if gap < 0:
            where = f"inside band {index}"
        elif gap == 0:
            where = f"on the edge of band {index}"
        else:
            where = f"{microns(block, gap):.3f} um {side} band {index}"
        print(f"      {name:<22} {layer_name:<4} {where}")


def check_routing_layers(report, block, limits_path):
    tech = block.getTech()
    top = tech.findRoutingLayer(block.getMaxRoutingLayer()) if block.getMaxRoutingLayer() > 0 else None
    bottom = tech.findRoutingLayer(block.getMinRoutingLayer()) if block.getMinRoutingLayer() > 0 else None
    with open(limits_path) as limits:
        match = re.search(r'^\[routing\][^\[]*?^top_layer\s*=\s*"(\w+)"', limits.read(), re.M | re.S)
    if match is None or top is None or bottom is None:
        report.item("routing layers", False, f"no top layer in {limits_path} or no layers set in the flow")
        return
    report.item("routing layers", top.getName() == match.group(1) and bottom.getName() == "M2",
                f"flow routes {bottom.getName()} to {top.getName()}, limit {match.group(1)}")


def check_scan(report, block):
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    scan = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    report.item("scan flops", not plain and scan > 0,
                f"{scan} scan flops, {len(plain)} plain" + (f": {', '.join(plain[:5])}" if plain else ""))


def follow_chain(block, port_name):
    """Flops from a scan input port to its scan output, through buffers."""
    bterm = block.findBTerm(port_name)
    net = bterm.getNet() if bterm is not None else None
    flops = []
    seen = set()
    while net is not None:
        if any(term.getName().startswith("scan_out") for term in net.getBTerms()):
            return flops, [term.getName() for term in net.getBTerms()]
        targets = [iterm for iterm in net.getITerms()
                   if iterm.isInputSignal() and (iterm.getMTerm().getName() == "SI"
                                                 or iterm.getInst().getMaster().getName().startswith("BUF"))]
        scan_inputs = [iterm for iterm in targets if iterm.getMTerm().getName() == "SI"]
        buffers = [iterm for iterm in targets if iterm.getMTerm().getName() != "SI"]
        if len(scan_inputs) == 1:
            inst = scan_inputs[0].getInst()
            if inst.getName() in seen:
                return flops, ["a loop"]
            seen.add(inst.getName())
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
        elif len(scan_inputs) == 0 and len(buffers) == 1:
            net = buffers[0].getInst().findITerm("Y").getNet()
        else:
            return flops, [f"{len(scan_inputs)} scan inputs on net {net.getName()}"]
    return flops, ["an open net"]


def check_chains(report, block, chain_count):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    covered = set()
    faults = []
    lengths = []
    for index in range(chain_count):
        flops, end = follow_chain(block, f"scan_in[{index}]")
        names = [inst.getName() for inst in flops]
        if end != [f"scan_out[{index}]"]:
            faults.append(f"chain {index} ends at {', '.join(end) or 'nothing'}")
        if covered.intersection(names):
            faults.append(f"chain {index} shares flops")
        covered.update(names)
        lengths.append(len(names))
        if flops and "_sync/stage[0]" in flops[-1].getName().replace("\\", ""):
            faults.append(f"chain {index} ends on a synchronizer's first stage")
    missing = len(scan_flops - covered)
    if missing:
        faults.append(f"{missing} scan flops on no chain")
    spread = max(lengths) - min(lengths) if lengths else 0
    if spread > 1:
        faults.append(f"chain lengths differ by {spread}")
    report.item("scan chains", not faults,
                "; ".join(faults[:4]) or f"{chain_count} chains of {', '.join(map(str, lengths))} flops, every scan flop on one")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--limits", default="signoff/scu_slice.limits.toml")
    args = parser.parse_args()

    report = Report(22)
    _, floorplan = load_block(args.floorplan, "check_floorplan")
    _, placed_block = load_block(args.placed, "check_floorplan")

    check_utilization(report, floorplan)
    placed = check_macros(report, placed_block)
    check_keepouts(report, placed_block, placed)
    check_pins(report, placed_block)
    check_bands(report, placed_block)
    check_pin_clearance(report, placed_block)
    check_routing_layers(report, placed_block, args.limits)
    check_scan(report, placed_block)
    check_chains(report, placed_block, SLICE_CHAINS)

    print(f"check_floorplan: {report.failures} of {report.items} items failed")
    sys.exit(1 if report.failures else 0)


main()
