# Pin budgets from the routed delays and the device's cell timing
import json
import re

DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# Figures that the device database does not hold, from the I/O timing table
# of the clock chapter. Every one of them is assumed (A).
INSERTION = (1.0, 2.0)       # primary network, DCCA output to an I/O cell
PRIMARY_SKEW = 0.3           # between two sinks of the primary network
TAP_NS = 0.025               # DELAYF step, nominal
TAP_SPREAD = 0.05            # DELAYF step, either way of nominal
TAP_MAX = 127
TRACE = (0.4, 0.6)           # board trace, each way
TX_TRACE_MISMATCH = 0.1      # inside the RGMII transmit group
MAIN_PLL_ERROR = 0.2         # CLKOS against CLKOP
VIDEO_PLL_ERROR = 0.3        # UL PLL, CLKI against CLKFB
FEEDBACK_EXIT = 0.7          # primary network out to CLKFB, at most
RGMII_RX_VALID = 1.0         # data valid either side of RXC at the balls
RGMII_TX_TOLERANCE = 0.5     # skew the PHY takes at its pins
RX_DRIFT = 0.15              # receive paths after calibration
CALIBRATION_TAPS = 2
VIDEO_SOURCE_VALID = 2.0     # data valid either side of vin_clk
VIDEO_SINK = (1.5, 1.0)      # setup and hold of the video sink

# SDRAM, IS42S32160B -7 (tAC) and the figures of the clock chapter
SDRAM = {"tAC": 5.4, "tOH": 2.5, "tIS": 1.5, "tIH": 0.8}
SDRAM_CAPTURE_CYCLES = 4     # READ_LATENCY 5, one cycle in the command register
SDRAM_PLL_TILE = "PLL0_UR"

# MDIO, IEEE 802.3 clause 22.3.4, and the sample point of mdio_master
MDIO = {"setup": 10.0, "hold": 10.0, "access": 300.0}
MDC_HIGH = 320.0
MDC_PERIOD = 640.0
MDIO_SAMPLE = 440.0

# top-level ports of pads that were instantiated by hand
PAD_PORTS = [
    (re.compile(r"^(.*)\$tr_io$"), r"\1"),
    (re.compile(r"^(?:.*\.)?phy\.data\[(\d+)\]\.pad$"), r"sdram_dq[\1]"),
    (re.compile(r"^(?:.*\.)?mdio_pin\.buffer$"), "phy_mdio"),
]


class BudgetError(Exception):
    pass


def early(triple):
    return triple[0] / 1000.0


def late(triple):
    return triple[2] / 1000.0


class Database:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.cells = json.load(handle)
        except (OSError, ValueError) as error:
            raise BudgetError(f"cell timing database {path}: {error}")

    def entries(self, cell):
        if cell not in self.cells:
            raise BudgetError(f"{self.path}: no entry {cell}")
        return self.cells[cell]

    def delay(self, cell, source, sink):
        for entry in self.entries(cell):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return [max(r, f) for r, f in zip(entry["rising"], entry["falling"])]
        raise BudgetError(f"{self.path}: {cell} has no {source} to {sink} delay")

    def check(self, cell, pin):
        for entry in self.entries(cell):
            if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"] == ["posedge", "CLK"]:
                return entry["setup"], entry["hold"]
        raise BudgetError(f"{self.path}: {cell} has no setup and hold of {pin}")


def read_lpf(path):
    # I/O standard of every port and the period of every constrained clock
    standards = {}
    periods = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise BudgetError(f"constraints {path}: {error}")
    for match in re.finditer(r'IOBUF\s+PORT\s+"([^"]+)"([^;]*);', text):
        standard = re.search(r"IO_TYPE=(\w+)", match.group(2))
        if standard:
            standards[match.group(1)] = standard.group(1)
    for match in re.finditer(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', text, re.IGNORECASE):
        periods[match.group(1)] = 1000.0 / float(match.group(2))
    return standards, periods


def read_pll_lag(config):
    # lag of CLKOS behind CLKOP of the SDRAM PLL, in VCO periods
    words = {}
    enums = {}
    inside = False
    try:
        with open(config) as handle:
            for line in handle:
                if line.startswith(".tile_group") or line.startswith(".tile "):
                    inside = SDRAM_PLL_TILE in line
                elif inside:
                    match = re.match(r"word: (CLKO[PS]_(?:CPHASE|FPHASE|DIV)) ([01]+)$", line.strip())
                    if match:
                        words[match.group(1)] = int(match.group(2), 2)
                    match = re.match(r"enum: (FEEDBK_PATH|CLKO[PS]_TRIM_DELAY) (\S+)$", line.strip())
                    if match:
                        enums[match.group(1)] = match.group(2)
    except OSError as error:
        raise BudgetError(f"configuration {config}: {error}")
    needed = ("CLKOP_DIV", "CLKOS_DIV", "CLKOP_CPHASE", "CLKOP_FPHASE", "CLKOS_CPHASE", "CLKOS_FPHASE")
    missing = [name for name in needed if name not in words]
    if missing:
        raise BudgetError(f"{config}: no {', '.join(missing)} of {SDRAM_PLL_TILE}")

    # The phases count from the VCO edge that both dividers share, so their
    # difference is the lag only with equal dividers, no trim and CLKOP fed back.
    wanted = {"FEEDBK_PATH": "CLKOP", "CLKOP_TRIM_DELAY": "0", "CLKOS_TRIM_DELAY": "0"}
    for name, value in wanted.items():
        if enums.get(name) != value:
            raise BudgetError(f"{config}: {SDRAM_PLL_TILE} has {name} {enums.get(name, 'unset')}, "
                              f"the phase rule needs {value}")
    if words["CLKOS_DIV"] != words["CLKOP_DIV"]:
        raise BudgetError(f"{config}: {SDRAM_PLL_TILE} divides CLKOS by {words['CLKOS_DIV'] + 1} "
                          f"and CLKOP by {words['CLKOP_DIV'] + 1}")
    lag = (words["CLKOS_CPHASE"] - words["CLKOP_CPHASE"]) + (words["CLKOS_FPHASE"] - words["CLKOP_FPHASE"]) / 8.0

    # a lag of whole output periods is the same clock
    lag %= words["CLKOP_DIV"] + 1
    settings = {name: words[name] for name in needed[2:]}
    return lag, words["CLKOP_DIV"] + 1, settings


def port_of(pad):
    for pattern, replacement in PAD_PORTS:
        if pattern.match(pad):
            return pattern.sub(replacement, pad)
    return pad


class Pins:
    """Routed delays of every I/O cell, with the database figures added"""

    def __init__(self, design, memo, clock_source, clock_label, database, standards):
        self.design = design
        self.memo = memo
        self.clock_source = clock_source
        self.clock_label = clock_label
        self.database = database
        self.standards = standards
        self.pads = {}
        for instance, celltype in design.cell_type.items():
            if celltype == "TRELLIS_IO":
                self.pads[port_of(instance)] = instance
        self.logic = {}
        for (sink, pin), (source, wire) in design.driver.items():
            if design.cell_type.get(sink) == "TRELLIS_IO" and pin in ("IOLDO", "IOLTO"):
                self.logic[(sink, pin)] = (source[0], wire)
            elif design.cell_type.get(source[0]) == "TRELLIS_IO" and source[1] == "O" and pin == "PADDI":
                self.logic[(source[0], "PADDI")] = (sink, wire)

    def ports(self, pattern):
        found = sorted(port for port in self.pads if re.fullmatch(pattern, port))
        return found

    def standard(self, port):
        if port not in self.standards:
            raise BudgetError(f"the constraints give {port} no IO_TYPE")
        return f"PIO:IOTYPE={self.standards[port]}"

    def clock(self, instance):
        root, delay, buffers = self.clock_source(self.design, (instance, "CLK"), self.memo)
        return self.clock_label(root, buffers), root, delay

    def pad(self, port):
        if port not in self.pads:
            raise BudgetError(f"the design has no pin {port}")
        return self.pads[port]

    def output(self, port, part="IOLDO"):
        # clock edge at the cell to the ball, and the clock's own route to the cell
        pad = self.pad(port)
        if (pad, part) not in self.logic:
            raise BudgetError(f"{port} leaves from no I/O register")
        instance, wire = self.logic[(pad, part)]
        mode = self.design.iologic_modes.get(instance, {}).get("tristate" if part == "IOLTO" else "out")
        if mode is None:
            raise BudgetError(f"{port}: the mode of {instance} is unknown")
        cell = self.database.delay(f"IOLOGIC:MODE={mode}", "CLK", part)
        buffer = self.database.delay(self.standard(port), "PADDT" if part == "IOLTO" else "PADDO", "PAD")
        label, root, arrival = self.clock(instance)
        out = (early(cell) + early(wire) + early(buffer), late(cell) + late(wire) + late(buffer))
        return {"port": port, "mode": mode, "clock": label, "root": root, "out": out,
                "arrival": [a / 1000.0 for a in arrival]}

    def input(self, port):
        # ball to the register's data input, and the register's own figures
        pad = self.pad(port)
        if (pad, "PADDI") not in self.logic:
            raise BudgetError(f"{port} enters no I/O register")
        instance, wire = self.logic[(pad, "PADDI")]
        mode = self.design.iologic_modes.get(instance, {}).get("in")
        if mode is None:
            raise BudgetError(f"{port}: the mode of {instance} is unknown")
        setup, hold = self.database.check(f"IOLOGIC:MODE={mode}", "DI")
        buffer = self.database.delay(self.standard(port), "PAD", "PADDI")
        route = [w for w in wire]
        if (instance, "DI") in self.design.driver:
            inner = self.design.driver[(instance, "DI")][1]
            route = [a + b for a, b in zip(route, inner)]
        label, root, arrival = self.clock(instance)
        data = [(b + r) / 1000.0 for b, r in zip(buffer, route)]
        return {"port": port, "instance": instance, "mode": mode, "clock": label, "root": root,
                "arrival": [a / 1000.0 for a in arrival],
                "data": data, "setup": setup[2] / 1000.0, "hold": hold[2] / 1000.0}

    def pad_input(self, port):
        # ball to the pad's output pin, for a clock pad
        return [b / 1000.0 for b in self.database.delay(self.standard(port), "PAD", "PADDI")]


def result(name, rows, extra=None):
    worst = min(rows, key=lambda row: row["margin"])
    entry = {"name": name, "margin": round(worst["margin"], 3), "pin": worst["pin"],
             "check": worst["check"], "rows": rows}
    entry.update(extra or {})
    return entry


def row(pin, check, margin):
    return {"pin": pin, "check": check, "margin": round(margin, 3)}


def rgmii_receive(pins, taps, valid=None):
    clock_port = "rgmii_rxc"
    data = pins.ports(r"rgmii_rxd\[\d\]|rgmii_rx_ctl")
    if clock_port not in pins.pads or not data:
        raise BudgetError("the RGMII receive pins are missing")
    valid = RGMII_RX_VALID if valid is None else valid
    clock_in = pins.pad_input(clock_port)
    cells = []
    for port in data:
        cell = pins.input(port)
        if cell["mode"] != "IDDRX1F" or cell["root"][0].replace("$tr_io", "") != clock_port:
            raise BudgetError(f"{port} is not captured by an IDDRX1F on {clock_port}")
        cells.append(cell)

    # Data minus clock at tap 0 without the insertion delay, earliest and
    # latest of every pin. The clock's buffer and route and each pin's own
    # are taken at opposite ends, because nothing makes them track.
    offsets = [(cell["data"][0] - clock_in[2] - cell["arrival"][2],
                cell["data"][2] - clock_in[0] - cell["arrival"][0]) for cell in cells]
    spread = (max(cell["data"][2] for cell in cells) - min(cell["data"][0] for cell in cells)
              + max(max(cell["arrival"][i] for cell in cells) - min(cell["arrival"][i] for cell in cells)
                    for i in range(3)))

    # window of d - c around the sampling edge that the five cells share
    setup = max(cell["setup"] for cell in cells)
    hold = max(cell["hold"] for cell in cells)
    earliest = hold - valid + PRIMARY_SKEW / 2.0
    latest = valid - setup - PRIMARY_SKEW / 2.0
    lowest = min(early_offset for early_offset, _ in offsets)
    highest = max(late_offset for _, late_offset in offsets)

    # The reset tap must serve every board of one step and insertion delay.
    # Calibration centres the tap on the window of one board, whose pins
    # differ by the spread, anywhere in the range of offsets.
    steps = (TAP_NS * (1 - TAP_SPREAD), TAP_NS, TAP_NS * (1 + TAP_SPREAD))
    cases = []
    for step in steps:
        for insertion in (INSERTION[0], sum(INSERTION) / 2.0, INSERTION[1]):
            low = max((earliest - early_offset + insertion) / step for early_offset, _ in offsets)
            high = min((latest - late_offset + insertion) / step for _, late_offset in offsets)
            reset = min(taps - max(low, 0.0), min(high, float(TAP_MAX)) - taps) * step
            calibrated = None
            for edge in (lowest, highest - spread):
                first = max((earliest - edge + insertion) / step, 0.0)
                last = min((latest - edge - spread + insertion) / step, float(TAP_MAX))
                margin = (last - first) / 2.0 * step - CALIBRATION_TAPS * step - RX_DRIFT
                calibrated = margin if calibrated is None else min(calibrated, margin)
            cases.append({"step": round(step * 1000.0, 2), "insertion": insertion, "low": round(low, 1),
                          "high": round(high, 1), "calibrated": round(calibrated, 3), "reset": round(reset, 3)})

    # insertion delays for which the reset tap lies inside the window
    served = []
    for step in steps:
        served.append({"step": round(step * 1000.0, 2),
                       "from": round(max(taps * step - latest + late_offset for _, late_offset in offsets), 3),
                       "to": round(min(taps * step - earliest + early_offset for early_offset, _ in offsets), 3)})

    # steps at which the reset tap serves the whole insertion range
    steps_served = None
    if taps > 0:
        steps_served = [round((INSERTION[1] + earliest - lowest) / taps * 1000.0, 2),
                        round((INSERTION[0] + latest - highest) / taps * 1000.0, 2)]

    nominal = [case for case in cases if case["step"] == round(TAP_NS * 1000.0, 2)]
    ends = [case for case in cases if case not in nominal]
    rows = [row("all", "calibrated", min(case["calibrated"] for case in cases)),
            row("all", f"reset tap {taps}", min(case["reset"] for case in nominal))]
    routes = {"clock": [round(min(cell["arrival"][0] for cell in cells), 3),
                        round(max(cell["arrival"][2] for cell in cells), 3)],
              "data": [round(min(cell["data"][0] - clock_in[0] for cell in cells), 3),
                       round(max(cell["data"][2] - clock_in[2] for cell in cells), 3)],
              "offset": [round(lowest, 3), round(highest, 3)], "spread": round(spread, 3)}
    return result("RGMII receive", rows, {"taps": taps, "cases": cases, "routes": routes, "served": served,
                                          "steps_served": steps_served,
                                          "reset_ends": round(min(case["reset"] for case in ends), 3)})


def rgmii_transmit(pins):
    clock = pins.output("rgmii_txc")
    rows = []
    for port in pins.ports(r"rgmii_txd\[\d\]|rgmii_tx_ctl"):
        data = pins.output(port)
        lead = data["out"][1] - clock["out"][0] + PRIMARY_SKEW + TX_TRACE_MISMATCH
        lag = clock["out"][1] - data["out"][0] + PRIMARY_SKEW + TX_TRACE_MISMATCH
        rows.append(row(port, "late against TXC", RGMII_TX_TOLERANCE - lead))
        rows.append(row(port, "early against TXC", RGMII_TX_TOLERANCE - lag))
    if not rows:
        raise BudgetError("the RGMII transmit pins are missing")
    return result("RGMII transmit", rows)


def sdram(pins, lag, divider, periods, settings=None):
    period = periods.get("clk_sdram")
    if period is None:
        raise BudgetError("the constraints give clk_sdram no frequency")
    phase = lag * period / divider
    forward = pins.output("sdram_clk")
    if forward["clock"] != "clk_sdram_fwd":
        raise BudgetError(f"sdram_clk leaves on {forward['clock']}, not on clk_sdram_fwd")
    pll = forward["root"][0]
    if forward["root"][1] != "CLKOS" or pins.design.cell_type.get(pll) != "EHXPLLL":
        raise BudgetError(f"sdram_clk is not clocked from the CLKOS of a PLL but from {forward['root']}")
    spread = PRIMARY_SKEW + MAIN_PLL_ERROR

    # forwarded edge at the part, from the clk_sdram edge at the PLL
    edge = (phase + forward["arrival"][0] + forward["out"][0] + TRACE[0] - spread,
            phase + forward["arrival"][2] + forward["out"][1] + TRACE[1] + spread)
    rows = []
    outputs = pins.ports(r"sdram_(cke|cs_n|ras_n|cas_n|we_n|ba\[\d\]|a\[\d+\]|dqm\[\d\]|dq\[\d+\])")
    for port in outputs:
        cell = pins.output(port)
        if cell["clock"] != "clk_sdram" or cell["root"] != (pll, "CLKOP"):
            raise BudgetError(f"{port} leaves on {cell['clock']}, not on clk_sdram from the CLKOP of {pll}")
        arrive = (cell["arrival"][0] + cell["out"][0] + TRACE[0], cell["arrival"][2] + cell["out"][1] + TRACE[1])
        rows.append(row(port, "setup at the part", edge[0] - arrive[1] - SDRAM["tIS"]))
        rows.append(row(port, "hold at the part", arrive[0] + period - edge[1] - SDRAM["tIH"]))

    # The DQ enable turns on with the first word of a write and off at the
    # launch after its last word, so it bounds the setup of the first word
    # and the hold of the last.
    for port in pins.ports(r"sdram_dq\[\d+\]"):
        cell = pins.output(port, "IOLTO")
        if cell["root"] != (pll, "CLKOP"):
            raise BudgetError(f"the enable of {port} is not on clk_sdram from the CLKOP of {pll}")
        arrive = (cell["arrival"][0] + cell["out"][0] + TRACE[0], cell["arrival"][2] + cell["out"][1] + TRACE[1])
        rows.append(row(port, "setup of the first write word, enable on", edge[0] - arrive[1] - SDRAM["tIS"]))
        rows.append(row(port, "hold of the last write word, enable off",
                        arrive[0] + period - edge[1] - SDRAM["tIH"]))

    # first word of a READ, captured SDRAM_CAPTURE_CYCLES after the launch
    for port in pins.ports(r"sdram_dq\[\d+\]"):
        cell = pins.input(port)
        if cell["clock"] != "clk_sdram":
            raise BudgetError(f"{port} is captured on {cell['clock']}, not on clk_sdram")
        capture = (SDRAM_CAPTURE_CYCLES * period + cell["arrival"][0],
                   SDRAM_CAPTURE_CYCLES * period + cell["arrival"][2])
        valid = edge[1] + 2 * period + SDRAM["tAC"] + TRACE[1] + cell["data"][2]
        change = edge[0] + 3 * period + SDRAM["tOH"] + TRACE[0] + cell["data"][0]
        rows.append(row(port, "read setup", capture[0] - cell["setup"] - valid))
        rows.append(row(port, "read hold", change - capture[1] - cell["hold"]))
    if len(outputs) < 2:
        raise BudgetError("the SDRAM pins are missing")
    return result("SDRAM", rows, {"phase_ns": round(phase, 3), "pll": pll, "settings": settings or {}})


def video_in(pins, design, memo, clock_source):
    clock_port = "vin_clk"
    data = pins.ports(r"vin_(data\[\d+\]|de|vsync)")
    if clock_port not in pins.pads or not data:
        raise BudgetError("the video input pins are missing")

    # The PLL lines up CLKFB with CLKI, so the network runs ahead of the pad
    # edge at CLKI by the route from the network to CLKFB. A feedback from
    # the network of the registers cancels its insertion delay, which leaves
    # that route and the skew. A feedback through general routing cancels
    # only that route, and the registers see the whole insertion delay.
    # The SDF gives the network's branch to CLKFB no delay, like every other
    # branch, so its latest delay is at least the assumed exit.
    rows = []
    feedback = []
    for port in data:
        cell = pins.input(port)
        pll, output = cell["root"]
        if design.cell_type.get(pll) != "EHXPLLL":
            raise BudgetError(f"{port} is not captured on a PLL output")
        reference, into, _ = clock_source(design, (pll, "CLKI"), memo)
        if reference[0].replace("$tr_io", "") != clock_port:
            raise BudgetError(f"the PLL of {port} is not fed from {clock_port}")
        feedback_root, back, buffers = clock_source(design, (pll, "CLKFB"), memo)
        if feedback_root != (pll, output):
            raise BudgetError(f"the feedback of {pll} is not its {output}")
        _, register, register_buffers = clock_source(design, (cell["instance"], "CLK"), memo)
        pad = pins.pad_input(clock_port)
        if buffers:
            if buffers[0] not in register_buffers:
                raise BudgetError(f"the feedback of {pll} passes {buffers[0]}, the clock of {port} does not")
            _, to_buffer, _ = clock_source(design, (buffers[0], "CLKI"), memo)
            routed = [b - a for a, b in zip(to_buffer, back)]
            route = routed[:2] + [max(routed[2], FEEDBACK_EXIT * 1000.0)]
            beyond = [c - a for a, c in zip(to_buffer, register)]
            spread = (-PRIMARY_SKEW, PRIMARY_SKEW)
        else:
            routed = route = back
            beyond = register
            spread = (INSERTION[0], INSERTION[1])
        feedback.append((early(routed), late(routed), early(route), late(route)))
        clock = (pad[0] + early(into) - late(route) + early(beyond) + spread[0] - VIDEO_PLL_ERROR,
                 pad[2] + late(into) - early(route) + late(beyond) + spread[1] + VIDEO_PLL_ERROR)
        rows.append(row(port, "setup", clock[0] - (cell["data"][2] - VIDEO_SOURCE_VALID) - cell["setup"]))
        rows.append(row(port, "hold", cell["data"][0] + VIDEO_SOURCE_VALID - clock[1] - cell["hold"]))
    return result("video in", rows, {"feedback": [min(f[0] for f in feedback), max(f[1] for f in feedback),
                                                  min(f[2] for f in feedback), max(f[3] for f in feedback)],
                                     "through_network": bool(buffers)})


def video_out(pins, periods):
    period = periods.get("vout_osc")
    if period is None:
        raise BudgetError("the constraints give vout_osc no frequency")

    # the inverted clock rises half a period after the data leave
    clock = pins.output("vout_clk")
    edge = (period / 2.0 + clock["out"][0] + TRACE[0], period / 2.0 + clock["out"][1] + TRACE[1])
    rows = []
    for port in pins.ports(r"vout_(data\[\d+\]|de|hsync|vsync)"):
        data = pins.output(port)
        if data["clock"] != clock["clock"]:
            raise BudgetError(f"{port} and vout_clk leave on different clocks")
        arrive = (data["out"][0] + TRACE[0], data["out"][1] + TRACE[1])
        rows.append(row(port, "setup at the sink", edge[0] - PRIMARY_SKEW - arrive[1] - VIDEO_SINK[0]))
        rows.append(row(port, "hold at the sink", arrive[0] + period - edge[1] - PRIMARY_SKEW - VIDEO_SINK[1]))
    if not rows:
        raise BudgetError("the video output pins are missing")
    return result("video out", rows)


def mdio(pins):
    clock = pins.output("phy_mdc")
    data = pins.output("phy_mdio")
    enable = pins.output("phy_mdio", "IOLTO")
    sample = pins.input("phy_mdio")
    for cell in (data, enable, sample):
        if cell["clock"] != clock["clock"]:
            raise BudgetError("phy_mdio and phy_mdc are registered on different clocks")
    mdc = (clock["out"][0] + TRACE[0], clock["out"][1] + TRACE[1])
    leave = (min(data["out"][0], enable["out"][0]) + TRACE[0], max(data["out"][1], enable["out"][1]) + TRACE[1])

    # MDIO changes with the falling MDC, the PHY drives it after the rising one
    rows = [row("phy_mdio", "setup at the PHY", MDC_HIGH + mdc[0] - PRIMARY_SKEW - leave[1] - MDIO["setup"]),
            row("phy_mdio", "hold at the PHY", MDC_PERIOD + leave[0] - MDC_HIGH - mdc[1] - PRIMARY_SKEW
                - MDIO["hold"])]
    valid = mdc[1] + MDIO["access"] + TRACE[1] + sample["data"][2]
    change = MDC_PERIOD + mdc[0] + TRACE[0] + sample["data"][0]
    capture = (MDIO_SAMPLE - PRIMARY_SKEW, MDIO_SAMPLE + PRIMARY_SKEW)
    rows.append(row("phy_mdio", "read setup", capture[0] - sample["setup"] - valid))
    rows.append(row("phy_mdio", "read hold", change - capture[1] - sample["hold"]))
    return result("MDIO", rows)
