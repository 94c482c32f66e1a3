#!/usr/bin/env python3
# ============================================================================
# regmap_script.py : register-map host script from the interface document
# ============================================================================
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INTERFACE = ROOT / "doc" / "interface.rst"

OK, REFUSED, RESET, UNMAPPED = 0, 1, 2, 3
FULL = 0xFFFFFFFF


class MapError(Exception):
    pass


@dataclass
class Register:
    name: str
    address: int
    access: str
    reset: int
    text: str
    base: str = ""
    rules: dict = field(default_factory=dict)

    @property
    def readable(self):
        return self.access != "WO"

    @property
    def live(self):
        return int(self.rules.get("live", ["0"])[0], 16)

    @property
    def shadowed(self):
        return "SH" in self.access.split()


@dataclass
class Window:
    name: str
    first: int
    last: int
    access: str
    text: str


# ============================================================================
# Interface document
# ============================================================================
def simple_tables(lines):
    """Every simple table as its rows of cells; continuation lines are merged."""
    rule = re.compile(r"^=+( +=+)+\s*$")
    index = 0
    while index < len(lines):
        if not rule.match(lines[index]):
            index += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[index])]
        header = cells(lines[index + 1], starts)
        if not rule.match(lines[index + 2]):
            raise MapError(f"line {index + 3}: table without a header rule")
        rows = []
        index += 3
        while not rule.match(lines[index]):
            line = lines[index]
            index += 1
            if not line.strip():
                continue
            row = cells(line, starts)
            if row[0] == "" and rows:
                for column, text in enumerate(row):
                    if text:
                        rows[-1][column] = (rows[-1][column] + " " + text).strip()
            else:
                rows.append(row)
        index += 1
        yield header, rows


def cells(line, starts):
    bounds = starts[1:] + [len(line) + 1]
    return [line[start:end].strip() for start, end in zip(starts, bounds)]


def register_map_lines(text):
    """Lines of the Register map section, up to the next top-level section."""
    lines = text.splitlines()
    begin = end = None
    for number in range(len(lines) - 1):
        underline = lines[number + 1]
        title = lines[number].strip()
        if title and underline.startswith("===") and len(underline.strip()) >= len(title) \
                and set(underline.strip()) == {"="}:
            if title == "Register map":
                begin = number
            elif begin is not None and end is None and number > begin:
                end = number
    if begin is None:
        raise MapError("no Register map section in the interface specification")
    return lines[begin:end]


def number(text):
    text = text.replace(",", "")
    return int(text, 16) if text.lower().startswith("0x") else int(text)


def parse_map(text, rules):
    registers, windows = [], []
    for header, rows in simple_tables(register_map_lines(text)):
        columns = [name.lower() for name in header]
        if columns[:2] != ["address", "name"]:
            raise MapError(f"register table with columns {header}")
        for row in rows:
            entry = dict(zip(columns, row))
            address, name = entry["address"], entry["name"]
            if "counts" in entry:
                access, reset, text = "counter", "0", entry["counts"]
            else:
                access, reset, text = entry["access"], entry["reset"], entry["fields"]
            window = re.fullmatch(r"(0x[0-9A-Fa-f]+)-(0x[0-9A-Fa-f]+)", address)
            array = re.fullmatch(r"(\w+)\[(\w+)\]", name)
            if window:
                windows.append(Window(name, number(window[1]), number(window[2]), access, text))
                continue
            base = re.fullmatch(r"(0x[0-9A-Fa-f]+)(?: \+ c)?", address)
            if not base:
                raise MapError(f"unparsed address '{address}' of {name}")
            if array:
                stem = array[1]
                size = array[2] if array[2].isdigit() else rules.get(stem, {}).get("count", [None])[0]
                if size is None:
                    raise MapError(f"{name}: no entry count in the map or the rules")
                for index in range(int(size)):
                    registers.append(Register(f"{stem}[{index}]", number(base[1]) + index, access,
                                              number(reset), text, stem, rules.get(stem, {})))
            else:
                registers.append(Register(name, number(base[1]), access, number(reset), text, name,
                                          rules.get(name, {})))
    return registers, windows


def read_rules(path):
    rules = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 2:
            raise MapError(f"{path}:{line_number}: rule without a name and kind")
        rules.setdefault(words[0], {})[words[1]] = words[2:]
    return rules


# ============================================================================
# Field bits and values
# ============================================================================
def bit_span(high, low):
    return ((1 << (int(high) - int(low) + 1)) - 1) << int(low)


def field_mask(register):
    if "bits" in register.rules:
        high, low = register.rules["bits"][0].split(":")
        return bit_span(high, low)
    if "range" in register.rules:
        return (1 << number(register.rules["range"][1]).bit_length()) - 1
    into = re.search(r"\bin (\d+):(\d+)", register.text)
    if into:
        return bit_span(into[1], into[2])
    mask = 0
    for match in re.finditer(r"(?<![\w:])(\d+):(\d+)(?![\w:])", register.text):
        mask |= bit_span(match[1], match[2])
    for match in re.finditer(r"(?:^|[,:;] )(\d+) [A-Za-z]", register.text):
        if int(match[1]) < 32:
            mask |= 1 << int(match[1])
    return mask & FULL


def range_values(register):
    low, high = number(register.rules["range"][0]), number(register.rules["range"][1])
    step = number(register.rules["range"][2]) if len(register.rules["range"]) > 2 else 1
    allowed = range(low, high + 1, step)
    accepted = [low, high]
    covered = low | high
    # the allowed value with most bits not yet set, until every bit that can be set is
    reachable = 0
    for value in allowed:
        reachable |= value
    while covered != reachable:
        value = max(allowed, key=lambda value: bin(value & ~covered).count("1"))
        accepted.append(value)
        covered |= value
    refused = [low - 1, high + 1, FULL]
    if step > 1:
        refused.append(low + 1)
    refused = [value for value in dict.fromkeys(refused) if value >= 0 and value not in allowed]
    return accepted, refused


def check_rules(registers, windows, rules):
    names = {register.base for register in registers} | {window.name for window in windows}
    for name, kinds in rules.items():
        if name not in names:
            raise MapError(f"rule for {name}, which the register map does not hold")
        if "range" in kinds:
            register = next(register for register in registers if register.base == name)
            low, high = (f"{number(value):,}" for value in kinds["range"][:2])
            if f"{low} to {high}" not in register.text:
                raise MapError(f"{name}: range {low} to {high} is not in the field text '{register.text}'")
            if len(kinds["range"]) > 2 and f"multiple of {kinds['range'][2]}" not in register.text:
                raise MapError(f"{name}: step {kinds['range'][2]} is not in the field text")


# ============================================================================
# Script writer
# ============================================================================
class Script:
    def __init__(self):
        self.lines = []

    def add(self, text=""):
        self.lines.append(text)

    def title(self, text):
        self.add()
        self.add(f"log {text}")

    def read(self, address, value, mask=FULL, status=OK):
        if status != OK:
            self.add(f"expect_status {status:02x} 0")
            value = 0
        suffix = "" if mask == FULL else f" {mask:08x}"
        self.add(f"read {address:04x} {value & FULL:08x}{suffix}")

    def write(self, address, value, status=OK):
        if status != OK:
            self.add(f"expect_status {status:02x} 0")
        self.add(f"write {address:04x} {value & FULL:08x}")

    def write_burst(self, address, values):
        self.add(f"write_burst {address:04x} " + " ".join(f"{value:08x}" for value in values))

    def read_burst(self, address, values):
        self.add(f"read_burst {address:04x} " + " ".join(f"{value:08x}" for value in values))


def reset_pass(script, registers, value_of):
    """Reads every readable register; runs without a live mask go in bursts."""
    run = []

    def flush():
        if run:
            script.read_burst(run[0].address, [value_of(register) for register in run])
            run.clear()

    for register in registers:
        if not register.readable:
            flush()
            script.read(register.address, 0)
        elif register.live:
            flush()
            script.read(register.address, value_of(register), FULL & ~register.live)
        else:
            if run and (register.address != run[-1].address + 1 or len(run) == 16):
                flush()
            run.append(register)
    flush()


def generate(case, interface):
    rules = read_rules(case / "rules")
    registers, windows = parse_map(interface.read_text(), rules)
    check_rules(registers, windows, rules)
    registers.sort(key=lambda register: register.address)
    by_name = {register.name: register for register in registers}
    for needed in ("STATUS", "RESET_CONTROL", "CONFIG_COMMIT", "CONFIG_STATE", "LIB_SLOT", "LIB_SLOTS_BUSY",
                   "SYNC_ARM", "TRACE_CONTROL", "TRACE_STATUS", "FLAGS", "CAPTURE_A"):
        if needed not in by_name:
            raise MapError(f"the register map has no {needed}")

    # values the host expects, updated with every accepted write
    value = {register.address: register.reset for register in registers}
    script = Script()
    script.add("# " + "=" * 76)
    script.add("# host.cmd : register map at the pins")
    script.add("# " + "=" * 76)
    script.add("# Generated by flow/regmap_script.py from the register map of the interface")
    script.add(f"# specification and {case / 'rules'}; not edited by hand.")
    for register in registers:
        if register.access in ("RW", "RW SH"):
            script.add(f"#   {register.name:22s} {register.address:04x}  {register.access:6s} "
                       f"reset {register.reset:08x}  field bits {field_mask(register):08x}")

    # ---- power-up --------------------------------------------------------
    script.title("core answers, PLL_SYS and PLL_CORE locked")
    for bit in (0, 9):
        script.add(f"wait_status {bit} 1 60000")

    sections = ["map", "file record.cmd"]
    if (case / "sections").exists():
        sections = [line.split("#", 1)[0].strip() for line in (case / "sections").read_text().splitlines()]
        sections = [section for section in sections if section]
    for section in sections:
        if section == "map":
            map_sections(script, case, registers, windows, value)
        elif section == "held_reset":
            held_core_reset(script, case, registers, windows, value, registers, "every array entry")
        elif section == "first_access":
            first_access(script, case, registers, value)
        elif section == "timed":
            timed_sections(script, case, registers, value, interface)
        elif section.startswith("file "):
            name = section.split(None, 1)[1]
            script.add()
            script.add("# " + "=" * 76)
            script.add(f"# {case / name}")
            script.add("# " + "=" * 76)
            script.add((case / name).read_text().rstrip())
        else:
            raise MapError(f"unknown section '{section}' in {case / 'sections'}")

    # The testbench waits for the events one after another, in file order.
    raised = [int(line.split()[1]) for line in "\n".join(script.lines).splitlines() if line.startswith("event ")]
    listed = [int(line.split("#", 1)[0].split()[0]) for line in (case / "events").read_text().splitlines()
              if len(line.split("#", 1)[0].split()) == 4]
    if raised != listed:
        raise MapError(f"the script raises events {raised}, {case / 'events'} lists {listed} in this order")
    return "\n".join(script.lines) + "\n"


def map_sections(script, case, registers, windows, value):
    """Reset values, writes, refusals, unmapped addresses and the core and link resets."""
    by_name = {register.name: register for register in registers}
    window = {window.name: window for window in windows}
    address = {name: register.address for name, register in by_name.items()}
    value_of = lambda register: value[register.address]

    script.title("every register at its reset value after power-up")
    reset_pass(script, registers, value_of)
    # Words 0 to 2 of an entry never written are unknown, and four-state
    # simulation drives them onto the bus as X; only word 3 is read.
    if "TRACE_MEMORY" in window:
        for entry in (window["TRACE_MEMORY"].first, window["TRACE_MEMORY"].last - 3):
            script.read(entry + 3, 0)
    if "LIBRARY" in window:
        script.read(window["LIBRARY"].first, 0)
        script.read(window["LIBRARY"].last, 0)

    # ---- sys reset -------------------------------------------------------
    # Early, so that the capture training it restarts overlaps the tests.
    status = address["STATUS"]
    script.title("SYNC_ARM pending, then cancelled by a sys reset from RESET_CONTROL")
    script.write(address["SYNC_ARM"], 0x00000001)
    script.read(status, 1 << 13, 1 << 13)
    script.write(address["RESET_CONTROL"], 0x00000004)
    script.read(status, 0, 0x000000F0)
    script.add("wait_status 13 0 6000")
    script.read(address["FLAGS"], 0)

    # ---- read-only registers and counters --------------------------------
    script.title("writes to read-only registers, counters and flags, then every register again")
    run = []
    for register in registers + [None]:
        takes = register is not None and (register.access in ("counter", "W1C") or
                                          (register.access == "RO" and "writes refused" not in register.text))
        if run and (not takes or register.address != run[-1].address + 1 or len(run) == 16):
            script.write_burst(run[0].address, [FULL] * len(run))
            run = []
        if takes:
            run.append(register)
            if register.access in ("counter", "W1C"):
                value[register.address] = 0
        elif register is not None and register.access == "RO":
            script.write(register.address, FULL, REFUSED)
    reset_pass(script, registers, value_of)

    # ---- read-write registers --------------------------------------------
    script.title("every field bit of the read-write registers, and refused values")
    levels = [register for register in registers if "levels" in register.rules]
    if levels:
        threshold_patterns(script, levels)
    for register in registers:
        if register.access not in ("RW", "RW SH") or "levels" in register.rules or "effect" in register.rules:
            continue
        if "range" in register.rules:
            accepted, refused = range_values(register)
            for data in accepted:
                script.write(register.address, data)
                script.read(register.address, data)
            for data in refused:
                script.write(register.address, data, REFUSED)
                script.read(register.address, accepted[-1])
        else:
            mask = field_mask(register)
            if mask == 0:
                raise MapError(f"{register.name}: no field bits in '{register.text}'")
            for data in (FULL, 0xAAAAAAAA, 0x55555555):
                script.write(register.address, data)
                script.read(register.address, data & mask)
        script.write(register.address, register.reset)
        script.read(register.address, register.reset)

    # ---- write-only registers without an effect --------------------------
    plain = [register for register in registers if register.access == "WO" and "effect" not in register.rules]
    if plain:
        script.title("write-only registers read as zero")
        for register in plain:
            script.write(register.address, 0)
            script.read(register.address, 0)

    # ---- windows ---------------------------------------------------------
    if "TRACE_MEMORY" in window:
        script.title("trace memory refuses writes")
        for where in (window["TRACE_MEMORY"].first, window["TRACE_MEMORY"].last):
            script.write(where, FULL, REFUSED)
    if "LIBRARY" in window:
        script.title("library writes refused in slots 0 and 1, taken in slots 2 to 7")
        library = window["LIBRARY"]
        slot_size = (library.last - library.first + 1) // 8
        for where in (library.first, library.first + 2 * slot_size - 1):
            script.write(where, 0x0003FFFF, REFUSED)
        for where in (library.first + 2 * slot_size, library.last):
            script.write(where, 0x0003FFFF)
            script.read(where, 0)

    # ---- unmapped addresses ----------------------------------------------
    script.title("unmapped addresses at both ends of every gap")
    mapped = set(value)
    for item in windows:
        mapped.update(range(item.first, item.last + 1))
    gaps, start = [], None
    for where in range(0x10000 + 1):
        if where < 0x10000 and where not in mapped:
            start = where if start is None else start
        elif start is not None:
            gaps.append((start, where - 1))
            start = None
    for first, last in gaps:
        script.read(first, 0, status=UNMAPPED)
        script.write(first, FULL, status=UNMAPPED)
        if last != first:
            script.read(last, 0, status=UNMAPPED)

    # ---- commit pending ---------------------------------------------------
    status, state, busy, slot = (address[name] for name in ("STATUS", "CONFIG_STATE", "LIB_SLOTS_BUSY",
                                                            "LIB_SLOT"))
    shadowed = [register for register in ends_of_arrays(registers) if register.shadowed]
    script.title("configuration 0xAA with slots 3 and 4: shadow writes refused while it is pending")
    script.write(slot, 0x00000043)
    value[slot] = 0x43
    script.write(address["CONFIG_COMMIT"], 0x000000AA)
    script.read(state, 0x0001AA00)
    script.read(status, 1 << 10, 1 << 10)
    script.read(busy, 0x0000001B)
    for register in shadowed:
        script.write(register.address, register.reset, REFUSED)
        script.read(register.address, value_of(register))
    script.write(address["CONFIG_COMMIT"], 0x00000001, REFUSED)
    script.read(state, 0x0001AA00)
    if "LIBRARY" in window:
        library = window["LIBRARY"]
        slot_size = (library.last - library.first + 1) // 8
        for number_of_slot, outcome in ((3, REFUSED), (4, REFUSED), (5, OK)):
            script.write(library.first + number_of_slot * slot_size, 0, outcome)

    # ---- trace arm and stop ---------------------------------------------
    control, trace_status = address["TRACE_CONTROL"], address["TRACE_STATUS"]
    script.title("trace armed, memory reads refused, stop, and stop winning over arm")
    script.write(control, 0x00000001)
    script.read(trace_status, 0x00000001)
    script.read(status, 1 << 11, 3 << 11)
    if "TRACE_MEMORY" in window:
        script.read(window["TRACE_MEMORY"].first, 0, status=REFUSED)
    script.write(control, 0x00000002)
    script.read(trace_status, 0)
    script.write(control, 0x00000003)
    script.read(trace_status, 0)
    script.read(status, 0, 3 << 11)

    # ---- core reset by RESET_CONTROL ------------------------------------
    kept = [register for register in registers if "kept" in register.rules]
    script.title("time settings changed, then a core reset from RESET_CONTROL")
    for register in kept:
        data = kept_value(register, 0)
        script.write(register.address, data)
        value[register.address] = data
    script.write(address["RESET_CONTROL"], 0x00000010)
    script.add("wait_cycles 300")
    script.add("wait_status 0 1 20000")
    after_core_reset(registers, value)
    script.title("configuration, time settings and reset count after the core reset; the rest after the held reset")
    counted = [register for register in registers if "resets" in register.rules]
    for register in kept + counted + [by_name["CONFIG_STATE"], by_name["LIB_SLOT"], by_name["LIB_SLOTS_BUSY"]]:
        script.read(register.address, value_of(register))

    # ---- core reset held by the testbench --------------------------------
    held_core_reset(script, case, registers, windows, value, ends_of_arrays(registers),
                    "arrays at both ends")

    # ---- link reset ------------------------------------------------------
    script.title("link reset from RESET_CONTROL; the link counters answer")
    script.write(address["RESET_CONTROL"], 0x00000008)
    for name in ("RECORDS_SENT", "MARKERS_SENT", "RECORDS_ABORTED"):
        if name in address:
            script.read(address[name], 0)

    script.title("time settings back to their reset values")
    for register in kept:
        script.write(register.address, register.reset)
        script.read(register.address, register.reset)


def held_core_reset(script, case, registers, windows, value, chosen, extent):
    """Every chosen register answers RESET while the testbench holds core in reset."""
    address = {register.name: register.address for register in registers}
    script.title("configuration 0x55 pending, then a core reset held by the testbench")
    script.write(address["CONFIG_COMMIT"], 0x00000055)
    script.read(address["CONFIG_STATE"], 0x00015500)
    script.add(f"event {event_codes(case, 'core_reset')[0]}")
    script.add("wait_cycles 120")
    script.title(f"every register during the core reset, {extent}: RESET, not done")
    for register in chosen:
        if register.readable:
            script.read(register.address, 0, status=RESET)
        if register.access != "RO":
            data = kept_value(register, 1) if "kept" in register.rules else register.reset
            script.write(register.address, data, RESET)
    for item in windows:
        script.read(item.first, 0, status=RESET)
        script.write(item.last, 0, RESET)
    script.add("wait_status 0 1 60000")
    after_core_reset(registers, value)
    script.title("every register after the held core reset; no write was done")
    reset_pass(script, registers, lambda register: value[register.address])


def event_codes(case, name):
    """Codes of the board events called NAME, in the order of the events file."""
    codes = []
    for line in (case / "events").read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 4 and words[2] == name:
            codes.append(int(words[0]))
    if not codes:
        raise MapError(f"no {name} event in {case / 'events'}")
    return codes


def event_value(case, name):
    for line in (case / "events").read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 4 and words[2] == name:
            return int(float(words[3]))
    raise MapError(f"no {name} event in {case / 'events'}")


# ============================================================================
# Accesses timed by the testbench
# ============================================================================
FIRST_ACCESS_MARK = 11
COUNTER_WRITE_MARK = 9
PRELOAD_MARK = 10


def meeting_rule(interface_text, case_start, outcome):
    """The outcome that the Where accesses meet table gives for a case."""
    for header, rows in simple_tables(interface_text.splitlines()):
        if [name.lower() for name in header] != ["case", "outcome"]:
            continue
        for row in rows:
            if row[0].startswith(case_start):
                if outcome not in row[1]:
                    raise MapError(f"'{case_start}': the outcome '{row[1]}' is not '{outcome}'")
                return row[1]
    raise MapError(f"no '{case_start}' row in the table of meeting accesses")


def flag_bit(register, name):
    match = re.search(rf"(?:^|, )(\d+) {name}\b", register.text)
    if not match:
        raise MapError(f"{register.name} has no field {name}")
    return int(match[1])


def first_access(script, case, registers, value):
    """Writes held until core is released, to the core, trace and bridge blocks in turn."""
    by_name = {register.name: register for register in registers}
    targets = [by_name[name] for name in ("LAYER_SELECT", "TRACE_VALUE", "SEG_LENGTH")]
    attempts = event_value(case, "first_access")
    script.title("writes held until the first host cycle after a core reset")
    script.add(f"event {event_codes(case, 'first_access')[0]}")
    for attempt in range(1, attempts + 1):
        register = targets[(attempt - 1) % len(targets)]
        if "range" in register.rules:
            accepted, _ = range_values(register)
            data = accepted[attempt % len(accepted)]
        else:
            data = (0x0101 * attempt) & field_mask(register)
        script.title(f"{register.name} written as core leaves reset, attempt {attempt}: done with OK, "
                     f"or answered RESET and not done")
        script.add("expect_status any")
        script.add(f"write_held {register.address:04x} {data:08x} {FIRST_ACCESS_MARK} {attempt}")
        script.add("wait_cycles 20")
        script.add(f"read_if_done {register.address:04x} {data:08x} {register.reset:08x}")
    after_core_reset(registers, value, attempts)
    script.title("registers of the held writes back to their reset values")
    for register in targets:
        script.write(register.address, register.reset)
        script.read(register.address, register.reset)


def timed_sections(script, case, registers, value, interface):
    """Counter saturation, a counter write on an increment and W1C on a set flag."""
    meeting_rule(interface.read_text(), "Counter write and increment", "the increment is lost")
    by_name = {register.name: register for register in registers}
    address = {name: register.address for name, register in by_name.items()}
    flags = by_name["FLAGS"]
    flag_mask = field_mask(flags)
    frame_a = 1 << flag_bit(flags, "FRAME_LOSS_A")
    recording = flag_bit(by_name["STATUS"], "recording")
    frame_count = by_name["FRAME_LOSS_COUNT"]
    side_a = bit_span(*re.search(r"(\d+):(\d+) side A", frame_count.text).groups())

    script.title("counters preloaded by the testbench to their maximum or one below")
    script.add(f"event {event_codes(case, 'preload_counters')[0]}")
    script.add(f"wait_mark {PRELOAD_MARK} 1")

    script.title("recording on 64-sample segments")
    seg_length = by_name["SEG_LENGTH"]
    script.write(seg_length.address, 64)
    script.write(address["CONTROL"], 1)
    script.add(f"wait_status {recording} 1 6000")

    attempts = event_value(case, "counter_write")
    replayed = address["SEGMENTS_REPLAYED"]
    script.title("SEGMENTS_REPLAYED written as a replay ends; the testbench counts what must remain")
    script.add(f"event {event_codes(case, 'counter_write')[0]}")
    for attempt in range(1, attempts + 1):
        script.add(f"write_held {replayed:04x} 00000000 {COUNTER_WRITE_MARK} {attempt}")
        script.add(f"read_word {replayed:04x} 3")

    script.title("recording off, SEGMENTS_REPLAYED as the testbench counted it")
    script.write(address["CONTROL"], 0)
    script.add("wait_cycles 900")
    script.add(f"read_word {replayed:04x} 3")

    # The flag is raised by the fall of the frame lock, so it is cleared
    # without waiting the 170 us of the retraining.
    script.title("FLAGS cleared, then FRAME_LOSS_A raised by bit errors on the frame lane of ADC A")
    script.write(flags.address, flag_mask)
    script.read(flags.address, 0)
    script.add(f"event {event_codes(case, 'frame_error_a')[0]}")
    script.add("wait_cycles 600")
    script.read(flags.address, frame_a)
    script.title("write one to clear to every flag that is clear: FRAME_LOSS_A stays set")
    script.write(flags.address, flag_mask & ~frame_a)
    script.read(flags.address, frame_a)
    script.title("write one to clear to FRAME_LOSS_A, which is set")
    script.write(flags.address, frame_a)
    script.read(flags.address, 0)

    script.title("preloaded counters at their maximum after real increments")
    for name in ("SEGMENTS_RECORDED", "REQUEST_COUNT[7]", "RECORDS_SENT"):
        script.read(address[name], FULL)
    script.read(frame_count.address, side_a, side_a)
    script.write(seg_length.address, seg_length.reset)
    value[seg_length.address] = seg_length.reset


def threshold_patterns(script, registers):
    """T in 12:0 from 1 to 4,095, R in 28:16 from 0 to T; other bits unused."""
    base = registers[0].address
    accepted = [(0x0FFF, 0x0FFF), (0x0AAA, 0x0AAA), (0x0555, 0x0555), (0x0AAA, 0x0555), (0x0001, 0x0000)]
    refused = [(0x0000, 0x0000), (0x1000, 0x0000), (0x0100, 0x0101), (0x0FFF, 0x1000)]
    for threshold, rearm in accepted:
        script.write_burst(base, [0xE000E000 | rearm << 16 | threshold] * len(registers))
        script.read_burst(base, [rearm << 16 | threshold] * len(registers))
    last = accepted[-1][1] << 16 | accepted[-1][0]
    for register in (registers[0], registers[-1]):
        for threshold, rearm in refused:
            script.write(register.address, rearm << 16 | threshold, REFUSED)
            script.read(register.address, last)
    script.write_burst(base, [register.reset for register in registers])
    script.read_burst(base, [register.reset for register in registers])


def kept_value(register, variant):
    """A value of a kept time setting other than its reset value."""
    if "range" in register.rules:
        accepted, _ = range_values(register)
        choices = [data for data in accepted if data != register.reset]
        return choices[variant % len(choices)]
    mask = field_mask(register)
    return (0x5A5AA5A5 if variant == 0 else 0xC3C33C3C) & mask


def ends_of_arrays(registers):
    """Single registers, and the first and last entry of each array."""
    chosen = []
    for index, register in enumerate(registers):
        before = registers[index - 1].base if index > 0 else None
        after = registers[index + 1].base if index + 1 < len(registers) else None
        if register.base == register.name or register.base not in (before, after) \
                or before != register.base or after != register.base:
            chosen.append(register)
    return chosen


def after_core_reset(registers, value, resets=1):
    for register in registers:
        if "resets" in register.rules:
            value[register.address] = min(value[register.address] + resets, FULL)
        elif "kept" not in register.rules:
            value[register.address] = register.reset


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: regmap_script.py CASE_FOLDER [INTERFACE_DOCUMENT]")
    interface = Path(sys.argv[2]) if len(sys.argv) == 3 else INTERFACE
    try:
        sys.stdout.write(generate(Path(sys.argv[1]), interface))
    except (MapError, OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"regmap_script: {error}")


if __name__ == "__main__":
    main()
