# ============================================================================
# top_band_faults.py  top databases with one planted reserve band fault
# ============================================================================
#
# Each case writes scu.odb into its own folder, and scripts/check_top_bands.py
# must reject it under the item named here.
#   wire_in_band      top_bands.metal   M6 wire of net planted_wire_in_band across band 1 of u_slice1
#   via_in_band       top_bands.metal   VIA56 of net planted_via_in_band inside band 1 of u_slice1
#   band_unblocked    top_bands.bands   top M6 corridors at the bands of u_slice1 removed
#   strap_in_corridor top_bands.metal   M6 strap of supply net planted_strap_in_corridor
#                                       across the west strip at band 1 of u_slice1
#
#   openroad -no_init -exit -python tests/cases/top_band_faults.py \
#     --case NAME --top TOP.odb --out DIR

import argparse
import os
import shutil

import odb

CASES = ("wire_in_band", "via_in_band", "band_unblocked", "strap_in_corridor")
SLICE = "u_slice1"
BAND = 1


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise SystemExit(f"cannot read {path}")
    return db, db.getChip().getBlock()


def um(block, value):
    return round(value * block.getDbUnitsPerMicron())


def slice_covers(block, inst, layer):
    outline = inst.getBBox()
    die = block.getDieArea()
    covers = [obstruction for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer() == layer
              and obstruction.getBBox().xMin() == die.xMin() and obstruction.getBBox().xMax() == die.xMax()
              and outline.yMin() <= obstruction.getBBox().yMin() < outline.yMax()]
    return sorted(covers, key=lambda obstruction: obstruction.getBBox().yMin())


# A new net whose wire is one path on the layer, through the points, ending
# in the via if one is given.
def planted_net(block, name, layer, points, via=None):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    if via is not None:
        encoder.addTechVia(via)
    encoder.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    db, block = load(args.top)
    tech = db.getTech()
    m6 = tech.findLayer("M6")
    inst = block.findInst(SLICE)
    if inst is None:
        raise SystemExit(f"no instance {SLICE}")
    covers = slice_covers(block, inst, m6)
    if len(covers) != 4:
        raise SystemExit(f"{SLICE} has {len(covers)} top M6 obstructions, expected 4")
    band = covers[BAND].getBBox()
    middle = (band.yMin() + band.yMax()) // 2
    track = min(block.findTrackGrid(m6).getGridY(), key=lambda y: abs(y - middle))
    west = inst.getBBox().xMin()

    if args.case == "wire_in_band":
        planted_net(block, "planted_wire_in_band", m6,
                    [(west + um(block, 20.0), track), (west + um(block, 40.0), track)])

    elif args.case == "via_in_band":
        planted_net(block, "planted_via_in_band", tech.findLayer("M5"),
                    [(west + um(block, 60.0), track)], tech.findVia("VIA56"))

    elif args.case == "band_unblocked":
        for obstruction in covers:
            odb.dbObstruction.destroy(obstruction)

    elif args.case == "strap_in_corridor":
        net = odb.dbNet_create(block, "planted_strap_in_corridor")
        net.setSigType("POWER")
        net.setSpecial()
        half = m6.getWidth() // 2
        odb.dbSBox_create(odb.dbSWire_create(net, "ROUTED"), m6, um(block, 5.0), track - half,
                          um(block, 25.0), track + half, "STRIPE")

    odb.write_db(db, os.path.join(args.out, "scu.odb"))


main()
