#!/usr/bin/env python3
"""Hold check from the routed delays"""
import argparse
import json
import re
import sys
from collections import defaultdict, deque

import pin_timing
from pin_timing import BudgetError

CORNERS = ("min", "typ", "max")

# I/O logic pins and the parts of the cell whose database entry covers them.
# nextpnr writes placeholders for every I/O logic arc (setup 0.1 ns, hold 0,
# clock to output 0.5 ns), so the database figure replaces each of them.
IOLOGIC_CHECKS = {"TXDATA0": ("out",), "TXDATA1": ("out",), "TSDATA0": ("tristate",), "DI": ("in",),
                  "CE": ("in", "out", "tristate"), "LSR": ("in", "out", "tristate")}
IOLOGIC_OUTPUTS = {"RXDATA0": "in", "RXDATA1": "in", "INFF": "in"}

# Longest routed data path between two clocks, one period of the fastest clock
CROSSING_LIMIT_NS = 8.0

# RTL files of the crossing cells (clock chapter, clock crossings): every register
# input that takes data from another clock must lie in one of them
CROSSING_CELLS = {"rtl/cdc/reset_sync.sv": "reset_sync", "rtl/cdc/cdc_sync.sv": "cdc_sync",
                  "rtl/cdc/cdc_pulse.sv": "cdc_pulse", "rtl/cdc/cdc_count.sv": "cdc_count",
                  "rtl/cdc/cdc_word.sv": "cdc_word", "rtl/cdc/async_fifo.sv": "async_fifo",
                  "rtl/host/rx_packet_fifo.sv": "rx_packet_fifo", "rtl/mem/mem_bridge.sv": "mem_bridge"}

# Constant drivers, which never carry a clock
CONSTANT_CELLS = ("$PACKER_GND", "$PACKER_VCC")

TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
LINE_PATTERNS = [
    ("open", re.compile(r"\((DELAYFILE|DELAY|ABSOLUTE|TIMINGCHECK|CELL)$")),
    ("header", re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER) .*\)$')),
    ("timescale", re.compile(r"\(TIMESCALE (\S+)\)$")),
    ("celltype", re.compile(r'\(CELLTYPE "([^"]+)"\)$')),
    ("instance", re.compile(r"\(INSTANCE ?(.*)\)$")),
    ("interconnect", re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("iopath", re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("setuphold", re.compile(r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                             + TRIPLE + " " + TRIPLE + r"\)$")),
    ("close", re.compile(r"\)+$")),
]


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    # the divider is the last unescaped slash
    for index in range(len(path) - 1, -1, -1):
        if path[index] == "/" and (index == 0 or path[index - 1] != "\\"):
            return unescape(path[:index]), unescape(path[index + 1:])
    raise CheckError(f"pin {path} has no divider")


def triple(groups, offset):
    rise = [int(groups[offset + i]) for i in range(3)]
    fall = [int(groups[offset + 3 + i]) for i in range(3)]
    return rise, fall


class Design:
    def __init__(self):
        self.cell_type = {}
        self.fanout = defaultdict(list)
        self.driver = {}
        self.arcs_into = defaultdict(list)
        self.launch = []
        self.checks = {}
        self.clock_ports = defaultdict(set)
        self.iologic_pins = defaultdict(set)
        self.iologic_modes = {}


def parse_sdf(path):
    design = Design()
    instance = None
    celltype = None
    iopaths = []
    count = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            for kind, pattern in LINE_PATTERNS:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            groups = match.groups()
            if kind == "timescale" and groups[0] != "1ps":
                raise CheckError(f"{path}:{number}: time scale {groups[0]} is not 1ps")
            elif kind == "celltype":
                celltype = groups[0]
            elif kind == "instance":
                instance = unescape(groups[0])
                design.cell_type[instance] = celltype
            elif kind == "interconnect":
                source = split_pin(groups[0])
                sink = split_pin(groups[1])
                rise, fall = triple(groups, 2)
                if sink in design.driver:
                    raise CheckError(f"{path}:{number}: {sink[0]}/{sink[1]} has two drivers")
                design.driver[sink] = (source, rise)
                design.fanout[source].append((sink, [min(r, f) for r, f in zip(rise, fall)]))
                count += 1
            elif kind == "iopath":
                rise, fall = triple(groups, 2)
                iopaths.append((instance, unescape(groups[0]), unescape(groups[1]), rise, fall))
                design.iologic_pins[instance].add(unescape(groups[1]))
            elif kind == "setuphold":
                data, edge, clock = unescape(groups[1]), groups[2], unescape(groups[3])
                design.iologic_pins[instance].add(data)
                setup, hold = triple(groups, 4)
                key = (instance, data)
                previous = design.checks.get(key)
                if previous and previous[0] != clock:
                    raise CheckError(f"{path}:{number}: {instance}/{data} is checked against two clocks")
                if previous:
                    setup = [max(a, b) for a, b in zip(setup, previous[1])]
                    hold = [max(a, b) for a, b in zip(hold, previous[2])]
                design.checks[key] = (clock, setup, hold, edge)
                design.clock_ports[instance].add(clock)
    if count == 0:
        raise CheckError(f"{path}: no routed interconnect")

    # sort cell arcs into launches and combinational arcs
    for instance, source, sink, rise, fall in iopaths:
        delay = [min(r, f) for r, f in zip(rise, fall)]
        if design.cell_type[instance] in ("IOLOGIC", "SIOLOGIC") and sink == "INDD":
            # nextpnr lists the delayed pad data as a clock-to-out arc, which it is not
            continue
        if source in design.clock_ports[instance] or source in ("CLK", "CLKA", "CLKB", "WCK"):
            design.launch.append(((instance, source), (instance, sink), delay))
        else:
            design.fanout[(instance, source)].append(((instance, sink), delay))
            design.arcs_into[(instance, sink)].append(((instance, source), rise))

    # the input delay element of an I/O cell has no arc of its own
    for instance, celltype in design.cell_type.items():
        if celltype in ("IOLOGIC", "SIOLOGIC") and (instance, "PADDI") in design.driver:
            design.fanout[(instance, "PADDI")].append(((instance, "INDD"), [0, 0, 0]))
            design.arcs_into[(instance, "INDD")].append(((instance, "PADDI"), [0, 0, 0]))

    # tell each I/O logic cell's modes from the arcs that nextpnr gave it
    for instance, celltype in design.cell_type.items():
        if celltype not in ("IOLOGIC", "SIOLOGIC"):
            continue
        pins = design.iologic_pins[instance]
        modes = {}
        if "RXDATA0" in pins:
            modes["in"] = "IDDRX1F"
        elif "INFF" in pins:
            modes["in"] = "IREG"
        if "TXDATA1" in pins:
            modes["out"] = "ODDRX1F"
        elif "TXDATA0" in pins:
            modes["out"] = "OREG"
        if "TSDATA0" in pins:
            modes["tristate"] = "TSREG"
        design.iologic_modes[instance] = modes
    for instance in list(design.iologic_pins):
        if design.cell_type.get(instance) not in ("IOLOGIC", "SIOLOGIC"):
            del design.iologic_pins[instance]
    return design


def apply_database(design, database):
    # replace the I/O logic placeholders by the database figures of each mode
    kept = defaultdict(int)
    for key, (clock, setup, hold, edge) in list(design.checks.items()):
        instance, pin = key
        if instance not in design.iologic_modes:
            continue
        figures = []
        missing = []
        for part in IOLOGIC_CHECKS.get(pin, ()):
            mode = design.iologic_modes[instance].get(part)
            if mode is None:
                continue
            try:
                figures.append(database.check(f"IOLOGIC:MODE={mode}", pin))
            except BudgetError:
                missing.append(mode)
        if not figures:
            kept[f"{'/'.join(missing) or 'I/O logic'} {pin}"] += 1
            continue
        setup = [max(f[0][i] for f in figures) for i in range(3)]
        hold = [max(f[1][i] for f in figures) for i in range(3)]
        design.checks[key] = (clock, setup, hold, edge)
    for index, (clock_pin, output, delay) in enumerate(design.launch):
        instance, pin = output
        if instance not in design.iologic_modes:
            continue
        mode = design.iologic_modes[instance].get(IOLOGIC_OUTPUTS.get(pin, ""))
        if mode is None:
            kept[f"I/O logic {pin}"] += 1
            continue
        design.launch[index] = (clock_pin, output, database.delay(f"IOLOGIC:MODE={mode}", clock_pin[1], pin))
    return dict(kept)


def clock_source(design, pin, memo):
    # walk back from a clock pin to the pad, PLL or register that drives it
    if pin in memo:
        return memo[pin]
    trail = []
    delay = [0, 0, 0]
    buffers = []
    current = pin
    while True:
        if current in memo:
            root, upstream, names = memo[current]
            delay = [a + b for a, b in zip(delay, upstream)]
            buffers += names
            break
        trail.append((current, list(delay), list(buffers)))
        if current not in design.driver:
            root = current
            break
        source, wire = design.driver[current]
        delay = [a + b for a, b in zip(delay, wire)]
        inputs = [(port, arc) for port, arc in design.arcs_into.get(source, [])
                  if port in design.driver and design.driver[port][0][0] not in CONSTANT_CELLS]
        if design.cell_type.get(source[0]) == "DCCA":
            buffers.append(source[0])
        if not inputs:
            root = source
            break
        if len(inputs) > 1:
            raise CheckError(f"clock of {pin[0]}/{pin[1]} passes {source[0]}, which has several live inputs")
        port, arc = inputs[0]
        delay = [a + b for a, b in zip(delay, arc)]
        current = port
    for node, before, names in trail:
        memo[node] = (root, [a - b for a, b in zip(delay, before)], buffers[len(names):])
    return memo[pin]


def clock_label(root, buffers):
    # nextpnr names its buffers after the clock, the RTL names them <clock>_buffer
    for name in buffers:
        if name.startswith("$gbuf$"):
            return name[len("$gbuf$"):].replace("$TRELLIS_IO_IN", "")
        if name.endswith("_buffer"):
            return name.rsplit(".", 1)[-1][:-len("_buffer")]
    if root[0].endswith("$tr_io"):
        return root[0][:-len("$tr_io")] + " (fabric)"
    return f"{root[0]}/{root[1]}"


def propagate(design, sources, pick=min):
    # earliest (or latest) arrival per launch clock at every pin, in topological order
    indegree = defaultdict(int)
    for pin, edges in design.fanout.items():
        for sink, _ in edges:
            indegree[sink] += 1
    arrival = defaultdict(dict)
    for pin, root, delay in sources:
        known = arrival[pin].get(root)
        arrival[pin][root] = delay if known is None else [pick(a, b) for a, b in zip(known, delay)]
    queue = deque(pin for pin in design.fanout if indegree[pin] == 0)
    visited = 0
    while queue:
        pin = queue.popleft()
        visited += 1
        here = arrival.get(pin)
        for sink, delay in design.fanout.get(pin, ()):
            if here:
                there = arrival[sink]
                for root, value in here.items():
                    total = [a + b for a, b in zip(value, delay)]
                    known = there.get(root)
                    there[root] = total if known is None else [pick(a, b) for a, b in zip(known, total)]
            indegree[sink] -= 1
            if indegree[sink] == 0:
                queue.append(sink)
    pins = set(design.fanout) | set(indegree)
    if visited < len(pins):
        raise CheckError(f"{len(pins) - visited} pins sit on combinational loops")
    return arrival


def check_registers(design, memo):
    print("hold_check: tracing clocks")
    sources = []
    starts = []
    labels = {}
    for clock_pin, output, delay in design.launch:
        root, arrival, buffers = clock_source(design, clock_pin, memo)
        sources.append((output, root, [a + b for a, b in zip(arrival, delay)]))
        starts.append((output, root, delay))
        labels[root] = clock_label(root, buffers)

    # earliest data for hold, latest data after the launch edge for the paths between clocks
    print(f"hold_check: propagating {len(sources)} launch points")
    arrival = propagate(design, sources)
    latest = propagate(design, starts, max)

    print(f"hold_check: checking {len(design.checks)} register inputs")
    clocks = {}
    crossing = {"inputs": 0, "limit": CROSSING_LIMIT_NS, "worst": None}
    crossed = []
    falling = 0
    for (instance, port), (clock, setup, hold, edge) in sorted(design.checks.items()):
        root, capture, buffers = clock_source(design, (instance, clock), memo)
        label = clock_label(root, buffers)
        entry = clocks.setdefault(label, {"clock": label, "endpoints": 0, "worst": None})

        # clock to output, data and setup at the max corner, with no clock insertion
        for other, delay in latest.get((instance, port), {}).items():
            if other == root:
                continue
            crossing["inputs"] += 1
            total = (delay[2] + setup[2]) / 1000.0
            crossed.append((instance, port, labels[other], label, total))
            if crossing["worst"] is None or total > crossing["worst"]["delay"]:
                crossing["worst"] = {"delay": round(total, 3), "launch": labels[other],
                                     "capture": label, "endpoint": f"{instance}/{port}"}
        launched = arrival.get((instance, port), {})
        if root not in launched:
            continue
        entry["endpoints"] += 1

        # A falling-edge capture is compared with the launch edge itself, which
        # forgoes the half period that separates the two edges.
        falling += edge == "negedge"
        slack = [(a - c - h) / 1000.0 for a, c, h in zip(launched[root], capture, hold)]
        worst = min(range(3), key=lambda i: slack[i])
        if entry["worst"] is None or slack[worst] < entry["worst"]["slack"]:
            entry["worst"] = {"slack": round(slack[worst], 3), "corner": CORNERS[worst],
                              "endpoint": f"{instance}/{port}"}
    if falling:
        print(f"hold_check: {falling} register inputs capture on a falling edge, checked without the half period")
    return sorted(clocks.values(), key=lambda entry: entry["clock"]), crossing, crossed


def read_sources(path):
    # the RTL file of every cell of the routed netlist, from its src attribute
    print(f"hold_check: reading {path}")
    with open(path) as handle:
        netlist = json.load(handle)
    top = [module for module in netlist["modules"].values()
           if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
    if len(top) != 1:
        raise CheckError(f"{path}: {len(top)} top modules")
    sources = {}
    for name, cell in top[0]["cells"].items():
        source = cell.get("attributes", {}).get("src", "")
        sources[name] = source.split("|")[0].split(":")[0]
    return sources


def read_instances(path):
    # instance path -> module, from yosys 'ls' after read_slang --keep-hierarchy,
    # which names each module after its instance: cdc_sync$davit_top.resets.ack_crossing
    instances = {}
    header = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if re.fullmatch(r"\d+ modules?:", line):
                header = True
                continue
            if not line:
                continue
            match = re.fullmatch(r"([\w]+)(?:\$[\w]+\.(\S+))?", line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed module line: {line}")
            if match.group(2):
                instances[match.group(2)] = match.group(1)
    if not header:
        raise CheckError(f"{path}: no module list")
    return instances


def crossing_cell(instance, port, celltype, source, cells, instances):
    # An endpoint is synchronized when its register comes from the RTL file of a
    # crossing cell. It is listed under the outermost crossing cell among the
    # instances that its name passes, else under the cell of its file. Cell names
    # follow nets, which can belong to a parent or a child, so the name alone
    # never decides. The DELAYF controls of an I/O cell are the listed exception.
    if celltype in ("IOLOGIC", "SIOLOGIC") and port in ("LOADN", "MOVE", "DIRECTION"):
        return "none", "none"
    if source not in cells:
        return None, None
    names = set(cells.values())
    parts = instance.split(".")
    for depth in range(1, len(parts)):
        module = instances.get(".".join(parts[:depth]))
        if module in names:
            return module, cells[source]
    return cells[source], cells[source]


def crossing_inventory(crossed, sources, cells, instances, cell_type):
    # group the register inputs that take data from another clock by crossing cell and clock pair;
    # an input outside every crossing cell is an unsynchronized crossing
    groups = {}
    unsynchronized = []
    unknown = []
    for instance, port, launch, capture, delay in crossed:
        if instance not in sources:
            unknown.append(f"{instance}/{port}")
            continue
        cell, leaf = crossing_cell(instance, port, cell_type.get(instance), sources[instance], cells, instances)
        if cell is None:
            unsynchronized.append({"endpoint": f"{instance}/{port}", "source": sources[instance] or "(none)",
                                   "launch": launch, "capture": capture, "delay": round(delay, 3)})
            continue
        entry = groups.setdefault((cell, leaf, launch, capture),
                                  {"cell": cell, "leaf": leaf, "launch": launch, "capture": capture,
                                   "inputs": 0, "delay": 0.0, "endpoint": None})
        entry["inputs"] += 1
        if entry["endpoint"] is None or delay > entry["delay"]:
            entry["delay"], entry["endpoint"] = round(delay, 3), f"{instance}/{port}"
    if unknown:
        raise CheckError(f"{len(unknown)} register inputs of the SDF are not cells of the netlist, "
                         f"for example {unknown[0]}")
    return sorted(groups.values(), key=lambda e: (e["cell"], e["leaf"], e["launch"], e["capture"])), unsynchronized


def read_taps(config):
    values = set()
    with open(config) as handle:
        for line in handle:
            match = re.match(r"word: IOLOGIC[AB]\.DELAY\.DEL_VALUE ([01]+)$", line.strip())
            if match:
                values.add(int(match.group(1), 2))
    values.discard(0)
    if len(values) > 1:
        raise CheckError(f"{config}: several input delays {sorted(values)}, cannot tell which pins use which")
    return values.pop() if values else 0


BUDGETS = ("RGMII receive", "RGMII transmit", "SDRAM", "video in", "video out", "MDIO")


def check_pins(design, memo, args, database):
    # every pin budget of the clock chapter, from the routed delays
    standards, periods = pin_timing.read_lpf(args.lpf)
    pins = pin_timing.Pins(design, memo, clock_source, clock_label, database, standards)
    results = []
    for name in args.budget or BUDGETS:
        print(f"hold_check: pin budget {name}")
        try:
            results.append(check_budget(name, pins, design, memo, args, periods))
        except (BudgetError, CheckError) as error:
            results.append({"name": name, "error": str(error)})
    return results


def check_budget(name, pins, design, memo, args, periods):
    if name == "RGMII receive":
        if not args.config:
            raise BudgetError("the RGMII receive budget needs --config")
        taps = read_taps(args.config) if args.tap is None else args.tap
        return pin_timing.rgmii_receive(pins, taps, args.valid)
    if name == "RGMII transmit":
        return pin_timing.rgmii_transmit(pins)
    if name == "SDRAM":
        if not args.config:
            raise BudgetError("the SDRAM budget needs --config")
        lag, divider, settings = pin_timing.read_pll_lag(args.config)
        return pin_timing.sdram(pins, lag, divider, periods, settings)
    if name == "video in":
        return pin_timing.video_in(pins, design, memo, clock_source)
    if name == "video out":
        return pin_timing.video_out(pins, periods)
    return pin_timing.mdio(pins)


def report_budget(budget):
    name = budget["name"]
    if "routes" in budget:
        clock, data = budget["routes"]["clock"], budget["routes"]["data"]
        print(f"hold_check: {name}: clock route {clock[0]:.3f} to {clock[1]:.3f} ns, "
              f"data route {data[0]:.3f} to {data[1]:.3f} ns at tap 0")
        print(f"hold_check: {name}: data minus clock at tap 0 without insertion {budget['routes']['offset'][0]:.3f} "
              f"to {budget['routes']['offset'][1]:.3f} ns, data pins apart by up to {budget['routes']['spread']:.3f} ns")
    for case in budget.get("cases", ()):
        print(f"hold_check: {name}: step {case['step']:.2f} ps, insertion {case['insertion']:.1f} ns: window taps "
              f"{case['low']:.1f} to {case['high']:.1f}, calibrated margin {case['calibrated']:.3f} ns, "
              f"reset tap {budget['taps']} margin {case['reset']:.3f} ns")
    for served in budget.get("served", ()):
        print(f"hold_check: {name}: step {served['step']:.2f} ps: reset tap {budget['taps']} serves insertion "
              f"delays from {served['from']:.3f} to {served['to']:.3f} ns")
    if budget.get("steps_served"):
        low, high = budget["steps_served"]
        nominal = pin_timing.TAP_NS * 1000.0
        print(f"hold_check: {name}: reset tap {budget['taps']} serves insertion delays of "
              f"{pin_timing.INSERTION[0]:.1f} to {pin_timing.INSERTION[1]:.1f} ns for steps of {low:.2f} to "
              f"{high:.2f} ps ({(low / nominal - 1) * 100:+.1f}% to {(high / nominal - 1) * 100:+.1f}%)")
    reset = [entry["margin"] for entry in budget["rows"] if entry["check"].startswith("reset tap")]
    if "reset_ends" in budget and budget["reset_ends"] < 0 <= min(reset):
        # reported only, the clock chapter names the boards that hunt
        print(f"hold_check: {name}: reset tap {budget['taps']} lies outside the window at the ends of the step "
              f"range by up to {-budget['reset_ends']:.3f} ns, so a board there hunts at power-on "
              f"(reported, not failed)")
    if "phase_ns" in budget:
        settings = " ".join(f"{key}={value}" for key, value in budget["settings"].items())
        print(f"hold_check: {name}: {budget['pll']} {settings}: forwarded clock {budget['phase_ns']:.3f} ns "
              f"after clk_sdram")
    if "feedback" in budget:
        where = "from the network" if budget["through_network"] else "through general routing"
        routed_early, routed_late, taken_early, taken_late = budget["feedback"]
        print(f"hold_check: {name}: PLL feedback {where}, routed {routed_early:.3f} to {routed_late:.3f} ns "
              f"to CLKFB, taken as {taken_early:.3f} to {taken_late:.3f} ns")
    worst = {}
    for entry in budget["rows"]:
        known = worst.get(entry["check"])
        if known is None or entry["margin"] < known["margin"]:
            worst[entry["check"]] = entry
    for check, entry in worst.items():
        print(f"hold_check: {name}: {check} margin {entry['margin']:.3f} ns at {entry['pin']}")
    print(f"hold_check: {name}: worst margin {budget['margin']:.3f} ns ({budget['check']} at {budget['pin']}) "
          f"{'ok' if budget['margin'] >= 0 else 'VIOLATED'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--config", help="textual bitstream configuration, for the input delay taps and PLL phases")
    parser.add_argument("--inputs", action="store_true", help="check the pin budgets too")
    parser.add_argument("--budget", action="append", choices=BUDGETS,
                        help="check only this pin budget (repeatable), with --inputs")
    parser.add_argument("--lpf", default="constraints/davit_top.lpf", help="constraints, for I/O standards and clocks")
    parser.add_argument("--database", default=pin_timing.DATABASE, help="cell timing of the device")
    parser.add_argument("--json", help="write the results here")
    parser.add_argument("--valid", type=float,
                        help="RGMII data valid before and after RXC at the balls, in place of the assumed figure")
    parser.add_argument("--tap", type=int, help="RGMII reset tap, in place of the DEL_VALUE of the configuration")
    parser.add_argument("--netlist", help="routed netlist (nextpnr --write), to tell the crossing cell of every "
                                          "register input that takes data from another clock")
    parser.add_argument("--instances", help="module of every instance (yosys ls after read_slang "
                                            "--keep-hierarchy), with --netlist")
    parser.add_argument("--crossing-cell", action="append", metavar="FILE=CELL",
                        help="RTL file of a crossing cell (repeatable), in place of the design's list")
    args = parser.parse_args()

    passed = failed = 0
    result = {"sdf": args.sdf, "clocks": [], "pins": [], "errors": [], "skew": pin_timing.PRIMARY_SKEW}
    try:
        print(f"hold_check: reading {args.sdf}")
        design = parse_sdf(args.sdf)
        database = pin_timing.Database(args.database)
        kept = apply_database(design, database)
        print(f"hold_check: I/O logic figures from {args.database}")
        for name, count in sorted(kept.items()):
            print(f"hold_check: {count} {name} keep nextpnr's placeholder, the database has no figure")
        memo = {}
        clocks, crossing, crossed = check_registers(design, memo)
        result["clocks"] = clocks
        result["crossing"] = crossing
        if args.netlist:
            cells = dict(CROSSING_CELLS)
            if args.crossing_cell:
                cells = dict(item.split("=", 1) for item in args.crossing_cell)
            if not args.instances:
                raise CheckError("--netlist needs --instances")
            result["crossings"], result["unsynchronized"] = crossing_inventory(
                crossed, read_sources(args.netlist), cells, read_instances(args.instances), design.cell_type)
        if not any(entry["worst"] for entry in clocks):
            raise CheckError("no register pair on one clock was found")

        # nextpnr gives the primary network no skew, so take it off every slack
        for entry in clocks:
            worst = entry["worst"]
            if worst is None:
                print(f"hold_check: {entry['clock']}: no register pair on this clock")
                continue
            worst["after_skew"] = round(worst["slack"] - pin_timing.PRIMARY_SKEW, 3)
            ok = worst["after_skew"] >= 0
            passed, failed = passed + ok, failed + (not ok)
            print(f"hold_check: {entry['clock']}: {entry['endpoints']} endpoints, worst hold slack "
                  f"{worst['slack']:.3f} ns ({worst['corner']}) at {worst['endpoint']}, "
                  f"{worst['after_skew']:.3f} ns after {pin_timing.PRIMARY_SKEW:.3f} ns of skew "
                  f"{'ok' if ok else 'VIOLATED'}")
        worst = crossing["worst"]
        if worst is None:
            print("hold_check: no path between two clocks")
        else:
            ok = worst["delay"] < CROSSING_LIMIT_NS
            passed, failed = passed + ok, failed + (not ok)
            print(f"hold_check: {crossing['inputs']} register inputs take data from another clock, longest path "
                  f"{worst['delay']:.3f} ns ({worst['launch']} to {worst['capture']}) at {worst['endpoint']}, "
                  f"limit {CROSSING_LIMIT_NS:.1f} ns {'ok' if ok else 'VIOLATED'}")
        for entry in result.get("crossings", []):
            within = f" (in {entry['leaf']})" if entry["leaf"] != entry["cell"] else ""
            print(f"hold_check: crossing {entry['cell']}{within}, {entry['launch']} to {entry['capture']}: "
                  f"{entry['inputs']} register inputs, longest path {entry['delay']:.3f} ns at {entry['endpoint']}")
        if "unsynchronized" in result:
            outside = result["unsynchronized"]
            ok = not outside
            passed, failed = passed + ok, failed + (not ok)
            for entry in outside[:20]:
                print(f"hold_check: UNSYNCHRONIZED: {entry['endpoint']} ({entry['source']}) takes data from "
                      f"{entry['launch']} on {entry['capture']}, {entry['delay']:.3f} ns")
            print(f"hold_check: {len(outside)} register inputs take data from another clock outside a crossing "
                  f"cell {'ok' if ok else 'VIOLATED'}")

        if args.inputs:
            result["pins"] = check_pins(design, memo, args, database)
            for budget in result["pins"]:
                if "error" in budget:
                    print(f"hold_check: ERROR: {budget['name']}: {budget['error']}")
                    failed += 1
                    continue
                report_budget(budget)
                ok = budget["margin"] >= 0
                passed, failed = passed + ok, failed + (not ok)
    except (CheckError, BudgetError, OSError) as error:
        print(f"hold_check: ERROR: {error}")
        result["errors"].append(str(error))
        failed += 1
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
