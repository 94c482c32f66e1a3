# ============================================================================
# test_baseline_delay.py : delayed baseline at edges and between pulses
# ============================================================================

import model_files as mf
import spec_reference as ref

T0 = 200_000


def records(entries):
    return [ref.unpack_record(payload) for kind, payload in entries if kind == "R"]


def run(workdir, stimulus, **options):
    case = mf.Case(workdir, stimulus, **options)
    want, results, _ = case.reference()
    return case, want, results


def record_of(channel, peak, window):
    library = ref.reference_library()
    phase, c, energy = ref.correlate(window, library)
    return ref.pack_record(channel, T0 + peak - 5, phase, ref.amplitude_of(c),
                           ref.quality_of(energy, c), 0, 0)


# ----------------------------------------------------------------------------
# Leading edge
# ----------------------------------------------------------------------------

def test_leading_edge_stays_out(workdir):
    """Six samples 90 counts up, below T, precede a crossing at 106.  They are the
    first six window samples and must not enter A.  On channel 1 a seventh such
    sample at 99 lies before the window and enters A at 105."""
    stimulus = mf.Stimulus(T0, 256)
    stimulus.put(0, 100, [90] * 6 + [300])
    stimulus.put(1, 99, [90] * 7 + [300])
    case, want, results = run(workdir, stimulus)

    base = results[0].baselines
    assert base[0][:138] == [500] * 138
    assert base[1][:106] == [500] * 106
    assert base[1][106:138] == [(8000 - 500 + 590) >> 4] * 32
    assert results[0].differences[0][100:107] == [90] * 6 + [300]

    found = [payload for kind, payload in want if kind == "R"]
    assert found == [record_of(0, 106, [90] * 6 + [300] + [0] * 9),
                     record_of(1, 106, [90] * 6 + [295] + [-5] * 9)]
    mf.assert_same(case.model(), want)


def test_small_pulse_window_sees_flat_baseline(workdir):
    """Pulses of 150 to 300 counts at several start phases: the baseline stays at
    500 from before the window to the end of the hold."""
    stimulus = mf.Stimulus(T0, 256)
    for ch in range(16):
        stimulus.add_pulse(ch, 100 + ch / 16, 150 + 10 * ch)
    case, want, results = run(workdir, stimulus)

    assert len(records(want)) == 16
    for ch in range(16):
        assert results[0].baselines[ch][:140] == [500] * 140, ch
    mf.assert_same(case.model(), want)


# ----------------------------------------------------------------------------
# Segment start
# ----------------------------------------------------------------------------

def test_first_samples_leave_baseline(workdir):
    """Samples 1 to 5 leave A unchanged and sample 6 adds x_0, so the baseline
    first moves at sample 8.  On channel 1 the held spike x_2 still enters A at
    sample 8, because n < 16, and the hold from sample 2 lasts to sample 32.
    Probe spikes at 24 and 40 carry the baselines into records."""
    stimulus = mf.Stimulus(T0, 128)
    stimulus.put(0, 1, [20, 40, 60, 80, 90] + [60] * 122)
    stimulus.put(0, 24, [400])
    stimulus.put(1, 2, [300])
    stimulus.put(1, 40, [400])
    case, want, results = run(workdir, stimulus)

    base = results[0].baselines
    assert base[0][:8] == [500] * 8
    assert base[0][8] == (8000 - 500 + 520) >> 4
    assert base[0][9] == (8020 - 501 + 540) >> 4
    assert base[1][:9] == [500] * 9
    assert base[1][9] == (8000 - 500 + 800) >> 4
    assert base[1][17:34] == [base[1][16]] * 17
    assert base[1][34] < base[1][33]
    mf.assert_same(case.model(), want)


def test_restart_reads_no_earlier_sample(workdir):
    """The last samples of segment 0 lie 90 counts up.  After the restart the
    delayed samples come from segment 1 only, so its baseline stays at 500."""
    stimulus = mf.Stimulus(T0, 64 + 64)
    stimulus.put(0, 56, [90] * 8)
    stimulus.put(1, 58, [3000] * 6)
    for ch in (0, 1):
        stimulus.put(ch, 64 + 20, [400])
    script = [("segment", T0, 64, 0, 0), ("segment", T0 + 64, 64, 0, 0)]
    case, want, results = run(workdir, stimulus, script=script)

    assert results[1].baselines[0] == [500] * 64
    assert results[1].baselines[1] == [500] * 64
    assert len(records(want)) == 2
    mf.assert_same(case.model(), want)


# ----------------------------------------------------------------------------
# Pulses back to back
# ----------------------------------------------------------------------------

def test_pulses_back_to_back(workdir):
    """A spike at 100 holds samples 100 to 130.  A second pulse with a leading edge
    below T follows inside the hold (channel 0), right after it (channel 1) and
    with its edge on the last held sample (channel 2).  No edge sample enters A."""
    stimulus = mf.Stimulus(T0, 256)
    stimulus.put(0, 100, [300])
    stimulus.put(0, 125, [90] * 6 + [300])
    stimulus.put(1, 100, [300])
    stimulus.put(1, 131, [90] * 6 + [300])
    stimulus.put(2, 100, [300])
    stimulus.put(2, 124, [90] * 7 + [300])
    stimulus.add_pulse(3, 100.4, 1000)
    stimulus.add_pulse(3, 120.7, 300)
    case, want, results = run(workdir, stimulus)

    base = results[0].baselines
    for ch in range(4):
        assert base[ch][:170] == [500] * 170, ch
    found = records(want)
    assert [(r["channel"], r["coarse"]) for r in found] == [
        (0, T0 + 95), (1, T0 + 95), (2, T0 + 95), (3, T0 + 100),
        (3, T0 + 120), (0, T0 + 126), (2, T0 + 126), (1, T0 + 132)]
    mf.assert_same(case.model(), want)


# ----------------------------------------------------------------------------
# Update without restart
# ----------------------------------------------------------------------------

def test_update_keeps_delay_and_hold(workdir):
    """A stream with an update at offset 200 gives the records of one plain
    segment: the leading edge of channel 0 and the hold of channel 1 straddle the
    update, so an update that touched A, H or the delayed samples would show."""
    stimulus = mf.Stimulus(T0, 512)
    stimulus.put(0, 197, [90] * 6 + [300])
    stimulus.put(1, 190, [300] + [30] * 60)
    stimulus.put(1, 230, [330])
    stimulus.add_pulse(2, 196.3, 250)
    case, want, _ = run(workdir, stimulus, script=[("segment", T0, 512, 0, 0)])

    case.write()
    config = workdir / "stream.txt"
    lines = [line for line in case.config_file.read_text().splitlines()
             if not line.startswith("segment")]
    config.write_text("\n".join(lines + ["stream %d 512" % T0, "update 0 0 00",
                                         "update 200 0 00"]) + "\n")
    out = workdir / "stream_expected.txt"
    mf.run_petmodel("process", "--stim", case.stim_file, "--config", config, "--out", out)
    got = mf.read_expected(out)

    assert [kind for kind, _ in got].count("M") == 2
    assert [p for k, p in got if k == "R"] == [p for k, p in want if k == "R"]
    assert len(records(want)) >= 3
