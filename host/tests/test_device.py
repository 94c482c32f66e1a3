# ============================================================================
# test_device.py : operations against a stand-in host port
# ============================================================================
import io
import os
import sys
import threading

import pytest

from fake_port import FakePort
from petctl import __main__ as cli, protocol, registers as reg, trace
from petctl.device import CheckError, Device, accounting, counters_text, read_library
from petctl.protocol import AccessError, ProtocolError
from petctl.transport import ShortRead, SimTransport, TransportError

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
LIBRARY_FILE = os.path.join(ROOT, "tests", "cases", "library_slot.hex")


@pytest.fixture
def port():
    return FakePort()


@pytest.fixture
def device(port):
    return Device(port, io.StringIO())


# ---- plain access ----------------------------------------------------------
def test_identity_and_status(device):
    assert device.identity() == (reg.ID_VALUE, 0x00010003)
    lines = dict(device.status())
    assert lines["ID"].endswith("PET1") and "in use: 0 1" in lines["LIB_SLOTS_BUSY"]


def test_wrong_identity_fails(device, port):
    port.registers[0] = 0x12345678
    with pytest.raises(CheckError, match="ID reads 0x12345678"):
        device.identity()


def test_unmapped_read_raises(device):
    with pytest.raises(AccessError, match="UNMAPPED"):
        device.read(0x0031)


def test_transcript_marks_failed_writes(device):
    answer = device.write_answer(0x0204, [0])
    assert answer.status == protocol.REFUSED
    assert device.transcript.getvalue().splitlines() == ["expect_status 1 0", "write 0204 00000000"]


# ---- planted bad answers through the device --------------------------------
def test_corrupted_trailer_rejected(device, port):
    port.corrupt = lambda answer: answer[:-4] + b"\x5a" + answer[-3:]
    with pytest.raises(ProtocolError, match="starts with 0x5a"):
        device.read_one(0)


def test_short_answer_rejected(device, port):
    port.corrupt = lambda answer: answer[:-1]
    with pytest.raises(ShortRead, match="7 of 8 bytes"):
        device.read_one(0)


def test_wrong_status_rejected(device, port):
    port.corrupt = lambda answer: answer[:-3] + b"\x02" + answer[-2:]
    with pytest.raises(ProtocolError, match="RESET with 1 of 1"):
        device.write_one(0x0004, 1)


# ---- library and configuration ---------------------------------------------
def test_library_file():
    values = read_library(LIBRARY_FILE)
    assert len(values) == 1024 and all(value < 1 << 18 for value in values)


def test_library_file_errors(tmp_path):
    short = tmp_path / "short.hex"
    short.write_text("00000\n" * 1023)
    with pytest.raises(ValueError, match="1023 coefficients"):
        read_library(short)
    wide = tmp_path / "wide.hex"
    wide.write_text("40000\n" * 1024)
    with pytest.raises(ValueError, match="more than 18 bits"):
        read_library(wide)


def test_library_into_free_slot(device, port):
    assert device.load_library("free", LIBRARY_FILE) == 2
    values = read_library(LIBRARY_FILE)
    assert [port.library[0x8800 + index] for index in range(1024)] == values
    assert device.transcript.getvalue().strip() == f"library 2 {LIBRARY_FILE}"


def test_library_slot_in_use_not_written(device, port):
    with pytest.raises(CheckError, match="slot 1 is in use"):
        device.load_library(1, LIBRARY_FILE)
    assert not port.library


def test_commit_writes_shadow_registers(device, port):
    device.commit(1, 2, 2, 0, [(120, 60)] * 16)
    assert port.registers[0x0009] == 0x22 and port.registers[0x000A] == 0
    assert all(port.registers[0x0100 + channel] == 0x003C0078 for channel in range(16))
    assert reg.decode_config_state(port.registers[0x0008]) == {"active": 0, "committed": 1, "pending": True}


def test_commit_writes_layer_offsets(device, port):
    device.commit(2, 2, 3, 0xFF00, [(120, 60)] * 16, offset_a=-20, offset_b=48)
    assert port.registers[0x0110] == 0x30EC and port.registers[0x000A] == 0xFF00


def test_commit_refuses_offset_out_of_range(device, port):
    with pytest.raises(ValueError, match="outside -128 to 127"):
        device.commit(2, 2, 3, 0, [(120, 60)] * 16, offset_b=128)
    assert port.registers[0x0110] == 0


def test_shadow_write_refused_while_pending(device, port):
    port.registers[0x0008] = 1 << 16 | 3 << 8
    with pytest.raises(AccessError, match="REFUSED"):
        device.write_one(0x0110, 0x3000)
    assert port.registers[0x0110] == 0


def test_commit_refused_while_pending(device, port):
    port.registers[0x0008] = 1 << 16 | 3 << 8
    with pytest.raises(CheckError, match="still pending"):
        device.commit(1, 2, 2, 0, [(120, 60)] * 16)


# ---- SPI, trace and counters -----------------------------------------------
def test_spi_read_and_write(device, port):
    assert device.spi("A", 0x46, read=True) == 0x8801
    device.spi("B", 0x10, 0x1234)
    assert device.spi("B", 0x10, read=True) == 0x1234


def test_spi_waits_for_setup(device, port):
    port.registers[0x000F] = 0
    with pytest.raises(CheckError, match="ADC_SPI_READ reads 0x00000000"):
        device.spi("A", 0x46, read=True, timeout=20e-6)
    assert port.pauses


def test_trace_dump(device, port, tmp_path):
    entries = {0: 3 << 70 | 0x80, 1: 2 << 70 | 5 << 64 | 0x1 << 60, 2: 1 << 70 | 77 << 48 | 1 << 32}
    for index, value in entries.items():
        for word in range(3):
            port.trace[0x4000 + 4 * index + word] = value >> 32 * word & 0xFFFFFFFF
    port.registers[0x0201] = 4
    port.registers[0x0204] = 1 << 1 | 1 << 2 | 3 << 4
    settings, status, read_back = device.trace_read()
    assert read_back == entries and settings[0] == 4
    assert trace_commands(port) == [protocol.encode_read(reg.TRACE_MEMORY, 12)]
    text = trace.dump_text(settings, status, read_back)
    assert "MARKER" in text and "RECORD" in text and "ACT" in text


def trace_commands(port):
    return [data for _, kind, data in port.events
            if kind == "write" and data[0] == protocol.READ_INCREMENT and data[1] >> 6 == 1]


def test_trace_dump_whole_memory_in_one_read(device, port):
    entries = {index: 1 << 70 | index << 48 | 1 << 32 | 7 << 6 for index in range(reg.TRACE_ENTRIES)}
    for index, value in entries.items():
        for word in range(3):
            port.trace[0x4000 + 4 * index + word] = value >> 32 * word & 0xFFFFFFFF
    port.registers[0x0204] = 1 << 1 | 1 << 2 | 1 << 3 | 10 << 4
    settings, status, read_back = device.trace_read()
    assert read_back == entries
    assert trace_commands(port) == [bytes((0x52, 0x40, 0x00, 0x40, 0x00))]
    lines = trace.dump_text(settings, status, read_back).splitlines()
    assert lines[3].startswith("  10 ") and lines[-1].startswith("   9 ") and len(lines) == 3 + reg.TRACE_ENTRIES


def test_trace_dump_of_nothing_written_reads_no_entry(device, port):
    port.registers[0x0204] = 1 << 2
    assert device.trace_read()[2] == {} and trace_commands(port) == []


def test_trace_dump_refused_while_armed(device, port):
    port.registers[0x0204] = 1
    with pytest.raises(CheckError, match="armed"):
        device.trace_read()


def test_counters_and_accounting(device, port):
    port.registers[0x0028] = 42
    port.registers[0x0027] = 3 << 16 | 2
    for channel in range(16):
        port.registers[0x0070 + channel] = channel
    values, arrays = device.counters()
    sums = accounting(values, arrays)
    assert sums["RECORDS_SENT"] == 42 and sums["REQUEST_COUNT"] == sum(range(16))
    assert set(sums) == set(reg.ACCOUNTING) - {"SEGMENTS_PLAYED"}
    assert "SEGMENTS_PLAYED        unmapped" in counters_text(values, arrays)


# ---- command line ----------------------------------------------------------
def test_batch_runs_and_reports(tmp_path, port):
    batch = tmp_path / "batch"
    batch.write_text("identity\nread ID --expect 0x50455431\ncounters --report\n"
                     f"library load free {LIBRARY_FILE}\n")
    device = Device(port, io.StringIO())
    out = io.StringIO()
    cli.run_batch(device, str(batch), out)
    assert [name for name, _ in port.reports] == [name for name in reg.ACCOUNTING if name != "SEGMENTS_PLAYED"]
    assert "loaded into slot 2" in out.getvalue()


def test_batch_expectation_fails(tmp_path, port):
    batch = tmp_path / "batch"
    batch.write_text("read ID --expect 0\n")
    with pytest.raises(CheckError, match="batch:1: ID word 0 reads 0x50455431"):
        cli.run_batch(Device(port), str(batch), io.StringIO())


def test_batch_unparsed_line_fails(tmp_path, port):
    batch = tmp_path / "batch"
    batch.write_text("identity\nfrobnicate 3\n")
    with pytest.raises(ValueError, match="batch:2: unparsed line"):
        cli.run_batch(Device(port), str(batch), io.StringIO())


# ---- simulation transport over named pipes ---------------------------------
def model_side(to_model, from_model, lines, answers):
    with open(to_model) as incoming, open(from_model, "w") as outgoing:
        for line in incoming:
            lines.append(line.strip())
            if line.startswith("receive"):
                outgoing.write(answers.pop(0) + "\n")
                outgoing.flush()
            if line.startswith("drain"):
                outgoing.write("data\n")
                outgoing.flush()
            if line.strip() == "end":
                break


def test_sim_transport_lines(tmp_path):
    to_model, from_model = str(tmp_path / "to"), str(tmp_path / "from")
    os.mkfifo(to_model)
    os.mkfifo(from_model)
    lines = []
    answers = ["data 50455431a5000001", "timeout a5"]
    model = threading.Thread(target=model_side, args=(to_model, from_model, lines, answers))
    model.start()
    transport = SimTransport(to_model, from_model)
    device = Device(transport)
    assert device.read_one(0) == reg.ID_VALUE
    transport.pause(1e-6)
    transport.report("RECORDS_SENT", 12)
    with pytest.raises(ShortRead, match="1 of 4 bytes"):
        device.write_one(0x0004, 1)
    transport.close()
    model.join(5)
    assert lines == ["send 5200000001", "receive 8", "wait 60", "report RECORDS_SENT 12",
                     "send 570004000100000001", "receive 4", "drain 600", "wait 17616077", "drain 600",
                     "log petctl resync, 0 bytes discarded", "end"]


def test_sim_transport_long_read_in_several_lines(tmp_path):
    to_model, from_model = str(tmp_path / "to"), str(tmp_path / "from")
    os.mkfifo(to_model)
    os.mkfifo(from_model)
    lines = []

    def answer_all(stop_after):
        with open(to_model) as incoming, open(from_model, "w") as outgoing:
            for line in incoming:
                lines.append(line.strip())
                if line.startswith("receive"):
                    count = int(line.split()[1])
                    kind = "data" if len(lines) <= stop_after else "timeout"
                    outgoing.write(f"{kind} " + "5a" * (count if kind == "data" else 3) + "\n")
                    outgoing.flush()
                if line.strip() == "end":
                    break

    model = threading.Thread(target=answer_all, args=(6,))
    model.start()
    transport = SimTransport(to_model, from_model)
    assert transport.read(4 * 16384 + 4) == b"\x5a" * (4 * 16384 + 4)
    with pytest.raises(ShortRead, match="16387 of 40000 bytes"):
        transport.read(40000)
    transport.close()
    model.join(5)
    assert lines == ["receive 16384"] * 4 + ["receive 4"] + ["receive 16384"] * 2 + ["end"]


def test_sim_transport_closed_pipe(tmp_path):
    to_model, from_model = str(tmp_path / "to"), str(tmp_path / "from")
    os.mkfifo(to_model)
    os.mkfifo(from_model)

    def vanish():
        with open(to_model) as incoming, open(from_model, "w"):
            incoming.readline()

    model = threading.Thread(target=vanish)
    model.start()
    transport = SimTransport(to_model, from_model)
    with pytest.raises(TransportError, match="closed its pipe"):
        transport.read(4)
    model.join(5)


def test_board_transport_imports_pyftdi_only_when_opened(monkeypatch, capsys):
    monkeypatch.setitem(sys.modules, "pyftdi", None)
    assert cli.main(["--url", "ftdi://ftdi:232h/1", "identity"]) == 1
    assert "cannot open the USB port" in capsys.readouterr().err
