#!/usr/bin/env python3
"""Crossing lists of the clock, board and microarchitecture chapters, and of the routed design"""
import argparse
import json
import re
import sys
from pathlib import Path

from pinplan import PlanError, rst_table

# names of the domains in the Clocks columns
DOMAIN_NAMES = {"clk_ref", "clk_core", "clk_sdram", "clk_vin", "clk_vout", "clk_tx", "clk_rx"}
DOMAIN_WORDS = {"core": "clk_core", "SDRAM": "clk_sdram", "pin": "pin", "pad": "pad", "PLL": "pll",
                "each": "each", "side": "side", "DELAYF": "delayf"}
# words of the Clocks columns that name no domain
FILLER = {"to", "and", "with", "the", "into", "domain", "cells", "crossing", "of", "its"}

# cells that the microarchitecture chapter describes in its text, not in its module table
TEXT_CELLS = {"rx_packet_fifo", "none"}

# clock labels of the routed design (flow/hold_check.py), by the domain they belong to
ROUTED_DOMAINS = {"clk_ref_25": "clk_ref", "clk_core": "clk_core", "clk_sdram": "clk_sdram",
                  "clk_vin": "clk_vin", "vout_osc": "clk_vout", "clk_tx": "clk_tx", "rgmii_rxc": "clk_rx",
                  "vin_monitor": "pad"}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, message):
        print(f"{'ok  ' if ok else 'FAIL'} {message}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def summary(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def cell_name(text):
    match = re.fullmatch(r"``(\w+)``|(none)", text.strip())
    if not match:
        raise PlanError(f"unparsed cell '{text}'")
    return match.group(1) or match.group(2)


def domains(text, where):
    # the domains named in a Clocks cell; every word must be known
    found = set()
    for token in re.findall(r"``[^`]+``|[\w-]+", text):
        if token.startswith("``"):
            name = token.strip("`")
            if name in DOMAIN_NAMES:
                found.add(name)
            elif name in DOMAIN_WORDS:
                found.add(DOMAIN_WORDS[name])
            else:
                raise PlanError(f"{where}: unparsed name {token} in the clocks '{text}'")
        elif token in DOMAIN_WORDS:
            found.add(DOMAIN_WORDS[token])
        elif token not in FILLER:
            raise PlanError(f"{where}: unparsed word '{token}' in the clocks '{text}'")
    return found


def names(text):
    return set(re.findall(r"``([^`]+)``", text))


def crossing_table(path, section):
    # cell -> (domains, names in the crossing column)
    header, rows = rst_table(path, section)
    if len(header) != 3 or header[0] != "Cell" or header[2] != "Clocks":
        raise PlanError(f"{path}: the table of '{section}' has the columns {header}")
    table = {}
    for cell, crossing, clocks in rows:
        name = cell_name(cell)
        known_domains, known_names = table.setdefault(name, (set(), set()))
        known_domains |= domains(clocks, f"{path}, {name}")
        known_names |= names(crossing)
    return table


def docs(args):
    checks = Checks()
    clocks = crossing_table(args.clocks, "Clock crossings")
    board = crossing_table(args.board, "Crossings")
    header, rows = rst_table(args.microarchitecture, "Clock crossing cells")
    modules = {cell_name(row[0]) for row in rows}
    print(f"crossings: {len(clocks)} cells in the clock chapter, {len(board)} in the board chapter, "
          f"{len(modules)} modules in the microarchitecture chapter")

    checks.result(set(clocks) == set(board),
                  f"the clock and board chapters list the same cells"
                  + ("" if set(clocks) == set(board) else
                     f": only clock {sorted(set(clocks) - set(board))}, only board {sorted(set(board) - set(clocks))}"))
    table_cells = set(clocks) - TEXT_CELLS
    checks.result(table_cells == modules,
                  "the microarchitecture chapter's modules are the clock chapter's cells"
                  + ("" if table_cells == modules else
                     f": only clock {sorted(table_cells - modules)}, only microarchitecture {sorted(modules - table_cells)}"))
    rtl_cells = {Path(path).stem for path in Path(args.rtl).glob("*.sv")}
    checks.result(rtl_cells <= modules,
                  f"every module of {args.rtl} is in the microarchitecture chapter"
                  + ("" if rtl_cells <= modules else f": missing {sorted(rtl_cells - modules)}"))

    for cell in sorted(set(clocks) & set(board)):
        clock_domains, clock_names = clocks[cell]
        board_domains, board_names = board[cell]
        checks.result(clock_domains == board_domains,
                      f"{cell}: the same clocks in both chapters ({', '.join(sorted(clock_domains))})"
                      + ("" if clock_domains == board_domains else
                         f", board {', '.join(sorted(board_domains))}"))
        checks.result(board_names <= clock_names,
                      f"{cell}: every name of the board chapter is in the clock chapter"
                      + ("" if board_names <= clock_names else f": missing {sorted(board_names - clock_names)}"))
    return checks.summary()


def routed(args):
    # the crossings of the routed design against the clock chapter
    checks = Checks()
    clocks = crossing_table(args.clocks, "Clock crossings")
    result = json.loads(Path(args.hold).read_text())
    if "crossings" not in result:
        raise PlanError(f"{args.hold} has no crossing inventory (run flow/hold_check.py with --netlist)")
    found = {}
    missing = {}
    for entry in result["crossings"]:
        launch, capture = entry["launch"], entry["capture"]
        for label in (launch, capture):
            if label not in ROUTED_DOMAINS:
                raise PlanError(f"{args.hold}: clock label {label} names no domain")
        launch, capture = ROUTED_DOMAINS[launch], ROUTED_DOMAINS[capture]
        if entry["cell"] == "none":
            # the DELAYF controls are timed against the receive clock of their I/O cell
            capture = "delayf"
        # A crossing inside a cell of another (a cdc_sync inside a mem_bridge) may be
        # listed under either. A clock that a row names by a wider word (each, side)
        # is covered by it.
        cell, leaf = entry["cell"], entry.get("leaf", entry["cell"])
        found.setdefault(cell, set()).update({launch, capture})
        found.setdefault(leaf, set())
        for name in (launch, capture):
            covered = False
            for row in (cell, leaf):
                listed = clocks.get(row, (set(), set()))[0]
                covered = covered or name in listed or bool({"each", "side"} & listed and name in DOMAIN_NAMES)
            if not covered:
                missing.setdefault(cell, set()).add(name)
    for cell in sorted(found):
        if cell not in clocks:
            checks.result(False, f"{cell}: crosses in the routed design but is not in the clock chapter")
            continue
        checks.result(cell not in missing,
                      f"{cell}: routed clocks {', '.join(sorted(found[cell])) or '(only as an inner cell)'} "
                      f"are in the clock chapter"
                      + ("" if cell not in missing else f", not {', '.join(sorted(missing[cell]))}"))
    for cell in sorted(set(clocks) - set(found)):
        checks.result(False, f"{cell}: in the clock chapter but no routed path crosses in it")
    unsynchronized = result.get("unsynchronized", [])
    checks.result(not unsynchronized, f"{len(unsynchronized)} register inputs take data from another clock "
                  "outside a crossing cell")
    return checks.summary()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["docs", "routed"])
    parser.add_argument("--clocks", default="doc/clocks.rst")
    parser.add_argument("--board", default="doc/board.rst")
    parser.add_argument("--microarchitecture", default="doc/microarchitecture.rst")
    parser.add_argument("--rtl", default="rtl/cdc", help="folder of the crossing cells")
    parser.add_argument("--hold", help="hold.json of a routed seed, for routed")
    args = parser.parse_args()
    try:
        return {"docs": docs, "routed": routed}[args.command](args)
    except (PlanError, OSError, KeyError, ValueError, TypeError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
