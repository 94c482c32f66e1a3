# ============================================================================
# test_resync.py : command time-out and resynchronization of the program
# ============================================================================
import io

import pytest

from fake_port import TIMED_OUT, TRAILER, FakePort
from petctl import __main__ as cli, protocol, registers as reg
from petctl.device import Device
from petctl.protocol import AccessError, ProtocolError
from petctl.transport import TransportError

# COMMAND_TIMEOUT of the port in these tests, and of the bitstream (2^24
# cycles at 60 MHz).  The port's is longer than its read_wait, so a drain
# alone never lasts a time-out.
TIMEOUT = 0.050
BITSTREAM_TIMEOUT = (1 << 24) / 60e6

STALE = bytes((0x00, 0x00, 0x00, 0x07, TRAILER, 0x00, 0x00, 0x01))
CUT_WRITE = protocol.header(protocol.WRITE_INCREMENT, 0x0202, 3) + bytes.fromhex("0000f111 0000f2")


def cut_port():
    """A port left by a stopped program: a write cut in its second word and
    the unread tail of an earlier answer."""
    port = FakePort(command_timeout=TIMEOUT)
    port.cut(CUT_WRITE)
    port.answers += STALE
    return port


def first(events, kind, test=lambda value: True):
    return next((index for index, (_, name, value) in enumerate(events) if name == kind and test(value)), None)


# ---- the port's own time-out -------------------------------------------------
def test_fake_port_times_out_a_cut_write():
    port = cut_port()
    port.answers.clear()
    port.pause(TIMEOUT * 0.9)
    assert not port.answers and port.timed_out == 0
    port.pause(TIMEOUT * 0.2)
    assert bytes(port.answers) == bytes((TRAILER, TIMED_OUT, 0x00, 0x01))
    assert port.registers[0x0202] == 0x0000F111 and port.registers[0x0203] == 2048


def test_fake_port_timed_out_replaces_a_failure():
    port = FakePort(command_timeout=TIMEOUT)
    port.cut(protocol.header(protocol.WRITE_INCREMENT, 0x0203, 3) + bytes.fromhex("00000100 00000000 00"))
    port.pause(TIMEOUT)
    assert bytes(port.answers) == bytes((TRAILER, TIMED_OUT, 0x00, 0x01))


def test_fake_port_restarts_its_count_at_each_byte():
    port = FakePort(command_timeout=TIMEOUT)
    command = protocol.header(protocol.READ_INCREMENT, 0x0000, 1)
    port.cut(command[:3])
    port.pause(TIMEOUT * 0.9)
    port.write(command[3:4])
    port.pause(TIMEOUT * 0.9)
    assert not port.answers
    port.write(command[4:])
    assert bytes(port.answers) == reg.ID_VALUE.to_bytes(4, "big") + bytes((TRAILER, 0, 0, 1))


# ---- decoding ----------------------------------------------------------------
def test_timed_out_trailer_decodes_with_its_words_done():
    answer = protocol.decode_write(bytes((TRAILER, 0x05, 0x00, 0x02)), 4)
    assert (answer.status, answer.done, answer.status_name) == (0x05, 2, "TIMED_OUT")
    assert not answer.ok


def test_timed_out_with_every_word_done_is_rejected():
    with pytest.raises(ProtocolError, match="TIMED_OUT with 3 of 3"):
        protocol.decode_write(bytes((TRAILER, 0x05, 0x00, 0x03)), 3)


def test_timed_out_write_reported_with_its_words_done():
    port = FakePort(command_timeout=TIMEOUT)
    device = Device(port, io.StringIO(), command_timeout=TIMEOUT)
    port.corrupt = lambda answer: bytes((TRAILER, 0x05, 0x00, 0x01))
    with pytest.raises(AccessError, match="status TIMED_OUT, 1 of 3 words done"):
        device.write(0x0201, [1, 2, 3])
    assert device.transcript.getvalue().splitlines()[0] == "expect_status 5 1"


# ---- the three steps ---------------------------------------------------------
def test_resync_drains_waits_and_drains_again():
    port = cut_port()
    device = Device(port, io.StringIO(), command_timeout=TIMEOUT)
    device.resync()

    # every byte read, the cut command ended, nothing sent
    assert not port.answers and not port.pending and port.timed_out == 1
    assert first(port.events, "write") is None

    # the stale tail before the wait, the time-out trailer after it
    stale = first(port.events, "read", lambda data: data.startswith(STALE[:1]))
    timed_out = first(port.events, "timed_out")
    trailer = first(port.events, "read", lambda data: bytes((TRAILER, TIMED_OUT)) in data)
    assert stale is not None and timed_out is not None and trailer is not None
    assert stale < timed_out < trailer
    assert sum(seconds for _, name, seconds in port.events if name == "pause") > TIMEOUT

    assert device.read_one(0x0000) == reg.ID_VALUE


def test_resync_of_a_cut_header():
    port = FakePort(command_timeout=TIMEOUT)
    port.cut(bytes((protocol.READ_INCREMENT, 0x00)))
    device = Device(port, io.StringIO(), command_timeout=TIMEOUT)
    device.resync()
    assert not port.answers and not port.pending and port.timed_out == 1
    assert device.read(0x0000, 2) == [reg.ID_VALUE, 0x00010003]


def test_garbled_answer_resynchronizes_and_raises():
    port = FakePort(command_timeout=TIMEOUT)
    device = Device(port, io.StringIO(), command_timeout=TIMEOUT)
    port.corrupt = lambda answer: bytes((0x00, 0x11)) + answer
    with pytest.raises(ProtocolError):
        device.read_one(0x0000)
    assert not port.answers and not port.pending
    garbled = first(port.events, "read", lambda data: data.startswith(bytes((0x00, 0x11))))
    wait = first(port.events, "pause", lambda seconds: seconds > TIMEOUT)
    assert garbled is not None and wait is not None and garbled < wait
    port.corrupt = None
    assert device.read_one(0x0000) == reg.ID_VALUE


def test_short_answer_resynchronizes_and_raises():
    port = FakePort(command_timeout=TIMEOUT)
    device = Device(port, io.StringIO(), command_timeout=TIMEOUT)
    port.corrupt = lambda answer: answer[:-1]
    with pytest.raises(TransportError):
        device.read_one(0x0000)
    assert not port.answers and first(port.events, "pause", lambda seconds: seconds > TIMEOUT) is not None
    port.corrupt = None
    assert device.read_one(0x0000) == reg.ID_VALUE


# ---- command line --------------------------------------------------------------
def test_command_timeout_option():
    assert cli.parser().parse_args(["--command-timeout", "0.5", "identity"]).command_timeout == 0.5
    assert cli.parser().parse_args(["identity"]).command_timeout == pytest.approx(BITSTREAM_TIMEOUT)


def test_program_resynchronizes_at_open(monkeypatch, capsys, tmp_path):
    port = cut_port()
    monkeypatch.setattr(cli, "SimTransport", lambda *names: port)
    verdict = cli.main(["--sim", str(tmp_path / "to"), str(tmp_path / "from"), "--command-timeout", str(TIMEOUT),
                        "identity"])
    assert verdict == 0, capsys.readouterr().err
    assert port.timed_out == 1 and not port.answers and not port.pending
    # the first byte sent is the identity read, after the cut command ended
    sent = first(port.events, "write")
    assert sent is not None and first(port.events, "timed_out") < sent
    assert port.events[sent][2][0] == protocol.READ_INCREMENT
