#!/usr/bin/env python3
# ============================================================================
# counter_check.py : counters read over USB against expected values
# ============================================================================
"""usage: tb/counter_check.py SIM_LOG CHECK_LOG NAME=SOURCE...

SOURCE is a number, "tb" for the value the testbench printed as
"tb: expect NAME VALUE", or one of segments, records, cut, aborted and
skipped from the summary line of petmodel check.  Every NAME must have
been read by a "report" command of the host script.
"""
import re
import sys


def fail(message):
    print(f"counter_check: {message}", file=sys.stderr)
    sys.exit(1)


def main(argv):
    if len(argv) < 4:
        fail("usage: counter_check.py SIM_LOG CHECK_LOG NAME=SOURCE...")
    sim_log, check_log, rules = argv[1], argv[2], argv[3:]

    # values read by the host and values the testbench expects
    reported, expected = {}, {}
    with open(sim_log) as handle:
        for line in handle:
            match = re.match(r"^usb_host_model: report (\w+) (\d+)$", line.strip())
            if match:
                reported[match.group(1)] = int(match.group(2))
            match = re.match(r"^tb: expect (\w+) (-?\d+)$", line.strip())
            if match:
                expected[match.group(1)] = int(match.group(2))

    # figures of petmodel check
    summary = None
    pattern = (r"^check: (\d+) segments, (\d+) records, (\d+) mismatches"
               r"(?:, (\d+) cut, (\d+) aborted, (\d+) skipped)?$")
    with open(check_log) as handle:
        for line in handle:
            match = re.match(pattern, line.strip())
            if match:
                summary = match
    figures = {}
    if summary:
        figures = {
            "segments": int(summary.group(1)),
            "records": int(summary.group(2)),
            "cut": int(summary.group(4) or 0),
            "aborted": int(summary.group(5) or 0),
            "skipped": int(summary.group(6) or 0),
        }

    failures = 0
    for rule in rules:
        name, _, source = rule.partition("=")
        if not name or not source:
            fail(f"unparsed rule '{rule}'")
        if name not in reported:
            print(f"counter_check: {name} was not read by the host script")
            failures += 1
            continue
        if source.isdigit():
            want = int(source)
        elif source == "tb":
            if name not in expected:
                print(f"counter_check: the testbench printed no expected value for {name}")
                failures += 1
                continue
            want = expected[name]
        elif source in ("segments", "records", "cut", "aborted", "skipped"):
            if not figures:
                print("counter_check: no summary line from petmodel check")
                failures += 1
                continue
            want = figures[source]
        else:
            fail(f"unknown source '{source}' in '{rule}'")
        verdict = "ok" if reported[name] == want else "FAIL"
        print(f"counter_check: {name} read {reported[name]}, expected {want} ({source}) {verdict}")
        if reported[name] != want:
            failures += 1

    print(f"counter_check: {len(rules)} counters, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
