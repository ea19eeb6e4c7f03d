# ============================================================================
# check_targets.py  block targets that sign-off does not measure
# ============================================================================
#
# Run inside OpenROAD:
#   openroad -no_init -exit -python scripts/check_targets.py \
#     --slice build/scu_slice/final.odb --top build/scu/final.odb

import argparse
import glob
import os
import re
import sys

import odb

from check_common import Report, load_block, microns

# Oregano-SCU design specification, sections 8.1 and 10
SLVT_LIMIT_PCT = 25.0
SLVT_TAG = "_SL"
ASPECT_RANGE = (1.25, 1.35)
CHANNEL_LIMIT_UM = 12.0
EAST_BAND_UM = 6.0
SLICE_MASTER = "scu_slice"
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
REPEATER_PREFIXES = ("BUF", "INV", "HB")

# First match wins. The chains of slices 2 and 3 leave on the west edge.
PIN_EDGES = (
    (("fill_*", "desc_*", "clk_core", "rst_core_n"), "west"),
    ((r"scan_in\[[4-7]\]", r"scan_out\[[4-7]\]"), "west"),
    (("lane_*",), "east"),
    (("reg_*", "clk_reg", "rst_reg_n", "scan_*", "test_mode"), "north"),
)


def is_standard_cell(master):
    return (not master.isBlock() and master.getType() not in PHYSICAL_TYPES
            and not master.getName().startswith(PHYSICAL_PREFIXES))


def vt_counts(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if is_standard_cell(inst.getMaster())]
    return sum(1 for name in cells if SLVT_TAG in name), len(cells)


def share(slvt, total):
    return 100.0 * slvt / total if total else float("nan")


def find_slices(report, block):
    found = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER}
    if sorted(found) != sorted(SLICES):
        report.item("targets.column", False, f"{SLICE_MASTER} instances are {sorted(found)}, expected {list(SLICES)}")
        return None
    return [found[name] for name in SLICES]


def port_edge(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for patterns, edge in PIN_EDGES:
        for pattern in patterns:
            if "\\[" in pattern:
                if re.fullmatch(pattern, port):
                    return edge
            elif re.fullmatch(pattern.replace("*", ".*"), base):
                return edge
    return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_slvt(report, slice_block, top_block):
    slice_slvt, slice_total = vt_counts(slice_block)
    report.item("targets.slvt.scu_slice", slice_total > 0 and share(slice_slvt, slice_total) <= SLVT_LIMIT_PCT,
                f"{share(slice_slvt, slice_total):.2f}% SLVT ({slice_slvt} of {slice_total} cells), "
                f"limit {SLVT_LIMIT_PCT:.0f}%")

    # The four slices count into the block's share, so the slice database must
    # be the one whose abstract the top placed.
    master = top_block.getDataBase().findMaster(SLICE_MASTER)
    die = slice_block.getDieArea()
    if master is None or (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        size = "none" if master is None else f"{microns(top_block, master.getWidth()):.3f} x " \
                                             f"{microns(top_block, master.getHeight()):.3f} um"
        report.item("targets.slvt.scu", False, f"the top's {SLICE_MASTER} master ({size}) does not match the "
                    f"slice database ({microns(slice_block, die.dx()):.3f} x {microns(slice_block, die.dy()):.3f} um)")
        return
    copies = sum(1 for inst in top_block.getInsts() if inst.getMaster().getName() == SLICE_MASTER)
    top_slvt, top_total = vt_counts(top_block)
    block_slvt = top_slvt + copies * slice_slvt
    block_total = top_total + copies * slice_total
    report.item("targets.slvt.scu", block_total > 0 and share(block_slvt, block_total) <= SLVT_LIMIT_PCT,
                f"{share(block_slvt, block_total):.2f}% SLVT ({block_slvt} of {block_total} cells, "
                f"{copies} slices and the top's own {share(top_slvt, top_total):.2f}%), limit {SLVT_LIMIT_PCT:.0f}%")


def check_aspect(report, block):
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    low, high = ASPECT_RANGE
    report.item("targets.aspect", low <= aspect <= high,
                f"{microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, height over width "
                f"{aspect:.3f}, expected {low:.2f} to {high:.2f}")


def check_column(report, block, slices):
    die = block.getDieArea()
    boxes = [inst.getBBox() for inst in slices]
    faults = []
    if len({box.xMin() for box in boxes}) != 1 or len({box.xMax() for box in boxes}) != 1:
        faults.append("west edges at " + ", ".join(f"{microns(block, box.xMin()):.3f}" for box in boxes) + " um")
    order = [inst.getName() for inst in sorted(slices, key=lambda inst: -inst.getBBox().yMin())]
    if order != list(SLICES):
        faults.append("north to south " + " ".join(order))
    gaps = [microns(block, die.xMax() - box.xMax()) for box in boxes]
    if max(gaps) > EAST_BAND_UM:
        faults.append("east band " + ", ".join(f"{gap:.3f}" for gap in gaps) + f" um, limit {EAST_BAND_UM:.1f}")
    report.item("targets.column", not faults, "; ".join(faults)
                or f"one column, u_slice0 northmost, {max(gaps):.3f} um from the east edge")


def check_channels(report, block, slices):
    channels = []
    for upper, lower in zip(slices, slices[1:]):
        top_box, bottom_box = upper.getBBox(), lower.getBBox()
        channels.append((f"{upper.getName()[-1]}-{lower.getName()[-1]}",
                         odb.Rect(max(top_box.xMin(), bottom_box.xMin()), bottom_box.yMax(),
                                  min(top_box.xMax(), bottom_box.xMax()), top_box.yMin())))
    widths = [(name, microns(block, box.yMax() - box.yMin())) for name, box in channels]
    report.item("targets.channels.width", all(0 < width <= CHANNEL_LIMIT_UM for _, width in widths),
                ", ".join(f"{name} {width:.3f}" for name, width in widths) + f" um, limit {CHANNEL_LIMIT_UM:.0f}")

    # The channels carry rows for the repeaters of the nets that cross the
    # column, and for nothing else.
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if (master.isBlock() or master.getType() in PHYSICAL_TYPES
                or master.getName().startswith(PHYSICAL_PREFIXES + REPEATER_PREFIXES)):
            continue
        box = inst.getBBox()
        for name, channel in channels:
            if (box.xMin() < channel.xMax() and channel.xMin() < box.xMax()
                    and box.yMin() < channel.yMax() and channel.yMin() < box.yMax()):
                intruders.append(f"{inst.getName()} in {name}")
    report.item("targets.channels.plain", not intruders,
                ", ".join(intruders[:5]) + (f" and {len(intruders) - 5} more" if len(intruders) > 5 else "")
                or "no logic in the channels, repeaters only")


def check_pins(report, block):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    placed = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = port_edge(name)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        placed += 1
        for box in boxes:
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
            horizontal = box.getTechLayer().getDirection() == "HORIZONTAL"
            fits_layer = horizontal if edge in ("east", "west") else not horizontal
            if edge != expected or not fits_layer:
                wrong.append(f"{name} on {edge} ({box.getTechLayer().getName()}), expected {expected}")
                break
    faults = [f"no pin: {', '.join(unplaced[:5])}"] if unplaced else []
    if wrong:
        faults.append(", ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))
    report.item("targets.pins", not faults, "; ".join(faults)
                or f"{placed} ports: fill, descriptor, clk_core and the scan ports of slices 2 and 3 west, lanes east, register and other test ports north")


def sdc_commands(path):
    command, start = "", 0
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            if not command:
                start = number
            command += line.rstrip("\n")
            if command.endswith("\\"):
                command = command[:-1] + " "
                continue
            if not command.lstrip().startswith("#"):
                for part in command.split(";"):
                    words = part.split()
                    if words and not words[0].startswith("#"):
                        yield start, words
            command = ""


def check_clock_slew(report, constraints):
    files = sorted(glob.glob(os.path.join(constraints, "*.sdc")))
    if not files:
        report.item("targets.clock_slew", False, f"no SDC found in {constraints}")
        return
    limits = [f"{os.path.basename(path)} line {number}" for path in files
              for number, words in sdc_commands(path)
              if words[0] == "set_max_transition" and "-clock_path" in words]

    # The measurement at every clock-tree pin is not implemented, so any such
    # limit fails here until it is.
    report.item("targets.clock_slew", not limits,
                f"clock-path slew limited at {', '.join(limits)}, and its measurement on the final layout "
                f"is not implemented" if limits else
                f"none of {len(files)} SDC files in {constraints} sets set_max_transition -clock_path")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--constraints", default="constraints")
    args = parser.parse_args()

    report = Report(24)
    _, slice_block = load_block(args.slice, "check_targets")
    _, top_block = load_block(args.top, "check_targets")

    check_slvt(report, slice_block, top_block)
    check_aspect(report, top_block)
    slices = find_slices(report, top_block)
    if slices is not None:
        check_column(report, top_block, slices)
        check_channels(report, top_block, slices)
    else:
        report.item("targets.channels.width", False, "no slice column to measure")
        report.item("targets.channels.plain", False, "no slice column to measure")
    check_pins(report, top_block)
    check_clock_slew(report, args.constraints)

    print(f"check_targets: {report.failures} of {report.items} items failed")
    sys.exit(1 if report.failures else 0)


main()
