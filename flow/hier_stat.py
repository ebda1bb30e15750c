#!/usr/bin/env python3
# Cell counts per instance of a hierarchical netlist
"""Rolls up the ECP5 cells of a yosys JSON netlist that kept its hierarchy.

Each row counts an instance with everything below it. A LUT count is LUT4
plus two per CCU2C, as in flow/ooc.sh. Distributed RAMs are listed on their
own, and the RAM column counts the six LUTs that each TRELLIS_DPR16X4 takes
(four for the memory, two for its write port), as nextpnr reports them.
"""
import argparse
import json
import sys

KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="yosys JSON written after synth_ecp5 -noflatten")
    parser.add_argument("--top", required=True, help="instance tree root, a module name of the netlist")
    parser.add_argument("--depth", type=int, default=2, help="levels of instances to list")
    args = parser.parse_args()

    # read the netlist
    try:
        modules = json.load(open(args.netlist))["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"hier_stat: cannot read {args.netlist}: {error}")
    if args.top not in modules:
        sys.exit(f"hier_stat: no module {args.top} in {args.netlist}")

    # count each module with its submodules
    totals = {}

    def total(name):
        if name not in totals:
            counts = dict.fromkeys(KINDS, 0)
            for cell in modules[name]["cells"].values():
                kind = cell["type"]
                if kind in counts:
                    counts[kind] += 1
                elif kind in modules:
                    for key, value in total(kind).items():
                        counts[key] += value
            totals[name] = counts
        return totals[name]

    # list the instances
    print(f"{'instance':44s} {'module':20s} {'LUT':>6s} {'LUT4':>6s} {'CCU2C':>6s} "
          f"{'DPR':>4s} {'RAM':>5s} {'FF':>6s} {'EBR':>4s} {'MULT':>4s}")

    def walk(module, label, depth):
        counts = total(module)
        luts = counts["LUT4"] + 2 * counts["CCU2C"]
        if luts or counts["TRELLIS_FF"] or counts["DP16KD"] or counts["TRELLIS_DPR16X4"]:
            print(f"{'  ' * depth + label:44s} {module.split('$')[0]:20s} {luts:6d} "
                  f"{counts['LUT4']:6d} {counts['CCU2C']:6d} {counts['TRELLIS_DPR16X4']:4d} "
                  f"{6 * counts['TRELLIS_DPR16X4']:5d} {counts['TRELLIS_FF']:6d} {counts['DP16KD']:4d} "
                  f"{counts['MULT18X18D']:4d}")
        if depth < args.depth:
            children = [(instance, cell["type"]) for instance, cell in modules[module]["cells"].items()
                        if cell["type"] in modules]
            for instance, kind in sorted(children):
                walk(kind, instance, depth + 1)

    walk(args.top, args.top.split("$")[-1], 0)


if __name__ == "__main__":
    main()
