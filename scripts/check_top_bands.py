# ============================================================================
# check_top_bands.py  top metal in the M6 corridors at the band heights
# ============================================================================
#
# Run inside OpenROAD:
#   openroad -no_init -exit -python scripts/check_top_bands.py --top build/scu/final.odb

import argparse
import sys

import odb

from check_common import Report, load_block, microns

SLICE_MASTER = "scu_slice"
SLICE_COUNT = 4
BAND_LAYER = "M6"
BAND_COUNT = 4
BAND_CUTS = ("V5", "V6")
RECT_OPCODE = 14


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_text(block, box):
    return " ".join(f"{microns(block, value):.3f}" for value in box)


# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# The bands are the open rows between the abstract's full-width M6
# obstructions, in the master's own coordinates.
def master_bands(master, layer):
    covers = sorted((box.yMin(), box.yMax()) for box in master.getObstructions()
                    if box.getTechLayer() == layer and box.xMin() <= 0 and box.xMax() >= master.getWidth())
    bands = []
    reach = None
    for low, high in covers:
        if reach is not None and low > reach:
            bands.append((reach, low))
        reach = high if reach is None else max(reach, high)
    return bands


def find_slices(report, block):
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER),
                    key=lambda inst: inst.getName())
    turned = [inst.getName() for inst in slices if str(inst.getOrient()) != "R0"]
    if len(slices) != SLICE_COUNT or turned:
        report.item("top_bands.slices", False,
                    f"{len(slices)} {SLICE_MASTER} instances, expected {SLICE_COUNT}"
                    + (f", not R0: {', '.join(turned)}" if turned else ""))
        return []
    report.item("top_bands.slices", True, ", ".join(inst.getName() for inst in slices))
    return slices


def find_bands(report, block, slices):
    layer = block.getTech().findLayer(BAND_LAYER)
    if not slices:
        report.item("top_bands.bands", False, "no slices to take the bands from")
        return []
    rows = master_bands(slices[0].getMaster(), layer)
    if len(rows) != BAND_COUNT:
        report.item("top_bands.bands", False,
                    f"the {SLICE_MASTER} abstract leaves {len(rows)} gaps in its {BAND_LAYER} obstructions, "
                    f"expected {BAND_COUNT}")
        return []

    # Each band is judged over the whole width of the die, the corridor
    # through which the tile reaches it from either edge.
    top_covers = {(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in (obstruction.getBBox() for obstruction in block.getObstructions())
                  if box.getTechLayer() == layer}
    die = block.getDieArea()
    bands = []
    uncovered = []
    for inst in slices:
        origin_y = inst.getLocation()[1]
        for index, (low, high) in enumerate(rows):
            box = (die.xMin(), origin_y + low, die.xMax(), origin_y + high)
            bands.append((inst.getName(), index, box))
            if box not in top_covers:
                uncovered.append(f"{inst.getName()} band {index}")
    heights = sorted({microns(block, high - low) for low, high in rows})
    report.item("top_bands.bands", not uncovered,
                f"{len(bands)} corridors of {', '.join(f'{height:.3f}' for height in heights)} um across "
                f"the die at the bands of {len(slices)} slices, "
                + (f"without a top {BAND_LAYER} obstruction: {', '.join(uncovered[:4])}" if uncovered
                   else f"each under a top {BAND_LAYER} obstruction"))
    return bands


# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

def via_boxes(via, x, y, layer_names):
    return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes() if box.getTechLayer().getName() in layer_names]


# Segments and vias come from the path iterator.  It skips the RECT patches
# of the router, so these are read from the wire's raw data, as offsets from
# the last point decoded.
def band_shapes(wire):
    layer_names = (BAND_LAYER,) + BAND_CUTS
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                frame = via.getBBox()
                x, y = shape.xMin() - frame.xMin(), shape.yMin() - frame.yMin()
                for layer_name, box in via_boxes(via, x, y, layer_names):
                    shapes.append((f"{via.getName()} via", layer_name, box))
            elif shape.getTechLayer().getName() == BAND_LAYER:
                shapes.append(("wire", BAND_LAYER, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT and decoder.getLayer().getName() == BAND_LAYER:
            index = decoder.getJunctionId()
            if point is None or wire.getOpcode(index) & 0x1f != RECT_OPCODE:
                raise SystemExit(f"check_top_bands: cannot place a {BAND_LAYER} patch of net "
                                 f"{wire.getNet().getName()}")
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            shapes.append(("patch", BAND_LAYER, (point[0] + min(x1, x2), point[1] + min(y1, y2),
                                                 point[0] + max(x1, x2), point[1] + max(y1, y2))))
    return shapes


def special_shapes(net):
    layer_names = (BAND_LAYER,) + BAND_CUTS
    shapes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                if sbox.getTechLayer().getName() == BAND_LAYER:
                    shapes.append(("strap", BAND_LAYER, (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
                continue
            via = sbox.getTechVia() or sbox.getBlockVia()
            x, y = sbox.getViaXY()
            for layer_name, box in via_boxes(via, x, y, layer_names):
                shapes.append((f"{via.getName()} via", layer_name, box))
    return shapes


def check_metal(report, block, bands):
    signal_nets = [net for net in block.getNets()
                   if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None]
    supply_nets = [net for net in block.getNets()
                   if net.getSigType() in ("POWER", "GROUND") and net.getSWires()]
    report.item("top_bands.routed", bool(signal_nets) and bool(supply_nets),
                f"{len(signal_nets)} signal nets with routed wires, {len(supply_nets)} supply nets with straps")
    if not bands or not signal_nets or not supply_nets:
        report.item("top_bands.metal", False, "no bands, no routed nets or no straps, so nothing was judged")
        return

    found = []
    judged = 0
    for net in block.getNets():
        shapes = special_shapes(net)
        if net.getWire() is not None:
            shapes += band_shapes(net.getWire())
        for kind, layer_name, box in shapes:
            judged += 1
            for slice_name, index, band in bands:
                if overlaps(box, band):
                    found.append((net.getName().replace("\\", ""), kind, layer_name, box, slice_name, index))
    names = sorted({entry[0] for entry in found})
    report.item("top_bands.metal", not found,
                f"{len(found)} shapes of {len(names)} nets in a corridor: {', '.join(names[:6])}"
                + (" ..." if len(names) > 6 else "") if found
                else f"none of {judged} {BAND_LAYER}, {' and '.join(BAND_CUTS)} shapes lies in a corridor")
    for name, kind, layer_name, box, slice_name, index in sorted(found):
        print(f"      {name:<24} {layer_name:<3} {kind:<12} {box_text(block, box)}  at band {index} of {slice_name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    report = Report(20)
    _, block = load_block(args.top, "check_top_bands")
    slices = find_slices(report, block)
    bands = find_bands(report, block, slices)
    check_metal(report, block, bands)

    print(f"check_top_bands: {report.failures} of {report.items} items failed")
    sys.exit(1 if report.failures else 0)


main()
