# ============================================================================
# window.py : sample window checks against petmodel, segment files
# ============================================================================
import difflib
import os
import re
import subprocess
from pathlib import Path

from . import protocol, registers as reg, trace
from .device import CheckError
from .protocol import AccessError
from .trace import TraceError

SNAPSHOT_FLAG = 0x20
PLAYED_FLAGS  = 0x20
AFTER_RESET   = 0x40
TIME_MASK     = (1 << 48) - 1
LISTED        = 20

DEFAULT_PETMODEL = Path(__file__).resolve().parents[2] / "build" / "model" / "petmodel"


# ============================================================================
# Segment files
# ============================================================================
class Segment:
    """Samples of one segment, each a list of 16 channel values, with the
    time of its first sample and seg_flags as sent to the chip."""

    def __init__(self, start, flags, samples):
        self.start = start
        self.flags = flags
        self.samples = samples

    @property
    def length(self):
        return len(self.samples)

    def moved(self, start, flags):
        return Segment(start, flags, self.samples)


def read_segment(path):
    start = count = flags = None
    samples = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if text.startswith("//"):
                words = text[2:].split()
                if words[:1] == ["start"]:
                    if start is not None:
                        raise ValueError(f"{where}: second header line")
                    if len(words) < 4 or words[2] != "count":
                        raise ValueError(f"{where}: header must read '// start T count N'")
                    start, count = int(words[1], 0), int(words[3], 0)
                elif words[:1] == ["flags"]:
                    if start is None or samples or flags is not None or len(words) != 2 \
                            or not re.fullmatch(r"[0-9a-fA-F]{1,2}", words[1]):
                        raise ValueError(f"{where}: one '// flags HH' line must follow the header")
                    flags = int(words[1], 16)
                continue
            if not text:
                continue
            if start is None:
                raise ValueError(f"{where}: sample before the '// start T count N' header")
            if not re.fullmatch(r"[0-9a-fA-F]{48}", text):
                raise ValueError(f"{where}: sample line must be 48 hex digits")
            samples.append([int(text[3 * (15 - channel):3 * (16 - channel)], 16) for channel in range(reg.CHANNELS)])
    if start is None or flags is None:
        raise ValueError(f"{path} is no segment file: it needs '// start T count N' and '// flags HH' lines")
    if len(samples) != count:
        raise ValueError(f"{path}: header gives {count} samples, file holds {len(samples)}")
    return Segment(start, flags, samples)


def write_segment(path, segment, note=None):
    lines = [f"// start {segment.start} count {segment.length}", f"// flags {segment.flags:02x}"]
    if note:
        lines.append(f"// {note}")
    for sample in segment.samples:
        lines.append("".join(f"{sample[channel]:03x}" for channel in reversed(range(reg.CHANNELS))))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def valid_play_length(length):
    return length % 16 == 0 and 64 <= length <= reg.SEGMENT_MAX


# ============================================================================
# Model runs
# ============================================================================
class ModelRun:
    def __init__(self, marker, records, requests):
        self.marker = marker
        self.records = records
        self.requests = requests


class Model:
    """petmodel process on one segment with the libraries and configurations
    of a model configuration file.  Its files stay in work."""

    def __init__(self, config, work, petmodel=None):
        self.config = os.path.abspath(config)
        if not os.path.isfile(self.config):
            raise CheckError(f"no model configuration file {config}")
        self.petmodel = str(petmodel or os.environ.get("PETMODEL") or DEFAULT_PETMODEL)
        if not os.access(self.petmodel, os.X_OK):
            raise CheckError(f"no petmodel at {self.petmodel}; build it with make -C model")
        self.work = work
        os.makedirs(work, exist_ok=True)
        self.runs = 0

    def run(self, segment, config_id, rejects):
        """Every request admitted except rejects (sample time to channel mask)."""
        self.runs += 1
        base = os.path.join(self.work, f"run{self.runs}")
        write_segment(base + "_segment.hex", segment)
        with open(base + "_rejects.txt", "w") as handle:
            handle.writelines(f"{time} {mask:04x}\n" for time, mask in sorted(rejects.items()))
        command = [self.petmodel, "process", "--stim", base + "_segment.hex", "--config", self.config,
                   "--segment", str(config_id), "--rejects", base + "_rejects.txt",
                   "--out", base + "_expected.txt", "--triggers", base + "_triggers.txt"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"petmodel process exits with {result.returncode}: "
                             f"{(result.stderr or result.stdout).strip()}")

        items = [line.split() for line in open(base + "_expected.txt") if line.strip()]
        if not items or items[0][0] != "M" or sum(tag == "M" for tag, _ in items) != 1:
            raise CheckError(f"petmodel gave no single marker in {base}_expected.txt")
        records = [int(value, 16) for tag, value in items[1:]]
        requests = []
        for line in open(base + "_triggers.txt"):
            words = line.split()
            if words and words[0] == "T":
                requests.append((int(words[1], 16), int(words[2], 16), int(words[3], 16)))
        return ModelRun(int(items[0][1], 16), records, requests)


# ============================================================================
# Trace
# ============================================================================
class TraceView:
    """Entries oldest first, with the ACT entries that carry a request."""

    def __init__(self, status, entries):
        fields = reg.decode_trace_status(status)
        indices = trace.written_indices(status)
        self.order = [trace.decode_entry(entries[index]) for index in indices]
        self.condition = indices.index(fields["condition"]) if fields["triggered"] else None
        self.acts = []
        for position, entry in enumerate(self.order):
            if entry["type"] != trace.ACT:
                continue
            if entry["zero"]:
                raise TraceError(f"ACT entry {indices[position]} has bits 5:0 set")
            if entry["reject"] & ~entry["request"]:
                raise TraceError(f"ACT entry {indices[position]} rejects 0x{entry['reject']:04x} "
                                 f"outside its requests 0x{entry['request']:04x}")
            if entry["request"]:
                self.acts.append((position, entry["request"], entry["reject"]))

    def marker(self, position):
        entry = self.order[position]
        return entry["payload"] if entry["type"] == trace.MARKER else None

    def next_marker(self, position):
        for later in range(position + 1, len(self.order)):
            if self.order[later]["type"] == trace.MARKER:
                return later
        return None

    def records(self, start, stop):
        return [entry["payload"] for entry in self.order[start + 1:stop] if entry["type"] == trace.RECORD]

    def played(self, time):
        return [position for position, entry in enumerate(self.order)
                if entry["type"] == trace.MARKER and entry["payload"] & PLAYED_FLAGS
                and entry["payload"] >> 16 == time]


class Placement:
    def __init__(self, start, stop, rejects):
        self.start = start
        self.stop = stop
        self.rejects = rejects


def place(requests, acts, start, end):
    """The segment's requests (time, mask) laid on ACT entries from acts[start]
    on, all before trace position end.  A waiting ACT merges the masks of
    later samples, so one entry may take several samples, never one channel
    twice.  None when they do not fit."""
    rejects = {}
    index, act = 0, start
    while index < len(requests):
        if act >= len(acts) or acts[act][0] >= end:
            return None
        _, request, reject = acts[act]
        group = 0
        while group != request:
            if index >= len(requests):
                return None
            time, mask = requests[index]
            if mask & ~request or mask & group:
                return None
            group |= mask
            if reject & mask:
                rejects[time] = reject & mask
            index += 1
        act += 1
    return Placement(start, act, rejects)


def placements(requests, acts, lower, end):
    if not requests:
        return [Placement(lower, lower, {})]
    found = []
    for start in range(lower, len(acts)):
        if acts[start][0] >= end:
            break
        placed = place(requests, acts, start, end)
        if placed:
            found.append(placed)
    return found


# ============================================================================
# One segment against the model
# ============================================================================
class Result:
    def __init__(self, name):
        self.name = name
        self.differences = []
        self.records = 0
        self.rejects = 0
        self.lower = 0

    @property
    def ok(self):
        return not self.differences


def record_line(value):
    return f"{value:016x} ({trace.record_text(value)})"


def check_segment(model, view, position, segment, lower):
    """Records of the marker at position, up to the next marker, against the
    model run with the rejects that the ACT entries show."""
    marker = view.marker(position)
    following = view.next_marker(position)
    config_id = marker >> 8 & 0xFF
    result = Result(f"segment at time {segment.start} ({segment.length} samples, configuration {config_id})")
    result.lower = lower

    first = model.run(segment, config_id, {})
    requests = [(time, mask) for time, mask, _ in first.requests]
    found = placements(requests, view.acts, lower, following)
    if not found:
        result.differences.append(f"the model's {len(requests)} request samples are not found in order in the "
                                  f"trace's ACT entries before the next marker")
        return result
    rejects = found[0].rejects
    if any(placed.rejects != rejects for placed in found):
        result.differences.append(f"the model's requests fit {len(found)} places in the trace with different "
                                  f"rejects, so the rejects are not decided")
        return result
    result.lower = min(placed.stop for placed in found)
    result.rejects = sum(bin(mask).count("1") for mask in rejects.values())
    final = model.run(segment, config_id, rejects) if rejects else first
    if [request[:2] for request in final.requests] != requests:
        result.differences.append("the model's requests changed with the rejects")

    # bit 6 tells the first marker after a core reset, which one segment cannot
    if (final.marker ^ marker) & ~AFTER_RESET:
        result.differences.append(f"marker: trace {marker:016x} ({trace.marker_text(marker)}), "
                                  f"model {final.marker:016x} ({trace.marker_text(final.marker)})")
    records = view.records(position, following)
    result.records = len(records)
    result.differences += record_differences(records, final.records)
    return result


def record_differences(seen, want):
    """Differing, missing and extra records, numbered in the model's order."""
    lines = []
    matcher = difflib.SequenceMatcher(None, want, seen, autojunk=False)
    for kind, want_start, want_stop, seen_start, seen_stop in matcher.get_opcodes():
        if kind == "equal":
            continue
        pairs = min(want_stop - want_start, seen_stop - seen_start) if kind == "replace" else 0
        for offset in range(pairs):
            model_value, trace_value = want[want_start + offset], seen[seen_start + offset]
            lines.append(f"record {want_start + offset}: trace {record_line(trace_value)}, "
                         f"model {record_line(model_value)}, bits 0x{trace_value ^ model_value:016x} differ")
        for index in range(want_start + pairs, want_stop):
            lines.append(f"record {index}: missing from the trace, model {record_line(want[index])}")
        for index in range(seen_start + pairs, seen_stop):
            lines.append(f"extra record in the trace before model record {want_stop}: {record_line(seen[index])}")
    return lines


def report(result, out):
    if result.ok:
        out.write(f"window: {result.name}: {result.records} records equal the model, "
                  f"{result.rejects} rejects taken from the trace\n")
        return
    count = len(result.differences)
    out.write(f"window: {result.name}: {count} difference{'' if count == 1 else 's'} from the model\n")
    for line in result.differences[:LISTED]:
        out.write(f"window:   {line}\n")
    if len(result.differences) > LISTED:
        out.write(f"window:   {len(result.differences) - LISTED} further differences not listed\n")


# ============================================================================
# Operations
# ============================================================================
def guard_counters(device):
    """OVERRUN_COUNT and MARKERS_LOST, which must not move during a check."""
    overrun, _, lost = device.read(reg.REGISTERS["OVERRUN_COUNT"][0], 3)
    return {"OVERRUN_COUNT": overrun, "MARKERS_LOST": lost}


def compare_guard(before, after):
    return [f"{name} moved from {before[name]} to {after[name]}" for name in before if after[name] != before[name]]


def snapshot_check(device, model, post_depth, timeout, interval, out, save=None):
    before = guard_counters(device)
    device.trace_arm(4, SNAPSHOT_FLAG, post_depth)
    mode = reg.REGISTERS["WINDOW_MODE"][0]
    answer = device.write_answer(mode, [1])
    if not answer.ok:
        raise AccessError(answer, "snapshot arm (WINDOW_MODE 1)")

    # complete or cut short, or disarmed some other way
    try:
        status = device.poll(reg.REGISTERS["WINDOW_STATUS"][0], lambda value: value & 0xC or not value & 0x3,
                             timeout, interval)
    except CheckError:
        device.write_answer(mode, [0])
        device.trace_stop()
        raise
    if status & 0x8:
        raise CheckError(f"snapshot cut short, WINDOW_STATUS {reg.window_status_text(status)}")
    if not status & 0x4:
        raise CheckError(f"snapshot ended without completing, WINDOW_STATUS {reg.window_status_text(status)}")
    device.trace_wait(timeout, interval)

    time, flags, samples = device.snapshot()
    segment = Segment(time, flags, samples)
    out.write(f"window: snapshot at time {time}, {segment.length} samples, seg_flags 0x{flags:02x}\n")
    if save:
        write_segment(save, segment, "written by petctl window check from the sample window")
        out.write(f"window: snapshot written to {save}\n")
    if not flags & SNAPSHOT_FLAG:
        raise CheckError(f"SNAPSHOT_INFO gives seg_flags 0x{flags:02x} without bit 5")

    _, status, entries = device.trace_read()
    view = TraceView(status, entries)
    if view.condition is None:
        raise CheckError("the trace holds no condition entry")
    marker = view.marker(view.condition)
    if marker is None or not marker & SNAPSHOT_FLAG:
        raise CheckError("the trace's condition entry is no marker with flag bit 5")
    if marker >> 16 != time:
        raise CheckError(f"the condition marker has time {marker >> 16}, the snapshot {time}")
    if view.next_marker(view.condition) is None:
        raise CheckError(f"the trace ends {len(view.order) - 1 - view.condition} entries after the snapshot's "
                         f"marker without the next marker, so its records are not known to be whole; "
                         f"a larger post depth or recording on is needed")

    result = check_segment(model, view, view.condition, segment, 0)
    report(result, out)
    moved = compare_guard(before, guard_counters(device))
    for line in moved:
        out.write(f"window: {line}\n")
    if not result.ok or moved:
        out.write("window check: FAIL\n")
        raise CheckError(f"snapshot at time {time} differs from the model or a guard counter moved")
    out.write("window check: PASS\n")


def start_playback(device, timeout, interval):
    """WINDOW_MODE 2, written again while the window refuses it."""
    waited = 0.0
    while True:
        answer = device.write_answer(reg.REGISTERS["WINDOW_MODE"][0], [2])
        if answer.ok:
            return waited
        if answer.status != protocol.REFUSED:
            raise AccessError(answer, "playback start (WINDOW_MODE 2)")
        if waited >= timeout:
            raise CheckError(f"WINDOW_MODE 2 refused for {timeout * 1e6:.0f} us")
        device.transport.pause(interval)
        waited += interval


def play(device, model, segment, time, count, stride, post_depth, timeout, interval, out):
    if not valid_play_length(segment.length):
        raise ValueError(f"a played segment has a multiple of 16 from 64 to 2,048 samples, not {segment.length}")
    if not 1 <= count <= 0xFFFF:
        raise ValueError(f"play count {count} is outside 1 to 65,535")
    if not segment.length <= stride < 1 << 32:
        raise ValueError(f"stride {stride} is below the length {segment.length} or above 32 bits")
    last = time + (count - 1) * stride + segment.length - 1
    if not 0 <= time or last > TIME_MASK:
        raise ValueError("played times must stay inside 48 bits, because the model does not wrap them")
    if device.read_one(reg.REGISTERS["CONTROL"][0]) & 1:
        raise CheckError("RECORD_ENABLE is set; playback needs recording off (record off)")

    played_address = reg.REGISTERS["SEGMENTS_PLAYED"][0]
    played_before = device.read_one(played_address)
    before = guard_counters(device)

    # window, read back, then the settings
    device.window_write(segment.samples)
    if device.window_read(segment.length) != segment.samples:
        raise CheckError("the window reads back other samples than were written")
    device.write(reg.REGISTERS["PLAY_LENGTH"][0],
                 [segment.length, count, time & 0xFFFFFFFF, time >> 32 & 0xFFFF, stride])

    device.trace_arm(4, PLAYED_FLAGS, post_depth)
    status_address = reg.REGISTERS["WINDOW_STATUS"][0]
    device.poll(status_address, lambda value: value >> 6 & 1, timeout, interval)
    waited = start_playback(device, timeout, interval)
    out.write(f"window: playback of {count} x {segment.length} samples from time {time}, stride {stride}"
              + (f", started after {waited * 1e6:.0f} us of refusals\n" if waited else "\n"))
    device.poll(status_address, lambda value: not value >> 4 & 1, timeout, interval)

    played = device.read_one(played_address) - played_before
    if device.trace_status() & 1:
        device.trace_stop()
    _, status, entries = device.trace_read()
    view = TraceView(status, entries)

    failures = []
    if played != count:
        failures.append(f"SEGMENTS_PLAYED rose by {played}, {count} segments were played")
    checked, lower = 0, 0
    for number in range(count):
        played_time = time + number * stride
        found = view.played(played_time)
        if not found:
            out.write(f"window: played segment {number} at time {played_time} not checked: "
                      f"its marker is not in the trace\n")
            continue
        if view.next_marker(found[0]) is None:
            out.write(f"window: played segment {number} at time {played_time} not checked: "
                      f"the trace holds no marker after it\n")
            continue
        result = check_segment(model, view, found[0], segment.moved(played_time, PLAYED_FLAGS), lower)
        lower = result.lower
        report(result, out)
        checked += 1
        if not result.ok:
            failures.append(f"played segment {number} at time {played_time} differs from the model")
    if not checked:
        failures.append("no played segment was checked; two or more are needed, because the last one has no "
                        "next marker")
    failures += compare_guard(before, guard_counters(device))

    for line in failures:
        out.write(f"window: {line}\n")
    out.write(f"window play: {checked} of {count} played segments checked, {'FAIL' if failures else 'PASS'}\n")
    if failures:
        raise CheckError(failures[0])


def save(device, path, out):
    status = device.window_status()
    if status & 0x3 or not status & 0x4:
        raise CheckError(f"no complete snapshot to save, WINDOW_STATUS {reg.window_status_text(status)}")
    time, flags, samples = device.snapshot()
    write_segment(path, Segment(time, flags, samples), "written by petctl window save from the sample window")
    out.write(f"window: snapshot at time {time}, {len(samples)} samples, seg_flags 0x{flags:02x}, "
              f"written to {path}\n")
