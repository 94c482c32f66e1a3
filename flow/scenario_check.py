#!/usr/bin/env python3
# ============================================================================
# scenario_check.py : host script commits against the checker's configurations
# ============================================================================
"""Replay the register writes of a host script and compare every committed
configuration, the library slots and the segment length with the
configuration file given to petmodel check, and check every written value
against the allowed values of its register.  With --lengths the testbench
logs the length of every segment, and the lengths the script records with
must be exactly the lengths listed, each as LENGTH=N (the seg_lengths key)."""
import re
import sys
from pathlib import Path

CHANNELS = 16
THRESHOLD_BASE = 0x0100
LIB_SLOT, LAYER_SELECT, CONFIG_COMMIT, SEG_LENGTH, RESET_CONTROL = 0x0009, 0x000A, 0x0007, 0x0006, 0x0005
CONTROL = 0x0004
LAYER_OFFSET = 0x0110
LIBRARY_BASE, LIBRARY_END = 0x8000, 0xA000


# ============================================================================
# Allowed values
# ============================================================================
# Interface Specification, Register map, and for the THRESHOLD levels the
# Specification, Section 6.1.  Bits outside the fields are not checked,
# because they may be written and read as zero.  A value outside its range
# must carry an expect_status of REFUSED, RESET or UNMAPPED for exactly that
# word (the words done of a burst), because otherwise the design would
# refuse a write that the script takes as done.
def threshold_ok(value):
    trigger, rearm = value & 0x1FFF, (value >> 16) & 0x1FFF
    return 1 <= trigger <= 4095 and rearm <= trigger


RANGES = [
    # first  last    register            allowed values
    (0x0006, 0x0006, "SEG_LENGTH",       "multiple of 16 from 64 to 2,048",
     lambda value: value % 16 == 0 and 64 <= value <= 2048),
    (0x000E, 0x000E, "ADC_SPI_COMMAND",  "no write to ADC register 0x00",
     lambda value: bool(value >> 24 & 1) or (value >> 16) & 0xFF != 0),
    (0x0013, 0x0013, "SYNC_LOG2P",       "8 to 32",                   lambda value: 8 <= value <= 32),
    (0x0014, 0x0014, "CAL_LOG2",         "8 to 32",                   lambda value: 8 <= value <= 32),
    (0x0015, 0x0015, "BOUND_LOG2",       "4 to 31",                   lambda value: 4 <= value <= 31),
    (0x0100, 0x010F, "THRESHOLD",        "T 1 to 4,095, R 0 to T",    threshold_ok),
    (0x0203, 0x0203, "TRACE_POST_DEPTH", "1 to 4,095",                lambda value: 1 <= value <= 4095),
    (0x0204, 0x0204, "TRACE_STATUS",     "writes refused",            lambda value: False),
    (0x4000, 0x7FFF, "TRACE_MEMORY",     "writes refused",            lambda value: False),
    (0x0300, 0x0300, "WINDOW_MODE",      "0 to 2",                    lambda value: value <= 2),
    (0x0301, 0x0301, "WINDOW_STATUS",    "writes refused",            lambda value: False),
    (0x0302, 0x0302, "PLAY_LENGTH",      "multiple of 16 from 64 to 2,048",
     lambda value: value % 16 == 0 and 64 <= value <= 2048),
    (0x0306, 0x0306, "PLAY_STRIDE",      "1 to 2^32 - 1",             lambda value: value != 0),
    (0x0308, 0x030A, "SNAPSHOT",         "writes refused",            lambda value: False),
]


def out_of_range(address, value):
    """Register name and rule that the value breaks, or None."""
    for first, last, name, text, allowed in RANGES:
        if first <= address <= last and not allowed(value):
            return name, text
    return None


def reset_shadow():
    return {"thr": [100] * CHANNELS, "rearm": [50] * CHANNELS, "slot_a": 0, "slot_b": 1, "layer": 0,
            "offset_a": 0, "offset_b": 0}


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def tracked(address):
    """Whether a write to the address changes what the checker is told."""
    return (THRESHOLD_BASE <= address < THRESHOLD_BASE + CHANNELS or LIBRARY_BASE <= address < LIBRARY_END
            or address in (LIB_SLOT, LAYER_SELECT, LAYER_OFFSET, CONFIG_COMMIT, SEG_LENGTH, RESET_CONTROL))


def read_slot(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def read_config(path):
    """Configurations, library files and segment length of a petmodel configuration file."""
    configs, libraries, seglen = {}, {}, 2048
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "library":
            libraries[int(words[1], 0)] = read_slot(Path(path).parent / words[2])
        elif words[0] == "seglen":
            seglen = int(words[1], 0)
        elif words[0] == "config":
            config = reset_shadow()
            index = 2
            while index < len(words):
                key = words[index]
                if key in ("slot_a", "slot_b"):
                    config[key] = int(words[index + 1], 0)
                    index += 2
                elif key == "layer":
                    config["layer"] = int(words[index + 1], 16)
                    index += 2
                elif key in ("offset_a", "offset_b"):
                    config[key] = int(words[index + 1], 0)
                    if not -128 <= config[key] <= 127:
                        sys.exit(f"scenario_check: {where}: {key} {config[key]} is not -128 to 127")
                    index += 2
                elif key in ("thr", "rearm"):
                    config[key] = [int(word, 0) for word in words[index + 1:index + 1 + CHANNELS]]
                    if len(config[key]) != CHANNELS:
                        sys.exit(f"scenario_check: {where}: {key} needs {CHANNELS} values")
                    index += 1 + CHANNELS
                else:
                    sys.exit(f"scenario_check: {where}: unknown field '{key}'")
            configs[int(words[1], 0)] = config
        elif words[0] in ("segment", "stream", "update", "core_reset"):
            continue
        else:
            sys.exit(f"scenario_check: {where}: unknown directive '{words[0]}'")
    return configs, libraries, seglen


def listed_lengths(rules):
    """Segment lengths of the seg_lengths key, LENGTH=N each."""
    lengths = set()
    for rule in rules:
        match = re.fullmatch(r"(\d+)=(\d+)", rule)
        if not match:
            sys.exit(f"scenario_check: '{rule}' is not LENGTH=N")
        length = int(match[1])
        if length % 16 or not 64 <= length <= 2048:
            sys.exit(f"scenario_check: SEG_LENGTH {length} is not a multiple of 16 from 64 to 2048")
        lengths.add(length)
    return lengths


def main():
    arguments = sys.argv[1:]
    logged = None
    if len(arguments) > 3 and arguments[2] == "--lengths":
        logged = listed_lengths(arguments[3:])
        arguments = arguments[:2]
    if len(arguments) != 2:
        sys.exit("usage: scenario_check.py HOST_SCRIPT CONFIG [--lengths LENGTH=N...]")
    script, config_path = Path(arguments[0]), Path(arguments[1])
    configs, libraries, seglen = read_config(config_path)
    shadow = reset_shadow()
    expect, expect_done = "0", None
    checked, marked = 0, 0
    errors = []
    commits, loaded, lengths = [], {}, []
    # loads while recording reach the checker through the testbench's load log
    loads_recording = 0
    recording, length = False, 2048
    # tracked addresses whose last write was held and may not have been done
    unknown = set()

    def write(address, data, where):
        nonlocal shadow, recording, length
        if address in (CONFIG_COMMIT, CONTROL) and unknown:
            errors.append(f"{where}: held writes to {sorted(unknown)} were never written again")
        unknown.discard(address)
        if THRESHOLD_BASE <= address < THRESHOLD_BASE + CHANNELS:
            shadow["thr"][address - THRESHOLD_BASE] = data & 0x1FFF
            shadow["rearm"][address - THRESHOLD_BASE] = (data >> 16) & 0x1FFF
        elif address == LIB_SLOT:
            shadow["slot_a"], shadow["slot_b"] = data & 7, (data >> 4) & 7
        elif address == LAYER_SELECT:
            shadow["layer"] = data & 0xFFFF
        elif address == LAYER_OFFSET:
            shadow["offset_a"], shadow["offset_b"] = signed_byte(data & 0xFF), signed_byte((data >> 8) & 0xFF)
        elif address == SEG_LENGTH:
            # only the lengths that recording can take count
            length = data
            if recording:
                lengths.append(data)
        elif address == CONTROL:
            recording = bool(data & 1)
            if recording:
                lengths.append(length)
        elif address == RESET_CONTROL and data & 0x10:
            shadow = reset_shadow()
            recording, length = False, 2048
        elif address == CONFIG_COMMIT:
            identifier = data & 0xFF
            commits.append(identifier)
            if identifier not in configs:
                errors.append(f"{where}: configuration {identifier} is committed but not in {config_path}")
            else:
                for key, value in shadow.items():
                    if configs[identifier][key] != value:
                        errors.append(f"{where}: configuration {identifier} {key} is {value} in the script, "
                                      f"{configs[identifier][key]} in {config_path}")

    for number, line in enumerate(script.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{script}:{number}"
        command = words[0]
        if command == "expect_status":
            # either of two codes counts as a failing word unless one is OK
            expect = words[1]
            if "/" in expect:
                codes = [int(code, 16) for code in expect.split("/")]
                expect = "any" if 0 in codes else f"{max(codes):x}"
            expect_done = int(words[2]) if len(words) > 2 else None
            continue

        # queued single writes, each with its own trailer status
        if command == "write_queued":
            for offset in range(1, len(words) - 2, 3):
                address, data = int(words[offset], 16), int(words[offset + 1], 16)
                code = -1 if words[offset + 2] == "any" else int(words[offset + 2], 16)
                if code < 0 and tracked(address):
                    errors.append(f"{where}: a write under 'any' leaves the configuration unknown")
                checked += 1
                broken = out_of_range(address, data)
                if broken and code == 0:
                    errors.append(f"{where}: {broken[0]} value {words[offset + 1]} is outside its range "
                                  f"({broken[1]}) and the script expects status 0 for it")
                elif broken:
                    marked += 1
                if code == 0:
                    write(address, data, where)
            expect, expect_done = "0", None
            continue

        # ranges of the written values
        if command in ("write", "write_burst", "write_fixed", "write_held", "cut_write"):
            values = words[2:3] if command == "write_held" else words[2:]
            failing = expect != "any" and int(expect, 16) != 0
            for offset, word in enumerate(values):
                address = int(words[1], 16) + (offset if command == "write_burst" else 0)
                checked += 1
                broken = out_of_range(address & 0xFFFF, int(word, 16))
                if broken is None or (failing and expect_done is not None and offset > expect_done):
                    continue
                if failing and (offset == expect_done or (expect_done is None and len(values) == 1)):
                    marked += 1
                else:
                    errors.append(f"{where}: {broken[0]} value {word} is outside its range ({broken[1]}) "
                                  f"and the script expects status {expect} for it")
        if command in ("write", "write_burst", "write_fixed", "library"):
            if expect == "any" and (command == "library" or any(
                    tracked(int(words[1], 16) + (offset if command != "write_fixed" else 0))
                    for offset in range(len(words) - 2))):
                errors.append(f"{where}: a write under 'expect_status any' leaves the configuration unknown")
            elif expect == "any":
                pass
            elif expect in ("0", "00"):
                if command == "library" and recording:
                    loads_recording += 1
                elif command == "library":
                    loaded[int(words[1])] = read_slot(words[2])
                else:
                    address = int(words[1], 16)
                    for offset, word in enumerate(words[2:]):
                        step = offset if command != "write_fixed" else 0
                        write(address + step, int(word, 16), where)
        elif command == "write_series":
            first, count = int(words[1], 16), int(words[2])
            if any(tracked(first + offset) or any(low <= first + offset <= high for low, high, *_ in RANGES)
                   for offset in range(count)):
                errors.append(f"{where}: write_series to a register of the configuration or with a value range")
        elif command == "write_word" and tracked(int(words[1], 16)):
            errors.append(f"{where}: write_word to a register of the configuration")
        elif command == "write_held" and tracked(int(words[1], 16)):
            unknown.add(int(words[1], 16))
        elif command == "cut_write" and tracked(int(words[1], 16)):
            errors.append(f"{where}: a write cut by a host reset leaves the configuration unknown")
        elif command not in ("read", "read_burst", "read_fixed", "show", "send", "receive", "discard", "wait_cycles",
                             "wait_status", "wait_led", "event", "log", "report", "trace_dump",
                             "wait_mark", "write_word", "read_if_done", "write_held", "read_word",
                             "cut_write", "cut_read", "rate", "rate_accepted",
                             "holdoff", "stall_tx", "wait_bit", "window_write", "window_read",
                             "read_series"):
            errors.append(f"{where}: unknown command '{command}'")
        expect, expect_done = "0", None

    for slot, values in loaded.items():
        if libraries.get(slot) != values:
            errors.append(f"library slot {slot} written by the script differs from {config_path}")
    if logged is not None:
        if set(lengths) != logged:
            errors.append(f"SEG_LENGTH written as {sorted(set(lengths))} while recording, "
                          f"logged lengths listed {sorted(logged)}")
    elif lengths and any(length != seglen for length in lengths):
        errors.append(f"SEG_LENGTH written as {sorted(set(lengths))}, seglen {seglen} in {config_path}")
    elif not lengths and seglen != 2048:
        errors.append(f"SEG_LENGTH keeps 2048, seglen {seglen} in {config_path}")
    if unknown:
        errors.append(f"held writes to {sorted(unknown)} were never written again")
    if not commits:
        errors.append(f"{script} commits no configuration")

    for error in errors:
        print(f"scenario_check: {error}", file=sys.stderr)
    print(f"scenario_check: {len(commits)} commits, {len(loaded)} library slots, {loads_recording} library loads "
          f"while recording, {checked} written values, {marked} out of range and marked, {len(errors)} differences")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
