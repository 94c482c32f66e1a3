# ============================================================================
# units.py : cells of the flattened netlist by unit
# ============================================================================
import re
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ESTIMATES = ROOT / "doc" / "spec" / "01_overview.rst"

# unit of the estimate table and its instance prefixes, the longest match wins
UNITS = [
    ("ADC capture, deskew",                ["u_io_ring.u_capture_a.", "u_io_ring.u_capture_b.",
                                            "u_io_ring.u_adc_spi."]),
    # the sample window shares the bridge's segment port and has no estimate
    ("Speed bridge",                       ["u_speed_bridge.", "u_sample_window."]),
    ("Baseline, trigger, circular buffer", ["u_pet_chip.u_chip_core.channel["]),
    ("Correlation search engine",          ["u_pet_chip.u_chip_core.engine[",
                                            "u_pet_chip.u_chip_core.library_write."]),
    ("Amplitude, quality, event builder",  ["u_pet_chip.u_chip_core."]),
    ("Event link transmitter",             ["u_pet_chip.u_link_tx."]),
    ("Sync, clock monitor, registers",     ["u_pet_chip.u_supervisor.", "u_pet_chip.u_timebase.",
                                            "u_pet_chip.u_chip_core.registers."]),
    ("Host bridge, trace capture",         ["u_host_bridge.", "u_pet_chip.u_trace_capture.",
                                            "u_pet_chip.u_reg_port."]),
]
OTHER = "I/O ring, clocks and top level"

# resources per cell type, with two LUT4 per CCU2C and four per 16 x 4 RAM
RESOURCES = {
    "LUT4":            {"LUT4": 1},
    "CCU2C":           {"LUT4": 2},
    "TRELLIS_DPR16X4": {"LUT4": 4},
    "TRELLIS_FF":      {"FF": 1},
    "DP16KD":          {"EBR": 1},
    "PDPW16KD":        {"EBR": 1},
    "MULT18X18D":      {"MULT18": 1},
}
COLUMNS = ["LUT4", "FF", "EBR", "MULT18"]

# nets wider than this (clocks, resets, enables) say nothing about a unit
NEIGHBOUR_FANOUT = 32


class UnitError(Exception):
    pass


def read_estimates(path=ESTIMATES):
    """Rows of the specification's units table: name, count, LUT4, EBR, MULT18."""
    lines = path.read_text().splitlines()
    for start, line in enumerate(lines):
        if line.startswith("Unit ") and "LUT4" in line and "MULT18" in line:
            break
    else:
        raise UnitError(f"no units table in {path.name}")
    rule = lines[start - 1]
    if not re.fullmatch(r"=+( +=+)+", rule):
        raise UnitError(f"no table rule above the units header in {path.name}")
    spans = [match.span() for match in re.finditer(r"=+", rule)]

    def cells(text):
        fields = []
        for index, (begin, end) in enumerate(spans):
            stop = spans[index + 1][0] if index + 1 < len(spans) else len(text)
            fields.append(text[begin:stop].strip())
        return fields

    rows = {}
    for line in lines[start + 2:]:
        if re.fullmatch(r"=+( +=+)+", line):
            break
        fields = cells(line)
        name = fields[0]
        try:
            lut, ebr, mult = (int(fields[i].replace(",", "")) for i in (2, 3, 4))
        except (IndexError, ValueError):
            raise UnitError(f"unparsed row of the units table: {line!r}")
        rows[name] = {"count": fields[1], "LUT4": lut, "EBR": ebr, "MULT18": mult}
    for name, _ in UNITS:
        if name not in rows:
            raise UnitError(f"unit {name!r} is not in the units table of {path.name}")
    if "Total" not in rows:
        raise UnitError(f"no Total row in the units table of {path.name}")
    return rows


# Synthesis names a cell after a net and its port on that net, and chains
# such names through further cells.  Only a name with one relation through
# an output port (count_LUT4_Z, state_TRELLIS_FF_Q_2) surely names a net the
# cell drives.  Longer chains often start at a net of another unit, so those
# cells are placed by their source file or their nets instead.
RELATION = re.compile(r"_(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|TRELLIS_COMB|TRELLIS_RAMW|PFUMX|L6MUX21|"
                      r"DP16KD|PDPW16KD|MULT18X18D)_([A-Z]+\d*)")
OUTPUT_PORT = re.compile(r"^(Z|Q|F|OFX\d?|S\d|COUT|DO.*|P\d*|O)$")


def named_by_driver(name):
    relations = RELATION.findall(name)
    return not relations or (len(relations) == 1 and OUTPUT_PORT.match(relations[0][1]) is not None)


def unit_by_name(name):
    """Unit of the longest instance prefix that the name starts with."""
    matches = [(len(prefix), unit) for unit, prefixes in UNITS for prefix in prefixes if name.startswith(prefix)]
    return max(matches)[1] if matches else None


def source_files(cell):
    text = cell.get("attributes", {}).get("src", "")
    files = set()
    for part in text.split("|"):
        file = part.split(":", 1)[0]
        if file.startswith("rtl/"):
            files.add(file)
    return files


def attribute(cells):
    """Unit of every cell: by instance prefix, then by a source file that
    belongs to one unit, then by the units of the cells on its nets."""
    unit = {name: unit_by_name(name) if named_by_driver(name) else None for name in cells}
    how = {name: "name" for name, value in unit.items() if value}

    file_units = defaultdict(set)
    for name, cell in cells.items():
        if unit[name]:
            for file in source_files(cell):
                file_units[file].add(unit[name])
    for name, cell in cells.items():
        if unit[name]:
            continue
        owners = set()
        for file in source_files(cell):
            owners |= file_units.get(file, {None})
        if len(owners) == 1 and None not in owners:
            unit[name] = owners.pop()
            how[name] = "source"

    net_cells = defaultdict(list)
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    net_cells[bit].append(name)
    neighbours = defaultdict(set)
    for members in net_cells.values():
        if len(members) <= NEIGHBOUR_FANOUT:
            for name in members:
                neighbours[name].update(members)

    order = {name: index for index, (name, _) in enumerate(UNITS)}
    for _ in range(50):
        changed = False
        for name in cells:
            if unit[name]:
                continue
            votes = Counter(unit[other] for other in neighbours[name] if unit[other])
            if votes:
                unit[name] = max(votes, key=lambda owner: (votes[owner], -order[owner]))
                how[name] = "net"
                changed = True
        if not changed:
            break
    for name in cells:
        if not unit[name]:
            unit[name] = OTHER
            how[name] = "none"
    return unit, how


def resource_type(kind):
    """ECP5 cell name of a cell type, also of a parametrized copy."""
    return kind.rsplit("\\", 1)[-1] if kind.startswith("$paramod") else kind


def tally_hierarchy(netlist, top):
    """Resources of every instance of a netlist synthesized with its
    hierarchy kept, summed by the unit of the instance path."""
    modules = netlist.get("modules", {})
    if top not in modules:
        raise UnitError(f"no module {top} in the netlist")
    table = {name: Counter() for name, _ in UNITS}
    table[OTHER] = Counter()
    totals = Counter()
    instances = 0

    def walk(module, path, depth):
        nonlocal instances
        if depth > 64:
            raise UnitError(f"hierarchy deeper than 64 levels at {path}")
        owner = unit_by_name(path + ".") if path else None
        for name, cell in modules[module].get("cells", {}).items():
            kind = cell["type"]
            child = modules.get(kind)
            if child is not None and child.get("cells") and resource_type(kind) not in RESOURCES:
                instances += 1
                walk(kind, f"{path}.{name}" if path else name, depth + 1)
                continue
            for resource, amount in RESOURCES.get(resource_type(kind), {}).items():
                table[owner or OTHER][resource] += amount
                totals[resource] += amount

    walk(top, "", 0)
    if instances == 0:
        raise UnitError(f"{top} instantiates no module; synthesize with -noflatten")
    return table, totals


def top_cells(netlist, top):
    """Cells of the top module; nextpnr may rename a lone module."""
    modules = netlist.get("modules", {})
    if top not in modules and len(modules) == 1:
        top = next(iter(modules))
    try:
        return modules[top]["cells"]
    except KeyError:
        raise UnitError(f"no module {top} in the netlist")
