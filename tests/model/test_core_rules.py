# ============================================================================
# test_core_rules.py : baseline, trigger, peak, window and slot rules
# ============================================================================

import numpy as np

import model_files as mf
import spec_reference as ref

T0 = 100_000


def records(entries):
    return [ref.unpack_record(payload) for kind, payload in entries if kind == "R"]


def run(workdir, stimulus, **options):
    case = mf.Case(workdir, stimulus, **options)
    want, results, _ = case.reference()
    return case, want, results


def spike_library():
    """Phase p < 16 picks window sample p, phase 16 + p picks minus sample p."""
    library = [[0] * 16 for _ in range(ref.PHASES)]
    for k in range(16):
        library[k][k] = 65536
        library[16 + k][k] = -65536
    return library


# ----------------------------------------------------------------------------
# Single pulses
# ----------------------------------------------------------------------------

def test_single_pulse_record(workdir):
    stimulus = mf.Stimulus(T0, 256)
    stimulus.add_pulse(5, 100.25, 1000)
    case, want, _ = run(workdir, stimulus)

    (record,) = records(want)
    assert record["channel"] == 5
    assert record["coarse"] == T0 + 105 - 5
    assert abs(record["phase"] - 16) <= 1
    norm = sum(ref.pulse_shape(k - 1 - 0.25) ** 2 for k in range(16)) ** 0.5
    assert abs(record["amplitude"] - 2 * 1000 * norm) < 0.02 * 2 * 1000 * norm
    assert record["quality"] <= (record["amplitude"] + 100) >> 2
    assert (record["pileup"], record["layer"]) == (0, 0)
    mf.assert_same(case.model(), want)


def test_phase_follows_start_fraction(workdir):
    stimulus = mf.Stimulus(T0, 256)
    for ch in range(16):
        stimulus.add_pulse(ch, 100 + ch / 16, 1500)
    case, want, _ = run(workdir, stimulus)

    found = records(want)
    assert [r["channel"] for r in found] == list(range(16))
    for r in found:
        assert r["coarse"] == T0 + 100
        assert abs(r["phase"] - 4 * r["channel"]) <= 1, r
    mf.assert_same(case.model(), want)


# ----------------------------------------------------------------------------
# Threshold and re-arm
# ----------------------------------------------------------------------------

def test_threshold_inclusive_per_channel(workdir):
    config = ref.Configuration()
    config.threshold = [100, 100, 300, 300, 1, 4095] + [100] * 10
    config.rearm = [50, 50, 50, 50, 1, 50] + [50] * 10
    stimulus = mf.Stimulus(T0, 256)
    for ch, height in enumerate([100, 99, 299, 300, 1, 3000]):
        stimulus.put(ch, 100, [height])
    case, want, _ = run(workdir, stimulus, configurations={3: config},
                        script=[("segment", T0, 256, 3, 0)])

    assert [(r["channel"], r["coarse"]) for r in records(want)] == [
        (0, T0 + 95), (3, T0 + 95), (4, T0 + 95)]
    mf.assert_same(case.model(), want)


def test_rearm_strictly_below_level(workdir):
    config = ref.Configuration()
    config.rearm[2] = 51
    stimulus = mf.Stimulus(T0, 256)
    for ch, plateau in [(0, 50), (1, 49), (2, 50)]:
        stimulus.put(ch, 100, [200] + [plateau] * 9 + [200] + [plateau] * 10)
    stimulus.put(3, 100, [200])
    stimulus.put(3, 130, [200])
    case, want, _ = run(workdir, stimulus, configurations={4: config},
                        script=[("segment", T0, 256, 4, 0)])

    assert [(r["channel"], r["coarse"], r["pileup"]) for r in records(want)] == [
        (0, T0 + 95, 0), (1, T0 + 95, 1), (2, T0 + 95, 1), (3, T0 + 95, 0), (3, T0 + 125, 0)]
    mf.assert_same(case.model(), want)


# ----------------------------------------------------------------------------
# Pile-up
# ----------------------------------------------------------------------------

def test_pileup_mark(workdir):
    stimulus = mf.Stimulus(T0, 256)
    for ch, second in [(0, 108), (1, 114), (3, 116)]:
        stimulus.put(ch, 100, [200])
        stimulus.put(ch, second, [200])
    case, want, results = run(workdir, stimulus)

    assert results[0].pileup_count[:4] == [1, 1, 0, 0]
    assert [(r["channel"], r["coarse"], r["pileup"]) for r in records(want)] == [
        (0, T0 + 95, 1), (1, T0 + 95, 1), (3, T0 + 95, 0), (3, T0 + 111, 0)]
    mf.assert_same(case.model(), want)


def test_crossing_at_request_sample_starts_new_trigger(workdir):
    """Reading: the trigger pending from n covers samples n to n + 14 and ends at
    n + 15 before that sample's crossing is taken, so a crossing at n + 15 starts a
    new trigger instead of marking pile-up."""
    stimulus = mf.Stimulus(T0, 256)
    stimulus.put(2, 100, [200])
    stimulus.put(2, 115, [200])
    case, want, _ = run(workdir, stimulus)

    assert [(r["channel"], r["coarse"], r["pileup"]) for r in records(want)] == [
        (2, T0 + 95, 0), (2, T0 + 110, 0)]
    mf.assert_same(case.model(), want)


# ----------------------------------------------------------------------------
# Peak and window
# ----------------------------------------------------------------------------

def test_peak_is_first_maximum_of_six(workdir):
    stimulus = mf.Stimulus(T0, 256)
    stimulus.put(0, 100, [150, 300, 300, 200, 120, 60])
    stimulus.put(1, 100, [120, 130, 140, 150, 160, 400, 900, 60])
    stimulus.put(2, 100, [400, 100, 400, 60])
    stimulus.put(3, 100, [500, 400, 300, 200, 100, 60])
    case, want, _ = run(workdir, stimulus)

    peaks = {0: 101, 1: 105, 2: 100, 3: 100}
    assert [(r["channel"], r["coarse"]) for r in records(want)] == [
        (ch, T0 + m - 5) for ch, m in peaks.items()]
    mf.assert_same(case.model(), want)


def test_window_from_m_minus_6_to_m_plus_9(workdir):
    """Spike library: phase k < 16 weighs window sample k by 2^16, phase 16 + k by -2^16."""
    stimulus = mf.Stimulus(T0, 256)
    stimulus.put(0, 100, [200] + [60] * 8 + [1000])
    stimulus.put(1, 100, [200] + [60] * 9 + [1000])
    stimulus.put(2, 94, [-400, 0, 0, 0, 0, 0, 200])
    stimulus.put(3, 93, [-400, 0, 0, 0, 0, 0, 0, 200])
    case, want, results = run(workdir, stimulus, libraries={0: spike_library()})

    found = records(want)
    assert [(r["channel"], r["phase"]) for r in found] == [(0, 15), (1, 6), (2, 16), (3, 6)]
    assert found[0]["amplitude"] == 1000 >> 1
    assert found[1]["amplitude"] == 200 >> 1
    assert found[2]["amplitude"] == 400 >> 1
    mf.assert_same(case.model(), want)


def test_coarse_time_is_peak_minus_five(workdir):
    stimulus = mf.Stimulus(T0, 512)
    for ch in range(8):
        stimulus.put(ch, 100 + 37 * ch, [100 + 10 * j for j in range(ch % 6 + 1)])
    case, want, _ = run(workdir, stimulus)

    assert [(r["channel"], r["coarse"]) for r in records(want)] == [
        (ch, T0 + 100 + 37 * ch + ch % 6 - 5) for ch in range(8)]
    mf.assert_same(case.model(), want)


# ----------------------------------------------------------------------------
# Segment edges
# ----------------------------------------------------------------------------

def test_edge_suppression(workdir):
    stimulus = mf.Stimulus(T0, 512)
    for base in (0, 256):
        for ch, n in [(0, 15), (1, 16), (2, 240), (3, 241), (4, 255), (5, 254)]:
            stimulus.put(ch, base + n, [300])
    script = [("segment", T0, 256, 0, 0), ("segment", T0 + 256, 256, 0, 0)]
    case, want, results = run(workdir, stimulus, script=script)

    assert sorted(t.channel for t in results[0].suppressed) == [0, 3, 4, 5]
    assert [(r["channel"], r["coarse"]) for r in records(want)] == [
        (1, T0 + 11), (2, T0 + 235), (1, T0 + 256 + 11), (2, T0 + 256 + 235)]
    mf.assert_same(case.model(), want)


def test_restart_clears_hold(workdir):
    """Reading: seg_restart restarts the baseline rule, so the hold counter H is
    cleared at n = 0 and a crossing on the last sample of the previous segment does
    not hold the baseline at n = 16 to 29 of the next.  x_16 to x_23 enter A at
    n = 22 to 29."""
    stimulus = mf.Stimulus(T0, 64 + 128)
    stimulus.put(0, 63, [500])
    stimulus.samples[64 + 16:, 0] = 540
    stimulus.put(0, 64 + 30, [340])
    script = [("segment", T0, 64, 0, 0), ("segment", T0 + 64, 128, 0, 0)]
    case, want, results = run(workdir, stimulus, script=script)

    assert results[1].baselines[0][22] == 500
    assert results[1].baselines[0][30] > 510
    mf.assert_same(case.model(), want)


# ----------------------------------------------------------------------------
# Baseline over long segments
# ----------------------------------------------------------------------------

def test_hold_lasts_30_samples(workdir):
    """A spike at 100 holds samples 100 to 130 though the input steps up by 30 below T,
    so x_94 to x_124 stay out of A; x_125 enters at sample 131 and moves the baseline
    from sample 132.  A probe spike at 140 shows the result."""
    stimulus = mf.Stimulus(T0, 256)
    stimulus.put(0, 100, [300] + [30] * 155)
    stimulus.put(0, 140, [330])
    case, want, results = run(workdir, stimulus)

    base = results[0].baselines[0]
    assert base[101:132] == [500] * 31
    assert base[132] == (8000 - 500 + 530) >> 4
    assert results[0].differences[0][130] == 30
    mf.assert_same(case.model(), want)


def test_held_samples_update_before_16(workdir):
    """Samples with n < 16 update the baseline even when held, later ones do not.
    On channel 1 the spike x_5 enters A at sample 11 although samples 5 to 35 are
    held; on channel 2 the spike at 20 keeps x_14 to x_44 out."""
    stimulus = mf.Stimulus(T0, 256)
    stimulus.put(1, 5, [400] + [40] * 250)
    stimulus.put(1, 60, [500])
    stimulus.put(2, 20, [400] + [40] * 235)
    stimulus.put(2, 60, [500])
    case, want, results = run(workdir, stimulus)

    base = results[0].baselines
    assert base[1][:12] == [500] * 12
    assert base[1][12] == (8000 - 500 + 900) >> 4
    assert base[1][16] > base[1][15] > base[1][12]
    assert base[1][17:37] == [base[1][16]] * 20
    assert base[1][37] > base[1][36]
    assert base[2][21:52] == [500] * 31
    assert base[2][52] == (8000 - 500 + 540) >> 4
    mf.assert_same(case.model(), want)


def test_baseline_drift_noise_and_pulses(workdir):
    generator = np.random.default_rng(11)
    count = 2048
    stimulus = mf.Stimulus(T0, count, baseline=0)
    ramp = np.linspace(300, 900, count)
    for ch in range(16):
        wave = 40 * np.sin(np.arange(count) / (30 + 7 * ch))
        noise = generator.normal(0, 4 + ch, count)
        stimulus.samples[:, ch] = np.round(ramp + wave + noise).astype(int)
        for start in generator.uniform(20, count - 40, 6):
            stimulus.add_pulse(ch, float(start), float(generator.uniform(150, 2500)))
    case, want, results = run(workdir, stimulus)

    assert len(results[0].requests) > 50
    mf.assert_same(case.model(), want)


def test_baseline_saturated_input(workdir):
    stimulus = mf.Stimulus(T0, 256, baseline=4095)
    stimulus.samples[:, 1] = 0
    stimulus.samples[100:, 2] = 4095
    stimulus.samples[:100, 2] = 0
    stimulus.put(1, 120, [-500 + 3000])
    case, want, _ = run(workdir, stimulus)

    mf.assert_same(case.model(), want)


# ----------------------------------------------------------------------------
# Library slot by layer
# ----------------------------------------------------------------------------

def test_slot_choice_by_layer(workdir):
    layer_a = ref.Configuration(slot_a=2, slot_b=5, layer=0x00F0)
    layer_b = ref.Configuration(slot_a=5, slot_b=2, layer=0x00F0)
    stimulus = mf.Stimulus(T0, 512)
    for ch in range(16):
        stimulus.put(ch, 100, [300])
        stimulus.put(ch, 356, [300])
    script = [("segment", T0, 256, 7, 0), ("segment", T0 + 256, 256, 8, 0)]
    libraries = {2: ref.reference_library(), 5: spike_library()}
    case, want, _ = run(workdir, stimulus, libraries=libraries,
                        configurations={7: layer_a, 8: layer_b}, script=script)

    found = records(want)
    assert len(found) == 32
    for index, r in enumerate(found):
        layer = 1 if 4 <= r["channel"] <= 7 else 0
        spike_slot = (layer == 1) == (index < 16)
        assert r["layer"] == layer
        assert (r["phase"] == 6) == spike_slot, r
        assert r["amplitude"] == (150 if spike_slot else (300 * max(
            h[6] for h in ref.reference_library())) >> 17)
    mf.assert_same(case.model(), want)
