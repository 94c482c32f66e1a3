#!/usr/bin/env python3
# ============================================================================
# draw.py : seeded draw of planted faults into the table
# ============================================================================
"""Draw planted faults and append them to tests/mutation/faults.tsv.

A draw picks a design file of the pool, then a line among those where an
operator applies, then one operator and one of its changes on that line.
Rows already in the table are never rewritten, and a change already listed
is not drawn again.
"""
import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fault_table  # noqa: E402

ROOT = fault_table.ROOT
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")

RTL_FILES = ("rtl/chip/*.v", "rtl/proto/*.v", "rtl/common/*.v")
LPF_FILES = ("constraints/pet_proto.lpf",)
FLOW_FILES = ("flow/*.sh", "flow/*/run.sh", "Makefile")

# Verilog lines that only print or stop a simulation are left alone
SIMULATION_ONLY = re.compile(r"\$(display|write|strobe|monitor|error|fatal|warning|info|finish|stop)\b")

IO_TYPE_CHANGES = {
    "LVDS":     ("LVCMOS25", "LVDS25E", "SUBLVDS"),
    "LVCMOS33": ("LVCMOS25", "LVCMOS18"),
    "LVCMOS25": ("LVCMOS33", "LVCMOS18"),
}
DEVICE_CHANGES = {
    "--85k":     ("--25k", "--45k"),
    "--package": ("CABGA256", "CSFBGA285"),
    "--speed":   ("6", "7"),
}


# ============================================================================
# Verilog operators
# ============================================================================
def mask_verilog(lines):
    """Blank comments and strings, keeping every column in place."""
    masked, in_block = [], False
    for line in lines:
        out, index = [], 0
        while index < len(line):
            if in_block or line.startswith("/*", index):
                end = line.find("*/", index if in_block else index + 2)
                stop = len(line) if end < 0 else end + 2
                out.append(" " * (stop - index))
                in_block = end < 0
                index = stop
            elif line.startswith("//", index):
                out.append(" " * (len(line) - index))
                index = len(line)
            elif line[index] == '"':
                end = index + 1
                while end < len(line) and line[end] != '"':
                    end += 2 if line[end] == "\\" else 1
                stop = min(end + 1, len(line))
                out.append(" " * (stop - index))
                index = stop
            else:
                out.append(line[index])
                index += 1
        masked.append("".join(out))
    return masked


def depth_at(code, position):
    return code[:position].count("(") - code[:position].count(")")


def verilog_changes(code):
    """(operator, start, end, replacement) for one masked line."""
    if not code.strip() or code.lstrip().startswith("`") or SIMULATION_ONLY.search(code):
        return []
    changes = []

    def every(operator, pattern, replacement, condition=lambda match: True):
        for match in re.finditer(pattern, code):
            if condition(match):
                text = replacement(match) if callable(replacement) else replacement
                if text is not None:
                    changes.append((operator, match.start(), match.end(), text))

    every("eq-ne", r"(?<![=!<>])==(?!=)", "!=")
    every("ne-eq", r"!=(?!=)", "==")
    every("and-or", r"(?<!&)&&(?!&)", "||")
    every("or-and", r"(?<!\|)\|\|(?!\|)", "&&")

    # A <= is changed only inside parentheses, where it cannot be a
    # nonblocking assignment.
    every("lt-le", r"(?<![<=!])<(?![<=])", "<=")
    every("le-lt", r"(?<![<=!>])<=(?!=)", "<", lambda match: depth_at(code, match.start()) > 0)
    every("gt-ge", r"(?<![>=\-])>(?![>=])", ">=")
    every("ge-gt", r"(?<![>=!<])>=(?!=)", ">")

    def plus_two(match):
        width = match.group("width")
        if width is None:
            return match.group(0)[:match.start("value") - match.start()] + "2"
        if int(width) < 2:
            return None
        return match.group(0)[:match.start("width") - match.start()] + f"{width}'d2"

    every("plus-one", r"(?<!\+)\+\s*(?:(?P<value>1)(?![\w'.])|(?P<width>\d+)'(?P<base>[dDhHbB])0*1(?!\w))", plus_two)

    every("true-false", r"(?:<=|(?<![=!<>])=)\s*1'b1\s*;",
          lambda match: match.group(0).replace("1'b1", "1'b0"))
    every("drop-not", r"!(?!=)", "")
    return changes


# ============================================================================
# LPF operators
# ============================================================================
def read_pins():
    database = json.loads(IODB.read_text())
    metadata = {(entry["col"], entry["row"], entry["pio"]): entry for entry in database["pio_metadata"]}
    pins = {}
    for pin, place in database["packages"]["CABGA381"].items():
        key = (place["col"], place["row"], place["pio"])
        pins[pin] = (metadata[key]["bank"], key)
    return pins


def lpf_changes(lines):
    """{line index: [(operator, new line)]} for the LPF."""
    pins = read_pins()
    by_key = {key: pin for pin, (bank, key) in pins.items()}
    used = set()
    for line in lines:
        match = re.match(r'\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([^"]+)"', line)
        if match and match.group(1) in pins:
            site = match.group(1)
            col, row, pio = pins[site][1]
            used.add(site)
            # the other pin of the pair stays free for a differential buffer
            used.add(by_key.get((col, row, {"A": "B", "B": "A", "C": "D", "D": "C"}[pio])))

    sites = {}
    for index, line in enumerate(lines):
        code = line.split("#", 1)[0]
        found = []
        match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHZ)", code, re.IGNORECASE)
        if match:
            value = float(match.group(2)) * 1.25
            found.append(("frequency", line[:match.start(2)] + f"{value:g}" + line[match.end(2):]))
        match = re.search(r"IO_TYPE\s*=\s*(\w+)", code)
        if match and match.group(1) in IO_TYPE_CHANGES:
            for other in IO_TYPE_CHANGES[match.group(1)]:
                found.append(("io-type", line[:match.start(1)] + other + line[match.end(1):]))
        match = re.search(r'LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([^"]+)"', code)
        if match and match.group(1) in pins:
            bank = pins[match.group(1)][0]
            for other in sorted(pin for pin, (other_bank, key) in pins.items()
                                if other_bank == bank and pin not in used):
                found.append(("move-pin", line[:match.start(1)] + other + line[match.end(1):]))
        if found:
            sites[index] = found
    return sites


# ============================================================================
# flow operators
# ============================================================================
def flow_changes(lines):
    """{line index: [(operator, new line)]} for lines of nextpnr-ecp5 commands."""
    sites, inside = {}, False
    for index, line in enumerate(lines):
        code = "" if line.lstrip().startswith("#") else line
        starts = re.search(r"(^|[\s;&|(])nextpnr-ecp5(\s|$)", code) is not None
        if starts or inside:
            found = []
            for match in re.finditer(r"(?<!\S)(--85k|--package\s+(\S+)|--speed\s+(\S+)|--lpf\s+(\S+))(?!\S)", code):
                option = match.group(1).split()[0]
                if option in DEVICE_CHANGES:
                    for other in DEVICE_CHANGES[option]:
                        if option == "--85k":
                            new = other
                        else:
                            new = match.group(1).split()[0] + " " + other
                        found.append(("device-option", line[:match.start(1)] + new + line[match.end(1):]))
                # drop the option with the blank after it
                end = match.end(1)
                while end < len(line) and line[end] == " ":
                    end += 1
                found.append(("drop-option", line[:match.start(1)] + line[end:]))
            if found:
                sites[index] = found
        inside = (starts or inside) and code.rstrip().endswith("\\")
    return sites


# ============================================================================
# draw
# ============================================================================
def design_files(pool):
    patterns = {"rtl": RTL_FILES, "constraints": LPF_FILES + FLOW_FILES,
                "lpf": LPF_FILES, "flow": FLOW_FILES, "all": RTL_FILES + LPF_FILES + FLOW_FILES}[pool]
    files = set()
    for pattern in patterns:
        files.update(path.relative_to(ROOT).as_posix() for path in ROOT.glob(pattern) if path.is_file())
    return sorted(files)


def file_sites(relative):
    """{line number: {operator: [new line]}} of one design file."""
    lines = (ROOT / relative).read_text().splitlines()
    sites = {}
    if relative.endswith(".v"):
        masked = mask_verilog(lines)
        for index, code in enumerate(masked):
            for operator, start, end, text in verilog_changes(code):
                new = lines[index][:start] + text + lines[index][end:]
                sites.setdefault(index + 1, {}).setdefault(operator, []).append(new)
    else:
        found = lpf_changes(lines) if relative.endswith(".lpf") else flow_changes(lines)
        for index, changes in found.items():
            for operator, new in changes:
                sites.setdefault(index + 1, {}).setdefault(operator, []).append(new)
    return sites, lines


def prune(candidates, taken):
    """Drop the changes already in the table, then the lines and files left empty."""
    for relative in list(candidates):
        sites = candidates[relative][0]
        for number in list(sites):
            for operator in list(sites[number]):
                sites[number][operator] = [new for new in sites[number][operator]
                                           if (relative, number, new) not in taken]
                if not sites[number][operator]:
                    del sites[number][operator]
            if not sites[number]:
                del sites[number]
        if not sites:
            del candidates[relative]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--count", type=int, default=None,
                        help="rows to draw from the pool (default 1, or 0 with --redraw)")
    parser.add_argument("--pool", choices=("rtl", "constraints", "lpf", "flow", "all"), default="all")
    parser.add_argument("--check", action="append", default=[],
                        help="only files caught by this check (repeatable)")
    parser.add_argument("--file", action="append", default=[],
                        help="only files matching this pattern (repeatable); with --redraw, only the "
                             "rows of these files are redrawn")
    parser.add_argument("--lines", action="append", default=[], metavar="FIRST-LAST",
                        help="with --file, draw only on these lines (repeatable)")
    parser.add_argument("--redraw", action="store_true",
                        help="mark active rows whose line moved as dropped-line-gone and draw one "
                             "row in the same file (else for the same check) for each")
    parser.add_argument("--table", type=Path, default=fault_table.TABLE)
    parser.add_argument("--dry-run", action="store_true")
    arguments = parser.parse_args()
    count = arguments.count if arguments.count is not None else (0 if arguments.redraw else 1)
    ranges = []
    for text in arguments.lines:
        match = re.fullmatch(r"(\d+)-(\d+)", text)
        if not match or int(match.group(1)) > int(match.group(2)):
            parser.error(f"--lines {text}: expected FIRST-LAST")
        ranges.append((int(match.group(1)), int(match.group(2))))
    if ranges and not arguments.file:
        parser.error("--lines needs --file")

    try:
        existing = fault_table.read_table(arguments.table)
    except fault_table.TableError as problem:
        sys.exit(f"draw: {problem}")
    taken = {(row["file"], row["line"], row["mutated"]) for row in existing}
    numbers = [int(row["id"][1:]) for row in existing if re.fullmatch(r"F\d+", row["id"])]
    next_number = max(numbers, default=0) + 1

    # stale rows
    stale = []
    if arguments.redraw:
        for row in existing:
            if row["status"] in fault_table.ACTIVE:
                reason = fault_table.line_stale(row)
                if not reason:
                    continue
                # rows of files outside --file wait for a redraw of their own
                if arguments.file and not fault_table.in_area(row["file"], arguments.file):
                    print(f"draw: {row['id']} left for a later redraw, {reason}", file=sys.stderr)
                    continue
                stale.append((row, reason))

    # candidate files
    random_source = random.Random(arguments.seed)
    candidates = {}
    pool_files = set(design_files(arguments.pool))
    # a gone file of a stale row is replaced among the files of its check below
    for relative in sorted(pool_files | {row["file"] for row, reason in stale if (ROOT / row["file"]).is_file()}):
        check = fault_table.check_of(relative)
        if not fault_table.check_present(check):
            print(f"draw: {relative} left out, its check {check} is not in the tree", file=sys.stderr)
            continue
        sites, lines = file_sites(relative)
        if sites:
            candidates[relative] = (sites, lines, check)

    def in_pool(relative):
        return (relative in pool_files
                and (not arguments.check or candidates[relative][2] in arguments.check)
                and (not arguments.file or fault_table.in_area(relative, arguments.file))
                and bool(pool_lines(relative)))

    def pool_lines(relative):
        numbers = sorted(candidates[relative][0])
        if not ranges:
            return numbers
        return [number for number in numbers if any(first <= number <= last for first, last in ranges)]

    # one replacement per stale row, then the pool draws
    requests = [(f"redraw of {row['id']}", row) for row, reason in stale]
    requests += [(f"pool {arguments.pool}, draw {draw + 1} of {count}"
                  + "".join(f", check {name}" for name in arguments.check)
                  + "".join(f", file {name}" for name in arguments.file)
                  + "".join(f", lines {name}" for name in arguments.lines), None) for draw in range(count)]
    if count and not any(in_pool(relative) for relative in candidates):
        sys.exit(f"draw: no design file of pool {arguments.pool} with the given checks, files and lines "
                 f"has a line where an operator applies")

    drawn, replaced = [], {}
    for note, old in requests:
        prune(candidates, taken)
        if old is None:
            choices = [relative for relative in candidates if in_pool(relative)]
        elif old["file"] in candidates:
            choices = [old["file"]]
        else:
            choices = [relative for relative in candidates if candidates[relative][2] == old["check"]]
        if not choices:
            print(f"draw: nothing left to draw for {note}", file=sys.stderr)
            continue

        relative = random_source.choice(sorted(choices))
        sites, lines, check = candidates[relative]
        number = random_source.choice(pool_lines(relative) if old is None else sorted(sites))
        operator = random_source.choice(sorted(sites[number]))
        mutated = random_source.choice(sites[number][operator])
        row = {
            "id": f"F{next_number:03d}", "seed": arguments.seed, "file": relative, "line": number,
            "original": lines[number - 1], "operator": operator, "mutated": mutated, "check": check,
            "status": "drawn", "note": note,
        }
        taken.add((relative, number, mutated))
        next_number += 1
        drawn.append(row)
        if old is not None:
            replaced[old["id"]] = row["id"]
        print(f"{row['id']}  {relative}:{number}  {operator}  -> {check}  ({note})")
        print(f"      - {row['original'].strip()}")
        print(f"      + {mutated.strip()}")

    changes = {row["id"]: ("dropped-line-gone", reason + (f"; redrawn as {replaced[row['id']]}"
                                                          if row["id"] in replaced else ""))
               for row, reason in stale}
    for name, (status, note) in changes.items():
        print(f"{name}  dropped-line-gone  {note}")
    if not arguments.dry_run:
        if changes:
            fault_table.update_rows(changes, arguments.table)
        if drawn:
            fault_table.append_rows(drawn, arguments.table)
        print(f"draw: {len(changes)} rows marked dropped-line-gone, {len(drawn)} rows appended to "
              f"{arguments.table}")
    return 0 if len(drawn) == len(requests) else 1


if __name__ == "__main__":
    sys.exit(main())
