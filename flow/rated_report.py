#!/usr/bin/env python3
# ============================================================================
# rated_report.py : figures of the rated-load run
# ============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RATES = ROOT / "doc" / "spec" / "12_rates.rst"

SAMPLE_RATE = 80e6
CHANNELS = 16
LINK_FIFO_DEPTH = 1024
BACKLOG_LIMIT = 48
MIN_SEGMENTS = 100

REGISTERS = {
    0x0006: "SEG_LENGTH",
    0x0020: "LOSS_COUNT", 0x0021: "MISMATCH_COUNT", 0x0024: "SEGMENTS_RECORDED",
    0x0025: "SEGMENTS_DROPPED", 0x0026: "SEGMENTS_REPLAYED", 0x0027: "FRAME_LOSS_COUNT",
    0x0028: "RECORDS_SENT", 0x0029: "MARKERS_SENT", 0x002A: "RECORDS_ABORTED",
    0x002B: "LINK_FIFO_HIGH_WATER", 0x002C: "BACKLOG_HIGH_WATER", 0x002D: "OVERRUN_COUNT",
    0x002E: "UPDATE_IGNORED_COUNT",
}
ARRAYS = {0x0040: "EDGE_COUNT", 0x0050: "PILEUP_COUNT", 0x0060: "BUSY_COUNT", 0x0070: "REQUEST_COUNT"}

SHOW = re.compile(r"^usb_host_model: show ([0-9a-f]{4})((?: [0-9a-fx]{8})+)\s*$")
CORE = re.compile(r"^load_monitor: core window cycles (\d+) samples (\d+) segments (\d+)$")
ENGINE = re.compile(r"^load_monitor: engine (\d) busy cycles (\d+)$")
LINK = re.compile(r"^load_monitor: link window ns (\d+\.\d+) items (\d+) symbols (\d+) frame symbols (\d+)$")
FRAMES = re.compile(r"^load_monitor: link frames records (\d+) markers (\d+) record frames (\d+) "
                    r"bad frames (\d+) realignments (\d+)$")
COMPLETE = re.compile(r"^tb: run complete at (\d+\.\d+) us$")
CHECK = re.compile(r"^check: (\d+) segments, (\d+) records, (\d+) mismatches")


class ReportError(Exception):
    pass


def requirement(pattern, text, what):
    match = re.search(pattern, text)
    if not match:
        raise ReportError(f"no {what} in {RATES.name}")
    return float(match.group(1).replace(",", ""))


def read_log(path):
    registers, monitor = {}, {"engines": {}}
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    for line in lines:
        if match := SHOW.match(line):
            words = match.group(2).split()
            if any("x" in word for word in words):
                raise ReportError(f"undefined read data: {line}")
            for offset, word in enumerate(words):
                registers[int(match.group(1), 16) + offset] = int(word, 16)
        elif match := CORE.match(line):
            monitor["core"] = [int(value) for value in match.groups()]
        elif match := ENGINE.match(line):
            monitor["engines"][int(match.group(1))] = int(match.group(2))
        elif match := LINK.match(line):
            monitor["link"] = [float(match.group(1))] + [int(value) for value in match.groups()[1:]]
        elif match := FRAMES.match(line):
            monitor["frames"] = [int(value) for value in match.groups()]
        elif match := COMPLETE.match(line):
            monitor["complete_us"] = float(match.group(1))
    for key in ("core", "link", "frames", "complete_us"):
        if key not in monitor:
            raise ReportError(f"no load_monitor '{key}' result or run-complete line in {path}")
    if sorted(monitor["engines"]) != [0, 1, 2, 3]:
        raise ReportError(f"engine busy counts missing in {path}")
    return registers, monitor


def main():
    parser = argparse.ArgumentParser(description="Figures and checks of the rated-load run.")
    parser.add_argument("rundir", type=Path, help="run folder with sim.log and check.log")
    parser.add_argument("--json-out", type=Path, help="default RUNDIR/rated.json")
    args = parser.parse_args()
    json_out = args.json_out or args.rundir / "rated.json"

    try:
        rates = RATES.read_text()
        required_mbps = requirement(r"carries about (\d+) Mb/s", rates, "link payload requirement")
        rated_rate = requirement(r"16 x ([\d,]+) /s x 25\.6 us", rates, "rated trigger rate")
        registers, monitor = read_log(args.rundir / "sim.log")
        check_text = (args.rundir / "check.log").read_text() if (args.rundir / "check.log").exists() else ""
        check = next((CHECK.match(line) for line in check_text.splitlines() if CHECK.match(line)), None)
        if not check:
            raise ReportError(f"no summary line in {args.rundir / 'check.log'}")
        wanted = list(REGISTERS) + [base + c for base in ARRAYS for c in range(CHANNELS)]
        missing = [f"0x{address:04X}" for address in wanted if address not in registers]
        if missing:
            raise ReportError(f"registers not read over USB: {', '.join(missing)}")
    except ReportError as error:
        print(f"rated_report: {error}", file=sys.stderr)
        return 1

    value = {name: registers[address] for address, name in REGISTERS.items()}
    for base, name in ARRAYS.items():
        value[name] = [registers[base + c] for c in range(CHANNELS)]

    # event and trigger rates over the processed input time
    processed_s = value["SEGMENTS_REPLAYED"] * value["SEG_LENGTH"] / SAMPLE_RATE
    events = [r + b for r, b in zip(value["REQUEST_COUNT"], value["BUSY_COUNT"])]
    event_rate = [count / processed_s for count in events] if processed_s else [0.0] * CHANNELS
    triggers = sum(events) + sum(value["EDGE_COUNT"])
    mean_event_rate = sum(event_rate) / CHANNELS
    mean_trigger_rate = triggers / CHANNELS / processed_s if processed_s else 0.0

    # engine occupancy over the monitor's window of whole replay periods
    window_cycles, window_samples, window_segments = monitor["core"]
    occupancy = [monitor["engines"][e] / window_cycles if window_cycles else 0.0 for e in range(4)]

    # link payload between the first and the last marker frame
    link_ns, link_items, link_symbols, frame_symbols = monitor["link"]
    payload_mbps = link_items * 64 / link_ns * 1000.0 if link_ns else 0.0
    link_busy = frame_symbols / link_symbols if link_symbols else 0.0
    records, markers, record_frames, bad_frames, realignments = monitor["frames"]

    figures = {
        "segments_checked": int(check.group(1)),
        "records_checked": int(check.group(2)),
        "mismatches": int(check.group(3)),
        "seg_length": value["SEG_LENGTH"],
        "segments_recorded": value["SEGMENTS_RECORDED"],
        "segments_replayed": value["SEGMENTS_REPLAYED"],
        "segments_dropped": value["SEGMENTS_DROPPED"],
        "link_fifo_high_water": value["LINK_FIFO_HIGH_WATER"],
        "backlog_high_water": value["BACKLOG_HIGH_WATER"],
        "busy_count": value["BUSY_COUNT"],
        "busy_total": sum(value["BUSY_COUNT"]),
        "overrun_count": value["OVERRUN_COUNT"],
        "update_ignored_count": value["UPDATE_IGNORED_COUNT"],
        "records_sent": value["RECORDS_SENT"],
        "markers_sent": value["MARKERS_SENT"],
        "records_aborted": value["RECORDS_ABORTED"],
        "request_count": value["REQUEST_COUNT"],
        "edge_count": value["EDGE_COUNT"],
        "pileup_count": value["PILEUP_COUNT"],
        "processed_input_us": processed_s * 1e6,
        "event_rate_per_channel": event_rate,
        "event_rate_mean": mean_event_rate,
        "trigger_rate_mean": mean_trigger_rate,
        "rated_rate": rated_rate,
        "core_window_cycles": window_cycles,
        "core_window_samples": window_samples,
        "core_window_segments": window_segments,
        "engine_occupancy": occupancy,
        "link_window_us": link_ns / 1000.0,
        "link_items": link_items,
        "link_payload_mbps": payload_mbps,
        "required_payload_mbps": required_mbps,
        "link_symbols_in_frames": link_busy,
        "monitor_records": records,
        "monitor_markers": markers,
        "monitor_record_frames": record_frames,
        "monitor_bad_frames": bad_frames,
        "monitor_realignments": realignments,
        "simulated_us": monitor["complete_us"],
    }

    checks = [
        ("rejects (BUSY_COUNT, all channels)", figures["busy_total"], "0", figures["busy_total"] == 0),
        ("overruns (OVERRUN_COUNT)", figures["overrun_count"], "0", figures["overrun_count"] == 0),
        ("drops (SEGMENTS_DROPPED)", figures["segments_dropped"], "0", figures["segments_dropped"] == 0),
        ("link FIFO high-water mark", figures["link_fifo_high_water"], f"< {LINK_FIFO_DEPTH}",
         figures["link_fifo_high_water"] < LINK_FIFO_DEPTH),
        ("segments replayed", figures["segments_replayed"], f">= {MIN_SEGMENTS}",
         figures["segments_replayed"] >= MIN_SEGMENTS),
        ("events per second and channel, mean", round(mean_event_rate), f">= {rated_rate:.0f}",
         mean_event_rate >= rated_rate),
        ("link payload, Mb/s", round(payload_mbps, 1), f">= {required_mbps:.0f}", payload_mbps >= required_mbps),
        ("monitor records = RECORDS_SENT", records, str(figures["records_sent"]),
         records == figures["records_sent"]),
        ("monitor markers = MARKERS_SENT", markers, str(figures["markers_sent"]),
         markers == figures["markers_sent"]),
        ("frames the monitor could not count", bad_frames, "0", bad_frames == 0),
    ]
    figures["checks"] = [{"check": name, "value": got, "limit": limit, "pass": ok} for name, got, limit, ok in checks]
    figures["pass"] = all(ok for *_, ok in checks)
    json_out.write_text(json.dumps(figures, indent=2) + "\n")

    print(f"rated load: {figures['segments_replayed']} segments of {figures['seg_length']} samples, "
          f"{figures['records_checked']} records checked against the model, {figures['simulated_us']:.0f} us simulated")
    print(f"{'Figure':40s} {'Value':>12s}")
    print(f"{'link FIFO high-water mark':40s} {figures['link_fifo_high_water']:12d}")
    print(f"{'backlog high-water mark (limit ' + str(BACKLOG_LIMIT) + ')':40s} {figures['backlog_high_water']:12d}")
    print(f"{'rejects, all channels':40s} {figures['busy_total']:12d}")
    print(f"{'overruns':40s} {figures['overrun_count']:12d}")
    print(f"{'segments dropped':40s} {figures['segments_dropped']:12d}")
    print(f"{'events per second and channel, mean':40s} {mean_event_rate:12.0f}")
    print(f"{'triggers per second and channel, mean':40s} {mean_trigger_rate:12.0f}")
    for e, share in enumerate(occupancy):
        print(f"{'engine ' + str(e) + ' occupancy':40s} {100.0 * share:11.1f}%")
    print(f"{'link payload, Mb/s (required ' + format(required_mbps, '.0f') + ')':40s} {payload_mbps:12.1f}")
    print(f"{'link symbols inside frames':40s} {100.0 * link_busy:11.1f}%")
    print()
    print(f"{'Check':40s} {'Value':>12s} {'Limit':>10s}  Verdict")
    for name, got, limit, ok in checks:
        print(f"{name:40s} {got!s:>12s} {limit:>10s}  {'pass' if ok else 'FAIL'}")
    print(f"rated_report: figures in {json_out}")
    if not figures["pass"]:
        print("rated_report: FAIL", file=sys.stderr)
        return 1
    print("rated_report: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
