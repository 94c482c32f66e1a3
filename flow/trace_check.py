#!/usr/bin/env python3
# ============================================================================
# trace_check.py : trace dumps against the link stream and the model
# ============================================================================
"""Check the trace dumps of a top-level run against the link items that
petmodel check decoded from the link receiver's bit stream, the request and
reject masks and BL of the model's admission and, with --activity, the trace
capture inputs that the testbench logged in every core cycle."""
import argparse
import bisect
import sys

ENTRIES = 4096
ACT, RECORD, MARKER = 1, 2, 3
TYPE_NAMES = {ACT: "ACT", RECORD: "RECORD", MARKER: "MARKER"}
LABELS = ("done", "wrapped", "middle", "stopped")


class Failures:
    def __init__(self):
        self.count = 0

    def __call__(self, text):
        self.count += 1
        if self.count <= 30:
            print(f"trace_check: FAIL {text}")


fail = Failures()


# ============================================================================
# Input files
# ============================================================================
def read_dumps(path):
    dumps, dump = [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "dump" and len(words) == 2 and dump is None:
                    dump = {"label": words[1], "entries": [], "complete": False, "where": where}
                elif words[0] == "settings" and len(words) == 4 and dump is not None:
                    dump["kind"] = int(words[1], 16) & 0xF
                    dump["value"] = int(words[2], 16) & 0xFFFF
                    dump["post_depth"] = int(words[3], 16) & 0xFFF
                elif words[0] == "status" and len(words) == 2 and dump is not None:
                    dump["status"] = int(words[1], 16)
                elif words[0] == "entry" and len(words) == 5 and dump is not None:
                    high, middle, low = (int(word, 16) for word in words[2:])
                    if high >> 8:
                        fail(f"{where}: word 2 of entry {words[1]} has bits above 7 set ({high:08x})")
                    dump["entries"].append((int(words[1]), (high & 0xFF) << 64 | middle << 32 | low))
                elif words[0] == "end" and len(words) == 1 and dump is not None:
                    dump["complete"] = True
                    dumps.append(dump)
                    dump = None
                else:
                    raise ValueError
            except ValueError:
                raise SystemExit(f"trace_check: {where}: unparsed line '{line.rstrip()}'")
    if dump is not None:
        fail(f"{dump['where']}: dump '{dump['label']}' has no end line, the read-back stopped")
    return dumps


def read_received(path):
    items = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[0] not in ("M", "R", "A"):
                raise SystemExit(f"trace_check: {path}:{number}: unparsed line '{line.rstrip()}'")
            items.append((MARKER if words[0] == "M" else RECORD, int(words[1], 16)))
    return items


def read_triggers(path):
    samples, span = [], -1
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) == 2 and words[0] == "S":
                span += 1
            elif len(words) == 6 and words[0] == "T" and span >= 0:
                samples.append({"time": int(words[1], 16), "request": int(words[2], 16),
                                "reject": int(words[3], 16), "backlog": int(words[4]), "count": int(words[5]),
                                "span": span})
            else:
                raise SystemExit(f"trace_check: {path}:{number}: unparsed line '{line.rstrip()}'")
    return samples


# ============================================================================
# Entries
# ============================================================================
def decode(value):
    kind = value >> 70
    entry = {"type": kind, "value": value}
    if kind == ACT:
        entry.update(cycle=(value >> 48) & 0x3FFFFF, request=(value >> 32) & 0xFFFF, reject=(value >> 16) & 0xFFFF,
                     busy=(value >> 12) & 0xF, backlog=(value >> 6) & 0x3F, low=value & 0x3F)
    elif kind in (RECORD, MARKER):
        entry.update(cycle=(value >> 64) & 0x3F, payload=value & (2**64 - 1))
    return entry


def meets(entry, kind, value):
    if kind == 0:
        return True
    if kind == 1:
        return entry["type"] == ACT and entry["request"] & value != 0
    if kind == 2:
        return entry["type"] == ACT and entry["reject"] != 0
    if kind == 3:
        return entry["type"] == RECORD and (entry["payload"] >> 14) & 0xFFFF >= value
    if kind == 4:
        return entry["type"] == MARKER and entry["payload"] & value & 0xFF != 0
    return False


def name(position, entry):
    return f"entry {position} (index {entry['index']}, {TYPE_NAMES.get(entry['type'], 'no type')})"


# ============================================================================
# Records and markers against the link
# ============================================================================
def match_link(label, trace, received):
    events = [(position, entry) for position, entry in enumerate(trace) if entry["type"] in (RECORD, MARKER)]
    if not events:
        return 0
    wanted = [(entry["type"], entry["payload"]) for _, entry in events]
    best, best_length = None, -1
    for start in range(len(received)):
        if received[start] != wanted[0]:
            continue
        length = 0
        while length < len(wanted) and start + length < len(received) and \
                received[start + length] == wanted[length]:
            length += 1
        if length == len(wanted):
            return len(wanted)
        if length > best_length:
            best, best_length = start, length
    if best is None:
        position, entry = events[0]
        fail(f"{label}: {name(position, entry)} {entry['payload']:016x} is not in the link stream")
    else:
        position, entry = events[best_length]
        got = received[best + best_length] if best + best_length < len(received) else None
        link_text = f"link item {best + best_length} is {TYPE_NAMES[got[0]]} {got[1]:016x}" if got \
            else "the link stream ends"
        fail(f"{label}: {name(position, entry)} {entry['payload']:016x} after {best_length} matching records and "
             f"markers, {link_text}")
    return 0


# ============================================================================
# ACT request masks against the model
# ============================================================================
def merge_limits(trace):
    """Largest number of cycles each ACT can hold: one, or, when it carries
    the cycle of a record or marker written just before it, the cycles from
    that one to the cycle after the last of them."""
    limits = []
    for position, entry in enumerate(trace):
        if entry["type"] != ACT:
            continue
        run = []
        before = position - 1
        while before >= 0 and trace[before]["type"] in (RECORD, MARKER):
            run.append(trace[before]["cycle"])
            before -= 1
        limit = 1
        if run and entry["cycle"] % 64 in run:
            limit = (run[0] + 1 - entry["cycle"]) % 64 + 1
        limits.append((position, entry, limit))
    return limits


def align(acts, samples, start):
    """Groups of model samples, one group per ACT, from sample start on, or
    the number of ACT entries that some grouping explains.  Samples reach
    admission at most one per cycle, so two single-cycle ACT entries of one
    span lie at least as many cycles apart as their samples."""
    reachable, steps = {(start, None): None}, []
    for number, (_, entry, limit) in enumerate(acts):
        following = {}
        for state in reachable:
            position, previous = state
            if limit == 1 and previous is not None and acts[number - 1][2] == 1 and position < len(samples):
                earlier = samples[previous]
                if earlier["span"] == samples[position]["span"] and \
                        entry["cycle"] - acts[number - 1][1]["cycle"] < samples[position]["time"] - earlier["time"]:
                    continue
            request = reject = 0
            for size in range(1, limit + 1):
                if position + size > len(samples):
                    break
                sample = samples[position + size - 1]
                if size > 1 and (sample["span"] != samples[position]["span"] or
                                 sample["time"] - samples[position]["time"] > limit - 1):
                    break
                request |= sample["request"]
                reject |= sample["reject"]
                if request & ~entry["request"] or reject & ~entry["reject"]:
                    break
                if request == entry["request"] and reject == entry["reject"]:
                    following.setdefault((position + size, position), state)
        if not following:
            return None, number
        steps.append(following)
        reachable = following
    # one grouping, walked back from the first end reached
    owner, state = {}, min(reachable)
    for number in range(len(acts) - 1, -1, -1):
        before = steps[number][state]
        for index in range(before[0], state[0]):
            owner[index] = acts[number][0]
        state = before
    return owner, len(acts)


def record_order(trace, samples, owner):
    """Every record whose request lies among the matched samples must come
    after the ACT of that request, and none may come from a later request.
    A marker passes admission with the first sample of its segment, so no
    ACT after a marker entry holds an earlier sample."""
    first, last = min(owner), max(owner)
    earliest = {}
    for index, act in owner.items():
        earliest[act] = min(earliest.get(act, samples[index]["time"]), samples[index]["time"])
    marker_time = None
    for trace_position, entry in enumerate(trace):
        if entry["type"] == MARKER:
            marker_time = entry["payload"] >> 16
        elif marker_time is not None and earliest.get(trace_position, marker_time) < marker_time:
            return False
    for trace_position, entry in enumerate(trace):
        if entry["type"] != RECORD:
            continue
        channel = entry["payload"] >> 60
        coarse = (entry["payload"] >> 36) & 0xFFFFFF
        found = False
        for index in range(first, last + 1):
            sample = samples[index]
            if (sample["time"] - coarse) % (1 << 24) in range(15, 21) and sample["request"] >> channel & 1:
                found = True
                if owner[index] >= trace_position:
                    return False
        if not found and (coarse + 15 - samples[first]["time"]) % (1 << 24) < (1 << 23) and \
                (samples[last]["time"] - coarse - 20) % (1 << 24) < (1 << 23):
            return False
    return True


def backlog_window(samples, index, steps):
    """BL of the model after sample index and after each of the next steps
    samples in processing order.  A sample without a request has no line, so
    its BL follows from the decrement on a sample count of 15 mod 16."""
    backlog, count, following = samples[index]["backlog"], samples[index]["count"], index + 1
    values = [backlog]
    for _ in range(steps):
        count += 1
        if following < len(samples) and samples[following]["count"] == count:
            backlog = samples[following]["backlog"]
            following += 1
        elif count % 16 == 15 and backlog > 0:
            backlog -= 1
        values.append(backlog)
    return values


def backlog_misses(acts, samples, owner):
    """ACT entries whose BL is not that of the model after their last
    request.  BL reaches trace capture two cycles ahead of the masks, and an
    ACT that waited takes BL of the cycle it is written in, so up to limit + 1
    later samples may have passed admission by then."""
    last = {}
    for index, position in owner.items():
        last[position] = max(last.get(position, index), index)
    misses = []
    for position, entry, limit in acts:
        allowed = backlog_window(samples, last[position], limit + 1)
        if entry["backlog"] not in allowed:
            misses.append((position, entry, limit, samples[last[position]], allowed))
    return misses


def match_model(label, trace, samples):
    acts = [item for item in merge_limits(trace) if item[1]["request"] or item[1]["reject"]]
    for position, entry, _ in acts:
        if entry["reject"] & ~entry["request"]:
            fail(f"{label}: {name(position, entry)} rejects {entry['reject']:04x} outside its request mask "
                 f"{entry['request']:04x}")
    if not acts:
        return 0, 0
    starts, deepest = [], (-1, None)
    for start in range(len(samples)):
        if samples[start]["request"] & ~acts[0][1]["request"]:
            continue
        owner, reached = align(acts, samples, start)
        if owner:
            starts.append(owner)
        elif reached > deepest[0]:
            deepest = (reached, start)
    if not starts:
        reached, start = max(deepest[0], 0), deepest[1]
        position, entry, limit = acts[reached]
        near = samples[start + reached] if start is not None and start + reached < len(samples) else None
        model_text = f", near the model sample at time {near['time']}" if near else ""
        fail(f"{label}: {name(position, entry)} requests {entry['request']:04x} and rejects {entry['reject']:04x} "
             f"(at most {limit} cycles merged); no model alignment passes it, the best stops after {reached} of "
             f"{len(acts)} ACT entries{model_text}")
        return 0, 0
    ordered = [owner for owner in starts if record_order(trace, samples, owner)]
    if not ordered:
        fail(f"{label}: the ACT entries match the model at {len(starts)} places, but at none of them does every "
             f"record follow the ACT of its request")
        return 0, 0
    misses = [backlog_misses(acts, samples, owner) for owner in ordered]
    if all(misses):
        position, entry, limit, sample, allowed = min(misses, key=len)[0]
        fail(f"{label}: {name(position, entry)} has BL {entry['backlog']}, the model gives "
             f"{' or '.join(str(value) for value in sorted(set(allowed)))} after the sample at time {sample['time']} "
             f"(count {sample['count']}) and the {limit + 1} samples after it; {min(len(miss) for miss in misses)} of "
             f"{len(acts)} ACT entries differ at the best of {len(ordered)} alignments")
        return 0, 0
    return len(acts), len(ordered)


# ============================================================================
# Entries against the trace capture inputs
# ============================================================================
CYCLES = 1 << 22


def read_activity(path):
    """Epochs of the probe log, one per core reset, each a list of logged
    cycles in order.  A cycle not logged repeats the one before it without
    requests, rejects, link FIFO write or TRACE_CONTROL write."""
    epochs, complete = [], False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if complete:
                    raise ValueError
                if words == ["R"]:
                    epochs.append([])
                elif words[0] == "C" and len(words) == 10 and epochs and words[3] in ("-", "A", "S", "N"):
                    cycle = int(words[1])
                    if epochs[-1] and cycle <= epochs[-1][-1]["cycle"]:
                        raise ValueError
                    epochs[-1].append({"cycle": cycle, "armed": int(words[2]), "control": words[3],
                                       "request": int(words[4], 16), "reject": int(words[5], 16),
                                       "busy": int(words[6], 16), "backlog": int(words[7]),
                                       "type": int(words[8], 16), "payload": int(words[9], 16)})
                elif words[0] == "END" and len(words) == 2:
                    complete = True
                else:
                    raise ValueError
            except ValueError:
                raise SystemExit(f"trace_check: {path}:{number}: unparsed line '{line.rstrip()}'")
    if not complete:
        fail(f"{path}: the probe log has no END line, the run stopped before the probe closed it")
    for epoch in epochs:
        if epoch and epoch[-1]["cycle"] >= CYCLES:
            fail(f"{path}: an epoch of {epoch[-1]['cycle']} cycles wraps the 22-bit cycle count, which this "
                 f"check does not follow")
    return [Inputs(epoch) for epoch in epochs]


class Inputs:
    """Trace capture inputs of one epoch, cycle by cycle."""

    def __init__(self, lines):
        self.lines = lines
        self.cycles = [line["cycle"] for line in lines]

    def at(self, cycle):
        position = bisect.bisect_right(self.cycles, cycle) - 1
        if position < 0:
            return None
        line = self.lines[position]
        if line["cycle"] == cycle:
            return line
        return dict(line, cycle=cycle, control="-", request=0, reject=0, type=0, payload=0)

    def event(self, cycle):
        line = self.at(cycle)
        return line is not None and line["type"] in (1, 2)

    def busy_change(self, cycle):
        now, before = self.at(cycle), self.at(cycle - 1)
        return now is not None and now["busy"] != (before["busy"] if before else 0)

    def activity(self, cycle):
        line = self.at(cycle)
        return line is not None and (line["request"] != 0 or line["reject"] != 0 or self.busy_change(cycle))

    def steps(self, first, last):
        """Cycles from first to last that can write an entry: the logged ones
        and the cycle after each, in which a waiting ACT may be written."""
        low, high = bisect.bisect_left(self.cycles, first - 1), bisect.bisect_right(self.cycles, last)
        cycles = {first}
        for cycle in self.cycles[low:high]:
            cycles.update(step for step in (cycle, cycle + 1) if first <= step <= last)
        return sorted(cycles)

    def end(self):
        return self.cycles[-1] + 1 if self.cycles else 0


def replay(inputs, first, last):
    """Entries that the rules of trace capture write from cycle first to last
    with the trace armed throughout, as (cycle written, value)."""
    entries, waiting = [], None
    for cycle in inputs.steps(first, last):
        line = inputs.at(cycle)
        active = inputs.activity(cycle)
        if waiting:
            merged = (waiting[0], waiting[1] | line["request"], waiting[2] | line["reject"])
        else:
            merged = (cycle, line["request"], line["reject"])
        if line["type"] in (1, 2):
            tag = MARKER if line["type"] == 2 else RECORD
            entries.append((cycle, tag << 70 | (cycle & 0x3F) << 64 | line["payload"]))
            waiting = merged if active or waiting else None
        elif active or waiting:
            entries.append((cycle, ACT << 70 | (merged[0] % CYCLES) << 48 | merged[1] << 32 | merged[2] << 16 |
                            line["busy"] << 12 | line["backlog"] << 6))
            waiting = None
    return entries


def arm_periods(epochs):
    """Every arming of the trace: its epoch, the arm cycle, the last cycle
    that may write an entry (stop, new arming or end of the epoch), how it
    ended and the first cycle in which the design shows it disarmed."""
    periods = []
    for epoch, inputs in enumerate(epochs):
        for position, line in enumerate(inputs.lines):
            if line["control"] != "A":
                continue
            period = {"epoch": epoch, "arm": line["cycle"], "last": inputs.end(), "end": "reset"}
            later = inputs.lines[position + 1:]
            for other in later:
                if other["control"] in ("A", "S"):
                    period["last"] = other["cycle"]
                    period["end"] = "stop" if other["control"] == "S" else "arm"
                    break
            period["fall"] = next((other["cycle"] for other in later
                                   if not other["armed"] and other["cycle"] <= period["last"] + 1), None)
            periods.append(period)
    return periods


def predict(inputs, period, kind, value, post_depth):
    """Entries written in one arming under the settings read back, the
    condition entry and whether the post depth was reached."""
    sequence = replay(inputs, period["arm"] + 1, period["last"])
    condition = next((position for position, (_, entry) in enumerate(sequence)
                      if meets(decode(entry), kind, value)), None)
    done = condition is not None and condition + post_depth < len(sequence)
    if done:
        sequence = sequence[:condition + post_depth + 1]
    return sequence, condition, done


def check_fields(label, trace, inputs):
    """Every ACT entry against the inputs at its time stamp: the masks of its
    cycles, engines busy and BL of the cycle it was written in (the first
    cycle without a record or marker), and an ACT without requests only at a
    change of the engines-busy set.  Then every cycle with activity between
    the first and the last ACT read must lie in one ACT entry."""
    spans, quiet = [], 0
    for position, entry in enumerate(trace):
        if entry["type"] != ACT:
            continue
        first = entry["cycle"]
        written = first
        while inputs.event(written):
            written += 1
        line = inputs.at(written)
        if line is None:
            fail(f"{label}: {name(position, entry)} has cycle {first}, before the first cycle of the probe log")
            continue
        request = reject = 0
        for cycle in range(first, written + 1):
            request |= inputs.at(cycle)["request"]
            reject |= inputs.at(cycle)["reject"]
        text = f"{label}: {name(position, entry)} of cycle {first}, written in cycle {written}"
        if entry["busy"] != line["busy"]:
            fail(f"{text}: engines busy {entry['busy']:x}, the trace capture inputs give {line['busy']:x}")
        if entry["backlog"] != line["backlog"]:
            fail(f"{text}: BL {entry['backlog']}, the trace capture inputs give {line['backlog']}")
        if entry["request"] != request or entry["reject"] != reject:
            fail(f"{text}: masks {entry['request']:04x} {entry['reject']:04x}, the trace capture inputs give "
                 f"{request:04x} {reject:04x}")
        if not entry["request"] and not entry["reject"]:
            quiet += 1
            if not inputs.busy_change(first):
                fail(f"{label}: {name(position, entry)} has no request in cycle {first}, where the engines-busy "
                     f"set does not change")
        spans.append((first, written))
    missed = 0
    if spans:
        starts = [span[0] for span in spans]
        low = bisect.bisect_left(inputs.cycles, spans[0][0])
        high = bisect.bisect_right(inputs.cycles, spans[-1][1])
        for cycle in inputs.cycles[low:high]:
            if not inputs.activity(cycle):
                continue
            holder = bisect.bisect_right(starts, cycle) - 1
            if holder < 0 or cycle > spans[holder][1]:
                missed += 1
                if missed == 1:
                    kind = "requests" if inputs.at(cycle)["request"] else "a change of the engines-busy set"
                    fail(f"{label}: the trace capture inputs show {kind} in cycle {cycle} while armed, and no ACT "
                         f"entry holds that cycle")
    if missed > 1:
        fail(f"{label}: {missed - 1} further cycles with activity are in no ACT entry")
    return len(spans), quiet


def check_inputs(label, dump, trace, memory, period, inputs, status_fields):
    """The dump against the entries that the rules of trace capture give for
    the inputs logged since arming."""
    kind, value, post_depth = dump["kind"], dump["value"], dump["post_depth"]
    triggered, done, wrapped, next_index, condition_index = status_fields
    acts, quiet = check_fields(label, trace, inputs)

    sequence, condition, want_done = predict(inputs, period, kind, value, post_depth)
    want_fall = sequence[-1][0] + 1 if want_done and sequence else \
        period["last"] + 1 if period["end"] == "stop" else None
    if period["fall"] != want_fall:
        fail(f"{label}: the design disarms the trace in cycle {period['fall']}, the rules give {want_fall}")
    want_triggered = condition is not None
    if want_triggered != bool(triggered) or (want_triggered and condition % ENTRIES != condition_index):
        where = f"entry {condition} since arming, written in cycle {sequence[condition][0]}," if want_triggered \
            else "no entry since arming"
        fail(f"{label}: {where} is the first that meets condition kind {kind}, the status gives triggered "
             f"{triggered} and condition index {condition_index}")
    want = (want_done, len(sequence) >= ENTRIES, len(sequence) % ENTRIES)
    if want != (bool(done), bool(wrapped), next_index):
        fail(f"{label}: status done {done}, wrapped {wrapped}, next index {next_index}; the rules give "
             f"{int(want[0])}, {int(want[1])}, {want[2]}")

    differ = 0
    kept = sequence[-ENTRIES:]
    oldest = len(sequence) - len(kept)
    for number, (cycle, expected) in enumerate(kept):
        index = (oldest + number) % ENTRIES
        if index < len(memory) and memory[index]["value"] != expected:
            differ += 1
            if differ == 1:
                fail(f"{label}: entry index {index} reads {memory[index]['value']:018x}, the rules of trace capture "
                     f"give {expected:018x} for cycle {cycle}")
    if differ > 1:
        fail(f"{label}: {differ - 1} further entries differ from the rules")

    # earlier entries that meet this condition or a neighbouring one
    before = replay(inputs, 0, period["arm"])
    armed_earlier = sum(1 for _, entry in before if meets(decode(entry), kind, value))
    kept_before = [decode(entry) for _, entry in kept[:max(condition - oldest, 0)]] if want_triggered else []
    neighbours = [sum(1 for entry in kept_before if meets(entry, other, 0 if other == 3 else 0xFFFF))
                  for other in (1, 2, 3, 4)]
    condition_text = f"entry {condition} since arming is the condition entry" if want_triggered else \
        "no entry meets the condition"
    print(f"trace_check: {label}: the rules give {len(sequence)} entries since arming in cycle {period['arm']}, "
          f"{acts} ACT entries ({quiet} without requests) compared with the inputs; {condition_text}, "
          f"{len(kept_before)} kept entries before it ({neighbours[0]} ACT with requests, {neighbours[1]} with "
          f"rejects, {neighbours[2]} records, {neighbours[3]} markers with flags); {armed_earlier} entries before "
          f"arming would meet the condition")


def check_dump(number, dump, received, samples, period=None, inputs=None):
    label = f"dump {number} ({dump['label']})"
    if dump["label"] not in LABELS:
        fail(f"{label}: unknown label, expected one of {', '.join(LABELS)}")
        return None
    if "status" not in dump or "kind" not in dump:
        fail(f"{label}: settings or status line missing")
        return None
    status = dump["status"]
    armed, triggered, done, wrapped = (status >> bit & 1 for bit in range(4))
    next_index, condition_index = (status >> 4) & 0xFFF, (status >> 16) & 0xFFF
    kind, value, post_depth = dump["kind"], dump["value"], dump["post_depth"]
    print(f"trace_check: {label}: kind {kind}, value {value:04x}, post depth {post_depth}, status {status:08x}, "
          f"{len(dump['entries'])} entries")

    # status
    if status >> 28:
        fail(f"{label}: status {status:08x} has bits above 27 set")
    if armed:
        fail(f"{label}: the trace is still armed")
    if dump["label"] in ("done", "wrapped", "middle") and not (done and triggered):
        fail(f"{label}: done and triggered should be set, status {status:08x}")
    if dump["label"] == "stopped" and done:
        fail(f"{label}: a stopped trace has done set")
    if (dump["label"] in ("wrapped", "middle")) != bool(wrapped) and dump["label"] != "stopped":
        fail(f"{label}: wrapped is {wrapped}")
    if not triggered and condition_index != 0:
        fail(f"{label}: condition index {condition_index} without triggered")

    # entries in memory order, then from the oldest
    count = ENTRIES if wrapped else next_index
    indices = [index for index, _ in dump["entries"]]
    if indices != list(range(count)):
        fail(f"{label}: entries read are not indices 0 to {count - 1}")
        return None
    memory = []
    for index, value_read in dump["entries"]:
        entry = decode(value_read)
        entry["index"] = index
        memory.append(entry)
    oldest = next_index if wrapped else 0
    trace = memory[oldest:] + memory[:oldest]
    if not trace:
        fail(f"{label}: no entry was written")
        return None

    for position, entry in enumerate(trace):
        if entry["type"] not in TYPE_NAMES:
            fail(f"{label}: {name(position, entry)} has type bits 00")
            return None
        if entry["type"] == ACT and entry["low"]:
            fail(f"{label}: {name(position, entry)} has bits 5:0 set")
    acts = [(position, entry) for position, entry in enumerate(trace) if entry["type"] == ACT]
    for (_, first), (position, second) in zip(acts, acts[1:]):
        if second["cycle"] <= first["cycle"]:
            fail(f"{label}: {name(position, second)} has cycle {second['cycle']}, not after {first['cycle']} "
                 f"of the ACT before it")
            break

    # condition entry and post depth
    if triggered:
        position = (condition_index - oldest) % ENTRIES
        if position >= len(trace):
            fail(f"{label}: condition index {condition_index} lies outside the entries written")
            return None
        if not meets(trace[position], kind, value):
            fail(f"{label}: the condition {name(position, trace[position])} does not meet condition kind {kind}")
        earlier = [before for before in range(position) if meets(trace[before], kind, value)]
        if earlier:
            fail(f"{label}: {name(earlier[0], trace[earlier[0]])} meets the condition before the condition entry "
                 f"at {position}")
        if kind == 0 and (position != 0 or wrapped):
            fail(f"{label}: kind 0 must trigger on the first entry")
        following = len(trace) - 1 - position
        if done and following != post_depth:
            fail(f"{label}: {following} entries follow the condition entry, TRACE_POST_DEPTH is {post_depth}")
        if not done and following >= post_depth:
            fail(f"{label}: {following} entries follow the condition entry of a stopped trace, TRACE_POST_DEPTH "
                 f"is {post_depth}")
        if wrapped and position > 0 and inputs is None:
            print(f"trace_check: {label}: {position} entries before the condition entry remain; older ones "
                  f"were overwritten and are not checked for the condition")
        if dump["label"] == "middle" and inputs is None:
            fail(f"{label}: a condition entry after the memory wrapped is proven first only against the probe log "
                 f"of the trace capture inputs, and there is none")
        if dump["label"] == "middle":
            neighbours = [before for before in range(position)
                          if any(meets(trace[before], other, 0 if other == 3 else 0xFFFF) for other in (1, 2, 3, 4))]
            if not neighbours:
                fail(f"{label}: {position} entries come before the condition entry and none meets a neighbouring "
                     f"condition, the case needs at least one")
    elif kind < 5 and dump["label"] != "stopped":
        fail(f"{label}: kind {kind} never triggered")

    if inputs is not None:
        check_inputs(label, dump, trace, memory, period, inputs,
                     (triggered, done, wrapped, next_index, condition_index))

    events = match_link(label, trace, received)
    act_count, places = match_model(label, trace, samples)
    print(f"trace_check: {label}: {events} records and markers equal to the link, {act_count} ACT entries with "
          f"requests equal to the model in masks and BL at {places} alignment{'s' if places != 1 else ''}")
    return len(trace), events, act_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dumps", type=int, required=True, help="number of dumps the host script writes")
    parser.add_argument("trace", help="dump file of the host model")
    parser.add_argument("received", help="link items from petmodel check --received")
    parser.add_argument("triggers", help="model requests from petmodel check --triggers")
    parser.add_argument("--activity", help="trace capture inputs logged by the testbench's trace_probe")
    arguments = parser.parse_args()

    try:
        dumps = read_dumps(arguments.trace)
        received = read_received(arguments.received)
        samples = read_triggers(arguments.triggers)
        epochs = read_activity(arguments.activity) if arguments.activity else None
    except OSError as error:
        print(f"trace_check: FAIL cannot read {error.filename}: {error.strerror}")
        return 1

    # armings that ended by done or stop, one per dump in order
    ended = [None] * len(dumps)
    if epochs is not None:
        periods = arm_periods(epochs)
        ended = [period for period in periods if period["fall"] is not None]
        print(f"trace_check: {len(periods)} armings in {len(epochs)} core reset epochs of the probe log, "
              f"{len(ended)} ended by done or stop")
        if len(ended) != len(dumps):
            fail(f"{len(ended)} armings ended by done or stop, {len(dumps)} dumps; the entries are not compared "
                 f"with the trace capture inputs")
            ended = [None] * len(dumps)

    if len(dumps) != arguments.dumps:
        fail(f"{len(dumps)} complete dumps in {arguments.trace}, the scenario expects {arguments.dumps}")
    entries = events = act_count = 0
    for number, dump in enumerate(dumps):
        period = ended[number]
        inputs = epochs[period["epoch"]] if period else None
        result = check_dump(number, dump, received, samples, period, inputs)
        if result:
            entries, events, act_count = entries + result[0], events + result[1], act_count + result[2]
    if dumps and (events == 0 or act_count == 0):
        fail(f"{events} records and markers and {act_count} ACT entries compared, both must be above zero")
    print(f"trace_check: {len(dumps)} dumps, {entries} entries, {events} records and markers, {act_count} ACT "
          f"entries, {fail.count} failures")
    return 1 if fail.count else 0


if __name__ == "__main__":
    sys.exit(main())
