#!/usr/bin/env python3
# ============================================================================
# full_summary.py : one summary of the full-size runs
# ============================================================================
import json
import sys
from pathlib import Path


def load(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError):
        return None


def result(logs, name):
    path = logs / f"{name}.result"
    return path.read_text().strip() if path.exists() else "not run"


def main():
    outdir, seeds = Path(sys.argv[1]), sys.argv[2:]
    logs = outdir / "steps"
    tools = (outdir / "tools.txt").read_text().splitlines() if (outdir / "tools.txt").exists() else []
    summary = {"tools": tools, "seeds": {}, "units": load(outdir / "units.json"), "full_length": {}}

    print("Full-size runs")
    for line in tools:
        print(f"  {line}")

    # ========================================================================
    # timing per seed
    # ========================================================================
    for seed in seeds:
        folder = outdir / f"seed{seed}"
        summary["seeds"][seed] = {
            "routed": result(logs, f"full-pnr-seed{seed}"),
            "bitstream": (folder / "pet_proto_top.bit").exists(),
            "timing": load(folder / "timing.json"),
            "crossings": result(logs, f"full-cdc-seed{seed}"),
            "worst_paths": load(folder / "paths.json"),
            "placement": load(folder / "placement.json"),
        }
    clocks = sorted({clock for entry in summary["seeds"].values() if entry["timing"]
                     for clock in entry["timing"]["fmax"]})
    print()
    print(f"{'Fmax, MHz':24s}" + "".join(f"{'seed ' + s:>10s}" for s in seeds) + f"{'target':>10s}")
    for clock in clocks:
        cells, target = "", ""
        for seed in seeds:
            timing = summary["seeds"][seed]["timing"]
            entry = timing["fmax"].get(clock) if timing else None
            cells += f"{entry['achieved']:10.2f}" if entry else f"{'-':>10s}"
            if entry:
                target = f"{entry['constraint']:10.2f}"
        print(f"{clock.replace('$glbnet$', ''):24s}{cells}{target}")

    print()
    print(f"{'Worst path':24s}{'seed':>6s}{'ns':>8s}{'logic':>8s}{'routing':>9s}{'levels':>8s}")
    for clock in ("core", "cap_l", "cap_r"):
        for seed in seeds:
            paths = summary["seeds"][seed]["worst_paths"] or {}
            path = paths.get(clock)
            if path:
                print(f"{clock:24s}{seed:>6s}{path['total_ns']:8.2f}{path['logic_ns']:8.2f}"
                      f"{path['routing_ns']:9.2f}{path['levels']:8d}")
            else:
                print(f"{clock:24s}{seed:>6s}{'-':>8s}")

    print()
    for seed in seeds:
        entry = summary["seeds"][seed]
        print(f"seed {seed}: place and route {entry['routed']}, bitstream "
              f"{'written' if entry['bitstream'] else 'MISSING'}, crossings {entry['crossings']}, "
              f"picture {outdir / f'seed{seed}' / 'units.png'}")

    # ========================================================================
    # utilization
    # ========================================================================
    first = next((summary["seeds"][s]["timing"] for s in seeds if summary["seeds"][s]["timing"]), None)
    if first:
        print()
        print(f"{'Packed cell':16s}{'used':>8s}{'device':>8s}{'estimate':>10s}")
        for cell, entry in first["utilization"].items():
            estimate = entry["estimate"] if entry["estimate"] else ""
            print(f"{cell:16s}{entry['used']:8d}{entry['available']:8d}{estimate!s:>10s}")
    units = summary["units"]
    if units:
        print()
        print(f"{'Unit (synthesized)':38s}{'LUT4':>8s}{'FF':>8s}{'EBR':>6s}{'MULT':>6s}"
              f"{'est LUT4':>10s}{'est EBR':>8s}{'est MULT':>9s}")
        for name, row in units["units"].items():
            used, estimate = row["used"], row["estimate"]
            line = f"{name:38s}{used['LUT4']:8d}{used['FF']:8d}{used['EBR']:6d}{used['MULT18']:6d}"
            if estimate:
                line += f"{estimate['LUT4']:10d}{estimate['EBR']:8d}{estimate['MULT18']:9d}"
            print(line)
        total = units["total"]
        print(f"{'Total':38s}{total.get('LUT4', 0):8d}{total.get('FF', 0):8d}{total.get('EBR', 0):6d}"
              f"{total.get('MULT18', 0):6d}{units['estimate_total']['LUT4']:10d}"
              f"{units['estimate_total']['EBR']:8d}{units['estimate_total']['MULT18']:9d}")

    # ========================================================================
    # full-length runs
    # ========================================================================
    top = outdir / "top" / "run"
    for rated_path in sorted(top.glob("*/rated.json")) if top.exists() else []:
        rated = load(rated_path)
        if not rated:
            continue
        summary["full_length"][rated_path.parent.name] = rated
        print()
        print(f"{rated_path.parent.name}: {rated['segments_replayed']} segments, {rated['records_checked']} records "
              f"checked, {'pass' if rated['pass'] else 'FAIL'}")
        print(f"  link FIFO high-water {rated['link_fifo_high_water']}, backlog high-water "
              f"{rated['backlog_high_water']}, rejects {rated['busy_total']}, overruns {rated['overrun_count']}, "
              f"drops {rated['segments_dropped']}")
        print(f"  events {rated['event_rate_mean']:.0f} /s per channel, engine occupancy "
              + ", ".join(f"{100 * share:.1f} %" for share in rated["engine_occupancy"])
              + f", link payload {rated['link_payload_mbps']:.1f} Mb/s (required "
              f"{rated['required_payload_mbps']:.0f})")
    for log in sorted(logs.glob("full-*.log")) if logs.exists() else []:
        name = log.stem
        if name.startswith(("full-verilator-", "full-icarus-")):
            took = [line for line in log.read_text(errors="replace").splitlines()
                    if line.startswith("top_sim: simulation took")]
            if took:
                summary["full_length"].setdefault("simulation_time", {})[name] = took[-1].split("took ")[1]
                print(f"{name}: simulation took {took[-1].split('took ')[1]}")

    (outdir / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print()
    print(f"figures in {outdir / 'summary.json'}")


if __name__ == "__main__":
    main()
