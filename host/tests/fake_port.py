# ============================================================================
# fake_port.py : register-level stand-in for the FPGA's host port
# ============================================================================
from petctl import protocol, registers as reg
from petctl.transport import ShortRead

TRAILER = protocol.TRAILER_START
TIMED_OUT = 0x05


def window_address(address):
    return address == 0x0031 or 0x0300 <= address < 0x0310 or address >= reg.WINDOW


class FakePort:
    """Answers commands as the host bridge does, from a dictionary of
    registers.  corrupt(answer) may change an answer before it is read.

    With command_timeout set (seconds), the port also keeps a clock and ends
    a cut command as the bridge's command time-out does.  pause() moves the
    clock, and so does a read that comes up short, by read_wait.  Every
    write, read and time-out is kept in events with the clock."""

    def __init__(self, command_timeout=None, read_wait=0.010):
        # the sample window answers only when a FakeWindow is attached
        self.window = None
        self.registers = {address: 0 for address, _ in reg.REGISTERS.values() if not window_address(address)}
        self.registers[0x0000] = reg.ID_VALUE
        self.registers[0x0001] = 0x00010003
        self.registers[0x0006] = 2048
        self.registers[0x0009] = 0x10
        self.registers[0x000B] = 0x03
        self.registers[0x000F] = 1 << 18 | 1 << 17
        self.registers[0x0203] = 2048
        for address in range(0x0040, 0x0080):
            self.registers[address] = 0
        for channel in range(reg.CHANNELS):
            self.registers[reg.THRESHOLD + channel] = 0x00320064
        self.trace = {}
        self.library = {}
        self.adc = {("A", 0x46): 0x8801}
        self.pending = bytearray()
        self.answers = bytearray()
        self.corrupt = None
        self.pauses = []
        self.drains = []
        self.reports = []
        self.closed = False
        self.command_timeout = command_timeout
        self.read_wait = read_wait
        self.clock = 0.0
        self.last_byte = 0.0
        self.events = []
        self.timed_out = 0

    # ---- transport ---------------------------------------------------------
    def write(self, data):
        self.events.append((self.clock, "write", bytes(data)))
        self.last_byte = self.clock
        self.pending += data
        self._decode()

    def read(self, count):
        if len(self.answers) < count:
            data = bytes(self.answers)
            self.answers.clear()
            self.events.append((self.clock, "read", data))
            self._advance(self.read_wait)
            raise ShortRead(count, data)
        data = bytes(self.answers[:count])
        del self.answers[:count]
        self.events.append((self.clock, "read", data))
        return data

    def drain(self):
        """Every answer byte, read until none came for read_wait."""
        discarded = bytearray()
        while True:
            data = bytes(self.answers)
            self.answers.clear()
            self.events.append((self.clock, "read", data))
            self._advance(self.read_wait)
            if not data:
                break
            discarded += data
        self.drains.append(bytes(discarded))
        return bytes(discarded)

    def pause(self, seconds):
        self.pauses.append(seconds)
        self.events.append((self.clock, "pause", seconds))
        self._advance(seconds)

    def report(self, name, value):
        self.reports.append((name, value))

    def log(self, text):
        pass

    def close(self):
        self.closed = True

    # ---- bridge state of a cut command -------------------------------------
    def cut(self, data):
        """Bytes of a command whose sender stopped, as if taken by the bridge now."""
        self.last_byte = self.clock
        self.pending += data
        self._decode()

    def _advance(self, seconds):
        self.clock += seconds
        if self.command_timeout is None or not self.pending:
            return
        if self.clock - self.last_byte < self.command_timeout:
            return
        # Specification, Host Port and Registers (Commands): the complete
        # words are done, the partial word is discarded and TIMED_OUT
        # replaces an earlier failure.
        done = 0
        code, header = self.pending[0], bytes(self.pending[:5])
        if code in (protocol.WRITE_INCREMENT, protocol.WRITE_FIXED) and len(header) == 5:
            address = header[1] << 8 | header[2]
            words = [int.from_bytes(self.pending[5 + 4 * i:9 + 4 * i], "big")
                     for i in range((len(self.pending) - 5) // 4)]
            done = int.from_bytes(self._write(address, words, code == protocol.WRITE_FIXED)[2:], "big")
        self.pending.clear()
        self.timed_out += 1
        self.events.append((self.clock, "timed_out", done))
        self.answers += bytes((TRAILER, TIMED_OUT)) + done.to_bytes(2, "big")

    # ---- command decoder ---------------------------------------------------
    def _decode(self):
        while len(self.pending) >= 5:
            code, address, count = self.pending[0], self.pending[1] << 8 | self.pending[2], \
                self.pending[3] << 8 | self.pending[4]
            if code in (protocol.WRITE_INCREMENT, protocol.WRITE_FIXED):
                if len(self.pending) < 5 + 4 * count:
                    return
                words = [int.from_bytes(self.pending[5 + 4 * i:9 + 4 * i], "big") for i in range(count)]
                del self.pending[:5 + 4 * count]
                answer = self._write(address, words, code == protocol.WRITE_FIXED)
            elif code in (protocol.READ_INCREMENT, protocol.READ_FIXED):
                del self.pending[:5]
                answer = self._read(address, count, code == protocol.READ_FIXED)
            else:
                del self.pending[:1]
                answer = bytes((TRAILER, protocol.BAD_COMMAND, 0, 0))
            if self.corrupt:
                answer = self.corrupt(answer)
            self.answers += answer

    def _access(self, address, write, value):
        """Status and read data of one word."""
        if window_address(address):
            return self.window.access(address, write, value) if self.window else (protocol.UNMAPPED, 0)
        if reg.TRACE_MEMORY <= address < reg.LIBRARY:
            if write or self.registers[0x0204] & 1:
                return protocol.REFUSED, 0
            return protocol.OK, self.trace.get(address, 0)
        if address >= reg.LIBRARY and address < reg.LIBRARY + reg.LIBRARY_SLOTS * reg.SLOT_WORDS:
            slot = (address - reg.LIBRARY) // reg.SLOT_WORDS
            if write:
                if self.registers[0x000B] >> slot & 1:
                    return protocol.REFUSED, 0
                self.library[address] = value & 0x3FFFF
            return protocol.OK, 0
        if address not in self.registers:
            return protocol.UNMAPPED, 0
        if not write:
            return protocol.OK, self.registers[address]
        shadowed = address in (0x0009, 0x000A, 0x0110) or reg.THRESHOLD <= address < reg.THRESHOLD + reg.CHANNELS
        if shadowed and self.registers[0x0008] >> 16 & 1:
            return protocol.REFUSED, 0
        if address == 0x0007:
            self.registers[0x0008] = 1 << 16 | (value & 0xFF) << 8 | self.registers[0x0008] & 0xFF
        elif address == 0x000E:
            adc = "B" if value >> 25 & 1 else "A"
            register = value >> 16 & 0xFF
            if value >> 24 & 1:
                self.registers[0x000F] = 1 << 18 | 1 << 17 | self.adc.get((adc, register), 0)
            else:
                self.adc[(adc, register)] = value & 0xFFFF
        elif address == 0x0200:
            if value & 2:
                self.registers[0x0204] &= ~1
            elif value & 1:
                self.registers[0x0204] = 1
        elif address in (0x0000, 0x0002, 0x0008, 0x000B, 0x000F, 0x0204):
            return (protocol.REFUSED if address == 0x0204 else protocol.OK), 0
        else:
            self.registers[address] = value
        return protocol.OK, 0

    def _write(self, address, words, fixed):
        done = 0
        status = protocol.OK
        for index, word in enumerate(words):
            status, _ = self._access(address if fixed else (address + index) & 0xFFFF, True, word)
            if status != protocol.OK:
                break
            done += 1
        return bytes((TRAILER, status)) + done.to_bytes(2, "big")

    def _read(self, address, count, fixed):
        data, done, status = bytearray(), 0, protocol.OK
        for index in range(count):
            if status == protocol.OK:
                status, value = self._access(address if fixed else (address + index) & 0xFFFF, False, 0)
                if status == protocol.OK:
                    done += 1
                else:
                    value = 0
            else:
                value = 0
            data += value.to_bytes(4, "big")
        return bytes(data) + bytes((TRAILER, status)) + done.to_bytes(2, "big")
