#!/usr/bin/env python3
# ============================================================================
# rdc_check.py : reset-domain crossings of the synthesized netlist
# ============================================================================
import argparse
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

SECTION = "Reset-domain crossings"
RESET_NAMES = ("sup", "sys", "monitor", "cap_l", "cap_r", "core", "keep", "link", "host")
CLASSES = ("async", "sync", "both")
ASSERTIONS = ("configuration",) + CLASSES
PROTECTIONS = ("qualifier", "two-step", "gray", "single-flop", "flush", "same-reset",
               "rewritten", "unused", "synchronizer")
SECTION_CITED = re.compile(r"\bSection \d+(\.\d+)*")
CROSSING_HEAD = ["Endpoint", "Kept by", "Source", "Class", "Protection", "Reason"]
RESET_HEAD = ["Reset", "Asserted", "Cells"]
SIGNATURE_HEAD = ["Protection", "Signature in the netlist"]

# BDD nodes allowed for one protection check before it is called undecided
NODE_LIMIT = 2_000_000


class CheckError(Exception):
    pass


class Undecided(Exception):
    pass


def glob_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# ============================================================================
# Listing
# ============================================================================
BORDER = re.compile(r"^=+( +=+)*\s*$")
LITERAL = re.compile(r"^``([^`]+)``$")


def section_lines(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: cannot read the listing ({error})")
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == SECTION and re.fullmatch(r"=+", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise CheckError(f"{path}: no section '{SECTION}'")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        title, rule = lines[index], lines[index + 1].strip()
        if (title.strip() and not title.startswith(("=", " ")) and re.fullmatch(r"=+", rule)
                and len(rule) >= len(title.strip())):
            end = index
            break
    return [(number + 1, lines[number]) for number in range(start, end)]


def split_row(number, line, spans):
    cells = []
    for column, (first, last) in enumerate(spans):
        stop = spans[column + 1][0] if column + 1 < len(spans) else len(line)
        gap = line[last:stop]
        if column + 1 < len(spans) and gap.strip():
            raise CheckError(f"line {number}: text outside the columns: {line.strip()!r}")
        cells.append(line[first:last if column + 1 < len(spans) else len(line)].strip())
    return cells


def read_tables(lines):
    tables = []
    index = 0
    while index < len(lines):
        number, line = lines[index]
        if not BORDER.match(line):
            index += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]
        borders, rows = 1, []
        index += 1
        while index < len(lines) and borders < 3:
            number, line = lines[index]
            if BORDER.match(line):
                borders += 1
            elif line.strip():
                cells = split_row(number, line, spans)
                if borders == 1:
                    rows.append(("head", number, cells))
                elif cells[0] == "":
                    if not rows or rows[-1][0] != "body":
                        raise CheckError(f"line {number}: continuation without a row")
                    previous = rows[-1][2]
                    for column, text in enumerate(cells):
                        if text:
                            previous[column] = (previous[column] + " " + text).strip()
                else:
                    rows.append(("body", number, cells))
            index += 1
        if borders < 3:
            raise CheckError(f"line {number}: table is not closed")
        head = [" ".join(row[2][column] for row in rows if row[0] == "head").strip()
                for column in range(len(spans))]
        tables.append((head, [(row[1], row[2]) for row in rows if row[0] == "body"]))
    return tables


class Row:
    def __init__(self, number, pattern, kept, source, klass, protection, reason):
        self.number = number
        self.pattern = pattern
        self.regex = glob_regex(pattern)
        self.kept = kept
        self.source = source
        self.klass = klass
        self.protection = protection
        self.reason = reason
        self.crossings = []
        self.matched = []
        self.failures = []


def read_listing(path):
    lines = section_lines(path)
    resets, rows, signatures = {}, [], None
    for head, body in read_tables(lines):
        if head == RESET_HEAD:
            for number, (name, asserts, cells) in body:
                if name not in RESET_NAMES:
                    raise CheckError(f"line {number}: unknown reset {name!r}")
                if asserts not in ASSERTIONS:
                    raise CheckError(f"line {number}: assertion {asserts!r} is not one of "
                                     f"{', '.join(ASSERTIONS)}")
                patterns = []
                for item in cells.split(","):
                    item_match = LITERAL.match(item.strip())
                    if not item_match:
                        raise CheckError(f"line {number}: cell pattern {item.strip()!r} is not a literal")
                    patterns.append(item_match.group(1))
                if name in resets:
                    raise CheckError(f"line {number}: reset {name} given twice")
                resets[name] = (asserts, patterns, number)
        elif head == CROSSING_HEAD:
            for number, cells in body:
                pattern, kept, source, klass, protection, reason = cells
                pattern_match = LITERAL.match(pattern)
                if not pattern_match:
                    raise CheckError(f"line {number}: endpoint {pattern!r} is not a literal")
                if kept != "none" and kept not in RESET_NAMES:
                    raise CheckError(f"line {number}: unknown reset {kept!r} in Kept by")
                if source not in RESET_NAMES:
                    raise CheckError(f"line {number}: unknown reset {source!r} in Source")
                if klass not in CLASSES:
                    raise CheckError(f"line {number}: unknown class {klass!r}")
                if protection not in PROTECTIONS:
                    raise CheckError(f"line {number}: unknown protection {protection!r}")
                if not reason.endswith("."):
                    raise CheckError(f"line {number}: reason is not a sentence: {reason!r}")
                rows.append(Row(number, pattern_match.group(1), kept, source, klass, protection,
                                reason))
        elif head == SIGNATURE_HEAD:
            signatures = {cells[0] for _, cells in body}
        else:
            raise CheckError(f"table with header {head} is not one of the listing's tables")
    if not resets:
        raise CheckError("no reset table (Reset, Asserted, Cells) in the listing")
    if not rows:
        raise CheckError("no crossing table in the listing")
    if signatures is not None and signatures != set(PROTECTIONS):
        raise CheckError(f"signature table names {sorted(signatures)}, not {sorted(PROTECTIONS)}")
    return resets, rows


# ============================================================================
# Netlist
# ============================================================================
COMB = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DELAYG", "DCCA"}
OPAQUE = {"TRELLIS_DPR16X4", "MULT18X18D"}
CLOCK_ONLY = {"ECLKSYNCB", "ECLKBRIDGECS", "EHXPLLL"}
KNOWN = COMB | OPAQUE | CLOCK_ONLY | {"TRELLIS_FF", "DP16KD", "TRELLIS_IO", "DELAYF",
                                      "IDDRX2F", "ODDRX2F", "CLKDIVF", "$scopeinfo"}
CONSTANT = {"0": 0, "1": 1, "x": 0, "z": 0}
MEMORY_SUFFIX = re.compile(r"(\.\d+)+$")


def parameter(cell, name, default):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if re.fullmatch(r"[01xz]+", value):
        return value
    return value.rstrip(" ")


def bits_int(text):
    return int(text.replace("x", "0").replace("z", "0"), 2)


class Cell:
    __slots__ = ("name", "type", "cell", "pins", "index")

    def __init__(self, name, cell, index):
        self.name = name
        self.type = cell["type"]
        self.cell = cell
        self.index = index
        self.pins = {port: [CONSTANT[bit] if isinstance(bit, str) else bit for bit in bits]
                     for port, bits in cell["connections"].items()}

    def pin(self, port):
        bits = self.pins.get(port)
        if not bits:
            return 0
        return bits[0]


class Netlist:
    def __init__(self, path):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"{path}: cannot read the netlist ({error})")
        tops = [name for name, module in data.get("modules", {}).items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top modules")
        module = data["modules"][tops[0]]
        self.cells = []
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in module["cells"].items():
            if cell["type"] not in KNOWN:
                raise CheckError(f"{name}: cell type {cell['type']} is not modelled")
            if cell["type"] == "$scopeinfo":
                continue
            entry = Cell(name, cell, len(self.cells))
            self.cells.append(entry)
            for port, bits in entry.pins.items():
                direction = cell["port_directions"].get(port)
                for position, bit in enumerate(bits):
                    if bit in (0, 1):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise CheckError(f"bit {bit} has two drivers")
                        self.driver[bit] = (entry, port, position)
                    else:
                        self.sinks[bit].append((entry, port, position))
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if not isinstance(bit, str):
                        self.driver[bit] = (None, name, 0)
        # Only wires declared in the RTL name a bit.  Synthesis drops the names
        # of many flop outputs that feed nothing but LUTs, so those flops are
        # named from the source location of their cell further below.
        self.names = defaultdict(list)
        self.instances = defaultdict(lambda: defaultdict(int))
        for name, net in module["netnames"].items():
            bits = net["bits"]
            attributes = net.get("attributes", {})
            source = attributes.get("src", "")
            if name.startswith("$") or not source or "|" in source or source.startswith("/"):
                continue
            hdlname = attributes.get("hdlname")
            instance = ".".join(hdlname.split(" ")[:-1]) if hdlname else ""
            path = source.split(":")[0]
            self.instances[path][instance] += 1
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if len(bits) == 1:
                    self.names[bit].append((name, path))
                else:
                    index = offset + (len(bits) - 1 - position if upto else position)
                    self.names[bit].append((f"{name}[{index}]", path))
        self.block_memo = {}
        self.name_memo = {}

    def bit_names(self, bit):
        if bit not in self.name_memo:
            self.name_memo[bit] = self.find_names(bit)
        return self.name_memo[bit]

    def find_names(self, bit):
        cell = self.driver.get(bit, (None,))[0]
        entries = self.names.get(bit, [])
        rtl = False
        if cell is not None and cell.type == "TRELLIS_FF":
            path = cell.cell.get("attributes", {}).get("src", "").split("|")[0].split(":")[0]
            rtl = bool(path) and not path.startswith("/")
            if rtl:
                entries = [(name, source) for name, source in entries if source == path]
        names = sorted({name for name, _ in entries}, key=lambda text: (len(text), text))
        if names:
            return names
        if cell is None:
            return [f"bit{bit}"]
        if rtl:
            return [self.flop_name(cell)]
        return [cell.name]

    def flop_name(self, cell):
        source = cell.cell.get("attributes", {}).get("src", "").split("|")[0]
        match = re.match(r"^([^:]+):(\d+)\.\d+-(\d+)\.\d+$", source)
        if not match:
            return cell.name
        path, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        instance = self.instance_near(cell, path)
        registers = self.block_registers(path, first, last)
        label = "|".join(registers) if registers else f"{Path(path).name}:{first}"
        return f"{instance}.{label}" if instance else label

    def instance_near(self, cell, path):
        candidates = self.instances.get(path, {})
        if len(candidates) == 1:
            return next(iter(candidates))
        counts = defaultdict(int)
        seen, frontier = set(), [cell.pin("Q"), cell.pin("DI")]
        for _ in range(4):
            following = []
            for bit in frontier:
                if bit in seen or bit in (0, 1):
                    continue
                seen.add(bit)
                for name, _ in self.names.get(bit, []):
                    parts = name.split(".")
                    for cut in range(len(parts) - 1, 0, -1):
                        prefix = ".".join(parts[:cut])
                        if prefix in candidates:
                            counts[prefix] += 1
                            break
                sinks = self.sinks.get(bit, [])
                if len(sinks) > 32:
                    continue
                driver = self.driver.get(bit, (None,))[0]
                for other in ([driver] if driver else []) + [sink for sink, _, _ in sinks]:
                    if other.type in ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF"):
                        for port, bits in other.pins.items():
                            if port not in ("CLK", "LSR"):
                                following.extend(bits)
            frontier = following
        if counts:
            return max(sorted(counts), key=lambda instance: counts[instance])
        return "?" if candidates else ""

    def block_registers(self, path, first, last):
        key = (path, first, last)
        if key not in self.block_memo:
            try:
                lines = Path(path).read_text().splitlines()[first - 1:last]
            except OSError:
                lines = []
            text = re.sub(r"//.*", "", "\n".join(lines))
            found = re.findall(r"(?:^|[;):]|\bbegin\b|\belse\b)\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=",
                               text, re.MULTILINE)
            self.block_memo[key] = sorted(set(found))
        return self.block_memo[key]


# ============================================================================
# Combinational model
# ============================================================================
def lut_support(init):
    used = []
    for pin in range(4):
        if any(((init >> index) & 1) != ((init >> (index ^ (1 << pin))) & 1) for index in range(16)):
            used.append(pin)
    return used


class Model:
    def __init__(self, netlist):
        self.netlist = netlist
        self.fanin = {}
        self.lut_init = {}
        for cell in netlist.cells:
            if cell.type == "LUT4":
                init = bits_int(parameter(cell.cell, "INIT", "0" * 16))
                self.lut_init[cell.index] = init
                pins = [cell.pin(port) for port in "ABCD"]
                self.fanin[cell.pin("Z")] = [pins[pin] for pin in lut_support(init)]
            elif cell.type == "CCU2C":
                low = [cell.pin(port + "0") for port in "ABCD"]
                high = [cell.pin(port + "1") for port in "ABCD"]
                carry = [cell.pin("CIN")]
                self.fanin[cell.pin("S0")] = low + carry
                self.fanin[cell.pin("S1")] = low + high + carry
                self.fanin[cell.pin("COUT")] = low + high + carry
            elif cell.type == "PFUMX":
                self.fanin[cell.pin("Z")] = [cell.pin("ALUT"), cell.pin("BLUT"), cell.pin("C0")]
            elif cell.type == "L6MUX21":
                self.fanin[cell.pin("Z")] = [cell.pin("D0"), cell.pin("D1"), cell.pin("SD")]
            elif cell.type == "DELAYG":
                self.fanin[cell.pin("Z")] = [cell.pin("A")]
            elif cell.type == "DELAYF":
                self.fanin[cell.pin("Z")] = [cell.pin("A")]
            elif cell.type == "DCCA":
                self.fanin[cell.pin("CLKO")] = [cell.pin("CLKI")]
            elif cell.type == "TRELLIS_DPR16X4":
                address = cell.pins["RAD"]
                for bit in cell.pins["DO"]:
                    self.fanin[bit] = list(address)
            elif cell.type == "MULT18X18D":
                for name, value in cell.cell["parameters"].items():
                    if name.startswith("REG_") and parameter(cell.cell, name, "NONE") != "NONE":
                        raise CheckError(f"{cell.name}: registered multiplier is not modelled")
                operands = [bit for port, bits in cell.pins.items()
                            if re.fullmatch(r"(A|B)\d+|SIGNED[AB]", port) for bit in bits]
                for port, bits in cell.pins.items():
                    if re.fullmatch(r"P\d+", port):
                        for bit in bits:
                            self.fanin[bit] = operands
        for bits in self.fanin.values():
            bits[:] = [bit for bit in bits if bit not in (0, 1)]

    def opaque(self, bit):
        cell = self.netlist.driver.get(bit, (None,))[0]
        return cell is not None and cell.type in OPAQUE

    def cone(self, bits):
        seen, leaves, stack = set(), set(), [bit for bit in bits if bit not in (0, 1)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            inputs = self.fanin.get(bit)
            if inputs is None:
                leaves.add(bit)
            else:
                stack.extend(inputs)
        return leaves, seen


# ============================================================================
# BDD
# ============================================================================
class Bdd:
    def __init__(self, limit=NODE_LIMIT):
        self.var = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.limit = limit

    def node(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        found = self.unique.get(key)
        if found is not None:
            return found
        if len(self.var) >= self.limit:
            raise Undecided(f"more than {self.limit} BDD nodes")
        found = len(self.var)
        self.var.append(var)
        self.low.append(low)
        self.high.append(high)
        self.unique[key] = found
        return found

    def variable(self, var):
        return self.node(var, 0, 1)

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.cache.get(key)
        if found is not None:
            return found
        top = min(self.var[f], self.var[g], self.var[h])
        f0, f1 = self.cofactors(f, top)
        g0, g1 = self.cofactors(g, top)
        h0, h1 = self.cofactors(h, top)
        result = self.node(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.cache[key] = result
        return result

    def cofactors(self, f, var):
        if self.var[f] == var:
            return self.low[f], self.high[f]
        return f, f

    def neg(self, f):
        return self.ite(f, 0, 1)

    def conj(self, f, g):
        return self.ite(f, g, 0)

    def disj(self, f, g):
        return self.ite(f, 1, g)

    def xor(self, f, g):
        return self.ite(f, self.neg(g), g)

    def support(self, f):
        seen, found, stack = set(), set(), [f]
        while stack:
            node = stack.pop()
            if node < 2 or node in seen:
                continue
            seen.add(node)
            found.add(self.var[node])
            stack.append(self.low[node])
            stack.append(self.high[node])
        return found


class Builder:
    def __init__(self, model, fixed=None, copies=()):
        self.model = model
        self.bdd = Bdd()
        self.fixed = fixed or {}
        self.copies = set(copies)
        self.vars = {}
        self.leaf_of = {}
        self.memo = {}

    def leaf(self, bit, variant=0):
        if (bit, 0) not in self.vars:
            for copy in ((0, 1) if bit in self.copies else (0,)):
                var = len(self.leaf_of)
                self.vars[(bit, copy)] = var
                self.leaf_of[var] = bit
        return self.bdd.variable(self.vars[(bit, variant if bit in self.copies else 0)])

    def build(self, bit, variant=0):
        if bit in (0, 1):
            return bit
        stack = [bit]
        while stack:
            current = stack[-1]
            if (current, variant) in self.memo:
                stack.pop()
                continue
            if current in self.fixed:
                self.memo[(current, variant)] = self.fixed[current]
                stack.pop()
                continue
            inputs = self.model.fanin.get(current)
            if inputs is None or self.model.opaque(current):
                self.memo[(current, variant)] = self.leaf(current, variant)
                stack.pop()
                continue
            pending = [item for item in inputs if (item, variant) not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[(current, variant)] = self.evaluate(current, variant)
            stack.pop()
        return self.memo[(bit, variant)]

    def value(self, bit, variant):
        if bit in (0, 1):
            return bit
        if (bit, variant) not in self.memo:
            return self.build(bit, variant)
        return self.memo[(bit, variant)]

    def evaluate(self, bit, variant):
        cell, port, _ = self.model.netlist.driver[bit]
        bdd = self.bdd
        pin = lambda name: self.value(cell.pin(name), variant)
        if cell.type == "LUT4":
            return self.lut(self.model.lut_init[cell.index], [pin(name) for name in "ABCD"])
        if cell.type == "PFUMX":
            return bdd.ite(pin("C0"), pin("ALUT"), pin("BLUT"))
        if cell.type == "L6MUX21":
            return bdd.ite(pin("SD"), pin("D1"), pin("D0"))
        if cell.type in ("DELAYG", "DELAYF"):
            return pin("A")
        if cell.type == "DCCA":
            return pin("CLKI")
        if cell.type == "CCU2C":
            init0 = bits_int(parameter(cell.cell, "INIT0", "0" * 16))
            init1 = bits_int(parameter(cell.cell, "INIT1", "0" * 16))
            inject0 = parameter(cell.cell, "INJECT1_0", "YES") == "YES"
            inject1 = parameter(cell.cell, "INJECT1_1", "YES") == "YES"
            carry = pin("CIN")
            lut4_0 = self.lut(init0, [pin(name + "0") for name in "ABCD"])
            lut2_0 = self.lut(init0 & 0xF, [pin("A0"), pin("B0"), 0, 0])
            if port == "S0":
                return lut4_0 if inject0 else bdd.xor(lut4_0, carry)
            gated0 = 0 if inject0 else lut2_0
            cout0 = bdd.disj(bdd.conj(bdd.neg(lut4_0), gated0), bdd.conj(lut4_0, carry))
            lut4_1 = self.lut(init1, [pin(name + "1") for name in "ABCD"])
            lut2_1 = self.lut(init1 & 0xF, [pin("A1"), pin("B1"), 0, 0])
            if port == "S1":
                return lut4_1 if inject1 else bdd.xor(lut4_1, cout0)
            gated1 = 0 if inject1 else lut2_1
            return bdd.disj(bdd.conj(bdd.neg(lut4_1), gated1), bdd.conj(lut4_1, cout0))
        raise CheckError(f"{cell.name}: {cell.type} cannot be evaluated")

    def lut(self, init, inputs):
        level = [(init >> index) & 1 for index in range(16)]
        for select in inputs:
            level = [self.bdd.ite(select, level[2 * index + 1], level[2 * index])
                     for index in range(len(level) // 2)]
        return level[0]


# ============================================================================
# State elements
# ============================================================================
class Element:
    def __init__(self, kind, cell, names):
        self.kind = kind
        self.cell = cell
        self.names = list(dict.fromkeys(names + [re.sub(r"\[\d+\]$", "", name) for name in names]))
        self.name = names[0]
        self.resets = frozenset()
        self.clock = None
        self.inputs = []
        self.q = None
        self.srval = 0
        self.generator = None


class Design:
    def __init__(self, netlist, model, reset_table):
        self.netlist = netlist
        self.model = model
        self.reset_table = reset_table
        self.generators = {name: [glob_regex(pattern) for pattern in patterns]
                           for name, (_, patterns, _) in reset_table.items()}
        self.elements = []
        self.source_of = {}
        self.clear_memo = {}
        self.build_elements()
        self.find_reset_nets()
        self.classify_resets()
        self.derive_relation()

    # ---- clocks ----------------------------------------------------------
    def clock_key(self, bit, inverted=False):
        while True:
            driver = self.netlist.driver.get(bit)
            if driver and driver[0] is not None and driver[0].type == "DCCA":
                bit = driver[0].pin("CLKI")
                continue
            return (bit, inverted)

    def clock_name(self, key):
        if key is None:
            return "none"
        names = self.netlist.bit_names(key[0])
        return names[0] + (" falling" if key[1] else "")

    # ---- elements ----------------------------------------------------------
    def in_generator(self, names):
        for reset, patterns in self.generators.items():
            if any(regex.match(name) for regex in patterns for name in names):
                return reset
        return None

    def build_elements(self):
        netlist = self.netlist
        for cell in netlist.cells:
            kind = cell.type
            if kind == "TRELLIS_FF":
                q = cell.pin("Q")
                element = Element("ff", cell, netlist.bit_names(q))
                element.q = q
                params = cell.cell
                element.srval = 1 if parameter(params, "REGSET", "RESET") == "SET" else 0
                element.clock = self.clock_key(cell.pin("CLK"),
                                               parameter(params, "CLKMUX", "CLK") == "INV")
                element.ce = parameter(params, "CEMUX", "1")
                element.lsr_inv = parameter(params, "LSRMUX", "LSR") == "INV"
                element.async_lsr = parameter(params, "SRMODE", "LSR_OVER_CE") == "ASYNC"
                if element.ce not in ("1", "0", "CE", "INV"):
                    raise CheckError(f"{cell.name}: CEMUX {element.ce} is not modelled")
                if parameter(params, "LSRMODE", "LSR") != "LSR":
                    raise CheckError(f"{cell.name}: LSRMODE PRLD is not modelled")
                element.inputs = [cell.pin("DI")]
                if element.ce in ("CE", "INV"):
                    element.inputs.append(cell.pin("CE"))
                if not element.async_lsr:
                    element.inputs.append(cell.pin("LSR"))
                element.generator = self.in_generator(element.names)
                self.source_of[q] = element
                self.elements.append(element)
            elif kind == "TRELLIS_DPR16X4":
                names = [cell.name, MEMORY_SUFFIX.sub("", cell.name)]
                element = Element("dpr", cell, names)
                element.clock = self.clock_key(cell.pin("WCK"),
                                               parameter(cell.cell, "WCKMUX", "WCK") == "INV")
                element.inputs = [cell.pin("WRE")] + cell.pins["WAD"] + cell.pins["DI"]
                self.elements.append(element)
            elif kind == "DP16KD":
                for side in "AB":
                    if cell.pin("WE" + side) == 0:
                        continue
                    names = [f"{cell.name}.port{side}", cell.name, MEMORY_SUFFIX.sub("", cell.name)]
                    element = Element("bram", cell, names)
                    element.side = side
                    element.clock = self.clock_key(cell.pin("CLK" + side))
                    element.inputs = [bit for port, bits in cell.pins.items()
                                      if re.fullmatch(rf"WE{side}|CE{side}|(CS|AD|DI){side}\d+", port)
                                      for bit in bits]
                    self.elements.append(element)
            elif kind == "DELAYF":
                element = Element("delay", cell, [cell.name])
                element.inputs = [cell.pin("LOADN"), cell.pin("MOVE"), cell.pin("DIRECTION")]
                self.elements.append(element)
            elif kind in ("CLKDIVF", "IDDRX2F"):
                if cell.pin("ALIGNWD") in (0, 1):
                    continue
                element = Element("align", cell, [cell.name])
                element.clock = self.clock_key(cell.pin("CLKI" if kind == "CLKDIVF" else "SCLK"))
                element.inputs = [cell.pin("ALIGNWD")]
                self.elements.append(element)
            elif kind == "ODDRX2F":
                element = Element("oddr", cell, [cell.name])
                element.clock = self.clock_key(cell.pin("SCLK"))
                element.inputs = [cell.pin(port) for port in ("D0", "D1", "D2", "D3")]
                self.elements.append(element)
            elif kind == "EHXPLLL":
                for port in ("RST", "STDBY", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP",
                             "PHASELOADREG", "PLLWAKESYNC"):
                    if cell.pin(port) not in (0, 1):
                        raise CheckError(f"{cell.name}: driven {port} is not modelled")
        for element in self.elements:
            element.inputs = [bit for bit in element.inputs if bit not in (0, 1)]

    # ---- reset nets ----------------------------------------------------------
    def find_reset_nets(self):
        members = {element.q: element.generator for element in self.elements
                   if element.kind == "ff" and element.generator}
        outputs = defaultdict(set)
        clears = set()
        for element in self.elements:
            if element.kind == "ff" and not element.generator and element.cell.pin("LSR") not in (0, 1):
                clears.add(element.cell.pin("LSR"))
            elif element.kind == "oddr" and element.cell.pin("RST") not in (0, 1):
                clears.add(element.cell.pin("RST"))
        for leaf in self.model.cone(clears)[0]:
            if leaf in members:
                outputs[members[leaf]].add(leaf)
        self.reset_bits = {}
        for name in self.generators:
            if not outputs.get(name):
                raise CheckError(f"reset {name}: no flop of its cells clears other logic")
            self.reset_bits[name] = sorted(outputs[name])
            for bit in outputs[name]:
                self.source_of[bit].resets = frozenset({name})
        self.reset_of_bit = {bit: name for name, bits in self.reset_bits.items() for bit in bits}

    # ---- resets of each element -------------------------------------------
    def forced(self, bit, reset_bit, active):
        builder = Builder(self.model, fixed={reset_bit: 0})
        function = builder.build(bit)
        return function == (1 if active else 0)

    def clear_resets(self, name, lsr_bit, inverted, synchronous):
        key = (lsr_bit, inverted, synchronous)
        if key not in self.clear_memo:
            try:
                self.clear_memo[key] = self.clear_resets_of(lsr_bit, inverted, synchronous)
            except CheckError as error:
                self.clear_memo[key] = error
        if isinstance(self.clear_memo[key], CheckError):
            raise CheckError(f"{name}: {self.clear_memo[key]}")
        return self.clear_memo[key]

    def clear_resets_of(self, lsr_bit, inverted, synchronous):
        if lsr_bit in (0, 1):
            if lsr_bit ^ inverted:
                raise CheckError("clear held active")
            return frozenset(), set()
        leaves, _ = self.model.cone([lsr_bit])
        resets, data = set(), set()
        for leaf in leaves:
            reset = self.reset_of_bit.get(leaf)
            if reset is not None and self.forced(lsr_bit, leaf, not inverted):
                resets.add(reset)
            elif reset is not None and not synchronous:
                raise CheckError(f"reset net of {reset} reaches its clear without clearing it")
            else:
                data.add(leaf)
        if data and not synchronous:
            names = ", ".join(sorted(self.netlist.bit_names(bit)[0] for bit in data)[:4])
            raise CheckError(f"asynchronous clear from logic that is no reset net ({names})")
        return frozenset(resets), data

    def classify_resets(self):
        for element in self.elements:
            cell = element.cell
            if element.kind == "ff":
                if element.generator:
                    continue
                resets, _ = self.clear_resets(element.name, cell.pin("LSR"), element.lsr_inv,
                                              not element.async_lsr)
                element.resets = resets
            elif element.kind == "oddr":
                resets, _ = self.clear_resets(element.name, cell.pin("RST"), False, False)
                element.resets = resets
        for cell in self.netlist.cells:
            if cell.type == "DP16KD":
                for side in "AB":
                    resets, _ = self.clear_resets(cell.name, cell.pin("RST" + side), False, False)
                    if resets:
                        raise CheckError(f"{cell.name}: output reset of port {side} is not modelled")

    # ---- which reset can assert without which -------------------------------
    def derive_relation(self):
        self.out = {name: [self.source_of[bit] for bit in bits]
                    for name, bits in self.reset_bits.items()}
        self.async_leaves, self.sync_causes, self.opaque_async, external = {}, {}, {}, {}
        for name, outputs in self.out.items():
            members = {e.q for e in self.elements if e.kind == "ff" and e.generator == name}
            leaves = set()
            for element in outputs:
                if element.async_lsr and element.cell.pin("LSR") not in (0, 1):
                    leaves |= self.model.cone([element.cell.pin("LSR")])[0]
            self.async_leaves[name] = leaves
            self.opaque_async[name] = bool(leaves & members) or len(outputs) > 1
            causes, outside, seen, stack = set(), set(), set(), list(outputs)
            own_clears = {element.cell.pin("LSR") for element in outputs}
            while stack:
                current = stack.pop()
                if current.q in seen:
                    continue
                seen.add(current.q)
                for leaf in self.model.cone(current.inputs)[0]:
                    if leaf in members:
                        stack.append(self.source_of[leaf])
                    else:
                        causes.add(leaf)
                        outside.add(leaf)
                clear = current.cell.pin("LSR")
                if current.async_lsr and clear not in (0, 1):
                    for leaf in self.model.cone([clear])[0]:
                        if leaf in members:
                            stack.append(self.source_of[leaf])
                        else:
                            outside.add(leaf)
                            if clear not in own_clears:
                                causes.add(leaf)
                                self.opaque_async[name] = True
            self.sync_causes[name] = causes
            external[name] = outside

        # a reset asserted only from the configuration asserts without no other
        self.configuration = set()
        for name, (asserts, _, _) in self.reset_table.items():
            if asserts == "configuration" and not external[name]:
                self.configuration.add(name)
        changed = True
        while changed:
            changed = False
            for name in self.out:
                if name in self.configuration or self.sync_causes[name]:
                    continue
                if all(self.reset_of_bit.get(leaf) in self.configuration
                       for leaf in self.async_leaves[name]):
                    self.configuration.add(name)
                    changed = True

        # class of each reset from the inputs of its cells
        self.assertion = {}
        for name in self.out:
            if name in self.configuration:
                self.assertion[name] = "configuration"
                continue
            asynchronous = any(self.reset_of_bit.get(leaf) not in self.configuration
                               for leaf in self.async_leaves[name])
            synchronous = bool(self.sync_causes[name])
            self.assertion[name] = ("both" if asynchronous and synchronous else
                                    "async" if asynchronous else "sync" if synchronous else
                                    "configuration")
            if self.assertion[name] == "configuration":
                self.configuration.add(name)

        names = list(self.out)
        implies = {(a, b): a == b or a in self.configuration for a in names for b in names}
        for a in names:
            for b in names:
                if not implies[(a, b)] and (self.rule_output(a, b) or self.rule_function(a, b)):
                    implies[(a, b)] = True
        for middle in names:
            for a in names:
                for b in names:
                    if implies[(a, middle)] and implies[(middle, b)]:
                        implies[(a, b)] = True
        self.implies = implies

    def lsr_function(self, builder, element):
        clear = builder.build(element.cell.pin("LSR"))
        return builder.bdd.neg(clear) if element.lsr_inv else clear

    def rule_output(self, a, b):
        for bit in self.reset_bits[a]:
            if bit not in self.async_leaves[b]:
                continue
            builder = Builder(self.model, fixed={bit: 0})
            if all(self.lsr_function(builder, element) == 1 for element in self.out[b]):
                return True
        return False

    def rule_function(self, a, b):
        if self.sync_causes[a] or self.opaque_async[a] or len(self.out[b]) > 1:
            return False
        builder = Builder(self.model)
        clear_a = self.lsr_function(builder, self.out[a][0])
        clear_b = self.lsr_function(builder, self.out[b][0])
        bdd = builder.bdd
        return bdd.conj(clear_a, bdd.neg(clear_b)) == 0

    def pair_class(self, source, kept):
        if source in self.configuration:
            return None
        if any(self.implies[(source, other)] for other in kept):
            return None
        asynchronous = bool(self.async_leaves[source])
        if asynchronous and not self.opaque_async[source] and kept and \
                all(len(self.out[other]) == 1 for other in kept):
            builder = Builder(self.model)
            bdd = builder.bdd
            alone = self.lsr_function(builder, self.out[source][0])
            for other in kept:
                alone = bdd.conj(alone, bdd.neg(self.lsr_function(builder, self.out[other][0])))
            asynchronous = alone != 0
        synchronous = bool(self.sync_causes[source])
        if asynchronous and synchronous:
            return "both"
        if asynchronous:
            return "async"
        if synchronous:
            return "sync"
        return None


# ============================================================================
# Crossings
# ============================================================================
class Crossing:
    def __init__(self, element, source, klass, sources):
        self.element = element
        self.source = source
        self.klass = klass
        self.sources = sources
        self.row = None


def instance_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def kept_text(resets):
    return "+".join(sorted(resets)) if resets else "none"


def find_crossings(design):
    model = design.model
    memo = {}

    def keys(bit):
        # cleared leaves below a bit, as (resets, clock) pairs
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            inputs = model.fanin.get(current)
            if inputs is None:
                element = design.source_of.get(current)
                memo[current] = frozenset({(element.resets, element.clock)}) \
                    if element is not None and element.resets else frozenset()
                stack.pop()
                continue
            pending = [item for item in inputs if item not in memo]
            if pending:
                stack.extend(pending)
                continue
            found = set()
            for item in inputs:
                found |= memo[item]
            memo[current] = frozenset(found)
            stack.pop()
        return memo[bit]

    classes = {}
    crossings = []
    for element in design.elements:
        if element.generator:
            continue
        found = set()
        for bit in element.inputs:
            found |= keys(bit)
        sources = set()
        for resets, _ in found:
            sources |= resets
        for source in sorted(sources):
            if source in element.resets:
                continue
            key = (source, element.resets)
            if key not in classes:
                classes[key] = design.pair_class(source, element.resets)
            if classes[key] is None:
                continue
            leaves, _ = model.cone(element.inputs)
            cleared = sorted(leaf for leaf in leaves if leaf in design.source_of
                             and source in design.source_of[leaf].resets)
            crossings.append(Crossing(element, source, classes[key], cleared))
    return crossings


# ============================================================================
# Protection signatures
# ============================================================================
class Checker:
    def __init__(self, design, crossings):
        self.design = design
        self.model = design.model
        self.netlist = design.netlist
        self.by_element = defaultdict(list)
        for crossing in crossings:
            self.by_element[id(crossing.element)].append(crossing)
        self.input_owner = defaultdict(list)
        for element in design.elements:
            for bit in element.inputs:
                self.input_owner[bit].append(element)
        self.reader_memo = {}
        self.gray_memo = {}
        self.unread_memo = {}
        self.support_memo = {}
        self.commit_memo = {}
        self.verdicts = {}

    # ---- helpers ------------------------------------------------------------
    def effect(self, builder, element, variant=0):
        cell = element.cell
        bdd = builder.bdd
        pin = lambda name: builder.build(cell.pin(name), variant)
        if element.kind == "ff":
            q = builder.leaf(element.q)
            data = pin("DI")
            if element.ce == "CE":
                data = bdd.ite(pin("CE"), data, q)
            elif element.ce == "INV":
                data = bdd.ite(pin("CE"), q, data)
            elif element.ce == "0":
                data = q
            if not element.async_lsr and cell.pin("LSR") != 0:
                clear = pin("LSR")
                if element.lsr_inv:
                    clear = bdd.neg(clear)
                data = bdd.ite(clear, element.srval, data)
            return ("ff", data, q)
        if element.kind == "dpr":
            active = pin("WRE")
            if parameter(cell.cell, "WREMUX", "WRE") == "INV":
                active = bdd.neg(active)
            data = [builder.build(bit, variant) for bit in cell.pins["WAD"] + cell.pins["DI"]]
            return ("write", active, data)
        if element.kind == "bram":
            side = element.side
            active = bdd.conj(pin("WE" + side), pin("CE" + side))
            decode = parameter(cell.cell, "CSDECODE_" + side, "0b000")
            decode = decode[2:] if decode.startswith("0b") else decode
            for position in range(3):
                select = pin(f"CS{side}{position}")
                active = bdd.conj(active, select if decode[2 - position] == "1" else bdd.neg(select))
            data = [builder.build(bit, variant) for port, bits in sorted(cell.pins.items())
                    if re.fullmatch(rf"(AD|DI){side}\d+", port) for bit in bits]
            return ("write", active, data)
        if element.kind == "delay":
            load = bdd.neg(pin("LOADN"))
            return ("write", bdd.disj(pin("MOVE"), load), [pin("DIRECTION")])
        if element.kind == "align":
            return ("write", pin("ALIGNWD"), [])
        return ("write", 1, [builder.build(bit, variant) for bit in element.inputs])

    def effect_support(self, builder, effect):
        bdd = builder.bdd
        if effect[0] == "ff":
            return bdd.support(effect[1])
        found = set(bdd.support(effect[1]))
        for data in effect[2]:
            found |= bdd.support(bdd.conj(effect[1], data))
        return found

    def holds(self, builder, effect):
        if effect[0] == "ff":
            return effect[1] == effect[2]
        return effect[1] == 0

    def vars_touching(self, builder, bits):
        bits = set(bits)
        found = set()
        for (bit, _), var in builder.vars.items():
            if bit in bits:
                found.add(var)
            elif self.model.opaque(bit) and self.model.cone([bit])[0] & bits:
                found.add(var)
        return found

    def readers(self, element):
        key = element.q
        if key in self.reader_memo:
            return self.reader_memo[key]
        found, taken, seen, stack = [], set(), set(), [element.q]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for owner in self.input_owner.get(bit, []):
                if owner is not element and id(owner) not in taken:
                    taken.add(id(owner))
                    found.append(owner)
            for cell, port, _ in self.netlist.sinks.get(bit, []):
                if cell.type == "TRELLIS_IO" and id(cell) not in taken:
                    taken.add(id(cell))
                    found.append(cell)
                if cell.type in COMB or cell.type in OPAQUE:
                    for out_port, bits in cell.pins.items():
                        if cell.cell["port_directions"].get(out_port) == "output":
                            stack.extend(bit_out for bit_out in bits
                                         if bit_out in self.model.fanin and bit in
                                         self.model.fanin[bit_out])
        self.reader_memo[key] = found
        return found

    def reset_values(self, leaves, source):
        fixed = {}
        for leaf in leaves:
            element = self.design.source_of.get(leaf)
            if element is not None and source in element.resets:
                fixed[leaf] = element.srval
        return fixed

    def kept_from(self, source, element):
        return not any(self.design.implies[(source, reset)] for reset in element.resets)

    # ---- signatures -----------------------------------------------------------
    def check(self, row, crossings):
        failures = []
        for crossing in crossings:
            problem = self.verdict(crossing)
            if problem:
                failures.append((crossing.element, problem))
        return failures

    def verdict(self, crossing):
        key = id(crossing)
        if key not in self.verdicts:
            self.verdicts[key] = None
            method = getattr(self, "check_" + crossing.row.protection.replace("-", "_"))
            try:
                self.verdicts[key] = method(crossing)
            except Undecided as error:
                self.verdicts[key] = f"undecided ({error})"
        return self.verdicts[key]

    def covered(self, reader, source):
        for crossing in self.by_element.get(id(reader), []):
            if crossing.source == source and crossing.row is not None and \
                    crossing.row.protection != "synchronizer":
                return self.verdict(crossing) is None
        return False

    def check_qualifier(self, crossing):
        return self.qualified(crossing.element, crossing.sources, crossing.source)

    def qualified(self, element, sources, source):
        leaves, _ = self.model.cone(element.inputs)
        found = [bit for bit in self.design.reset_bits[source] if bit in leaves]
        if not found:
            return f"rst_n of {source} is not a data input of its cone"
        reset_bit = found[0]
        builder = Builder(self.model, fixed={reset_bit: 0})
        effect = self.effect(builder, element)
        cleared = [bit for bit in sources if bit != reset_bit]
        touched = self.vars_touching(builder, cleared) & self.effect_support(builder, effect)
        if touched:
            name = self.netlist.bit_names(builder.leaf_of[min(touched)])[0]
            return f"with rst_n of {source} low it still follows {name}"
        return None

    def commit_flop(self, element, source):
        key = (id(element), source)
        if key not in self.commit_memo:
            self.commit_memo[key] = self.is_commit_flop(element, source)
        return self.commit_memo[key]

    def is_commit_flop(self, element, source):
        if element.kind != "ff" or not self.kept_from(source, element):
            return False
        leaves, _ = self.model.cone(element.inputs)
        found = [bit for bit in self.design.reset_bits[source] if bit in leaves]
        if not found:
            return False
        reset_bit = found[0]
        if any(leaf != reset_bit and leaf in self.design.source_of and
               source in self.design.source_of[leaf].resets for leaf in leaves):
            return False
        builder = Builder(self.model, fixed={reset_bit: 0})
        return self.effect(builder, element)[1] == 0

    def check_two_step(self, crossing):
        element, source = crossing.element, crossing.source
        if self.commit_flop(element, source):
            return None
        if element.kind != "ff":
            return "a write port that follows flops of the source is no staged register"
        return self.staged(element, source, 0)

    def staged(self, element, source, depth):
        readers = self.readers(element)
        pins = [reader for reader in readers if isinstance(reader, Cell)]
        if pins:
            return f"drives pin buffer {pins[0].name}"
        kept = [reader for reader in readers if self.kept_from(source, reader)]
        if not kept and depth == 0:
            return "no kept register is written from it"
        for reader in kept:
            if self.commit_flop(reader, source) or self.commit_gated(reader, source):
                continue
            # a copy without reset that loads at every edge passes the staged
            # value on, so its own readers must wait for the commit
            if self.transient(reader) and depth < 12:
                problem = self.staged(reader, source, depth + 1)
                if problem:
                    return f"through {reader.name}: {problem}" if depth == 0 else problem
                continue
            return f"{reader.name} takes it without a commit flop"
        return None

    def commit_gated(self, reader, source):
        leaves, _ = self.model.cone(reader.inputs)
        for leaf in sorted(leaves):
            commit = self.design.source_of.get(leaf)
            if commit is None or not self.commit_flop(commit, source):
                continue
            builder = Builder(self.model, fixed={commit.q: 0})
            if self.holds(builder, self.effect(builder, reader)):
                return True
        return False

    def check_gray(self, crossing):
        element, source = crossing.element, crossing.source
        if element.kind in ("dpr", "bram"):
            return self.write_enable_free(element, crossing.sources, source)
        if element.kind != "ff":
            return "not a pointer flop or RAM write port"
        prefix = instance_of(element.name)
        pointer = [other.element for other in crossing.row.crossings
                   if other.element.kind == "ff" and other.source == source
                   and instance_of(other.element.name) == prefix]
        key = (crossing.row.number, prefix, source)
        if key not in self.gray_memo:
            self.gray_memo[key] = self.gray_pointer(pointer, source)
        return self.gray_memo[key]

    def gray_pointer(self, pointer, source):
        cleared = set()
        for crossing in self.by_element_all(pointer, source):
            cleared |= set(crossing.sources)
        _, seen = self.model.cone([bit for flop in pointer for bit in flop.inputs])
        opaque = {bit for bit in seen
                  if self.model.opaque(bit) and self.model.cone([bit])[0] & cleared}
        builder = Builder(self.model, copies=cleared | opaque)
        bdd = builder.bdd
        changes = []
        for flop in pointer:
            first = self.effect(builder, flop, 0)[1]
            second = self.effect(builder, flop, 1)[1]
            changes.append((flop, bdd.xor(first, second)))
        for index, (flop, change) in enumerate(changes):
            for other, other_change in changes[index + 1:]:
                if bdd.conj(change, other_change) != 0:
                    return f"one change of its {source} inputs moves {flop.name} and {other.name}"
        for flop in pointer:
            problem = self.qualified(flop, sorted(cleared), source)
            if problem:
                return f"push of {flop.name} not qualified, {problem}"
        bits = {flop.q for flop in pointer}
        for ram in self.design.elements:
            if ram.kind in ("dpr", "bram") and self.model.cone(self.address(ram))[0] & bits:
                problem = self.write_enable_free(ram, sorted(cleared), source)
                if problem:
                    return f"{ram.name}: {problem}"
        return None

    def address(self, ram):
        if ram.kind == "dpr":
            return ram.cell.pins["WAD"]
        return [bit for port, pins in ram.cell.pins.items()
                if re.fullmatch(rf"AD{ram.side}\d+", port) for bit in pins]

    def by_element_all(self, elements, source):
        for element in elements:
            for crossing in self.by_element[id(element)]:
                if crossing.source == source:
                    yield crossing

    def write_enable_free(self, ram, cleared, source):
        builder = Builder(self.model)
        effect = self.effect(builder, ram)
        touched = self.vars_touching(builder, cleared) & builder.bdd.support(effect[1])
        if touched:
            name = self.netlist.bit_names(builder.leaf_of[min(touched)])[0]
            return f"write enable follows {name} ({source})"
        return None

    def check_single_flop(self, crossing):
        element = crossing.element
        if element.kind != "ff":
            return f"a {element.kind} cell, not a flop"
        prefix = instance_of(element.name)
        flops = {id(other.element) for other in crossing.row.crossings
                 if instance_of(other.element.name) == prefix}
        if len(flops) != 1:
            return f"the row matches {len(flops)} flops in {prefix or 'the top level'}"
        return None

    def check_flush(self, crossing):
        element, source = crossing.element, crossing.source
        if element.kind in ("dpr", "bram"):
            return self.address_flushed(element, source)
        return self.flushed(element, source)

    def address_gray(self, ram, source):
        for leaf in self.model.cone(self.address(ram))[0]:
            flop = self.design.source_of.get(leaf)
            for crossing in self.by_element.get(id(flop), []) if flop else []:
                if crossing.source == source and crossing.row is not None and \
                        crossing.row.protection == "gray" and self.verdict(crossing) is None:
                    return True
        return False

    def address_flushed(self, ram, source):
        flops, seen = [], set()
        stack = sorted(self.model.cone(self.address(ram))[0])
        while stack:
            leaf = stack.pop()
            if leaf in seen:
                continue
            seen.add(leaf)
            flop = self.design.source_of.get(leaf)
            if flop is None:
                return f"write address takes {self.netlist.bit_names(leaf)[0]}, no pointer"
            if self.flushed(flop, source) and self.transient(flop) and len(seen) < 256:
                # an address register of the RAM mapping is followed to its pointer
                stack.extend(self.model.cone(flop.inputs)[0])
                continue
            flops.append(flop)
        if not flops:
            return "write address comes from no pointer"
        for flop in flops:
            problem = self.flushed(flop, source)
            if problem:
                return f"address {flop.name}: {problem}"
        return None

    def flushed(self, flop, source):
        if flop.kind != "ff":
            return "not a flop"
        if source in flop.resets:
            return None
        if flop.resets:
            return f"has a reset ({kept_text(flop.resets)})"
        lsr = flop.cell.pin("LSR")
        if flop.async_lsr or lsr in (0, 1):
            return "no synchronous clear"
        leaves, _ = self.model.cone([lsr])
        if not any(leaf in self.design.source_of and source in self.design.source_of[leaf].resets
                   for leaf in leaves):
            return f"its clear takes no flop of {source}"
        return None

    def check_rewritten(self, crossing):
        element, source = crossing.element, crossing.source
        leaves, _ = self.model.cone(element.inputs)
        builder = Builder(self.model, fixed=self.reset_values(leaves, source))
        if not self.holds(builder, self.effect(builder, element)):
            return f"written while {source} is in reset"
        return None

    def check_unused(self, crossing):
        element, source = crossing.element, crossing.source
        if element.kind != "ff":
            return "not a flop"
        return self.unread(element, source, 0)

    def unread(self, element, source, depth):
        key = (element.q, source)
        if key in self.unread_memo:
            return self.unread_memo[key]
        # a loop of registers without reset keeps the damage, so it counts as a reader
        self.unread_memo[key] = f"{element.name} is part of a loop of registers without reset"
        problem = None
        for reader in self.readers(element):
            if isinstance(reader, Cell):
                problem = f"drives pin buffer {reader.name}"
                break
            if not self.kept_from(source, reader):
                continue
            if element.q not in self.support_in_reset(reader, source):
                continue
            if self.covered(reader, source):
                continue
            if reader.kind in ("dpr", "bram") and (self.address_gray(reader, source) or (
                    not self.by_element.get(id(reader)) and
                    self.address_flushed(reader, source) is None)):
                continue
            if self.transient(reader) and depth < 12:
                inner = self.unread(reader, source, depth + 1)
                if inner:
                    problem = f"through {reader.name}: {inner}" if depth == 0 else inner
                    break
                continue
            problem = f"{reader.name} reads it while {source} is in reset"
            break
        self.unread_memo[key] = problem
        return problem

    def transient(self, element):
        if element.kind != "ff" or element.resets or element.ce != "1":
            return False
        return element.q not in self.model.cone(element.inputs)[0]

    def support_in_reset(self, reader, source):
        key = (id(reader), source)
        if key not in self.support_memo:
            leaves, _ = self.model.cone(reader.inputs)
            builder = Builder(self.model, fixed=self.reset_values(leaves, source))
            effect = self.effect(builder, reader)
            found = set()
            for var in self.effect_support(builder, effect):
                bit = builder.leaf_of[var]
                found.add(bit)
                if self.model.opaque(bit):
                    found |= self.model.cone(self.model.fanin[bit])[0]
            self.support_memo[key] = found
        return self.support_memo[key]

    def check_synchronizer(self, crossing):
        element, source = crossing.element, crossing.source
        if element.kind != "ff":
            return "not a flop"
        driver = self.design.source_of.get(element.cell.pin("DI"))
        if driver is None or source not in driver.resets:
            return f"D is not taken straight from a flop of {source}"
        others = [bit for bit in element.inputs[1:]]
        if others:
            leaves, _ = self.model.cone(others)
            if any(leaf in self.design.source_of and source in self.design.source_of[leaf].resets
                   for leaf in leaves):
                return f"its enable or clear takes a flop of {source}"
        sinks = self.netlist.sinks.get(element.q, [])
        if not sinks:
            return "drives nothing"
        for cell, port, _ in sinks:
            if cell.type != "TRELLIS_FF" or port != "DI":
                return f"drives {cell.type} {port}, not the D input of a second stage"
        return None

    def check_same_reset(self, crossing):
        return "is a crossing, so source and endpoint do not share the reset"


# ============================================================================
# Report
# ============================================================================
def compress(names):
    groups = defaultdict(list)
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[name].append(None)
    text = []
    for base, indices in sorted(groups.items()):
        numbers = sorted(index for index in indices if index is not None)
        if not numbers:
            text.append(base)
        elif len(numbers) == 1:
            text.append(f"{base}[{numbers[0]}]")
        else:
            text.append(f"{base}[{numbers[0]}..{numbers[-1]}] ({len(numbers)})")
    return text


def relation_table(design):
    names = [name for name in RESET_NAMES if name in design.out]
    lines = ["Reset assertions that leave another reset alone (row asserts without column):", ""]
    lines.append("            " + "".join(f"{name:>9}" for name in names) + "     none")
    for source in names:
        cells = []
        for kept in names + [None]:
            klass = design.pair_class(source, frozenset() if kept is None else frozenset({kept}))
            cells.append("-" if klass is None else klass)
        lines.append(f"{source:<12}" + "".join(f"{cell:>9}" for cell in cells))
    return lines


def main():
    parser = argparse.ArgumentParser(description="reset-domain crossings of the netlist")
    parser.add_argument("netlist")
    parser.add_argument("listing")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    started = time.time()
    out = Path(args.out) if args.out else None
    if out:
        out.mkdir(parents=True, exist_ok=True)
    report = []

    def emit(line=""):
        print(line)
        report.append(line)

    try:
        resets, rows = read_listing(args.listing)
        netlist = Netlist(args.netlist)
        model = Model(netlist)
        design = Design(netlist, model, resets)
        crossings = find_crossings(design)
    except (CheckError, Undecided) as error:
        emit(f"FAIL  {error}")
        emit("rdc_check: FAIL, input not read")
        if out:
            (out / "rdc_check.txt").write_text("\n".join(report) + "\n")
        return 1

    findings = []

    # ---- reset classes ---------------------------------------------------------
    for name, (asserts, _, number) in resets.items():
        if design.assertion[name] != asserts:
            findings.append(f"FAIL  line {number}: reset {name} is asserted "
                            f"{design.assertion[name]} by its cells, listed {asserts}")

    # ---- rows ----------------------------------------------------------------
    for crossing in crossings:
        element = crossing.element
        for row in rows:
            if row.source == crossing.source and row.kept == kept_text(element.resets) and \
                    row.protection != "same-reset" and \
                    any(row.regex.match(name) for name in element.names):
                crossing.row = row
                row.crossings.append(crossing)
                break
        if crossing.row is None:
            findings.append(f"FAIL  unlisted crossing: {element.name} kept by "
                            f"{kept_text(element.resets)}, source {crossing.source}, "
                            f"class {crossing.klass}")
    for row in rows:
        if row.protection == "same-reset":
            row.matched = [element for element in design.elements if not element.generator and
                           any(row.regex.match(name) for name in element.names)]
            if not row.matched:
                findings.append(f"FAIL  line {row.number}: {row.pattern} matches no endpoint")
            for element in row.matched:
                if row.source not in element.resets and not any(
                        design.implies[(row.source, reset)] for reset in element.resets):
                    row.failures.append((element, f"kept by {kept_text(element.resets)}, "
                                                  f"not by {row.source}"))
            continue
        if not row.crossings:
            findings.append(f"FAIL  line {row.number}: {row.pattern} ({row.source}) matches "
                            f"no crossing")
            continue
        for crossing in row.crossings:
            if crossing.klass != row.klass:
                row.failures.append((crossing.element, f"class {crossing.klass}, "
                                                       f"listed {row.klass}"))

    # ---- protections ---------------------------------------------------------
    checker = Checker(design, crossings)
    for row in rows:
        if row.crossings:
            row.failures.extend(checker.check(row, row.crossings))
        if row.protection == "single-flop" and not SECTION_CITED.search(row.reason):
            findings.append(f"FAIL  line {row.number}: {row.pattern}: single-flop reason cites "
                            f"no section for the rule that allows both outcomes")
        if row.reason.startswith("Undecided"):
            findings.append(f"FAIL  line {row.number}: {row.pattern}: protection left undecided "
                            f"in the listing")
        grouped, shown = defaultdict(list), {}
        for element, problem in row.failures:
            key = re.sub(r"\[\d+\]|_\d+\b", "", problem)
            grouped[key].append(element.name)
            shown.setdefault(key, problem)
        for key, names in grouped.items():
            texts = compress(names)
            if len(texts) > 4:
                texts = [", ".join(texts[:3]) + f" and {len(texts) - 3} more ({len(names)} bits)"]
            for text in texts:
                findings.append(f"FAIL  line {row.number}: {text}: {row.protection} not found, "
                                f"{shown[key]}")

    # ---- summary ---------------------------------------------------------------
    emit(f"netlist {args.netlist}")
    emit(f"listing {args.listing}")
    emit("")
    emit("Resets")
    for name in RESET_NAMES:
        if name in design.out:
            kind = design.assertion[name]
            for element in design.out[name]:
                emit(f"  {name:<8} {element.name:<64} {kind:<14} clock "
                     f"{design.clock_name(element.clock)}")
    emit("")
    for line in relation_table(design):
        emit(line)
    emit("")
    emit("Crossings by listing row")
    head = f"  {'line':>5}  {'Endpoint':<58} {'Kept by':<8} {'Source':<7} {'Class':<6} " \
           f"{'Protection':<12} {'Bits':>5}  {'Clock':<5}  Result"
    emit(head)
    for row in rows:
        count = len(row.crossings) if row.protection != "same-reset" else len(row.matched)
        other_clock = sum(1 for crossing in row.crossings
                          if any(design.source_of[bit].clock != crossing.element.clock
                                 for bit in crossing.sources))
        clock = "-" if not row.crossings else ("cross" if other_clock == len(row.crossings)
                                               else "same" if other_clock == 0 else "mixed")
        result = "pass" if not row.failures and count else "FAIL"
        emit(f"  {row.number:>5}  {row.pattern:<58} {row.kept:<8} {row.source:<7} "
             f"{row.klass:<6} {row.protection:<12} {count:>5}  {clock:<5}  {result}")
    unlisted = [crossing for crossing in crossings if crossing.row is None]
    emit("")
    emit(f"Crossings: {len(crossings)} endpoint bits in {len(rows)} rows, {len(unlisted)} unlisted")
    by_source = defaultdict(int)
    for crossing in crossings:
        by_source[(crossing.source, kept_text(crossing.element.resets))] += 1
    for (source, kept), count in sorted(by_source.items()):
        emit(f"  {source:<8} -> {kept:<8} {count:>6}")
    emit("")
    for line in findings:
        emit(line)

    if out:
        with open(out / "rdc_crossings.tsv", "w") as handle:
            handle.write("endpoint\tkept_by\tsource\tclass\tclock\tsources\trow\n")
            for crossing in crossings:
                element = crossing.element
                sources = compress(design.netlist.bit_names(bit)[0] for bit in crossing.sources)
                clocks = {design.clock_name(design.source_of[bit].clock) for bit in crossing.sources}
                handle.write(f"{element.name}\t{kept_text(element.resets)}\t{crossing.source}\t"
                             f"{crossing.klass}\t{design.clock_name(element.clock)} <- "
                             f"{','.join(sorted(clocks))}\t{' '.join(sources[:6])}"
                             f"{' ...' if len(sources) > 6 else ''}\t"
                             f"{crossing.row.number if crossing.row else '-'}\n")
    elapsed = time.time() - started
    verdict = "PASS" if not findings else "FAIL"
    emit(f"rdc_check: {verdict}, {len(findings)} findings, {len(crossings)} crossing endpoints, "
         f"{elapsed:.1f} s")
    if out:
        (out / "rdc_check.txt").write_text("\n".join(report) + "\n")
    return 0 if not findings else 1


if __name__ == "__main__":
    sys.exit(main())
