#!/usr/bin/env python3
# Pin plan check

import argparse
import functools
import json
import re
import sys
from pathlib import Path

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# map port prefixes to banks
BANKS = {
    "clk_ref_25": {2}, "btn_rst_n": {2},
    "vin_": {7}, "vout_": {6},
    "sdram_": {2, 3},
    "rgmii_": {1}, "phy_": {1},
}
VCCIO = {1: "LVCMOS25", 2: "LVCMOS33", 3: "LVCMOS33", 6: "LVCMOS33", 7: "LVCMOS33"}

# list clock entry pins (port, pin function, bank, MHz)
CLOCKS = [
    ("clk_ref_25", r"^URC_GPLL0T_IN$", 2, 25.0),
    ("vin_clk", r"^ULC_GPLL0T_IN$", 7, 74.25),
    ("vout_osc", r"^PCLKT6_[01]$", 6, 74.25),
    ("rgmii_rxc", r"^PCLKT1_[01]$", 1, 125.0),
]

# list generated clock nets (net, MHz)
GENERATED = [
    ("clk_sdram", 125.0),
    ("clk_sdram_fwd", 125.0),
    ("clk_core", 50.0),
    ("clk_tx", 125.0),
    ("clk_vin", 74.25),
]


# name the interfaces by port prefix, for the bank table
INTERFACES = {
    "clk_ref_25": "reference clock", "btn_rst_n": "reset button",
    "vin_": "video in", "vout_": "video out", "sdram_": "SDRAM",
    "rgmii_": "RGMII", "phy_": "PHY management",
}

# PLL sites fed by the dedicated PLL inputs, and the instances of clock_gen
PLL_INPUTS = {"ULC": "UL", "URC": "UR", "LLC": "LL", "LRC": "LR"}
PLL_SITES = {"main_pll": "EHXPLL_UR", "vin_pll": "EHXPLL_UL"}

BOARD_TABLES = ("pins", "banks", "clock inputs")
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "BIDIR"}


class PlanError(Exception):
    pass


def prefix_rule(port, rules, what):
    for prefix, value in rules.items():
        if port == prefix or (prefix.endswith("_") and port.startswith(prefix)):
            return value
    raise PlanError(f"no {what} rule for port {port}")


def bank_rule(port):
    return prefix_rule(port, BANKS, "bank")


def load_iodb(path):
    data = json.loads(Path(path).read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    balls = {}
    for ball, site in data["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in meta:
            raise PlanError(f"iodb: ball {ball} has no PIO metadata")
        balls[ball] = {"bank": meta[key]["bank"], "function": meta[key].get("function", ""),
                       "row": key[0], "col": key[1], "pio": key[2]}
    return balls


def read_lpf(path):
    locate, iobuf, freq_port, freq_net = {}, {}, {}, {}
    text = Path(path).read_text()
    statements = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            raise PlanError(f"{path}:{number}: statement does not end with ';'")
        statements.append((number, line[:-1].strip()))

    for number, line in statements:
        m = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+[0-9]+)"', line)
        if m:
            if m.group(1) in locate:
                raise PlanError(f"{path}:{number}: {m.group(1)} located twice")
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_.]+)+)', line)
        if m:
            attrs = dict(a.split("=") for a in m.group(2).split())
            iobuf[m.group(1)] = attrs
            continue
        m = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', line)
        if m:
            (freq_port if m.group(1) == "PORT" else freq_net)[m.group(2)] = float(m.group(3))
            continue
        raise PlanError(f"{path}:{number}: unparsed LPF statement: {line}")
    return locate, iobuf, freq_port, freq_net


def split_row(line, spans):
    cells = []
    for k, (start, _) in enumerate(spans):
        end = spans[k + 1][0] if k < len(spans) - 1 else None
        cells.append(line[start:end].strip())
    return cells


def rst_table(path, section, index=0):
    lines = Path(path).read_text().splitlines()
    underline = re.compile(r"[-=~^]{3,}")
    starts = [i + 2 for i in range(len(lines) - 1)
              if lines[i].strip() == section and underline.fullmatch(lines[i + 1].strip())]
    if not starts:
        raise PlanError(f"{path}: section '{section}' not found")

    # find the simple table of this index before the next heading
    i = starts[0]
    for skip in range(index + 1):
        while i < len(lines) and not re.fullmatch(r"=+( +=+)+", lines[i].strip()):
            if i + 1 < len(lines) and lines[i].strip() and underline.fullmatch(lines[i + 1].strip()):
                break
            i += 1
        if i >= len(lines) or not re.fullmatch(r"=+( +=+)+", lines[i].strip()):
            raise PlanError(f"{path}: section '{section}' has no table {index + 1}")
        if skip < index:
            i = lines.index(lines[i], i + 1)
            i = lines.index(lines[i], i + 1) + 1
    border = lines[i]
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]
    header = split_row(lines[i + 1], spans)

    # join continuation lines to their row
    rows = []
    j = i + 3
    while j < len(lines) and lines[j] != border:
        if lines[j].strip():
            cells = split_row(lines[j], spans)
            if cells[0]:
                rows.append(cells)
            elif rows:
                rows[-1] = [old + (" " + new if new else "") for old, new in zip(rows[-1], cells)]
        j += 1
    if j >= len(lines):
        raise PlanError(f"{path}: table in '{section}' is not closed")
    return header, rows


def expand(port):
    name = port.strip("`")
    m = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not m:
        return [name]
    high, low = int(m.group(2)), int(m.group(3))
    return [f"{m.group(1)}[{i}]" for i in range(low, high + 1)]


def top_ports(microarchitecture):
    header, rows = rst_table(microarchitecture, "Top-level ports")
    ports = {}
    for row in rows:
        for bit in expand(row[0]):
            ports[bit] = row[1]
    return ports


def report(failed, item, message):
    failed.setdefault(item, message)
    print(f"FAIL {item}: {message}")


def check(args):
    failed = {}
    fail = functools.partial(report, failed)

    balls = load_iodb(args.iodb)
    print(f"read {len(balls)} balls of {PACKAGE} from {args.iodb}")
    locate, iobuf, freq_port, freq_net = read_lpf(args.lpf)
    print(f"read {len(locate)} LOCATE, {len(iobuf)} IOBUF, {len(freq_port)} FREQUENCY PORT, "
          f"{len(freq_net)} FREQUENCY NET from {args.lpf}")
    ports = top_ports(args.microarchitecture)
    print(f"read {len(ports)} port bits from {args.microarchitecture}")
    items = set(ports) | {f"clock {c[0]}" for c in CLOCKS} | {"pin table"}

    # check ports against the LPF
    for port in ports:
        if port not in locate:
            fail(port, "no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            fail(port, "no IO_TYPE")
    for port in sorted((set(locate) | set(iobuf)) - set(ports)):
        items.add(port)
        fail(port, "named in the LPF but not a top-level port")

    # check balls, banks and standards
    used = {}
    bank_fill = {}
    for port, ball in sorted(locate.items()):
        if ball not in balls:
            fail(port, f"ball {ball} is not a {PACKAGE} I/O")
            continue
        if ball in used:
            fail(port, f"ball {ball} already used by {used[ball]}")
        used[ball] = port
        bank = balls[ball]["bank"]
        bank_fill[bank] = bank_fill.get(bank, 0) + 1
        try:
            allowed = bank_rule(re.sub(r"\[\d+\]$", "", port))
        except PlanError as error:
            fail(port, str(error))
            continue
        if bank not in allowed:
            fail(port, f"ball {ball} is in bank {bank}, the plan puts it in {sorted(allowed)}")
        standard = iobuf.get(port, {}).get("IO_TYPE")
        if standard and VCCIO.get(bank) != standard:
            fail(port, f"{standard} in bank {bank}, which is {VCCIO.get(bank)}")
        if "DRIVE" in iobuf.get(port, {}) and standard != "LVCMOS33":
            fail(port, f"DRIVE on a {standard} pin is not supported by Trellis")

        # every pin states its pull, every output its slew and, at 3.3 V, its drive
        attrs = iobuf.get(port, {})
        if port in ports and "PULLMODE" not in attrs:
            fail(port, "no PULLMODE")
        if ports.get(port, "in") != "in":
            if "SLEWRATE" not in attrs:
                fail(port, "output without SLEWRATE")
            if standard == "LVCMOS33" and "DRIVE" not in attrs:
                fail(port, "3.3 V output without DRIVE")
    size = {}
    for info in balls.values():
        size[info["bank"]] = size.get(info["bank"], 0) + 1
    for bank, count in sorted(bank_fill.items()):
        items.add(f"bank {bank}")
        print(f"bank {bank}: {count} of {size[bank]} balls used")
        if count > size[bank]:
            fail(f"bank {bank}", "overfilled")

    # check clock entry pins and frequencies
    for port, pattern, bank, mhz in CLOCKS:
        ball = locate.get(port)
        if ball in balls:
            function = balls[ball]["function"]
            if not re.match(pattern, function) or balls[ball]["bank"] != bank:
                fail(f"clock {port}", f"ball {ball} is '{function}' in bank "
                     f"{balls[ball]['bank']}, needs {pattern} in bank {bank}")
        if freq_port.get(port) != mhz:
            fail(f"clock {port}", f"FREQUENCY PORT is {freq_port.get(port)}, needs {mhz} MHz")
    for port in freq_port:
        if port not in ports:
            fail(f"clock {port}", "FREQUENCY PORT on a port that does not exist")
    for net, mhz in GENERATED:
        if freq_net.get(net) != mhz:
            fail(f"clock {net}", f"FREQUENCY NET is {freq_net.get(net)}, needs {mhz} MHz")
    for net in freq_net:
        if net not in dict(GENERATED):
            fail(f"clock {net}", "FREQUENCY NET on a net that is not a generated clock")

    # check the pin table against the LPF and iodb
    header, rows = rst_table(args.interface, "Pins")
    expected = ["Port", "Ball", "Bank", "Function", "Standard", "Dir"]
    if header != expected:
        fail("pin table", f"header {header}, expected {expected}")
        rows = []
    seen = set()
    for port_cell, ball, bank, function, standard, direction in rows:
        bits = expand(port_cell)
        ball_list = ball.split()
        if len(ball_list) != len(bits):
            fail("pin table", f"{port_cell} has {len(ball_list)} balls for {len(bits)} bits")
            continue
        for bit, one_ball in zip(bits, ball_list):
            seen.add(bit)
            info = balls.get(one_ball)
            if locate.get(bit) != one_ball:
                fail("pin table", f"{bit} on {one_ball}, LPF has {locate.get(bit)}")
            if info is None:
                fail("pin table", f"{bit}: {one_ball} is not a {PACKAGE} I/O")
                continue
            if str(info["bank"]) != bank:
                fail("pin table", f"{bit} in bank {bank}, iodb has {info['bank']}")
            if len(bits) == 1 and (info["function"] or "-") != function:
                fail("pin table", f"{bit} function {function}, iodb has {info['function'] or '-'}")
            if iobuf.get(bit, {}).get("IO_TYPE") != standard:
                fail("pin table", f"{bit} {standard}, LPF has {iobuf.get(bit, {}).get('IO_TYPE')}")
            if ports.get(bit) != direction:
                fail("pin table", f"{bit} direction {direction}, port list has {ports.get(bit)}")
    for bit in ports:
        if rows and bit not in seen:
            fail("pin table", f"no row for {bit}")

    # check the generated tables of the board chapter
    items |= {f"board {name}" for name in BOARD_TABLES}
    check_board(args, fail)

    print(f"{len(items) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def nets(args):
    _, _, freq_port, freq_net = read_lpf(args.lpf)
    netlist = json.loads(Path(args.netlist).read_text())
    module = netlist["modules"].get("davit_top")
    if module is None:
        raise PlanError(f"{args.netlist}: no module davit_top")
    names = set(module["netnames"])
    print(f"read {len(names)} net names of davit_top from {args.netlist}")
    failed = 0
    for net, mhz in sorted(freq_net.items()) + sorted(freq_port.items()):
        if net in names:
            print(f"ok   {net} {mhz} MHz")
        else:
            failed += 1
            print(f"FAIL {net}: constrained to {mhz} MHz but not a net of davit_top")
    total = len(freq_net) + len(freq_port)
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


def rows(args):
    grid = json.loads(Path(args.tilegrid).read_text())
    found = {"DP16KD": set(), "MULT18X18D": set()}
    for name, tile in grid.items():
        row = int(re.search(r"R(\d+)C\d+", name).group(1))
        if tile["type"] == "CIB_EBR":
            found["DP16KD"].add(row)
        elif tile["type"] == "CIB_DSP":
            found["MULT18X18D"].add(row)
    print(f"tile grid rows: DP16KD {sorted(found['DP16KD'])}, MULT18X18D {sorted(found['MULT18X18D'])}")

    # compare with the floorplan table
    _, table_rows = rst_table(args.floorplan, "Block RAM and multiplier rows")
    passed = failed = 0
    for resource, rows_cell, *_ in table_rows:
        stated = {int(r) for r in re.findall(r"\d+", rows_cell)}
        if found.get(resource) == stated:
            passed += 1
            print(f"ok   {resource} rows {sorted(stated)}")
        else:
            failed += 1
            print(f"FAIL {resource}: floorplan says {sorted(stated)}, tile grid has "
                  f"{sorted(found.get(resource, []))}")
    if len(table_rows) != 2:
        failed += 1
        print(f"FAIL expected 2 resource rows in the floorplan table, found {len(table_rows)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def count(text, where):
    if not re.fullmatch(r"\d+", text):
        raise PlanError(f"{where}: '{text}' is not a count")
    return int(text)


def resources(args):
    netlist = dict((kind, int(n)) for n, kind in
                   re.findall(r"^\s*(\d+)\s+(DP16KD|MULT18X18D)$", Path(args.stat).read_text(), re.MULTILINE))
    for kind in ("DP16KD", "MULT18X18D"):
        if kind not in netlist:
            raise PlanError(f"{args.stat}: no {kind} count")
    print(f"netlist: {netlist['DP16KD']} DP16KD, {netlist['MULT18X18D']} MULT18X18D")

    # specification: multipliers of the unit table, EBR groups
    results = []
    _, units = rst_table(args.specification, "Units")
    stated = sum(count(row[1], row[0]) * count(row[4], row[0]) for row in units)
    results.append(("specification unit table, multipliers", stated, netlist["MULT18X18D"]))
    _, groups = rst_table(args.specification, "Units", index=1)
    for row in groups[:-1]:
        results.append((f"specification EBR group '{row[0]}', instances x each",
                        count(row[1], row[0]) * count(row[2], row[0]), count(row[3], row[0])))
    results.append(("specification EBR groups, sum", sum(count(row[3], row[0]) for row in groups[:-1]),
                    netlist["DP16KD"]))
    results.append(("specification EBR groups, 'all' row", count(groups[-1][3], "all"), netlist["DP16KD"]))

    # floorplan: multiplier rows and block RAM rows
    _, rows = rst_table(args.floorplan, "Multiplier budget")
    results.append(("floorplan multiplier rows, sum",
                    sum(count(row[3], row[0]) for row in rows if row[0] != "all"), netlist["MULT18X18D"]))
    _, rows = rst_table(args.floorplan, "Block RAM budget")
    results.append(("floorplan block RAM rows, sum", sum(count(row[-1], row[0]) for row in rows),
                    netlist["DP16KD"]))

    # report every comparison
    failed = 0
    for name, stated, expected in results:
        if stated == expected:
            print(f"ok   {name}: {stated}")
        else:
            failed += 1
            print(f"FAIL {name}: {stated}, expected {expected}")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def table(args):
    balls = load_iodb(args.iodb)
    locate, iobuf, _, _ = read_lpf(args.lpf)
    ports = top_ports(args.microarchitecture)

    # group bus bits in port order
    groups = []
    for bit in ports:
        base = re.sub(r"\[\d+\]$", "", bit)
        if groups and groups[-1][0] == base and bit != base and len(groups[-1][1]) < 8:
            groups[-1][1].append(bit)
        else:
            groups.append((base, [bit]))
    rows = []
    for base, bits in groups:
        low, high = (int(re.search(r"\[(\d+)\]$", b).group(1)) if b != base else 0
                     for b in (bits[0], bits[-1]))
        name = base if bits == [base] else f"{base}[{high}:{low}]"
        ball = " ".join(locate[b] for b in bits)
        bank = {str(balls[locate[b]]["bank"]) for b in bits}
        function = (balls[locate[bits[0]]]["function"] or "-") if len(bits) == 1 else "-"
        rows.append([f"``{name}``", ball, "/".join(sorted(bank)), function,
                     iobuf[bits[0]]["IO_TYPE"], ports[bits[0]]])
    header = ["Port", "Ball", "Bank", "Function", "Standard", "Dir"]
    print("\n".join(format_table(header, rows)))
    return 0


def format_table(header, rows):
    widths = [max(len(r[k]) for r in rows + [header]) for k in range(len(header))]
    border = " ".join("=" * w for w in widths)
    lines = [border, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


def board_tables(args):
    balls = load_iodb(args.iodb)
    locate, iobuf, _, _ = read_lpf(args.lpf)
    ports = top_ports(args.microarchitecture)
    tables = {}

    # one row per port bit
    rows = []
    for bit, direction in ports.items():
        ball = locate[bit]
        attrs = iobuf[bit]
        output = direction != "in"
        drive = f"{attrs['DRIVE']} mA" if "DRIVE" in attrs else ("default" if output else "-")
        function = balls[ball]["function"]
        pll = PLL_INPUTS.get(function[:3]) if function.endswith("_IN") else None
        clock = function or "-"
        if pll:
            clock = f"{function} ({pll} PLL)"
        elif function.startswith("PCLK"):
            clock = f"{function} (primary clock)"
        rows.append([f"``{bit}``", ball, str(balls[ball]["bank"]), direction, attrs["IO_TYPE"], drive,
                     attrs.get("SLEWRATE", "-"), attrs.get("PULLMODE", "-"), clock])
    tables["pins"] = format_table(
        ["Port", "Ball", "Bank", "Dir", "Standard", "Drive", "Slew", "Pull", "Ball function"], rows)

    # one row per bank of the package
    size, used, names = {}, {}, {}
    for info in balls.values():
        size[info["bank"]] = size.get(info["bank"], 0) + 1
    for bit in ports:
        bank = balls[locate[bit]]["bank"]
        used[bank] = used.get(bank, 0) + 1
        name = prefix_rule(re.sub(r"\[\d+\]$", "", bit), INTERFACES, "interface")
        names.setdefault(bank, [])
        if name not in names[bank]:
            names[bank].append(name)
    rows = []
    for bank in sorted(size):
        standard = VCCIO.get(bank)
        vccio = {"LVCMOS33": "3.3 V", "LVCMOS25": "2.5 V"}.get(standard, "free")
        rows.append([str(bank), vccio, standard or "-", str(used.get(bank, 0)), str(size[bank]),
                     ", ".join(names.get(bank, [])) or "-"])
    tables["banks"] = format_table(["Bank", "VCCIO", "Standard", "Used", "Balls", "Interfaces"], rows)

    # every dedicated clock input ball of the banks in use
    rows = []
    users = {ball: bit for bit, ball in locate.items()}
    for ball, info in sorted(balls.items(), key=lambda item: (item[1]["bank"], item[1]["function"])):
        function = info["function"]
        if info["bank"] not in VCCIO or not re.search(r"PCLK|GPLL", function):
            continue
        pll = PLL_INPUTS.get(function[:3])
        kind = f"{pll} PLL input" if pll else "primary clock input"
        if function.startswith("GR_"):
            kind = "clock input through routing"
        rows.append([ball, str(info["bank"]), function, kind,
                     f"``{users[ball]}``" if ball in users else "free"])
    tables["clock inputs"] = format_table(["Ball", "Bank", "Function", "Kind", "Use"], rows)
    return tables


def generated_blocks(path):
    lines = Path(path).read_text().splitlines()
    blocks = {}
    start = None
    for number, line in enumerate(lines):
        m = re.fullmatch(r"\.\. generated by tools/pinplan\.py board: (.+)", line)
        if m:
            if start is not None:
                raise PlanError(f"{path}:{number + 1}: block '{start[0]}' is not closed")
            start = (m.group(1), number + 1)
            continue
        m = re.fullmatch(r"\.\. end of generated (.+)", line)
        if m:
            if start is None or m.group(1) != start[0]:
                raise PlanError(f"{path}:{number + 1}: end of '{m.group(1)}' without its start")
            body = lines[start[1]:number]
            while body and not body[0].strip():
                body.pop(0)
            while body and not body[-1].strip():
                body.pop()
            if start[0] in blocks:
                raise PlanError(f"{path}: block '{start[0]}' appears twice")
            blocks[start[0]] = (start[1] + 1, body)
            start = None
    if start is not None:
        raise PlanError(f"{path}: block '{start[0]}' is not closed")
    return blocks


def check_board(args, fail):
    try:
        expected = board_tables(args)
        committed = generated_blocks(args.board)
    except (PlanError, KeyError) as error:
        for name in BOARD_TABLES:
            fail(f"board {name}", f"not compared, {type(error).__name__}: {error}")
        return
    for name in BOARD_TABLES:
        if name not in committed:
            fail(f"board {name}", f"{args.board} has no generated block '{name}'")
            continue
        first, body = committed[name]
        want = expected[name]
        for offset in range(max(len(body), len(want))):
            have_line = body[offset] if offset < len(body) else "(end of block)"
            want_line = want[offset] if offset < len(want) else "(end of block)"
            if have_line != want_line:
                fail(f"board {name}", f"{args.board}:{first + offset} differs from the script: "
                     f"'{have_line.strip()}', the script prints '{want_line.strip()}'")
                break
        else:
            print(f"ok   board {name}: {len(body)} lines equal to the script")
    for name in committed:
        if name not in BOARD_TABLES:
            fail(f"board {name}", f"{args.board} has a block '{name}' that the script does not print")


def board(args):
    tables = board_tables(args)
    if not args.update:
        for name in BOARD_TABLES:
            print(f".. generated by tools/pinplan.py board: {name}\n")
            print("\n".join(tables[name]))
            print(f"\n.. end of generated {name}\n")
        return 0

    # replace each block of the chapter in place
    lines = Path(args.update).read_text().splitlines()
    blocks = generated_blocks(args.update)
    for name, (first, body) in sorted(blocks.items(), key=lambda item: -item[1][0]):
        if name not in tables:
            raise PlanError(f"{args.update}: block '{name}' is not printed by the script")
        end = first
        while not re.fullmatch(rf"\.\. end of generated {re.escape(name)}", lines[end - 1]):
            end += 1
        lines[first - 1:end - 1] = [""] + tables[name] + [""]
        print(f"board: block '{name}' written, {len(tables[name])} lines")
    Path(args.update).write_text("\n".join(lines) + "\n")
    return 0


def read_config(path):
    # index the enums of a textual configuration by tile position
    tiles = {}
    enums = None
    for line in Path(path).read_text().splitlines():
        m = re.match(r"\.tile \S*R(\d+)C(\d+):(\w+)", line)
        if m:
            enums = {}
            tiles.setdefault((int(m.group(1)), int(m.group(2))), []).append((m.group(3), enums))
        elif line.startswith(".tile "):
            enums = None
        elif line.startswith("enum: ") and enums is not None:
            _, key, value = line.split(maxsplit=2)
            enums[key] = value
    if not tiles:
        raise PlanError(f"{path}: no tile in the configuration")
    return tiles


def pio_settings(tiles, info, rows, cols):
    # Find the tile that holds the buffer settings of a PIO, by nextpnr-ecp5's rule.
    row, col, pio = info["row"], info["col"], info["pio"]
    if row == 0:
        where, kind = (0, col + (pio == "B")), "PIOT0" if pio == "A" else "PIOT1"
    elif row == rows - 1:
        where, kind = (row, col + (pio == "B")), "PICB0" if pio == "A" else "PICB1"
    elif col == 0:
        where, kind = (row + 1, col), "PICL1"
    elif col == cols - 1:
        where, kind = (row + 1, col), "PICR1"
    else:
        raise PlanError(f"PIO at R{row}C{col} is on no edge")
    prefix = f"PIO{pio}."
    for tile_type, enums in tiles.get(where, []):
        if tile_type == kind or tile_type.startswith(kind + "_") or tile_type.endswith("_" + kind):
            return tile_type, {key[len(prefix):]: value for key, value in enums.items()
                               if key.startswith(prefix)}
    return kind, {}


def enum_defaults(database, tile_type):
    # read the default of every PIO enum of a tile type from the Trellis database
    path = Path(database).parent.parent / "tiledata" / tile_type / "bits.db"
    defaults = {}
    for m in re.finditer(r"^\.config_enum PIO[A-D]\.(\w+) (\w+)$", path.read_text(), re.MULTILINE):
        defaults[m.group(1)] = m.group(2)
    return defaults


def bitstream(args):
    failed = {}
    fail = functools.partial(report, failed)

    balls = load_iodb(args.iodb)
    locate, iobuf, _, _ = read_lpf(args.lpf)
    ports = top_ports(args.microarchitecture)
    tiles = read_config(args.config)
    print(f"read {len(tiles)} tile positions from {args.config}")
    packed = read_config(args.unpacked) if args.unpacked else None
    if packed:
        print(f"read {len(packed)} tile positions from {args.unpacked}")
    rows = max(info["row"] for info in balls.values()) + 1
    cols = max(info["col"] for info in balls.values()) + 1
    items = set(ports)

    # compare each pin's settings in nextpnr's configuration with the LPF
    written = {}
    for bit, direction in ports.items():
        info = balls[locate[bit]]
        _, found = pio_settings(tiles, info, rows, cols)
        attrs = iobuf[bit]
        want = {"BASE_TYPE": f"{DIRECTIONS[direction]}_{attrs['IO_TYPE']}"}
        for key in ("SLEWRATE", "PULLMODE", "DRIVE"):
            if key in attrs:
                want[key] = attrs[key]
        for key, value in want.items():
            if found.get(key) != value:
                fail(bit, f"{key} is {found.get(key)} in the configuration, the LPF asks for {value}")
        summary = " ".join(f"{key}={value}" for key, value in sorted(found.items()))
        written[summary] = written.get(summary, 0) + 1
    for summary, count in sorted(written.items()):
        print(f"written on {count} pins: {summary}")

    # Compare the packed bits as well, where a missing enum takes its database
    # default. The I/O type is not compared, because its patterns overlap.
    if packed:
        for bit, direction in ports.items():
            tile_type, found = pio_settings(packed, balls[locate[bit]], rows, cols)
            defaults = enum_defaults(args.iodb, tile_type)
            attrs = iobuf[bit]
            keys = ["PULLMODE"] + (["SLEWRATE"] if direction != "in" else [])
            keys += ["DRIVE"] if direction != "in" and attrs["IO_TYPE"] == "LVCMOS33" else []
            for key in keys:
                value = found.get(key, defaults.get(key))
                if value != attrs.get(key):
                    fail(bit, f"{key} is {value} in the packed bitstream, the LPF asks for {attrs.get(key)}")
        print(f"packed bitstream: pull, slew and drive of {len(ports)} pins compared")

    # expect no setting on a ball that no port uses
    used = set(locate.values())
    unused = 0
    for ball, info in sorted(balls.items()):
        if ball in used:
            continue
        unused += 1
        _, found = pio_settings(tiles, info, rows, cols)
        if found:
            items.add(f"ball {ball}")
            fail(f"ball {ball}", f"unused, but the configuration sets {found}")
        if packed:
            tile_type, found = pio_settings(packed, info, rows, cols)
            pull = found.get("PULLMODE", enum_defaults(args.iodb, tile_type).get("PULLMODE"))
            if "BASE_TYPE" in found or pull != "DOWN":
                items.add(f"ball {ball}")
                fail(f"ball {ball}", f"unused, but the packed bitstream decodes as {found}")
    print(f"{unused} unused balls: no PIO setting written" +
          (", no I/O type and PULLMODE DOWN in the packed bits" if packed else ""))

    # count every PIO setting of the configuration, which needs no tile rule
    totals, expected = {}, {}
    for entries in tiles.values():
        for _, enums in entries:
            for key in enums:
                if re.match(r"PIO[A-D]\.", key):
                    totals[key[5:]] = totals.get(key[5:], 0) + 1
    for bit in ports:
        for key in pio_settings(tiles, balls[locate[bit]], rows, cols)[1]:
            expected[key] = expected.get(key, 0) + 1
    expected["BASE_TYPE"] = 2 * len(ports)
    for key in ("BASE_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "HYSTERESIS"):
        items.add(f"count {key}")
        if totals.get(key, 0) != expected.get(key, 0):
            fail(f"count {key}", f"{totals.get(key, 0)} in the configuration, {expected.get(key, 0)} "
                 f"on the pins of the LPF")
    print(f"setting counts of the whole configuration: {dict(sorted(totals.items()))}")

    # expect VCCIO on every bank with an output, none on a bank of inputs alone
    vccio = {}
    for entries in tiles.values():
        for tile_type, enums in entries:
            m = re.fullmatch(r"BANKREF(\d)\w*", tile_type)
            if m and "BANK.VCCIO" in enums:
                vccio[int(m.group(1))] = enums["BANK.VCCIO"]
    driven = {balls[locate[bit]]["bank"] for bit, direction in ports.items() if direction != "in"}
    banks = {balls[ball]["bank"] for ball in locate.values()}
    for bank in sorted(banks | set(vccio)):
        items.add(f"bank {bank}")
        want = {"LVCMOS33": "3V3", "LVCMOS25": "2V5"}.get(VCCIO.get(bank)) if bank in driven else None
        if vccio.get(bank) != want:
            fail(f"bank {bank}", f"VCCIO is {vccio.get(bank)} in the configuration, expected {want}")
        else:
            print(f"ok   bank {bank}: VCCIO {want or 'not written (inputs only)'}")

    # check where nextpnr placed the PLLs, and that it warned of nothing
    if args.log:
        log = Path(args.log).read_text()
        items.add("nextpnr warnings")
        for line in re.findall(r"^Warning: .*$", log, re.MULTILINE):
            fail("nextpnr warnings", line)
        placed = dict(re.findall(r"placed PLL '(?:\w+\.)?(\w+)' at bel '[^']*/(\w+)'", log))
        for instance, site in PLL_SITES.items():
            items.add(f"PLL {instance}")
            if placed.get(instance) != site:
                fail(f"PLL {instance}", f"placed at {placed.get(instance)}, the plan needs {site}")
            else:
                print(f"ok   PLL {instance} at {site}")

    print(f"{len(items) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check", "table", "nets", "rows", "board", "bitstream", "resources"])
    parser.add_argument("--tilegrid", default=str(Path(IODB).with_name("tilegrid.json")))
    parser.add_argument("--floorplan", default="doc/floorplan.rst")
    parser.add_argument("--netlist", default="build/synth/davit_top.json")
    parser.add_argument("--lpf", default="constraints/davit_top.lpf")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--microarchitecture", default="doc/microarchitecture.rst")
    parser.add_argument("--board", default="doc/board.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--stat", default="build/synth/davit_top.stat.txt", help="yosys stat of the whole design")
    parser.add_argument("--update", help="write the generated blocks into this chapter")
    parser.add_argument("--config", help="textual bitstream configuration from nextpnr-ecp5")
    parser.add_argument("--unpacked", help="ecpunpack output of the packed bitstream")
    parser.add_argument("--log", help="nextpnr-ecp5 log of the same run, for the PLL sites")
    args = parser.parse_args()
    try:
        commands = {"check": check, "table": table, "nets": nets, "rows": rows, "board": board,
                    "bitstream": bitstream, "resources": resources}
        return commands[args.command](args)
    except (PlanError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
