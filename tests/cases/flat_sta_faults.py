# ============================================================================
# flat_sta_faults.py  flat timing inputs with one planted fault
# ============================================================================
#
# Each case writes the two netlists, the two SPEFs and constraints/ into its
# own folder, linking whatever it leaves unchanged, and scripts/flat_sta.tcl
# must reject it in mode func at the corner and under the item named here.
#   missing_spef           slow  inputs         the slice SPEF left out
#   slice_not_linked       slow  link           the slice module renamed in its netlist
#   unannotated_net        slow  annotation     one loaded net taken out of the slice SPEF
#   short_period           fast  setup          clk_core period cut to 400 ps
#   hold_uncertainty       slow  hold           hold uncertainty raised to 400 ps
#   reference_over_slices  slow  reference      port reference taken over the slices' registers too
#   open_lane_outputs      slow  unconstrained  output delays of the lane ports removed
#   unbounded_reset        fast  unconstrained  reset bypass on, rst_core_n's set_max_delay removed

import argparse
import os
import re
import shutil

CASES = ("missing_spef", "slice_not_linked", "unannotated_net", "short_period",
         "hold_uncertainty", "reference_over_slices", "open_lane_outputs", "unbounded_reset")


def edit(path, pattern, replacement, count):
    with open(path) as source:
        text = source.read()
    text, found = re.subn(pattern, replacement, text, flags=re.M)
    if found != count:
        raise SystemExit(f"{path}: expected {count} matches of {pattern!r}, found {found}")
    os.remove(path)
    with open(path, "w") as target:
        target.write(text)


# Drops the first net section that has an instance load.
def drop_loaded_net(source, target):
    with open(source) as spef:
        text = spef.read()
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, flags=re.M | re.S):
        section = match.group(0)
        if re.search(r"^\*I \S+ I\b", section, flags=re.M):
            with open(target, "w") as spef:
                spef.write(text[:match.start()] + text[match.end():])
            return match.group(1)
    raise SystemExit(f"{source}: no net section with an instance load")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    inputs = {"scu.v": args.top_netlist, "scu_slice.v": args.slice_netlist,
              "scu.spef": args.top_spef, "scu_slice.spef": args.slice_spef,
              "constraints": args.constraints}
    for name, source in inputs.items():
        if not os.path.exists(source):
            raise SystemExit(f"{source} does not exist")
        if not (args.case == "missing_spef" and name == "scu_slice.spef"):
            os.symlink(os.path.abspath(source), os.path.join(args.out, name))

    constraints = os.path.join(args.out, "constraints")
    func_sdc = os.path.join(constraints, "scu_func.sdc")
    if args.case in ("short_period", "hold_uncertainty", "reference_over_slices", "open_lane_outputs",
                     "unbounded_reset"):
        os.remove(constraints)
        shutil.copytree(args.constraints, constraints)

    if args.case == "slice_not_linked":
        netlist = os.path.join(args.out, "scu_slice.v")
        os.remove(netlist)
        shutil.copyfile(args.slice_netlist, netlist)
        edit(netlist, r"^module scu_slice\b", "module scu_slice_unused", 1)
    elif args.case == "unannotated_net":
        spef = os.path.join(args.out, "scu_slice.spef")
        os.remove(spef)
        print(f"flat_sta_faults: {drop_loaded_net(args.slice_spef, spef)} removed from the slice SPEF")
    elif args.case == "short_period":
        edit(func_sdc, r"^set core_period\s+937\.5$", "set core_period 400.0", 1)
    elif args.case == "hold_uncertainty":
        edit(func_sdc, r"^set_clock_uncertainty -hold\s+10\.0", "set_clock_uncertainty -hold 400.0", 1)
    elif args.case == "reference_over_slices":
        # Deleting the flat session's narrower register query leaves the
        # helper with every register, the slices' included.
        edit(func_sdc, r"^(source /opt/signoff/sdc\.tcl)$", r"namespace delete ::clock_arrival::sta\n\1", 1)
    elif args.case == "open_lane_outputs":
        edit(func_sdc, r"^set_output_delay .*\$lane_outputs$", "", 2)
    elif args.case == "unbounded_reset":
        # With the synchronizer bypass on, as in mode shift, the raw resets
        # are the only arrival at core_live, reset_seen and the slices' reset
        # registers.  rst_reg_n keeps its bound, so reset_seen stays timed,
        # and rst_core_n loses its own, which leaves the others untimed.
        edit(func_sdc, r"^set_case_analysis 0 \[get_ports test_mode\]$", "set_case_analysis 1 [get_ports test_mode]", 1)
        edit(func_sdc, r"^set_max_delay \$core_period -ignore_clock_latency -from \[get_ports rst_core_n\]$", "", 1)
    print(f"flat_sta_faults: {args.case} written to {args.out}")


main()
