# ============================================================================
# transport.py : board and simulation byte transports
# ============================================================================
import math
import time

USB_CLOCK_HZ  = 60e6
LINE_BYTES    = 1000
RECEIVE_BYTES = 16384


class TransportError(Exception):
    """The byte stream to or from the FPGA broke off."""


class ShortRead(TransportError):
    def __init__(self, wanted, data):
        super().__init__(f"{len(data)} of {wanted} bytes came from the FPGA")
        self.data = data


# ============================================================================
# Simulation: the testbench's USB bridge model
# ============================================================================
class SimTransport:
    """Lines on two named pipes to the bridge model's pipe command.  The
    simulation stands still while the program computes, so waits are sent
    as usb_clk cycles."""

    # The bridge model answers without USB latency, so 10 us of quiet stand
    # for the 10 ms of the board and keep the resynchronization short.
    quiet = 10e-6

    def __init__(self, to_model, from_model):
        # same order as the model opens them, or both sides block
        self.outgoing = open(to_model, "w", buffering=1)
        self.incoming = open(from_model, "r")
        self.closed = False

    def _send(self, line):
        try:
            self.outgoing.write(line + "\n")
            self.outgoing.flush()
        except (BrokenPipeError, OSError) as error:
            raise TransportError(f"the simulation closed its pipe: {error}") from None

    def write(self, data):
        for start in range(0, len(data), LINE_BYTES):
            self._send("send " + data[start:start + LINE_BYTES].hex())

    def _answer(self):
        line = self.incoming.readline()
        if not line:
            raise TransportError("the simulation closed its pipe")
        words = line.split()
        if not words or words[0] not in ("data", "timeout") or len(words) > 2:
            raise TransportError(f"unparsed line from the simulation: {line.strip()[:80]}")
        try:
            data = bytes.fromhex(words[1]) if len(words) == 2 else b""
        except ValueError:
            raise TransportError(f"unparsed line from the simulation: {line.strip()[:80]}") from None
        return words[0], data

    # The bridge model answers at most 32,768 bytes per receive line and
    # times a line out after 400,000 usb_clk cycles in the testbench, so a
    # whole trace (65,540 bytes) is taken in lines of 16,384 bytes.
    def read(self, count):
        data = bytearray()
        while len(data) < count:
            wanted = min(count - len(data), RECEIVE_BYTES)
            self._send(f"receive {wanted}")
            kind, part = self._answer()
            data += part
            if kind == "timeout" or len(part) != wanted:
                raise ShortRead(count, bytes(data))
        return bytes(data)

    def drain(self):
        """Reads and discards bytes until none came for the quiet time."""
        cycles = max(1, math.ceil(self.quiet * USB_CLOCK_HZ))
        discarded = bytearray()
        while True:
            self._send(f"drain {cycles}")
            kind, data = self._answer()
            if kind != "data":
                raise TransportError(f"drain answered '{kind}'")
            if not data:
                return bytes(discarded)
            discarded += data

    def pause(self, seconds):
        cycles = max(1, math.ceil(seconds * USB_CLOCK_HZ))
        self._send(f"wait {cycles}")

    def report(self, name, value):
        self._send(f"report {name} {value}")

    def log(self, text):
        text = " ".join(text.split())
        if text:
            self._send(f"log {text[:200]}")

    def close(self):
        if not self.closed:
            self.closed = True
            try:
                self._send("end")
            finally:
                self.outgoing.close()
                self.incoming.close()


# ============================================================================
# Board: FT232H or FT2232H channel A in synchronous 245 FIFO mode
# ============================================================================
class FtdiTransport:
    """Assumed bridge: an FT232H, or channel A of an FT2232H, whose EEPROM
    selects the 245 FIFO interface, switched to synchronous FIFO mode here.
    pyftdi is imported only when this transport is opened."""

    quiet = 10e-3

    def __init__(self, url, timeout=1.0):
        from pyftdi.ftdi import Ftdi

        self.timeout = timeout
        self.ftdi = Ftdi()
        self.ftdi.open_from_url(url)
        self.ftdi.set_bitmode(0xFF, Ftdi.BitMode.RESET)
        self.ftdi.set_bitmode(0xFF, Ftdi.BitMode.SYNCFF)
        self.ftdi.set_latency_timer(2)
        self.ftdi.purge_buffers()

    def write(self, data):
        written = self.ftdi.write_data(data)
        if written != len(data):
            raise TransportError(f"{written} of {len(data)} bytes went to the bridge")

    def read(self, count):
        data = bytearray()
        deadline = time.monotonic() + self.timeout
        while len(data) < count and time.monotonic() < deadline:
            data += self.ftdi.read_data_bytes(count - len(data), attempt=1)
        if len(data) < count:
            raise ShortRead(count, bytes(data))
        return bytes(data)

    def drain(self):
        discarded = bytearray()
        last = time.monotonic()
        while time.monotonic() - last < self.quiet:
            data = self.ftdi.read_data_bytes(4096, attempt=1)
            if data:
                discarded += data
                last = time.monotonic()
        return bytes(discarded)

    def pause(self, seconds):
        time.sleep(seconds)

    def report(self, name, value):
        pass

    def log(self, text):
        pass

    def close(self):
        self.ftdi.close()
