#!/usr/bin/env python3
# ============================================================================
# expand_script.py : host script with repeated blocks written out
# ============================================================================
"""usage: flow/expand_script.py CASEDIR

Writes the host script held in CASEDIR/host.in to standard output, with
each block between a line "repeat N" and a line "end" written N times.
Blocks do not nest."""
import sys
from pathlib import Path


def expand(lines, where):
    out, block, count = [], None, 0
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if words[:1] == ["repeat"]:
            if block is not None or len(words) != 2 or not words[1].isdigit() or int(words[1]) < 1:
                sys.exit(f"expand_script: {where}:{number}: 'repeat N' with N from 1, not inside a block")
            block, count = [], int(words[1])
        elif words == ["end"]:
            if block is None:
                sys.exit(f"expand_script: {where}:{number}: 'end' without 'repeat'")
            out.extend(block * count)
            block = None
        elif block is not None:
            block.append(line)
        else:
            out.append(line)
    if block is not None:
        sys.exit(f"expand_script: {where}: 'repeat' without 'end'")
    return out


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: expand_script.py CASEDIR")
    source = Path(argv[1]) / "host.in"
    if not source.is_file():
        sys.exit(f"expand_script: no {source}")
    sys.stdout.write("\n".join(expand(source.read_text().splitlines(), source)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
