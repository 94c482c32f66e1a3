#!/usr/bin/env python3
# ============================================================================
# regions_check.py : placed cells against their region constraints
# ============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def read_corners(path):
    corners = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("region\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: unparsed row {line!r}")
        corners[fields[0]] = [int(value) for value in fields[1:5]]
    if not corners:
        raise ValueError(f"{path}: no region")
    return corners


def main():
    parser = argparse.ArgumentParser(description="Check that every constrained cell of a routed JSON lies in its region.")
    parser.add_argument("routed", type=Path, help="JSON written by nextpnr --write")
    parser.add_argument("table", type=Path, help="region table given to flow/pnr.sh in PNR_REGIONS")
    parser.add_argument("listing", type=Path, help="regions.txt that flow/regions.py wrote beside the run")
    parser.add_argument("--moves", type=Path,
                        help="stdout.txt of the run: report the cells that flow/regions_fix.py moved before routing")
    args = parser.parse_args()

    try:
        corners = read_corners(args.table)
        members = {}
        for number, line in enumerate(args.listing.read_text().splitlines(), 1):
            region, name = line.split("\t")
            if region not in corners:
                raise ValueError(f"{args.listing}:{number}: region {region} is not in {args.table}")
            members.setdefault(region, []).append(name)
        modules = json.loads(args.routed.read_text())["modules"]
        cells = next(iter(modules.values()))["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"regions_check: {error}", file=sys.stderr)
        return 1

    status = 0
    if args.moves:
        try:
            lines = [line for line in args.moves.read_text().splitlines() if line.startswith("regions_fix: ")]
        except OSError as error:
            print(f"regions_check: {error}", file=sys.stderr)
            return 1
        for line in lines:
            print(line)
        if not any("constrained cells were outside their region" in line for line in lines):
            print(f"regions_check: {args.moves} has no summary line of flow/regions_fix.py")
            status = 1
    for region, (x0, y0, x1, y1) in corners.items():
        names = members.get(region, [])
        outside = []
        for name in names:
            match = BEL.match(cells.get(name, {}).get("attributes", {}).get("NEXTPNR_BEL", ""))
            if not match:
                outside.append(f"{name} (not placed)")
            elif not (x0 <= int(match.group(1)) <= x1 and y0 <= int(match.group(2)) <= y1):
                outside.append(f"{name} at X{match.group(1)}/Y{match.group(2)}")
        if not names:
            print(f"regions_check: {region} constrains no cell")
            status = 1
        elif outside:
            print(f"regions_check: {region}: {len(outside)} of {len(names)} cells outside "
                  f"X{x0}..X{x1} Y{y0}..Y{y1}, first {outside[0]}")
            status = 1
        else:
            print(f"regions_check: {region}: {len(names)} cells inside X{x0}..X{x1} Y{y0}..Y{y1}")
    print(f"regions_check: {'passed' if status == 0 else 'FAILED'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
