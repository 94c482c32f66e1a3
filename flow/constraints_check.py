#!/usr/bin/env python3
# ============================================================================
# constraints_check.py : board LPF against ports, pin plan and clocks
# ============================================================================
"""Check the board constraints and the device options of the flow.

Fails when a piece it needs is missing or cannot be parsed.
"""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")

# VCCIO of each I/O standard (None for any)
VCCIO = {
    "LVDS":     2.5,
    "LVDS25E":  2.5,
    "BLVDS25":  2.5,
    "MLVDS25":  2.5,
    "LVPECL33": 3.3,
    "SUBLVDS":  None,
    "SLVS":     None,
    "LVCMOS33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8,
    "LVCMOS15": 1.5,
    "LVCMOS12": 1.2,
    "LVTTL33":  3.3,
    "SSTL18_I": 1.8,
    "SSTL15_I": 1.5,
    "SSTL135_I": 1.35,
    "HSUL12":   1.2,
}
DIFFERENTIAL = {"LVDS", "LVDS25E", "BLVDS25", "MLVDS25", "LVPECL33", "SUBLVDS", "SLVS"}

# Bank VCCIO of the board, used when the pin plan cannot be read.  The left
# and right edges run at 2.5 V and the top at 3.3 V.
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}

# On-chip differential termination exists only in the left and right banks
# (DIFFRESISTOR of the Trellis PICL and PICR tiles), and 100 ohm is its one
# value.
TERMINATION_BANKS = {2, 3, 6, 7}
TERMINATION = "100"

# edge clock cells located by site, which flow/io_cells_check.py holds
EDGE_SITE = r"ECLKBRIDGECS\d|BRGECLKSYNC\d|ECLKSYNC\d_BK\d|CLKDIV\d"
CELL_SITES = {}

# board clock port, clock domain of the specification's clock table
CLOCK_PORTS = {
    "sys_clk":    "sys",
    "osc_clk":    "sup",
    "usb_clk":    "host",
    "adc_a_dclk": "cap_l",
    "adc_b_dclk": "cap_r",
}

errors = []


def error(message):
    errors.append(message)
    print(f"FAIL  {message}")


def stop(message):
    print(f"FAIL  {message}")
    print(f"constraints_check: stopped, {len(errors) + 1} errors")
    sys.exit(1)


def read(path, what):
    try:
        return Path(path).read_text()
    except OSError as problem:
        stop(f"cannot read {what} ({problem})")


# ============================================================================
# reStructuredText
# ============================================================================
HEADING_CHARS = set("=-~^\"'`#*+.:_")


def expand_includes(path):
    lines = []
    for line in read(path, path.name).splitlines():
        match = re.match(r"\.\.\s+include::\s+(\S+)", line)
        if match:
            lines.extend(expand_includes(path.parent / match.group(1)))
        else:
            lines.append(line)
    return lines


def sections(lines):
    """Numbered sections as {number: (title, first line, end line)}, as sectnum counts them."""
    headings = []
    index = 0
    while index + 1 < len(lines):
        title, under = lines[index].rstrip(), lines[index + 1].rstrip()
        over = lines[index - 1].rstrip() if index else ""
        if (title.strip() and under and len(set(under)) == 1 and under[0] in HEADING_CHARS
                and len(under) >= len(title.strip()) and not title.startswith(" ")):
            style = under[0] + ("o" if over == under else "")
            headings.append((index, title.strip(), style))
            index += 2
            continue
        index += 1

    # the lone overlined title is the document title and is not numbered
    if headings and headings[0][2].endswith("o"):
        headings = headings[1:]

    styles, counters, numbered = [], [], {}
    for position, (start, title, style) in enumerate(headings):
        if style not in styles:
            styles.append(style)
        level = styles.index(style)
        counters = counters[:level + 1]
        while len(counters) <= level:
            counters.append(0)
        counters[level] += 1
        end = headings[position + 1][0] if position + 1 < len(headings) else len(lines)
        numbered[".".join(str(count) for count in counters)] = (title, start + 2, end)
    return numbered


def simple_tables(lines):
    """Simple tables as lists of rows; the first row is the header."""
    border = re.compile(r"^=+( +=+)+\s*$")
    tables = []
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        columns = [match.start() for match in re.finditer(r"=+", lines[index])]
        rows, borders = [], 1
        index += 1
        while index < len(lines) and borders < 3:
            line = lines[index]
            if border.match(line):
                borders += 1
            elif line.strip():
                cells = []
                for number, start in enumerate(columns):
                    stop_at = columns[number + 1] if number + 1 < len(columns) else None
                    cells.append(line[start:stop_at].strip())
                if cells[0] or not rows:
                    rows.append(cells)
                else:
                    rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
            index += 1
        tables.append(rows)
    return tables


def section_table(path, number, what):
    lines = expand_includes(path)
    numbered = sections(lines)
    if number not in numbered:
        stop(f"{path.relative_to(ROOT)} has no Section {number} ({what})")
    title, start, end = numbered[number]
    tables = simple_tables(lines[start:end])
    if not tables or len(tables[0]) < 2:
        stop(f"no table in Section {number} '{title}' of {path.relative_to(ROOT)} ({what})")
    return title, tables[0]


def column(header, *patterns):
    for number, name in enumerate(header):
        if any(re.fullmatch(pattern, name, re.IGNORECASE) for pattern in patterns):
            return number
    return None


# ============================================================================
# LPF
# ============================================================================
def parse_lpf(path):
    locate, iobuf, frequency_port, frequency_net = {}, {}, {}, {}
    text = read(path, "the LPF")
    statement, first = "", 0
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not statement:
            first = number
        statement += " " + line
        if not statement.rstrip().endswith(";"):
            continue
        body, statement = statement.strip().rstrip(";").strip(), ""
        where = f"{path.name} line {first}"

        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', body)
        if match and re.fullmatch(r"X\d+/Y\d+/\w+", match.group(2)):
            cell, site = match.groups()
            if not re.fullmatch(EDGE_SITE, site.split("/")[-1]):
                error(f"{where}: {cell} located on {site}, which is no edge clock site")
            if cell in CELL_SITES:
                error(f"{where}: second LOCATE for {cell}")
            CELL_SITES[cell] = (site, first)
            continue
        if match:
            port, site = match.groups()
            if port in locate:
                error(f"{where}: second LOCATE for {port}")
            locate[port] = (site, first)
            continue

        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*[\w.]+)*)', body)
        if match:
            port, attributes = match.group(1), match.group(2)
            settings = dict(re.findall(r"(\w+)\s*=\s*([\w.]+)", attributes))
            if port in iobuf:
                error(f"{where}: second IOBUF for {port}")
            iobuf[port] = (settings, first)
            continue

        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', body, re.IGNORECASE)
        if match:
            kind, name, value = match.groups()
            table = frequency_port if kind.upper() == "PORT" else frequency_net
            if name in table:
                error(f"{where}: second FREQUENCY for {name}")
            table[name] = (float(value), first)
            continue

        if re.fullmatch(r"BLOCK\s+(RESETPATHS|ASYNCPATHS)", body) or re.match(r"SYSCONFIG\s", body):
            continue
        error(f"{where}: unparsed statement '{body}'")

    if statement.strip():
        error(f"{path.name} line {first}: statement without a closing semicolon")
    return locate, iobuf, frequency_port, frequency_net


# ============================================================================
# ports
# ============================================================================
def expand(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def ports_from_top(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path, "the top"), flags=re.S)
    match = re.search(r"\bmodule\s+pet_proto_top\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        stop(f"cannot find the port list of pet_proto_top in {path.relative_to(ROOT)}")
    ports, direction, width = {}, None, 1
    for item in match.group(2).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        declared = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)", item)
        if declared:
            direction = declared.group(1)
            width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(2) else 1
            name = declared.group(4)
        elif re.fullmatch(r"\w+", item) and direction:
            name = item
        else:
            stop(f"unparsed port declaration '{item}' in {path.relative_to(ROOT)}")
        for bit in expand(name, width):
            ports[bit] = direction
    return ports, "rtl/proto/pet_proto_top.v"


def ports_from_interface(path):
    title, rows = section_table(path, "1", "top-level ports")
    header = rows[0]
    name, width, direction = column(header, "port"), column(header, "width"), column(header, "direction")
    if None in (name, width, direction):
        stop(f"the port table of Section 1 '{title}' lacks a Port, Width or Direction column")
    ports = {}
    for row in rows[1:]:
        if not row[width].isdigit() or row[direction] not in ("in", "out", "inout"):
            stop(f"unparsed port row '{' '.join(row)}' of the interface specification")
        for bit in expand(row[name], int(row[width])):
            ports[bit] = {"in": "input", "out": "output", "inout": "inout"}[row[direction]]
    return ports, "the port table of the interface specification Section 1"


# ============================================================================
# pin plan
# ============================================================================
def bits_of(name):
    """adc_a_data[3:0] or adc_a_data[0..3] to bit names; plain names stay."""
    match = re.fullmatch(r"(\w+)\[(\d+)(?::|\.\.)(\d+)\]", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if high >= low else -1
        return [f"{base}[{bit}]" for bit in range(high, low - step, -step)]
    return [name]


def read_pin_plan(path):
    """Port bits as {bit: (pin, standard, complement, bank)} and bank supplies as {bank: volts}."""
    if not path.exists():
        error(f"the pin plan {path} is missing")
        return None, None
    lines = read(path, "the pin plan").splitlines()
    plan, supplies = {}, {}
    for rows in simple_tables(lines):
        header = rows[0]
        name = column(header, r"port", r"signal")
        site = column(header, r"pin", r"site", r"ball")
        standard = column(header, r"standard", r"io_type", r"io type", r"i/o standard")
        partner = column(header, r"complement")
        bank = column(header, r"bank")
        vccio = column(header, r"vccio")

        # bank table
        if name is None and bank is not None and vccio is not None:
            for row in rows[1:]:
                if not row[bank].isdigit():
                    stop(f"unparsed bank '{row[bank]}' in the bank table of the pin plan")
                match = re.fullmatch(r"([\d.]+)\s*V", row[vccio])
                if match:
                    supplies[int(row[bank])] = float(match.group(1))
                elif row[vccio] not in ("-", ""):
                    stop(f"unparsed VCCIO '{row[vccio]}' of bank {row[bank]} in the pin plan")
            continue

        # port table, skipping clock-path tables without a standard
        if name is None or site is None or standard is None:
            continue
        for row in rows[1:]:
            bits = bits_of(row[name])
            if len(bits) != 1 or not re.fullmatch(r"[A-Z]+\d+", row[site]):
                stop(f"unparsed pin plan row '{'  '.join(row)}'")
            bit = bits[0]
            if bit in plan:
                error(f"pin plan lists {bit} twice")
            plan[bit] = (row[site], row[standard],
                         row[partner] if partner is not None else None,
                         int(row[bank]) if bank is not None and row[bank].isdigit() else None)
    if not plan:
        stop(f"no port table (Port, Pin and Standard columns) in the pin plan {path}")
    if not supplies:
        stop(f"no bank table (Bank and VCCIO columns) in the pin plan {path}")
    return plan, supplies


# ============================================================================
# device
# ============================================================================
def read_device():
    try:
        database = json.loads(IODB.read_text())
        pins = database["packages"]["CABGA381"]
        metadata = {(entry["col"], entry["row"], entry["pio"]): entry for entry in database["pio_metadata"]}
    except (OSError, KeyError, ValueError) as problem:
        stop(f"cannot read the device database {IODB} ({problem})")
    sites = {}
    for pin, place in pins.items():
        key = (place["col"], place["row"], place["pio"])
        if key not in metadata:
            stop(f"pin {pin} has no entry in the device database")
        sites[pin] = {"key": key, "bank": metadata[key]["bank"], "pio": place["pio"],
                      "function": metadata[key].get("function", "")}
    by_key = {site["key"]: pin for pin, site in sites.items()}
    return sites, by_key


def complement(site, by_key):
    col, row, pio = site["key"]
    partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[pio]
    return by_key.get((col, row, partner))


# ============================================================================
# flow options
# ============================================================================
def flow_commands(files):
    commands = []
    for path in files:
        if not path.exists():
            continue
        lines = path.read_text().splitlines()
        variables = {}
        index = 0
        while index < len(lines):
            start = index
            joined = lines[index]
            while joined.rstrip().endswith("\\") and index + 1 < len(lines):
                index += 1
                joined = joined.rstrip()[:-1] + " " + lines[index]
            index += 1
            code = joined.split("#", 1)[0] if not joined.lstrip().startswith("#") else ""
            assignment = re.fullmatch(r"\s*(\w+)=([^\s;$`]+)\s*", code)
            if assignment:
                variables[assignment.group(1)] = assignment.group(2).strip("\"'")

            # Plain assignments of the same file are substituted, so that
            # --lpf "$lpf" is checked against the value it stands for.
            for name, value in variables.items():
                code = re.sub(r"\$\{?" + name + r"\b\}?", value, code)
            if re.search(r"(^|[\s;&|(])nextpnr-ecp5(\s|$)", code):
                name = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
                commands.append((f"{name} line {start + 1}", code))
    return commands


def device_of_specification():
    text = read(ROOT / "doc" / "spec" / "01_overview.rst", "the specification overview")
    text = " ".join(text.split())
    match = re.search(r"LFE5U-(\d+)F-(\d)BG(\d+) \(speed grade (\d), (\w+)\)", text)
    if not match:
        stop("cannot find the device (LFE5U-nnF-nBGnnn (speed grade n, package)) in the specification Section 1")
    size, speed, balls, grade, package = match.groups()
    if speed != grade or not package.endswith(balls):
        stop(f"the device name and its speed grade or package disagree in the specification: {match.group(0)}")
    return {"--" + size + "k": None, "--package": package, "--speed": speed}


# ============================================================================
# checks
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints" / "pet_proto.lpf")
    parser.add_argument("--pin-plan", type=Path, default=ROOT / "doc" / "pinout.rst")
    parser.add_argument("--flow", type=Path, action="append",
                        help="flow script to check instead of flow/**/*.sh and the Makefile (repeatable)")
    arguments = parser.parse_args()
    flow_files = arguments.flow or sorted(ROOT.glob("flow/**/*.sh")) + [ROOT / "Makefile"]
    for path in flow_files:
        if not path.exists():
            stop(f"flow script {path} is missing")

    # ports
    top = ROOT / "rtl" / "proto" / "pet_proto_top.v"
    if top.exists():
        ports, source = ports_from_top(top)
    else:
        ports, source = ports_from_interface(ROOT / "doc" / "interface.rst")
    print(f"ports: {len(ports)} port bits from {source}")

    locate, iobuf, frequency_port, frequency_net = parse_lpf(arguments.lpf)
    print(f"cells: {len(CELL_SITES)} edge clock cells located on sites (held by flow/io_cells_check.py)")
    print(f"lpf:   {len(locate)} LOCATE, {len(iobuf)} IOBUF, "
          f"{len(frequency_port)} FREQUENCY PORT, {len(frequency_net)} FREQUENCY NET")

    # every port placed and typed, nothing else
    for port in ports:
        if port not in locate:
            error(f"{port}: no LOCATE")
        if port not in iobuf:
            error(f"{port}: no IOBUF")
        elif "IO_TYPE" not in iobuf[port][0]:
            error(f"{port}: IOBUF without IO_TYPE (line {iobuf[port][1]})")
        elif iobuf[port][0]["IO_TYPE"] not in VCCIO:
            error(f"{port}: unknown IO_TYPE {iobuf[port][0]['IO_TYPE']} (line {iobuf[port][1]})")
    for table, kind in ((locate, "LOCATE"), (iobuf, "IOBUF"), (frequency_port, "FREQUENCY PORT")):
        for name, entry in table.items():
            if name not in ports:
                error(f"{kind} for {name} (line {entry[-1]}), which is no top-level port")

    # pin plan
    plan, supplies = read_pin_plan(arguments.pin_plan)
    plan = plan or {}
    if plan:
        print(f"plan:  {len(plan)} port bits and {len(supplies)} bank supplies in the pin plan")
    for port in ports if plan else []:
        if port not in plan:
            error(f"{port}: not in the pin plan")
            continue
        pin, standard = plan[port][:2]
        if port in locate and locate[port][0] != pin:
            error(f"{port}: LOCATE {locate[port][0]} (line {locate[port][1]}), pin plan {pin}")
        io_type = iobuf.get(port, ({}, 0))[0].get("IO_TYPE")
        if io_type and io_type != standard and not (io_type == "LVDS" and standard == "LVDS25"):
            error(f"{port}: IO_TYPE {io_type} (line {iobuf[port][1]}), pin plan {standard}")
    for port in plan:
        if port not in ports:
            error(f"pin plan lists {port}, which is no top-level port")

    # pins of the package and their functions
    sites, by_key = read_device()
    for port, (pin, standard, partner, bank) in plan.items():
        if pin not in sites:
            error(f"pin plan: {port} on {pin}, which is not a pin of the CABGA381 package")
            continue
        if bank is not None and bank != sites[pin]["bank"]:
            error(f"pin plan: {port} on {pin} in bank {bank}; the device has it in bank {sites[pin]['bank']}")
        if partner not in (None, "-") and partner != complement(sites[pin], by_key):
            error(f"pin plan: {port} on {pin} with complement {partner}; the device pairs it with "
                  f"{complement(sites[pin], by_key)}")
    board_vccio = supplies if supplies else BANK_VCCIO
    users = {}
    bank_vccio = {}
    terminated = []
    for port, (pin, line) in sorted(locate.items(), key=lambda item: item[1][1]):
        if pin not in sites:
            error(f"{port}: pin {pin} (line {line}) is not a pin of the CABGA381 package")
            continue
        site = sites[pin]
        io_type = iobuf.get(port, ({}, 0))[0].get("IO_TYPE")
        occupied = [pin]
        if io_type in DIFFERENTIAL:
            partner = complement(site, by_key)
            if site["pio"] not in ("A", "C"):
                error(f"{port}: {io_type} on {pin} (line {line}), the complement side "
                      f"{site['pio']} of its pair; use the true pin")
            elif partner is None:
                error(f"{port}: {io_type} on {pin} (line {line}), whose complement is not bonded")
            else:
                occupied.append(partner)
            if ports.get(port) in ("output", "inout") and io_type == "LVDS":
                if site["pio"] != "A" or site["bank"] not in LVDS_OUTPUT_BANKS:
                    error(f"{port}: LVDS output on {pin} (line {line}), pair {site['pio']} of bank "
                          f"{site['bank']}; true LVDS outputs need an A/B pair of banks 2, 3, 6 or 7")
        # differential termination
        resistor = iobuf.get(port, ({}, 0))[0].get("DIFFRESISTOR")
        if io_type in DIFFERENTIAL and ports.get(port) == "input":
            if resistor != TERMINATION:
                error(f"{port}: {io_type} input without DIFFRESISTOR={TERMINATION} "
                      f"(line {iobuf[port][1]}, {'none' if resistor is None else resistor})")
            elif site["bank"] not in TERMINATION_BANKS:
                error(f"{port}: DIFFRESISTOR on {pin} (line {iobuf[port][1]}) in bank {site['bank']}, "
                      f"which has no on-chip termination")
        elif resistor is not None:
            error(f"{port}: DIFFRESISTOR={resistor} (line {iobuf[port][1]}) on a port that is no "
                  f"differential input")
        if resistor is not None:
            terminated.append(port)

        for used in occupied:
            if used in users:
                error(f"{port}: pin {used} (line {line}) is already used by {users[used]}")
            users[used] = port

        # bank voltage
        if io_type in VCCIO and VCCIO[io_type] is not None:
            bank = site["bank"]
            bank_vccio.setdefault(bank, {}).setdefault(VCCIO[io_type], []).append(port)
    for bank, voltages in sorted(bank_vccio.items()):
        if len(voltages) > 1:
            listing = ", ".join(f"{volts} V ({names[0]} and {len(names) - 1} more)" for volts, names in voltages.items())
            error(f"bank {bank}: I/O standards need different VCCIO: {listing}")
        board = board_vccio.get(bank)
        for volts, names in voltages.items():
            if board is None:
                error(f"bank {bank}: {names[0]} is placed in a bank without a board VCCIO")
            elif volts != board:
                error(f"bank {bank}: {names[0]} needs VCCIO {volts} V, the board gives {board} V")

    print(f"term:  {len(terminated)} LVDS inputs with on-chip termination")

    # clocks against the specification
    spec = ROOT / "doc" / "specification.rst"
    title, rows = section_table(spec, "2.1", "clock domains")
    header = rows[0]
    domain, frequency = column(header, "domain"), column(header, "frequency")
    if domain is None or frequency is None:
        stop(f"the table of Section 2.1 '{title}' lacks a Domain or Frequency column")
    domains = {}
    for row in rows[1:]:
        numbers = re.findall(r"([\d.]+)\s*MHz(?:\s+(edge|fabric))?", row[frequency])
        if not numbers:
            stop(f"unparsed frequency '{row[frequency]}' of domain {row[domain]} in Section 2.1")
        first = float(numbers[0][0])
        fabric = next((float(value) for value, kind in numbers if kind == "fabric"), first)
        domains[row[domain]] = (first, fabric)
    print(f"spec:  {len(domains)} clock domains in Section 2.1 '{title}'")
    for port, name in CLOCK_PORTS.items():
        if name not in domains:
            stop(f"domain {name} of {port} is missing from the table of Section 2.1")
        if port not in frequency_port:
            error(f"{port}: no FREQUENCY PORT (specification {domains[name][0]:g} MHz)")
        elif abs(frequency_port[port][0] - domains[name][0]) > 1e-6:
            error(f"{port}: FREQUENCY {frequency_port[port][0]:g} MHz (line {frequency_port[port][1]}), "
                  f"specification {domains[name][0]:g} MHz ({name})")
    for port, (value, line) in frequency_port.items():
        if port not in CLOCK_PORTS:
            error(f"FREQUENCY PORT for {port} (line {line}), which is no clock input")
    for net, (value, line) in frequency_net.items():
        name = net[4:] if net.startswith("clk_") else None
        if name not in domains:
            error(f"FREQUENCY NET {net} (line {line}) names no clock domain of Section 2.1")
        elif abs(value - domains[name][1]) > 1e-6:
            error(f"{net}: FREQUENCY {value:g} MHz (line {line}), specification {domains[name][1]:g} MHz ({name})")

    # device options of every nextpnr command in the flow
    device = device_of_specification()
    commands = flow_commands(flow_files)
    if not commands:
        error("no nextpnr-ecp5 command found in flow/ or the Makefile")
    lpf_name = "constraints/pet_proto.lpf"
    for where, command in commands:
        words = command.split()
        for option, value in device.items():
            if option not in words:
                error(f"{where}: nextpnr-ecp5 without {option}{' ' + value if value else ''}")
            elif value is not None:
                position = words.index(option)
                given = words[position + 1] if position + 1 < len(words) else ""
                if given != value:
                    error(f"{where}: {option} {given}, specification {value}")
        others = [word for word in words if re.fullmatch(r"--(um5g-|um-)?\d+k", word) and word not in device]
        if others:
            error(f"{where}: second device option {' '.join(others)}")
        if "--out-of-context" not in words:
            if "--lpf" not in words:
                error(f"{where}: board run of nextpnr-ecp5 without --lpf")
            else:
                given = words[words.index("--lpf") + 1].strip("\"'")
                if not given.endswith(lpf_name):
                    error(f"{where}: --lpf {given}, expected {lpf_name}")
    print(f"flow:  {len(commands)} nextpnr-ecp5 commands checked against the device of the specification")

    if errors:
        print(f"constraints_check: {len(errors)} errors")
        sys.exit(1)
    print("constraints_check: passed")


if __name__ == "__main__":
    main()
