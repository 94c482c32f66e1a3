#!/usr/bin/env python3
# ============================================================================
# length_check.py : segments of each logged length matched by the model
# ============================================================================
"""usage: flow/length_check.py CHECK_LOG LENGTH=N...

Every LENGTH needs at least N (one or more) segments that petmodel check took from the
length file and compared, as its lines "check: C segments of L samples
from the length file" report.
"""
import re
import sys


def fail(message):
    print(f"length_check: {message}", file=sys.stderr)
    sys.exit(1)


def main(argv):
    if len(argv) < 3:
        fail("usage: length_check.py CHECK_LOG LENGTH=N...")
    check_log, rules = argv[1], argv[2:]

    checked = {}
    try:
        with open(check_log) as handle:
            for line in handle:
                match = re.match(r"^check: (\d+) segments of (\d+) samples from the length file$", line.strip())
                if match:
                    checked[int(match[2])] = int(match[1])
    except OSError as error:
        fail(f"cannot read {check_log}: {error.strerror}")

    errors = 0
    for rule in rules:
        match = re.fullmatch(r"(\d+)=(\d+)", rule)
        if not match:
            fail(f"rule '{rule}' is not LENGTH=N")
        length, least = int(match[1]), int(match[2])
        if least < 1:
            fail(f"rule '{rule}' asks for no segment")
        count = checked.get(length, 0)
        verdict = "ok" if count >= least else "FAIL"
        print(f"length_check: {count} segments of {length} samples checked, at least {least} required, {verdict}")
        errors += count < least
    if errors:
        fail(f"{errors} segment lengths checked too rarely")


if __name__ == "__main__":
    main(sys.argv)
