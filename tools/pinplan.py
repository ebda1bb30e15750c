#!/usr/bin/env python3
# Pin plan check

import argparse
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


class PlanError(Exception):
    pass


def bank_rule(port):
    for prefix, banks in BANKS.items():
        if port == prefix or (prefix.endswith("_") and port.startswith(prefix)):
            return banks
    raise PlanError(f"no bank rule for port {port}")


def load_iodb(path):
    data = json.loads(Path(path).read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    balls = {}
    for ball, site in data["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in meta:
            raise PlanError(f"iodb: ball {ball} has no PIO metadata")
        balls[ball] = {"bank": meta[key]["bank"], "function": meta[key].get("function", "")}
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


def rst_table(path, section):
    lines = Path(path).read_text().splitlines()
    underline = re.compile(r"[-=~^]{3,}")
    starts = [i + 2 for i in range(len(lines) - 1)
              if lines[i].strip() == section and underline.fullmatch(lines[i + 1].strip())]
    if not starts:
        raise PlanError(f"{path}: section '{section}' not found")

    # find the first simple table before the next heading
    i = starts[0]
    while i < len(lines) and not re.fullmatch(r"=+( +=+)+", lines[i].strip()):
        if i + 1 < len(lines) and lines[i].strip() and underline.fullmatch(lines[i + 1].strip()):
            break
        i += 1
    if i >= len(lines) or not re.fullmatch(r"=+( +=+)+", lines[i].strip()):
        raise PlanError(f"{path}: section '{section}' has no table")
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


def check(args):
    failed = {}

    def fail(item, message):
        failed.setdefault(item, message)
        print(f"FAIL {item}: {message}")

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
    widths = [max(len(r[k]) for r in rows + [header]) for k in range(len(header))]
    border = " ".join("=" * w for w in widths)
    print(border)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(border)
    for row in rows:
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(border)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check", "table", "nets", "rows"])
    parser.add_argument("--tilegrid", default=str(Path(IODB).with_name("tilegrid.json")))
    parser.add_argument("--floorplan", default="doc/floorplan.rst")
    parser.add_argument("--netlist", default="build/synth/davit_top.json")
    parser.add_argument("--lpf", default="constraints/davit_top.lpf")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--microarchitecture", default="doc/microarchitecture.rst")
    args = parser.parse_args()
    try:
        return {"check": check, "table": table, "nets": nets, "rows": rows}[args.command](args)
    except (PlanError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
