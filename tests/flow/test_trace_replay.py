# ============================================================================
# test_trace_replay.py : trace capture rules of trace_check
# ============================================================================
import importlib.util
import pathlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
spec = importlib.util.spec_from_file_location("trace_check", ROOT / "flow" / "trace_check.py")
trace_check = importlib.util.module_from_spec(spec)
spec.loader.exec_module(trace_check)

ACT, RECORD, MARKER = trace_check.ACT, trace_check.RECORD, trace_check.MARKER


def line(cycle, armed=1, control="-", request=0, reject=0, busy=0, backlog=0, kind=0, payload=0):
    return {"cycle": cycle, "armed": armed, "control": control, "request": request, "reject": reject,
            "busy": busy, "backlog": backlog, "type": kind, "payload": payload}


def act(cycle, request=0, reject=0, busy=0, backlog=0):
    return ACT << 70 | cycle << 48 | request << 32 | reject << 16 | busy << 12 | backlog << 6


def event(tag, cycle, payload):
    return tag << 70 | (cycle & 0x3F) << 64 | payload


def entries(lines, first, last):
    return [value for _, value in trace_check.replay(trace_check.Inputs(lines), first, last)]


# ============================================================================
# Entry rules
# ============================================================================
def test_request_gives_act_with_busy_and_backlog_of_its_cycle():
    lines = [line(0), line(10, request=0x0005, busy=0, backlog=7)]
    assert entries(lines, 1, 20) == [act(10, request=0x0005, backlog=7)]


def test_busy_change_alone_gives_act_without_requests():
    lines = [line(0), line(10, busy=0x3, backlog=2), line(14, busy=0x3, backlog=3)]
    assert entries(lines, 1, 20) == [act(10, busy=0x3, backlog=2)]


def test_backlog_change_alone_gives_no_entry():
    lines = [line(0), line(10, backlog=4)]
    assert entries(lines, 1, 20) == []


def test_record_first_and_waiting_act_merges_until_written():
    record, marker = 0x1234 << 14, 0x80
    lines = [line(0),
             line(10, request=0x0001, busy=0x1, backlog=1, kind=1, payload=record),
             line(11, request=0x0100, busy=0x3, backlog=2, kind=2, payload=marker),
             line(12, reject=0x0002, request=0x0002, busy=0x7, backlog=3)]
    assert entries(lines, 1, 20) == [event(RECORD, 10, record), event(MARKER, 11, marker),
                                     act(10, request=0x0103, reject=0x0002, busy=0x7, backlog=3)]


def test_waiting_act_is_written_in_the_quiet_cycle_after_the_record():
    lines = [line(0), line(70, busy=0x2, backlog=5, kind=1, payload=9), line(75, busy=0x2, backlog=6)]
    assert entries(lines, 1, 80) == [event(RECORD, 70, 9), act(70, busy=0x2, backlog=5)]


def test_arming_drops_activity_of_the_arm_cycle():
    lines = [line(0), line(10, armed=0, control="A", request=0x0001, busy=0x1)]
    assert entries(lines, 11, 20) == []


# ============================================================================
# Condition and post depth
# ============================================================================
@pytest.mark.parametrize("kind, value, position", [
    (0, 0, 0), (1, 0x0100, 2), (3, 0x1000, 1), (4, 0x40, 3), (2, 0, None), (7, 0, None)])
def test_condition_entry_is_the_first_that_meets_it(kind, value, position):
    lines = [line(0, control="A"),
             line(5, request=0x0001),
             line(6, kind=1, payload=0x1000 << 14),
             line(8, request=0x0100),
             line(9, kind=2, payload=0xC0)]
    period = {"arm": 0, "last": 20}
    sequence, condition, done = trace_check.predict(trace_check.Inputs(lines), period, kind, value, 1)
    assert condition == position
    assert done == (position is not None and position + 1 < 4)
    if done:
        assert len(sequence) == position + 2
