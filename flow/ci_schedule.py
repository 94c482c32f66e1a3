#!/usr/bin/env python3
# ============================================================================
# ci_schedule.py : critical path and list schedule of make test
# ============================================================================
"""Critical path and list schedule of the make test steps.

The steps and their prerequisites come from make's own database, step times
from logs or result folders of earlier runs.  Every step must have a time.
"""
import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

TIME_LINE = re.compile(r"^(\S+)\s+pass\s+(?:in\s+)?(\d+)s(?:,\s+\d+ CPU-s)?\s*$")


def read_graph(makefile):
    """Step names in list order and the prerequisites of each."""
    order = subprocess.run(["make", "-s", "--no-print-directory", "-f", makefile, "print-steps"],
                           check=True, capture_output=True, text=True).stdout.split()
    database = subprocess.run(["make", "-pRrq", "-f", makefile, "print-steps"],
                              capture_output=True, text=True).stdout
    needs = {name: [] for name in order}
    for line in database.splitlines():
        match = re.match(r"^step-([\w.-]+):(?!=)(.*)$", line)
        if match and match.group(1) in needs:
            needs[match.group(1)] = [word[5:] for word in match.group(2).split() if word.startswith("step-")]
    return order, needs


def read_times(sources):
    times = {}
    for source in map(Path, sources):
        if source.is_dir():
            for result in source.glob("*.result"):
                match = re.match(r"^pass (\d+)s", result.read_text())
                if match:
                    times[result.stem] = int(match.group(1))
        else:
            for line in source.read_text().splitlines():
                match = TIME_LINE.match(line)
                if match:
                    times[match.group(1)] = int(match.group(2))
    return times


def pairs(values, convert):
    result = []
    for value in values:
        name, _, text = value.partition("=")
        if not text:
            raise SystemExit(f"ci_schedule: '{value}' is not NAME=VALUE")
        result.append((name, convert(text)))
    return result


def critical_path(order, needs, times):
    finish, before = {}, {}

    def end(name):
        if name not in finish:
            start = 0
            for need in needs[name]:
                if end(need) > start:
                    start, before[name] = end(need), need
            finish[name] = start + times[name]
        return finish[name]

    last = max(order, key=end)
    path = [last]
    while path[-1] in before:
        path.append(before[path[-1]])
    return finish[last], path[::-1]


def list_schedule(order, needs, times, cores, width):
    """Greedy schedule in list order; a step waits until its cores are free."""
    clock, free, running, done, start = 0, cores, [], set(), {}
    waiting = list(order)
    while waiting or running:
        for name in list(waiting):
            if width[name] <= free and all(need in done for need in needs[name]):
                start[name] = clock
                free -= width[name]
                running.append((clock + times[name], name))
                waiting.remove(name)
        if not running:
            raise SystemExit(f"ci_schedule: steps never start: {' '.join(waiting)}")
        running.sort()
        clock = running[0][0]
        while running and running[0][0] == clock:
            name = running.pop(0)[1]
            free += width[name]
            done.add(name)
    return max(start[name] + times[name] for name in order), start


def make_schedule(order, needs, times, slots):
    """GNU make's order: each pass over the goals starts every goal whose
    prerequisites have ended, waiting for a free job slot at that goal, and a
    goal passed over is looked at again only in the next pass."""
    clock, running, done, start = 0, [], set(), {}
    waiting = list(order)

    def end_next():
        nonlocal clock
        if not running:
            raise SystemExit(f"ci_schedule: steps never start: {' '.join(waiting)}")
        running.sort()
        clock = running[0][0]
        while running and running[0][0] == clock:
            done.add(running.pop(0)[1])

    while waiting:
        started = False
        for name in list(waiting):
            if all(need in done for need in needs[name]):
                while len(running) >= slots:
                    end_next()
                start[name] = clock
                running.append((clock + times[name], name))
                waiting.remove(name)
                started = True
        if not started:
            end_next()
    return max(start[name] + times[name] for name in order), start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="logs with 'NAME pass Ns' lines or folders of NAME.result files")
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--cores", type=int, default=15)
    parser.add_argument("--time", action="append", default=[], metavar="NAME=SECONDS")
    parser.add_argument("--like", action="append", default=[], metavar="NAME=OTHER",
                        help="take the time of step OTHER; NAME may hold * and OTHER a {} for its match")
    parser.add_argument("--add", action="append", default=[], metavar="NAME=SECONDS",
                        help="a step that the Makefile does not hold yet, placed first unless --before")
    parser.add_argument("--before", action="append", default=[], metavar="NAME=STEP")
    parser.add_argument("--needs", action="append", default=[], metavar="NAME=STEP[,STEP...]")
    parser.add_argument("--width", action="append", default=[], metavar="PATTERN=CORES",
                        help="cores a step keeps busy, 1 by default")
    parser.add_argument("--make", action="store_true",
                        help="schedule as GNU make -j does, one job slot per step, instead of by cores")
    parser.add_argument("--show", type=int, default=12, help="latest finishing steps to list")
    arguments = parser.parse_args()

    order, needs = read_graph(arguments.makefile)
    recorded = read_times(arguments.sources)
    times = {name: recorded[name] for name in order if name in recorded}
    before = dict(pairs(arguments.before, str))
    for name, seconds in pairs(arguments.add, int):
        order.insert(order.index(before[name]) if name in before else 0, name)
        needs[name], times[name] = [], seconds
    for name, steps in pairs(arguments.needs, lambda text: text.split(",")):
        unknown = [step for step in [name] + steps if step not in order]
        if unknown:
            raise SystemExit(f"ci_schedule: no step {' '.join(unknown)}")
        needs[name] = needs[name] + steps
    for pattern, other in pairs(arguments.like, str):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", "(.*)") + "$")
        for name in order:
            match = regex.match(name)
            if match:
                source = other.replace("{}", match.group(1)) if match.groups() else other
                if source not in recorded:
                    raise SystemExit(f"ci_schedule: no recorded time of {source} for {name}")
                times[name] = recorded[source]
    for name, seconds in pairs(arguments.time, int):
        times[name] = seconds
    missing = [name for name in order if name not in times]
    if missing:
        raise SystemExit(f"ci_schedule: no time for {' '.join(missing)}")

    width = {name: 1 for name in order}
    for pattern, count in pairs(arguments.width, int):
        for name in fnmatch.filter(order, pattern):
            width[name] = min(count, arguments.cores)

    total = sum(times[name] * width[name] for name in order)
    length, path = critical_path(order, needs, times)
    if arguments.make:
        makespan, start = make_schedule(order, needs, times, arguments.cores)
        kind = f"make -j{arguments.cores}, one slot per step"
    else:
        makespan, start = list_schedule(order, needs, times, arguments.cores, width)
        kind = f"list schedule on {arguments.cores} cores, in list order"

    print(f"steps {len(order)}, busy time {total} s ({total / 60:.0f} min), each step's time by its cores")
    print(f"bound on {arguments.cores} cores: {total / arguments.cores / 60:.1f} min")
    print(f"critical path: {length} s ({length / 60:.1f} min)")
    for name in path:
        print(f"  {name:36s} {times[name]:6d} s")
    print(f"{kind}: {makespan} s ({makespan / 60:.1f} min)")
    latest = sorted(order, key=lambda name: start[name] + times[name], reverse=True)[:arguments.show]
    for name in latest:
        print(f"  {name:36s} {start[name]:6d} s to {start[name] + times[name]:6d} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
