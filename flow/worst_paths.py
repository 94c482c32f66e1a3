#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst routed path per clock, logic and routing
# ============================================================================
import argparse
import json
import sys
from pathlib import Path


def clock_of(endpoint):
    """Clock name of 'posedge $glbnet$clk_core', None for <async>."""
    words = endpoint.split()
    if len(words) != 2:
        return None
    net = words[1].replace("$glbnet$", "")
    return net[4:] if net.startswith("clk_") else net


def main():
    parser = argparse.ArgumentParser(description="Worst same-clock path of each clock in a nextpnr report.")
    parser.add_argument("report", type=Path, help="report.json of nextpnr")
    parser.add_argument("--clocks", default="core,cap_l,cap_r")
    parser.add_argument("--json-out", type=Path)
    args = parser.parse_args()

    try:
        report = json.loads(args.report.read_text())
        paths = report["critical_paths"]
        fmax = report["fmax"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"worst_paths: cannot read {args.report}: {error}", file=sys.stderr)
        return 1

    results = {}
    problems = []
    for clock in args.clocks.split(","):
        same = [p for p in paths if clock_of(p.get("from", "")) == clock and clock_of(p.get("to", "")) == clock]
        entry = next((value for name, value in fmax.items() if name.replace("$glbnet$", "") == f"clk_{clock}"),
                     None)
        if not same or entry is None:
            problems.append(f"no {'path' if not same else 'Fmax entry'} for clock {clock}")
            continue
        worst = None
        for path in same:
            try:
                steps = path["path"]
                total = sum(float(step["delay"]) for step in steps)
                routing = sum(float(step["delay"]) for step in steps if step["type"] == "routing")
                levels = sum(1 for step in steps if step["type"] == "logic")
                start, end = steps[0]["from"]["cell"], steps[-1]["to"]["cell"]
            except (KeyError, TypeError, ValueError, IndexError) as error:
                problems.append(f"unparsed path of clock {clock}: {error}")
                break
            if worst is None or total > worst["total_ns"]:
                worst = {"edges": f"{path['from'].split()[0]} -> {path['to'].split()[0]}",
                         "total_ns": total, "logic_ns": total - routing, "routing_ns": routing,
                         "levels": levels, "from": start, "to": end}
        if worst:
            worst["fmax_mhz"] = float(entry["achieved"])
            worst["target_mhz"] = float(entry["constraint"])
            results[clock] = worst

    print(f"{'Clock':7s} {'Fmax':>8s} {'Target':>8s} {'Path ns':>8s} {'Logic':>7s} {'Routing':>8s} "
          f"{'Routing %':>9s} {'Levels':>6s}")
    for clock, worst in results.items():
        print(f"{clock:7s} {worst['fmax_mhz']:8.2f} {worst['target_mhz']:8.2f} {worst['total_ns']:8.2f} "
              f"{worst['logic_ns']:7.2f} {worst['routing_ns']:8.2f} "
              f"{100.0 * worst['routing_ns'] / worst['total_ns']:8.0f}% {worst['levels']:6d}")
    for clock, worst in results.items():
        print(f"  {clock}: {worst['edges']}")
        print(f"      from {worst['from']}")
        print(f"      to   {worst['to']}")
    if args.json_out:
        args.json_out.write_text(json.dumps(results, indent=2) + "\n")
    for problem in problems:
        print(f"worst_paths: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
