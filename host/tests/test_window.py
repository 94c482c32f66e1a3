# ============================================================================
# test_window.py : snapshot check, playback and segment files
# ============================================================================
import io
import os
import subprocess
from pathlib import Path

import pytest

from fake_port import FakePort
from fake_window import COMPLETE, FakeWindow, act_entry, load_trace, marker_entry, record_entry, segment_entries
from petctl import __main__ as cli, registers as reg, window
from petctl.device import CheckError, Device, accounting, window_samples, window_words
from petctl.protocol import AccessError

ROOT = Path(__file__).resolve().parents[2]
PETMODEL = os.environ.get("PETMODEL", str(ROOT / "build" / "model" / "petmodel"))

STIMULUS_START = 1000000
SNAPSHOT_TIME  = STIMULUS_START + 2048
SNAPSHOT_FLAGS = 0x24
CONFIG_ID      = 3
PLAY_TIME      = 5000000


# ============================================================================
# Model data
# ============================================================================
class Bench:
    """A stimulus, a model configuration and petmodel's view of one segment."""

    def __init__(self, folder):
        self.folder = folder
        stimulus = folder / "stim.hex"
        run([PETMODEL, "stimulus", "--seed", "21", "--start", str(STIMULUS_START), "--count", "6144",
             "--out", str(stimulus)])
        lines = [line.strip() for line in open(stimulus) if not line.startswith("//")]
        self.samples = [[int(line[3 * (15 - channel):3 * (16 - channel)], 16) for channel in range(16)]
                        for line in lines[2048:4096]]
        self.config = folder / "model.cfg"
        self.config.write_text(f"library 2 {ROOT / 'tests' / 'cases' / 'library_slot.hex'}\n"
                               f"config {CONFIG_ID} slot_a 2 slot_b 2 thr {'110 ' * 16}\n")
        self.runs = 0

    def segment(self, time=SNAPSHOT_TIME, flags=SNAPSHOT_FLAGS):
        return window.Segment(time, flags, self.samples)

    def expected(self, segment, rejects=None):
        """Marker, records and request samples (time, request, reject) of petmodel."""
        self.runs += 1
        base = self.folder / f"expected{self.runs}"
        window.write_segment(f"{base}.hex", segment)
        Path(f"{base}_rejects.txt").write_text("".join(f"{time} {mask:x}\n" for time, mask in (rejects or {}).items()))
        run([PETMODEL, "process", "--stim", f"{base}.hex", "--config", str(self.config), "--segment", str(CONFIG_ID),
             "--rejects", f"{base}_rejects.txt", "--out", f"{base}.txt", "--triggers", f"{base}_triggers.txt"])
        items = [line.split() for line in open(f"{base}.txt")]
        requests = [(int(words[1], 16), int(words[2], 16), int(words[3], 16))
                    for words in map(str.split, open(f"{base}_triggers.txt")) if words[0] == "T"]
        return int(items[0][1], 16), [int(value, 16) for _, value in items[1:]], requests


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


@pytest.fixture(scope="session")
def bench(tmp_path_factory):
    if not os.access(PETMODEL, os.X_OK):
        pytest.fail(f"no petmodel at {PETMODEL}; build it with make -C model")
    return Bench(tmp_path_factory.mktemp("window"))


@pytest.fixture
def port():
    return FakePort()


@pytest.fixture
def fake(port):
    return FakeWindow(port)


@pytest.fixture
def device(port):
    return Device(port, io.StringIO())


@pytest.fixture
def model(bench, tmp_path):
    return window.Model(bench.config, str(tmp_path), PETMODEL)


# ============================================================================
# Snapshot scenarios
# ============================================================================
def bridge_marker(time, restart=True):
    return time << 16 | CONFIG_ID << 8 | (0x80 if restart else 0)


def act_masks(value):
    return value >> 32 & 0xFFFF, value >> 16 & 0xFFFF


def snapshot_scenario(bench, port, fake, rejects=None, early=0, merge=None, flip=None, next_marker=True,
                      extra_reject=None, missing_record=None, extra_request=None, cut_short=False, overrun=0, lost=0,
                      time=SNAPSHOT_TIME):
    marker, records, requests = bench.expected(bench.segment(), rejects)
    assert requests and records
    if flip is not None:
        records[flip] ^= 1 << 14
    entries = [marker_entry(0, bridge_marker(SNAPSHOT_TIME - 2048)), act_entry(3, 0x0100), record_entry(9, 0x1234)]
    condition = len(entries) + early
    part = segment_entries(marker & ~0x40, records, requests, early=early, merge=merge, cycle=100)
    acts = [position for position, value in enumerate(part) if value >> 70 == 1]

    # a reject shown in the trace whose record still came, a request the
    # model does not have, and a record gone without a reject
    if extra_reject is not None:
        request, _ = act_masks(part[acts[extra_reject]])
        part[acts[extra_reject]] |= (request & -request) << 16
    if extra_request is not None:
        request, _ = act_masks(part[acts[extra_request]])
        part[acts[extra_request]] |= (~request & -~request & 0xFFFF) << 32
    if missing_record is not None:
        records_at = [position for position, value in enumerate(part) if value >> 70 == 2]
        del part[records_at[missing_record]]
    entries += part
    if next_marker:
        entries += [marker_entry(7, bridge_marker(SNAPSHOT_TIME + 2048)), act_entry(4000, 0x0002)]

    def on_snapshot(window_model):
        window_model.store(time, SNAPSHOT_FLAGS, bench.samples, cut_short)
        load_trace(port, entries, condition)
        port.registers[0x002D] += overrun
        port.registers[0x002F] += lost

    fake.on_snapshot = on_snapshot
    return requests


def check(device, model, out=None):
    out = out or io.StringIO()
    window.snapshot_check(device, model, 2048, 1e-3, 20e-6, out)
    return out.getvalue()


# ---- good cases ------------------------------------------------------------
def test_snapshot_check_passes(bench, port, fake, device, model):
    snapshot_scenario(bench, port, fake)
    text = check(device, model)
    assert "records equal the model, 0 rejects taken from the trace" in text and text.endswith("PASS\n")
    assert fake.mode == 0 and fake.status & COMPLETE


def test_snapshot_check_passes_behind_a_backlog_with_merged_act(bench, port, fake, device, model):
    snapshot_scenario(bench, port, fake, early=3, merge=5)
    assert check(device, model).endswith("PASS\n")


def test_snapshot_check_takes_rejects_from_the_trace(bench, port, fake, device, model):
    _, _, requests = bench.expected(bench.segment())
    rejects = {requests[4][0]: requests[4][1] & -requests[4][1], requests[9][0]: requests[9][1]}
    snapshot_scenario(bench, port, fake, rejects=rejects)
    count = sum(bin(mask).count("1") for mask in rejects.values())
    assert f"{count} rejects taken from the trace" in check(device, model)


def test_segment_file_round_trip(bench, tmp_path, model):
    path = tmp_path / "snapshot.hex"
    window.write_segment(path, bench.segment(), "a note")
    segment = window.read_segment(path)
    assert (segment.start, segment.flags, segment.samples) == (SNAPSHOT_TIME, SNAPSHOT_FLAGS, bench.samples)
    marker, records, _ = bench.expected(segment)
    assert marker >> 16 == SNAPSHOT_TIME and marker & 0x3F == SNAPSHOT_FLAGS and records


def test_segment_file_without_flags_refused(tmp_path):
    path = tmp_path / "stim.hex"
    path.write_text("// start 0 count 1\n" + "0" * 48 + "\n")
    with pytest.raises(ValueError, match="no segment file"):
        window.read_segment(path)


def test_window_words_round_trip(bench):
    words = window_words(bench.samples)
    assert words[5 * reg.WINDOW_WORDS + 7] == bench.samples[15][5] << 16 | bench.samples[14][5]
    assert window_samples(words, 2048) == bench.samples
    words[3] |= 1 << 12
    with pytest.raises(CheckError, match=r"WINDOW\[0\]\[3\] reads .* bits outside"):
        window_samples(words, 2048)


# ---- planted bad inputs, each of which must fail ---------------------------
def test_flipped_record_bit_fails(bench, port, fake, device, model):
    snapshot_scenario(bench, port, fake, flip=6)
    out = io.StringIO()
    with pytest.raises(CheckError, match="differs from the model"):
        check(device, model, out)
    assert "record 6: trace" in out.getvalue() and "bits 0x0000000000004000 differ" in out.getvalue()


def test_missing_next_marker_fails(bench, port, fake, device, model):
    snapshot_scenario(bench, port, fake, next_marker=False)
    with pytest.raises(CheckError, match="without the next marker"):
        check(device, model)


def test_reject_in_trace_not_in_model_fails(bench, port, fake, device, model):
    snapshot_scenario(bench, port, fake, extra_reject=2)
    out = io.StringIO()
    with pytest.raises(CheckError):
        check(device, model, out)
    assert "1 rejects taken" not in out.getvalue() and ": 1 difference from the model" in out.getvalue()
    assert "extra record in the trace before model record 2" in out.getvalue()


def test_record_rejected_without_reject_in_trace_fails(bench, port, fake, device, model):
    snapshot_scenario(bench, port, fake, missing_record=2)
    out = io.StringIO()
    with pytest.raises(CheckError):
        check(device, model, out)
    assert ": 1 difference from the model" in out.getvalue() and "record 2: missing from the trace" in out.getvalue()


def test_cut_short_snapshot_fails(bench, port, fake, device, model):
    snapshot_scenario(bench, port, fake, cut_short=True)
    with pytest.raises(CheckError, match="cut short"):
        check(device, model)


@pytest.mark.parametrize("name, planted", [("OVERRUN_COUNT", {"overrun": 1}), ("MARKERS_LOST", {"lost": 2})])
def test_moved_guard_counter_fails(bench, port, fake, device, model, name, planted):
    snapshot_scenario(bench, port, fake, **planted)
    out = io.StringIO()
    with pytest.raises(CheckError):
        check(device, model, out)
    assert f"{name} moved from 0 to" in out.getvalue() and "records equal the model" in out.getvalue()


def test_condition_marker_of_another_time_fails(bench, port, fake, device, model):
    snapshot_scenario(bench, port, fake, time=SNAPSHOT_TIME + 16)
    with pytest.raises(CheckError, match="the condition marker has time"):
        check(device, model)


def test_request_missing_from_the_model_fails(bench, port, fake, device, model):
    snapshot_scenario(bench, port, fake, extra_request=4)
    out = io.StringIO()
    with pytest.raises(CheckError):
        check(device, model, out)
    assert "not found in order" in out.getvalue()


def test_snapshot_never_completing_fails_and_disarms(bench, device, fake, model):
    with pytest.raises(CheckError, match="WINDOW_STATUS reads"):
        check(device, model)
    assert fake.mode == 0


def test_missing_petmodel_fails(bench, tmp_path):
    with pytest.raises(CheckError, match="no petmodel at"):
        window.Model(bench.config, str(tmp_path), tmp_path / "petmodel")


# ============================================================================
# Playback
# ============================================================================
def play_scenario(bench, port, fake, count=3, stride=4096, flip_segment=None, played=None):
    entries = [marker_entry(1, bridge_marker(SNAPSHOT_TIME - 4096)), record_entry(2, 0x5678)]
    for number in range(count):
        marker, records, requests = bench.expected(bench.segment(PLAY_TIME + number * stride, 0x20))
        if number == flip_segment:
            records[3] ^= 1 << 20
        entries += segment_entries(marker & ~0x40, records, requests, cycle=3000 * number)

    def on_play(window_model):
        load_trace(port, entries, 2, done=False)
        port.registers[0x0204] |= 1
        window_model.played += count if played is None else played

    fake.on_play = on_play


def play(device, model, segment, count=3, out=None):
    out = out or io.StringIO()
    window.play(device, model, segment, PLAY_TIME, count, 4096, 4095, 1e-3, 20e-6, out)
    return out.getvalue()


def test_play_checks_every_segment_with_a_next_marker(bench, port, fake, device, model):
    play_scenario(bench, port, fake)
    text = play(device, model, bench.segment())
    assert text.count("records equal the model") == 2
    assert "played segment 2 at time 5008192 not checked: the trace holds no marker after it" in text
    assert "2 of 3 played segments checked, PASS" in text
    assert fake.memory == window_words(bench.samples)
    assert [fake.settings[address] for address in range(0x0302, 0x0307)] == [2048, 3, PLAY_TIME, 0, 4096]
    assert not port.registers[0x0204] & 1


def test_play_retries_a_refused_start(bench, port, fake, device, model):
    play_scenario(bench, port, fake)
    fake.refusals = 2
    assert "started after 40 us of refusals" in play(device, model, bench.segment())


def test_play_refused_until_the_time_out_fails(bench, port, fake, device, model):
    play_scenario(bench, port, fake)
    fake.refusals = 1000
    with pytest.raises(CheckError, match="WINDOW_MODE 2 refused"):
        play(device, model, bench.segment())


def test_play_flipped_record_fails(bench, port, fake, device, model):
    play_scenario(bench, port, fake, flip_segment=1)
    out = io.StringIO()
    with pytest.raises(CheckError, match="played segment 1 .* differs"):
        play(device, model, bench.segment(), out=out)
    assert "record 3: trace" in out.getvalue()


def test_play_short_count_fails(bench, port, fake, device, model):
    play_scenario(bench, port, fake, played=2)
    with pytest.raises(CheckError, match="SEGMENTS_PLAYED rose by 2, 3 segments were played"):
        play(device, model, bench.segment())


def test_play_of_one_segment_checks_nothing_and_fails(bench, port, fake, device, model):
    play_scenario(bench, port, fake, count=1)
    with pytest.raises(CheckError, match="no played segment was checked"):
        play(device, model, bench.segment(), count=1)


def test_play_refused_window_write_fails(bench, port, fake, device, model):
    play_scenario(bench, port, fake)
    fake.refuse_writes = True
    with pytest.raises(AccessError, match="REFUSED"):
        play(device, model, bench.segment())


def test_play_needs_recording_off(bench, port, fake, device, model):
    port.registers[0x0004] = 1
    with pytest.raises(CheckError, match="RECORD_ENABLE is set"):
        play(device, model, bench.segment())


# ============================================================================
# Save, counters and the command line
# ============================================================================
def test_save_writes_the_snapshot(bench, port, fake, device, tmp_path):
    fake.store(SNAPSHOT_TIME, SNAPSHOT_FLAGS, bench.samples)
    path = tmp_path / "saved.hex"
    window.save(device, path, io.StringIO())
    segment = window.read_segment(path)
    assert (segment.start, segment.flags, segment.samples) == (SNAPSHOT_TIME, SNAPSHOT_FLAGS, bench.samples)


def test_save_without_a_complete_snapshot_fails(device, fake, tmp_path):
    with pytest.raises(CheckError, match="no complete snapshot"):
        window.save(device, tmp_path / "saved.hex", io.StringIO())
    assert not (tmp_path / "saved.hex").exists()


def test_counters_with_the_window_report_segments_played(port, fake, device):
    fake.played = 5
    values, arrays = device.counters()
    assert accounting(values, arrays)["SEGMENTS_PLAYED"] == 5


def test_batch_window_check(bench, port, fake, tmp_path):
    snapshot_scenario(bench, port, fake)
    batch = tmp_path / "batch"
    batch.write_text(f"window check --config {bench.config} --petmodel {PETMODEL} --timeout 1000 "
                     f"--save {tmp_path / 'board.hex'}\nwindow status\n")
    out = io.StringIO()
    cli.run_batch(Device(port), str(batch), out)
    assert "window check: PASS" in out.getvalue() and "SNAPSHOT_INFO" in out.getvalue()
    assert window.read_segment(tmp_path / "board.hex").samples == bench.samples
