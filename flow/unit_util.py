#!/usr/bin/env python3
# ============================================================================
# unit_util.py : synthesized resources per unit against the estimates
# ============================================================================
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import units  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Resources per unit of a netlist synthesized with its hierarchy.")
    parser.add_argument("netlist", type=Path, help="JSON of yosys synth_ecp5 -noflatten")
    parser.add_argument("--top", default="pet_proto_top")
    parser.add_argument("--estimates", type=Path, default=units.ESTIMATES)
    parser.add_argument("--json-out", type=Path)
    args = parser.parse_args()

    try:
        estimates = units.read_estimates(args.estimates)
        netlist = json.loads(args.netlist.read_text())
        table, totals = units.tally_hierarchy(netlist, args.top)
    except (OSError, ValueError, units.UnitError) as error:
        print(f"unit_util: {error}", file=sys.stderr)
        return 1
    if not totals:
        print("unit_util: the netlist has no counted cells", file=sys.stderr)
        return 1

    header = f"{'Unit':38s}" + "".join(f"{c:>8s}" for c in units.COLUMNS)
    header += f"{'Est LUT4':>10s}{'Est EBR':>9s}{'Est MULT':>9s}{'LUT4/est':>10s}"
    print(header)
    rows = {}
    for name in [u for u, _ in units.UNITS] + [units.OTHER]:
        used = table[name]
        estimate = estimates.get(name)
        line = f"{name:38s}" + "".join(f"{used[c]:8d}" for c in units.COLUMNS)
        if estimate:
            ratio = 100.0 * used["LUT4"] / estimate["LUT4"] if estimate["LUT4"] else 0.0
            line += f"{estimate['LUT4']:10d}{estimate['EBR']:9d}{estimate['MULT18']:9d}{ratio:9.0f}%"
        print(line)
        rows[name] = {"used": {c: used[c] for c in units.COLUMNS},
                      "estimate": {c: estimate[c] for c in ("LUT4", "EBR", "MULT18")} if estimate else None}
    total = estimates["Total"]
    print(f"{'Total':38s}" + "".join(f"{totals[c]:8d}" for c in units.COLUMNS)
          + f"{total['LUT4']:10d}{total['EBR']:9d}{total['MULT18']:9d}"
          + f"{100.0 * totals['LUT4'] / total['LUT4']:9.0f}%")
    print()
    print("LUT4 counts LUT4 cells, two per CCU2C and four per 16 x 4 distributed RAM.  The design is")
    print("synthesized with its hierarchy kept for these counts, so no logic is shared across units.")

    if sum(sum(table[name].values()) for name in table) != sum(totals.values()):
        print("unit_util: the unit rows do not add up to the total", file=sys.stderr)
        return 1
    if args.json_out:
        args.json_out.write_text(json.dumps({"units": rows, "total": dict(totals), "estimate_total": total},
                                            indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
