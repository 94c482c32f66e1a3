#!/usr/bin/env python3
# ============================================================================
# run.py : plant each drawn fault in a copy and run its check
# ============================================================================
"""Run the planted faults of tests/mutation/faults.tsv.

Every row runs in its own copy of the tree under build/mutation/ID.  Each
check also runs once on an unchanged copy, because a failure only counts as
a kill when the same check passes without the fault.  In make test each row
is a step of its own (--plant), and a last step (--collect) sets the rows
against the results of the steps that ran their checks unchanged.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fault_table  # noqa: E402

ROOT = fault_table.ROOT
WORK = ROOT / "build" / "mutation"

# time limit of each check in seconds
LIMITS = {
    fault_table.CONSTRAINTS_CHECK: 120,
    fault_table.TOP_SIMULATION:    1800,
    fault_table.SYNTHESIS_PACK:    3600,
}
UNIT_LIMIT = 2700
GATE_LIMIT = 120


# ============================================================================
# copies
# ============================================================================
def tree_files():
    listed = subprocess.run(
        ["git", "-C", str(ROOT), "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
        check=True, capture_output=True).stdout.decode().split("\0")
    return sorted({name for name in listed if name and (ROOT / name).is_file()})


def make_copy(files, destination):
    if destination.exists():
        shutil.rmtree(destination)
    for name in files:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)


# ============================================================================
# commands
# ============================================================================
def check_command(check):
    if check == fault_table.CONSTRAINTS_CHECK:
        return ["python3", "flow/constraints_check.py"]
    if check == fault_table.TOP_SIMULATION:
        return ["bash", "-c", "make -s -C model && flow/top_sim.sh build icarus fpga "
                              "&& flow/top_sim.sh run icarus fpga smoke"]
    if check == fault_table.SYNTHESIS_PACK:
        return ["bash", "-c", "flow/synth.sh build/top/synth "
                              "&& flow/pack.sh build/top/synth/pet_proto_top.json build/top/pack"]
    if re.fullmatch(r"tb/unit/\w+/run\.sh( \w+)*", check):
        return ["bash"] + check.split()
    return None


def gate_command(relative):
    """A parse of the changed file alone; failing it means the fault does not build."""
    if relative.endswith(".v"):
        return ["yosys", "-q", "-p", f"read_verilog -sv {relative}"]
    if relative.endswith(".sh"):
        return ["bash", "-n", relative]
    if Path(relative).name == "Makefile":
        return ["make", "-n", "-s", "-f", relative, "print-steps"]
    return None


def execute(command, directory, log, limit, stop_at_failure=False):
    """Exit status, or None on a time-out; the whole process group is ended."""
    environment = dict(os.environ, TMPDIR="/tmp")
    # a planted fault needs one failure, so its unit stops at the first
    if stop_at_failure:
        environment["UNIT_STOP_AT_FAILURE"] = "1"
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=directory, stdin=subprocess.DEVNULL, stdout=handle,
                                   stderr=subprocess.STDOUT, env=environment, start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def telling_line(log):
    """First failure line of a log, else its last line, with the copy's folder written short."""
    try:
        lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines() if line.strip()]
    except OSError:
        return "no log"
    if not lines:
        return "empty log"
    failures = [line for line in lines if re.search(r"\b(FAIL|FAILED|ERROR|MISS|MISSED|WRONG)\b", line)]
    line = failures[0] if failures else lines[-1]
    directory = Path(log).parent
    for prefix in (str(directory.resolve()), str(directory)):
        line = line.replace(prefix + "/", "")
    return line[:160]


def classify(status, check, limit):
    """(verdict, reason) of a finished check; a check that could not run is an error."""
    if status is None:
        return "error", f"time-out after {limit} s"
    if status in (126, 127):
        return "error", f"{check} could not be started (exit {status})"
    if status < 0 or status >= 128:
        return "error", f"{check} crashed (status {status})"
    return ("passed", "") if status == 0 else ("failed", f"exit {status}")


# ============================================================================
# one run
# ============================================================================
def run_baseline(check, files):
    directory = WORK / "baseline" / re.sub(r"\W+", "_", check).strip("_")
    make_copy(files, directory)
    command = check_command(check)
    limit = LIMITS.get(check, UNIT_LIMIT)
    log = directory / "check.log"
    start = time.monotonic()
    if command is None:
        return check, "error", f"unknown check '{check}'", 0.0, str(log)
    if not fault_table.check_present(check, directory):
        return check, "error", f"{check} is missing", 0.0, str(log)
    verdict, reason = classify(execute(command, directory, log, limit), check, limit)
    if verdict != "passed":
        reason += f": {telling_line(log)}"
    return check, verdict, reason, time.monotonic() - start, str(log)


def ci_step(check):
    """Name of the make test step that runs exactly this check, or None."""
    if check == fault_table.CONSTRAINTS_CHECK:
        return "constraints"
    # its build and model steps come first, so the run's pass covers them
    if check == fault_table.TOP_SIMULATION:
        return "icarus-fpga-smoke"
    match = re.fullmatch(r"tb/unit/(\w+)/run\.sh(?: (short))?", check)
    if not match:
        return None
    return f"unit-{match.group(1)}" + (f"-{match.group(2)}" if match.group(2) else "")


def taken_baseline(check, folder):
    """Baseline of a check from the result of its make test step on the same tree."""
    step = ci_step(check)
    result = folder / f"{step}.result"
    try:
        text = result.read_text().strip()
    except OSError:
        return check, "error", f"no result of step {step} in {folder}", 0.0, str(result)
    if text.startswith("pass"):
        return check, "passed", f"step {step}", 0.0, str(result)
    return check, "failed", f"step {step}: {text}", 0.0, str(result)


def run_row(row, files):
    """(id, result, note, seconds, log); result is killed, survived, line-gone, no-build or error."""
    directory = WORK / row["id"]
    make_copy(files, directory)
    log = directory / "check.log"
    start = time.monotonic()

    def done(result, note):
        return row["id"], result, note, time.monotonic() - start, str(log)

    stale = fault_table.line_stale(row, directory)
    if stale:
        return done("line-gone", stale)
    target = directory / row["file"]
    lines = target.read_text().split("\n")
    number = row["line"]
    if row["mutated"] == row["original"]:
        return done("error", "the planted line equals the original")
    lines[number - 1] = row["mutated"]
    target.write_text("\n".join(lines))

    gate = gate_command(row["file"])
    if gate:
        status = execute(gate, directory, directory / "gate.log", GATE_LIMIT)
        if status is None:
            return done("error", "time-out of the parse of the planted file")
        if status != 0:
            return done("no-build", f"{row['file']} does not parse with the fault: {telling_line(directory / 'gate.log')}")

    check = row["check"]
    command = check_command(check)
    if command is None:
        return done("error", f"unknown check '{check}'")
    if not fault_table.check_present(check, directory):
        return done("error", f"{check} is missing")
    limit = LIMITS.get(check, UNIT_LIMIT)
    verdict, reason = classify(execute(command, directory, log, limit, stop_at_failure=True), check, limit)
    if verdict == "error":
        return done("error", reason)
    if verdict == "failed":
        return done("killed", f"{check} failed ({reason}): {telling_line(log)}")
    return done("survived", f"{check} passed with the fault")


# ============================================================================
# main
# ============================================================================
RECORDED = re.compile(r"\(run (\d+) s(?:, unchanged (\d+) s)?\)$")


def recorded_seconds(row):
    match = RECORDED.search(row["note"])
    return int(match.group(1)) if match else float("inf")


def recorded_unchanged(row):
    match = RECORDED.search(row["note"])
    return int(match.group(2)) if match and match.group(2) else float("inf")


def mark_equivalent(table, name, reason):
    try:
        rows = {row["id"]: row for row in fault_table.read_table(table)}
        if name not in rows:
            raise fault_table.TableError(f"no row {name}")
        if rows[name]["status"] != "survived":
            raise fault_table.TableError(f"row {name} is {rows[name]['status']}; only a survivor can be equivalent")
        if len(reason.split()) < 3:
            raise fault_table.TableError("an equivalent row needs its reason (--reason)")
        fault_table.update_rows({name: ("equivalent", reason)}, table)
    except fault_table.TableError as problem:
        print(f"run: {problem}")
        return 1
    print(f"run: {name} is listed as equivalent; draw another row in its place")
    return 0


def load_rows(table):
    """Rows of the table, or None after printing why there are none."""
    try:
        rows = fault_table.read_table(table)
    except fault_table.TableError as problem:
        print(f"run: {problem}")
        return None
    if not rows:
        print(f"run: no rows in {table}")
        return None
    return rows


def plant_one(row, folder):
    """One row as a step of its own; its result goes to FOLDER/ID.result."""
    try:
        files = tree_files()
    except (OSError, subprocess.CalledProcessError) as problem:
        print(f"run: cannot list the files of the tree with git ({problem})")
        print("0 passed, 1 failed")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)
    name, result, note, seconds, log = run_row(row, files)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{name}.result").write_text(f"{result}\t{seconds:.0f}\t{note}\n")
    label = {"survived": "SURVIVED", "error": "ERROR"}.get(result, result)
    print(f"{name}  {label:9s} {seconds:5.0f} s  {row['file']}:{row['line']} {row['operator']}  "
          f"[{row['check']}]  {note}")
    print(f"log: {log}")
    # a kill still needs its unchanged run, which the collecting step checks
    return 1 if result in ("survived", "error") else 0


def collected(rows, folder):
    """Results of the rows that ran as steps, by id."""
    results = {}
    for row in rows:
        path = folder / f"{row['id']}.result"
        try:
            result, seconds, note = path.read_text().rstrip("\n").split("\t", 2)
            results[row["id"]] = (result, note, float(seconds), str(path))
        except (OSError, ValueError):
            results[row["id"]] = ("error", f"no result of the row's step in {path}", 0.0, str(path))
    return results


def report(active, results, baselines, whole_table, arguments, failed):
    """Verdict of every row against the unchanged run of its check."""
    passed, killed_rows, changes, dropped = 0, [], {}, 0
    for row in active:
        result, note, seconds, log = results[row["id"]]
        verdict, reason, unchanged = baselines[row["check"]]
        timing = f"(run {seconds:.0f} s, unchanged {unchanged:.0f} s)"
        if result in ("killed", "survived") and verdict != "passed":
            result, note = "error", f"{row['check']} fails without the fault ({verdict}: {reason})"
        if result == "killed":
            passed += 1
            killed_rows.append(row)
            changes[row["id"]] = ("killed", f"{note} {timing}")
        elif result == "survived":
            failed += 1
            changes[row["id"]] = ("survived", f"{note} {timing}")
        elif result == "line-gone":
            dropped += 1
            changes[row["id"]] = ("dropped-line-gone", note)
        elif result == "no-build":
            dropped += 1
            changes[row["id"]] = ("dropped-no-build", note)
        else:
            failed += 1
        label = {"survived": "SURVIVED", "error": "ERROR"}.get(result, result)
        print(f"{row['id']}  {label:9s} {seconds:5.0f} s  {row['file']}:{row['line']} {row['operator']}  "
              f"[{row['check']}]  {note}")

    if whole_table:
        if len(killed_rows) < fault_table.MINIMUM_CAUGHT:
            print(f"run: the table must plant at least {fault_table.MINIMUM_CAUGHT} caught faults; "
                  f"caught {len(killed_rows)}; draw more rows")
            failed += 1
        for area, patterns in fault_table.REQUIRED_AREAS:
            if not any(fault_table.in_area(row["file"], patterns) for row in killed_rows):
                print(f"run: no caught fault in {area}; draw a row there")
                failed += 1
    if dropped:
        print(f"run: {dropped} rows leave the table (line gone or no build); run with --record and draw more")

    if arguments.record and changes:
        fault_table.update_rows(changes, arguments.table)
        print(f"run: status of {len(changes)} rows written to {arguments.table}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ids", nargs="*", help="rows to run (default: every active row)")
    parser.add_argument("--table", type=Path, default=fault_table.TABLE)
    parser.add_argument("--jobs", "-j", type=int, default=4)
    parser.add_argument("--record", action="store_true",
                        help="write status and note of the rows back to the table")
    parser.add_argument("--mark-equivalent", metavar="ID",
                        help="set a survived row to equivalent with --reason, then stop")
    parser.add_argument("--reason", default="")
    parser.add_argument("--baselines-from", type=Path, metavar="FOLDER",
                        help="take the unchanged run of a check from the result of the make test step "
                             "that runs it in FOLDER")
    parser.add_argument("--list", action="store_true", help="print the ids of the active rows, then stop")
    parser.add_argument("--check", action="append", default=[],
                        help="with --list, only the rows of this check (repeatable)")
    parser.add_argument("--plant", metavar="ID", help="run row ID alone and write its result to --results")
    parser.add_argument("--collect", action="store_true",
                        help="take the row results from --results instead of running the rows")
    parser.add_argument("--results", type=Path, metavar="FOLDER", help="results of rows run with --plant")
    arguments = parser.parse_args()

    if arguments.mark_equivalent:
        return mark_equivalent(arguments.table, arguments.mark_equivalent, arguments.reason)
    if (arguments.plant or arguments.collect) and not arguments.results:
        parser.error("--plant and --collect need --results")
    if arguments.collect and not arguments.baselines_from:
        parser.error("--collect needs --baselines-from")

    rows = load_rows(arguments.table)
    if rows is None:
        if arguments.list:
            return 1
        print("0 passed, 1 failed")
        return 1
    if arguments.list:
        print(" ".join(row["id"] for row in rows if row["status"] in fault_table.ACTIVE
                       and (not arguments.check or row["check"] in arguments.check)))
        return 0

    known = {row["id"]: row for row in rows}
    if arguments.plant:
        if arguments.plant not in known or known[arguments.plant]["status"] not in fault_table.ACTIVE:
            print(f"run: no active row {arguments.plant} in the table")
            print("0 passed, 1 failed")
            return 1
        return plant_one(known[arguments.plant], arguments.results)

    unknown = [name for name in arguments.ids if name not in known]
    if unknown:
        print(f"run: no rows {' '.join(unknown)} in the table")
        print("0 passed, 1 failed")
        return 1
    selected = [known[name] for name in arguments.ids] if arguments.ids else rows
    whole_table = not arguments.ids

    failed = 0
    for row in selected:
        if row["status"] == "equivalent":
            if row["note"].strip():
                print(f"{row['id']}  equivalent  {row['file']}:{row['line']}  {row['note']}")
            else:
                print(f"{row['id']}  EQUIVALENT WITHOUT A REASON  {row['file']}:{row['line']}")
                failed += 1
        elif row["status"].startswith("dropped"):
            print(f"{row['id']}  {row['status']}  {row['file']}:{row['line']}")
    active = [row for row in selected if row["status"] in fault_table.ACTIVE]
    if not active:
        print("run: no active rows to run")
        print(f"0 passed, {failed + 1} failed")
        return 1

    checks = sorted({row["check"] for row in active})
    taken = [check for check in checks if arguments.baselines_from and ci_step(check)]
    baselines = {}
    for check in taken:
        check, verdict, reason, seconds, log = taken_baseline(check, arguments.baselines_from)
        baselines[check] = (verdict, reason, seconds)
        shown = verdict if verdict != "failed" else "FAILED"
        print(f"baseline  {shown:8s}  taken   {check}  {reason}".rstrip())

    if arguments.collect:
        for check in checks:
            if check not in baselines:
                baselines[check] = ("error", "no make test step runs this check", 0.0)
                print(f"baseline  error     none    {check}  no make test step runs this check")
        print(f"run: {len(active)} rows collected from {arguments.results}")
        return report(active, collected(active, arguments.results), baselines, whole_table, arguments, failed)

    WORK.mkdir(parents=True, exist_ok=True)
    try:
        files = tree_files()
    except (OSError, subprocess.CalledProcessError) as problem:
        print(f"run: cannot list the files of the tree with git ({problem})")
        print(f"0 passed, {failed + len(active)} failed")
        return 1
    print(f"run: {len(active)} rows, {len(checks)} checks, {arguments.jobs} jobs, copies of {len(files)} files")

    # Start the longest runs first, after the times of the last recorded run,
    # so that a slow row does not start last and set the length of the step.
    # A row stops at its first failure, so the unchanged copy is timed apart.
    # A run without a recorded time counts as the longest.
    recorded = {row["id"]: recorded_seconds(row) for row in active}
    longest = {check: max(recorded_unchanged(row) for row in active if row["check"] == check) for check in checks}
    order = sorted([(longest[check], 0, check) for check in checks if check not in taken]
                   + [(recorded[row["id"]], 1, row["id"]) for row in active],
                   key=lambda entry: -entry[0])

    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        baseline_jobs, row_jobs = {}, {}
        for seconds, kind, name in order:
            if kind == 0:
                baseline_jobs[pool.submit(run_baseline, name, files)] = name
            else:
                row_jobs[pool.submit(run_row, known[name], files)] = name
        for job in concurrent.futures.as_completed(baseline_jobs):
            check, verdict, reason, seconds, log = job.result()
            baselines[check] = (verdict, reason, seconds)
            shown = verdict if verdict != "failed" else "FAILED"
            print(f"baseline  {shown:8s} {seconds:5.0f} s  {check}  {reason}".rstrip())
        results = {}
        for job in concurrent.futures.as_completed(row_jobs):
            name, result, note, seconds, log = job.result()
            results[name] = (result, note, seconds, log)

    return report(active, results, baselines, whole_table, arguments, failed)


if __name__ == "__main__":
    sys.exit(main())
