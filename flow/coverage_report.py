#!/usr/bin/env python3
# ============================================================================
# coverage_report.py : line coverage table and limit check
# ============================================================================
"""Per-file line coverage of the RTL from a verilator_coverage info file.

usage: flow/coverage_report.py INFO --require FILE... [--min PERCENT]
                               [--worst N] [--table OUT]

A line counts when the info file gives it a DA record; it is covered when
one of its records has a count above zero.  Files outside rtl/chip,
rtl/proto and rtl/common are left out.  Every required file must have
records unless it holds no procedural code, and the check fails below the
limit.
"""
import argparse
import sys
from pathlib import Path

FOLDERS = ("rtl/chip/", "rtl/proto/", "rtl/common/")


def parse(path):
    lines = {}
    current = None
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        key, _, value = text.partition(":")
        if text == "end_of_record":
            current = None
        elif key == "SF":
            current = lines.setdefault(value, {})
        elif key == "DA" and current is not None:
            fields = value.split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"coverage: unparsed line {number} of {path}: {text}")
            line, count = int(fields[0]), int(fields[1])
            current[line] = max(current.get(line, 0), count)
        elif key in ("TN", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH") and \
                (key == "TN" or current is not None):
            continue
        else:
            sys.exit(f"coverage: unparsed line {number} of {path}: {text}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--require", nargs="+", required=True)
    parser.add_argument("--min", type=float, default=90.0)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--shown", type=int, default=40)
    parser.add_argument("--table")
    args = parser.parse_args()

    if not Path(args.info).is_file():
        sys.exit(f"coverage: no info file {args.info}")
    records = parse(args.info)
    files = {name: lines for name, lines in records.items() if name.startswith(FOLDERS)}
    # Verilator places line points in procedural blocks only, so a file of
    # instances and assignments has none and is named apart.
    missing = sorted(set(args.require) - set(files))
    structural = [name for name in missing
                  if Path(name).is_file() and "always" not in Path(name).read_text() and "initial" not in Path(name).read_text()]
    if set(missing) - set(structural):
        sys.exit("coverage: no line records for " + ", ".join(sorted(set(missing) - set(structural))))
    extra = sorted(set(files) - set(args.require))
    if extra:
        sys.exit("coverage: records for files outside the design: " + ", ".join(extra))

    # per-file table, worst first
    rows = []
    for name, lines in files.items():
        covered = sum(1 for count in lines.values() if count > 0)
        rows.append((covered / len(lines) if lines else 0.0, name, covered, len(lines)))
    rows.sort()
    total_lines = sum(row[3] for row in rows)
    total_covered = sum(row[2] for row in rows)
    if total_lines == 0:
        sys.exit("coverage: no counted line")
    total = 100.0 * total_covered / total_lines

    table = [f"{'File':40s} {'Lines':>7s} {'Covered':>8s} {'Percent':>8s}"]
    for fraction, name, covered, count in rows:
        table.append(f"{name:40s} {count:7d} {covered:8d} {100.0 * fraction:8.1f}")
    table.append(f"{'total':40s} {total_lines:7d} {total_covered:8d} {total:8.1f}")
    print("\n".join(table))
    if args.table:
        Path(args.table).write_text("\n".join(table) + "\n")

    # uncovered lines of the worst files
    for fraction, name, covered, count in rows[:args.worst]:
        uncovered = sorted(line for line, hits in files[name].items() if hits == 0)
        if not uncovered:
            continue
        source = Path(name).read_text().splitlines() if Path(name).is_file() else []
        print(f"\n--- {name}: {len(uncovered)} uncovered lines")
        for line in uncovered[:args.shown]:
            text = source[line - 1].rstrip() if line <= len(source) else ""
            print(f"{line:6d}  {text}")
        if len(uncovered) > args.shown:
            print(f"        ... {len(uncovered) - args.shown} more in the annotated sources")

    if structural:
        print("\nNot counted, no procedural code: " + ", ".join(structural))
    verdict = "pass" if total >= args.min else "FAIL"
    print(f"\ncoverage: {total_covered} of {total_lines} lines, {total:.1f} %, limit {args.min:.0f} %: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
