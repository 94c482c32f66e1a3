# ============================================================================
# test_segment_lengths.py : checker with segment lengths from a log
# ============================================================================

import pytest

import model_files as mf
import spec_reference as ref

START = 70_000
LENGTHS = [256, 512, 256, 1024, 512]


@pytest.fixture(scope="module")
def mixed():
    folder = mf.BUILD / "test_segment_lengths" / "mixed"
    folder.mkdir(parents=True, exist_ok=True)
    stim = folder / "stim.hex"
    mf.run_petmodel("stimulus", "--seed", 11, "--start", START, "--count", sum(LENGTHS) + 512,
                    "--rate", 400000, "--out", stim)
    library = folder / "reference.lib"
    mf.write_library(library, ref.reference_library())
    times = [START + sum(LENGTHS[:index]) for index in range(len(LENGTHS))]
    script = [("segment", time, length, 0, 0) for time, length in zip(times, LENGTHS)]
    process_config = folder / "process.txt"
    mf.write_config(process_config, {0: library, 1: library}, {}, script)
    expected = folder / "expected.txt"
    mf.run_petmodel("process", "--stim", stim, "--config", process_config, "--out", expected)
    bits = folder / "bits.txt"
    mf.run_petmodel("encode", "--expected", expected, "--out", bits)
    entries = mf.read_expected(expected)
    markers = [index for index, (kind, _) in enumerate(entries) if kind == "M"] + [len(entries)]
    records = [b - a - 1 for a, b in zip(markers, markers[1:])]
    assert min(records) > 4
    # the checker's configuration names no segment, so only seglen or the log can give lengths
    check_config = folder / "check.txt"
    mf.write_config(check_config, {0: library, 1: library}, {}, [], seglen=256)
    return {"stim": stim, "config": check_config, "bits": bits, "times": times}


def check(mixed, folder, rows=None, extra=()):
    args = ["check", "--stim", mixed["stim"], "--config", mixed["config"], "--link", mixed["bits"]]
    if rows is not None:
        log = folder / "lengths.txt"
        log.write_text("# time length\n" + "".join("%s %s\n" % row for row in rows))
        args += ["--lengths", log]
    return mf.run_petmodel(*args, *extra, check=False)


def test_logged_lengths_pass(mixed, workdir):
    result = check(mixed, workdir, list(zip(mixed["times"], LENGTHS)))
    assert result.returncode == 0, result.stdout
    assert "check: 2 segments of 256 samples from the length file" in result.stdout
    assert "check: 1 segments of 1024 samples from the length file" in result.stdout


def test_hex_times_pass(mixed, workdir):
    rows = [("0x%x" % time, length) for time, length in zip(mixed["times"], LENGTHS)]
    assert check(mixed, workdir, rows).returncode == 0


def test_seglen_alone_fails(mixed, workdir):
    """Without the log every segment is taken as seglen long, which the link contradicts."""
    assert check(mixed, workdir).returncode == 1


@pytest.mark.parametrize("index, length", [(1, 256), (3, 512), (0, 512)])
def test_wrong_logged_length_fails(mixed, workdir, index, length):
    lengths = list(LENGTHS)
    lengths[index] = length
    result = check(mixed, workdir, list(zip(mixed["times"], lengths)))
    assert result.returncode == 1


def test_segment_missing_from_log_fails(mixed, workdir):
    rows = list(zip(mixed["times"], LENGTHS))
    del rows[2]
    result = check(mixed, workdir, rows)
    assert result.returncode == 1
    assert "no length in" in result.stdout


def test_logged_segment_without_marker_fails(mixed, workdir):
    rows = list(zip(mixed["times"], LENGTHS)) + [(START + sum(LENGTHS), 256)]
    result = check(mixed, workdir, rows)
    assert result.returncode == 1
    assert "has no marker" in result.stdout


@pytest.mark.parametrize("text", ["70000\n", "70000 256 1\n", "70000 abc\n", "70000 0\n",
                                  "70000 256\n70000 256\n"])
def test_unparsed_log_is_refused(mixed, workdir, text):
    log = workdir / "lengths.txt"
    log.write_text(text)
    result = mf.run_petmodel("check", "--stim", mixed["stim"], "--config", mixed["config"], "--link",
                             mixed["bits"], "--lengths", log, check=False)
    assert result.returncode == 2


def test_missing_log_is_refused(mixed, workdir):
    result = mf.run_petmodel("check", "--stim", mixed["stim"], "--config", mixed["config"], "--link",
                             mixed["bits"], "--lengths", workdir / "absent.txt", check=False)
    assert result.returncode == 2


def test_log_against_segment_directive_is_refused(mixed, workdir):
    config = workdir / "cfg.txt"
    config.write_text(mixed["config"].read_text() + "segment %d 256 0 00\n" % mixed["times"][1])
    log = workdir / "lengths.txt"
    log.write_text("".join("%d %d\n" % row for row in zip(mixed["times"], LENGTHS)))
    result = mf.run_petmodel("check", "--stim", mixed["stim"], "--config", config, "--link", mixed["bits"],
                             "--lengths", log, check=False)
    assert result.returncode == 2
