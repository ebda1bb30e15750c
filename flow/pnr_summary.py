#!/usr/bin/env python3
"""Place-and-route summary"""
import json
import os
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO", "IOLOGIC"]


def seed_result(folder):
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "pnr.log")
    if not os.path.exists(report_path) or not os.path.exists(log_path):
        return None
    report = json.load(open(report_path))
    log = open(log_path).read()
    clocks = {name: (value["achieved"], value["constraint"]) for name, value in report["fmax"].items()}
    utilization = {name: (value["used"], value["available"]) for name, value in report["utilization"].items()}
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]

    # nextpnr prints a hold line only when a path inside one clock net fails
    hold = [line for line in log.splitlines() if re.search(r"Hold/min time violation", line)]
    return clocks, utilization, errors, hold


def hold_result(folder):
    path = os.path.join(folder, "hold.json")
    if not os.path.exists(path):
        return None
    return json.load(open(path))


def main(out, seeds):
    met_seeds = []
    timing_seeds = []
    lines = ["| Seed | Clock | Achieved (MHz) | Constraint (MHz) | Met |", "|---|---|---|---|---|"]
    hold_lines = ["| Seed | Clock | Endpoints | Worst hold slack (ns) | After skew (ns) | Corner | Met |",
                  "|---|---|---|---|---|---|---|"]
    pin_lines = ["| Seed | Pin budget | Worst margin (ns) | Pin | Check | Met |", "|---|---|---|---|---|---|"]
    crossing_lines = ["| Seed | Inputs from another clock | Longest path (ns) | Launch | Capture | Met |",
                      "|---|---|---|---|---|---|"]
    usage = None
    inventory = None
    problems = []
    for seed in seeds:
        result = seed_result(os.path.join(out, f"seed{seed}"))
        if result is None:
            problems.append(f"seed {seed}: no report or log, the run did not finish")
            continue
        clocks, utilization, errors, hold = result
        if not clocks:
            problems.append(f"seed {seed}: the report has no clock")
            continue
        usage = usage or utilization
        all_met = not hold and not [e for e in errors if "Max frequency" not in e]
        for name, (achieved, constraint) in sorted(clocks.items()):
            met = achieved >= constraint
            all_met = all_met and met
            lines.append(f"| {seed} | {name} | {achieved:.2f} | {constraint:.2f} | {'yes' if met else 'NO'} |")
        for line in errors + hold:
            problems.append(f"seed {seed}: {line}")

        # hold from the routed delays, every clock and pin budget
        checked = hold_result(os.path.join(out, f"seed{seed}"))
        if checked is None:
            problems.append(f"seed {seed}: no hold check result")
            all_met = False
        else:
            for error in checked["errors"]:
                problems.append(f"seed {seed}: hold check: {error}")
                all_met = False
            for entry in checked["clocks"]:
                worst = entry["worst"]
                if worst is None:
                    continue
                met = worst["after_skew"] >= 0
                all_met = all_met and met
                hold_lines.append(f"| {seed} | {entry['clock']} | {entry['endpoints']} | {worst['slack']:.3f} | "
                                  f"{worst['after_skew']:.3f} | {worst['corner']} | {'yes' if met else 'NO'} |")
            if "unsynchronized" in checked:
                outside = checked["unsynchronized"]
                all_met = all_met and not outside
                for entry in outside:
                    problems.append(f"seed {seed}: unsynchronized crossing at {entry['endpoint']} "
                                    f"({entry['source']}, {entry['launch']} to {entry['capture']})")
                if seed == seeds[0]:
                    inventory = checked["crossings"]
            crossing = checked.get("crossing") or {}
            longest = crossing.get("worst")
            if longest:
                met = longest["delay"] < crossing["limit"]
                all_met = all_met and met
                crossing_lines.append(f"| {seed} | {crossing['inputs']} | {longest['delay']:.3f} | "
                                      f"{longest['launch']} | {longest['capture']} | {'yes' if met else 'NO'} |")
            if all_met:
                timing_seeds.append(seed)
            if not checked["pins"]:
                problems.append(f"seed {seed}: no pin budget was checked")
                all_met = False
            for budget in checked["pins"]:
                if "error" in budget:
                    problems.append(f"seed {seed}: pin budget {budget['name']}: {budget['error']}")
                    all_met = False
                    continue
                met = budget["margin"] >= 0
                all_met = all_met and met
                pin_lines.append(f"| {seed} | {budget['name']} | {budget['margin']:.3f} | {budget['pin']} | "
                                 f"{budget['check']} | {'yes' if met else 'NO'} |")
        if all_met:
            met_seeds.append(seed)

    # utilization of the first seed that finished
    print("\n".join(lines))
    print()
    print("\n".join(hold_lines))
    print()
    print("\n".join(crossing_lines))
    print()
    if inventory is not None:
        print(f"Crossings of seed {seeds[0]} by crossing cell and clock pair\n")
        print("| Cell | Inner cell | Launch | Capture | Inputs | Longest path (ns) |\n|---|---|---|---|---|---|")
        for entry in inventory:
            inner = entry.get("leaf", entry["cell"])
            print(f"| {entry['cell']} | {inner if inner != entry['cell'] else '-'} | {entry['launch']} | "
                  f"{entry['capture']} | {entry['inputs']} | {entry['delay']:.3f} |")
        print()
    print("\n".join(pin_lines))
    if usage:
        print("\n| Resource | Used | Available |\n|---|---|---|")
        for name in RESOURCES:
            used, available = usage.get(name, (0, 0))
            print(f"| {name} | {used} | {available} |")
    for problem in problems:
        print(f"pnr: {problem}")

    # the committed seed and one other must meet every clock
    committed = seeds[0]
    verdict = committed in met_seeds and len(met_seeds) >= 2
    print(f"pnr: seeds meeting every clock, hold and crossing: {timing_seeds or 'none'}")
    print(f"pnr: seeds meeting every clock, hold, crossing and pin budget: {met_seeds or 'none'}; "
          f"sign-off {'met' if verdict else 'NOT met'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
