# ============================================================================
# device.py : register, library, SPI, trace and counter operations
# ============================================================================
import re

from . import protocol, registers as reg, trace
from .protocol import AccessError
from .transport import ShortRead

# command time-out of the bitstream, 2^24 host cycles; the resynchronization
# waits 5 % longer to cover the bridge clock's tolerance
COMMAND_TIMEOUT = (1 << 24) / 60e6
RESYNC_MARGIN   = 1.05


class CheckError(Exception):
    """A value read differs from the one the user expects."""


class Device:
    def __init__(self, transport, transcript=None, command_timeout=COMMAND_TIMEOUT):
        self.transport = transport
        self.transcript = transcript
        self.command_timeout = command_timeout

    def note(self, line):
        if self.transcript:
            self.transcript.write(line + "\n")
            self.transcript.flush()

    # ========================================================================
    # Commands
    # ========================================================================
    def resync(self):
        """Brings the command decoder to idle and returns the bytes discarded.
        The second drain takes the TIMED_OUT trailer of a command cut part way."""
        discarded = self.transport.drain()
        self.transport.pause(self.command_timeout * RESYNC_MARGIN)
        discarded += self.transport.drain()
        self.transport.log(f"petctl resync, {len(discarded)} bytes discarded")
        return discarded

    # An answer that cannot be decoded leaves the framing unknown, so the
    # port is resynchronized before the error is raised.  The command is not
    # sent again, because a write may have been done in part.
    def _exchange(self, data, code, count):
        self.transport.write(data)
        try:
            answer = self.transport.read(protocol.response_length(code, count))
            if code in (protocol.READ_INCREMENT, protocol.READ_FIXED):
                return protocol.decode_read(answer, count)
            return protocol.decode_write(answer, count)
        except (protocol.ProtocolError, ShortRead):
            self.resync()
            raise

    def read_answer(self, address, count=1, fixed=False):
        code = protocol.READ_FIXED if fixed else protocol.READ_INCREMENT
        return self._exchange(protocol.encode_read(address, count, fixed), code, count)

    def read(self, address, count=1, fixed=False):
        answer = self.read_answer(address, count, fixed)
        if not answer.ok:
            raise AccessError(answer, f"read of {count} words at {reg.name_of(address)}")
        return answer.words

    def read_one(self, address):
        return self.read(address)[0]

    def write_answer(self, address, words, fixed=False, line=None):
        words = list(words)
        code = protocol.WRITE_FIXED if fixed else protocol.WRITE_INCREMENT
        answer = self._exchange(protocol.encode_write(address, words, fixed), code, len(words))

        # the transcript is a host script of the testbench
        if not answer.ok:
            self.note(f"expect_status {answer.status:x} {answer.done}")
        if line is None:
            command = "write" if len(words) == 1 else "write_fixed" if fixed else "write_burst"
            line = f"{command} {address:04x} " + " ".join(f"{word:08x}" for word in words)
        self.note(line)
        return answer

    def write(self, address, words, fixed=False, line=None):
        words = list(words)
        answer = self.write_answer(address, words, fixed, line)
        if not answer.ok:
            raise AccessError(answer, f"write of {len(words)} words at {reg.name_of(address)}")
        return answer

    def write_one(self, address, value):
        return self.write(address, [value])

    # ========================================================================
    # Status and waits
    # ========================================================================
    def identity(self):
        ident, version = self.read(reg.REGISTERS["ID"][0], 2)
        if ident != reg.ID_VALUE:
            raise CheckError(f"ID reads 0x{ident:08x}, expected 0x{reg.ID_VALUE:08x} (PET1)")
        return ident, version

    def status(self):
        words = self.read(0x0000, 16)
        cal_count, bound = self.read(reg.REGISTERS["CAL_COUNT"][0], 2)
        trace_status = self.read_one(reg.REGISTERS["TRACE_STATUS"][0])
        ident, version, status, flags, control, _, seg_length, _, config_state, lib_slot, layer, busy, \
            capture_a, capture_b, spi_command, spi_read = words
        slots = reg.decode_lib_slot(lib_slot)
        return [
            ("ID", f"0x{ident:08x} {ident.to_bytes(4, 'big').decode('ascii', 'replace')}"),
            ("VERSION", f"0x{version:08x} {version >> 16}.{version & 0xFFFF}"),
            ("STATUS", reg.status_text(status)),
            ("FLAGS", reg.flags_text(flags)),
            ("CONTROL", f"0x{control:08x} recording {'enabled' if control & 1 else 'disabled'}"),
            ("SEG_LENGTH", f"{seg_length} samples"),
            ("CONFIG_STATE", reg.config_state_text(config_state)),
            ("LIB_SLOT", f"0x{lib_slot:08x} slot A {slots['slot a']}, slot B {slots['slot b']}"),
            ("LAYER_SELECT", f"0x{layer:04x}"),
            ("LIB_SLOTS_BUSY", f"0x{busy:02x} in use: {' '.join(map(str, reg.slots_busy(busy))) or 'none'}"),
            ("CAPTURE_A", reg.capture_text(capture_a)),
            ("CAPTURE_B", reg.capture_text(capture_b)),
            ("ADC_SPI_COMMAND", f"0x{spi_command:08x}"),
            ("ADC_SPI_READ", reg.spi_read_text(spi_read)),
            ("CAL_COUNT", f"{cal_count}"),
            ("TIME_BOUND", f"{bound} sys cycles"),
            ("TRACE_STATUS", reg.trace_status_text(trace_status)),
        ]

    def poll(self, address, test, timeout, interval):
        """Reads the register until test(value) holds, pausing between reads."""
        waited = 0.0
        while True:
            value = self.read_one(address)
            if test(value):
                return value
            if waited >= timeout:
                raise CheckError(f"{reg.name_of(address)} reads 0x{value:08x} after {timeout * 1e6:.0f} us")
            self.transport.pause(interval)
            waited += interval

    def wait_status(self, field, value=True, timeout=1e-3, interval=5e-6):
        bit = reg.STATUS_FIELDS[field]
        return self.poll(reg.REGISTERS["STATUS"][0], lambda word: bool(word >> bit & 1) == value, timeout, interval)

    # ========================================================================
    # Library and configuration
    # ========================================================================
    def load_library(self, slot, path):
        coefficients = read_library(path)
        busy = self.read_one(reg.REGISTERS["LIB_SLOTS_BUSY"][0])
        if slot == "free":
            free = [number for number in range(reg.LIBRARY_SLOTS) if not busy >> number & 1]
            if not free:
                raise CheckError(f"no library slot is free (LIB_SLOTS_BUSY 0x{busy:02x})")
            slot = free[0]
        if not 0 <= slot < reg.LIBRARY_SLOTS:
            raise ValueError(f"library slot {slot} is outside 0 to {reg.LIBRARY_SLOTS - 1}")
        if busy >> slot & 1:
            raise CheckError(f"library slot {slot} is in use (LIB_SLOTS_BUSY 0x{busy:02x})")
        self.write(reg.LIBRARY + reg.SLOT_WORDS * slot, coefficients, line=f"library {slot} {path}")
        return slot

    def commit(self, identifier, slot_a, slot_b, layer, thresholds, offset_a=0, offset_b=0):
        if not 0 <= identifier <= 0xFF:
            raise ValueError(f"configuration identifier {identifier} is not 8 bits")
        for slot in (slot_a, slot_b):
            if not 0 <= slot < reg.LIBRARY_SLOTS:
                raise ValueError(f"library slot {slot} is outside 0 to {reg.LIBRARY_SLOTS - 1}")
        if not 0 <= layer <= 0xFFFF:
            raise ValueError(f"layer mask 0x{layer:x} is not 16 bits")
        for offset in (offset_a, offset_b):
            if not -128 <= offset <= 127:
                raise ValueError(f"layer offset {offset} is outside -128 to 127")
        words = [reg.encode_threshold(trigger, rearm) for trigger, rearm in thresholds]
        if len(words) != reg.CHANNELS:
            raise ValueError(f"{len(words)} thresholds given, {reg.CHANNELS} needed")

        # shadow writes are refused while a commit is pending
        state = reg.decode_config_state(self.read_one(reg.REGISTERS["CONFIG_STATE"][0]))
        if state["pending"]:
            raise CheckError(f"configuration {state['committed']} is still pending")
        self.write_one(reg.REGISTERS["LIB_SLOT"][0], slot_b << 4 | slot_a)
        self.write_one(reg.REGISTERS["LAYER_SELECT"][0], layer)
        self.write_one(reg.REGISTERS["LAYER_OFFSET"][0], (offset_b & 0xFF) << 8 | offset_a & 0xFF)
        self.write(reg.THRESHOLD, words)
        self.write_one(reg.REGISTERS["CONFIG_COMMIT"][0], identifier)
        value = self.read_one(reg.REGISTERS["CONFIG_STATE"][0])
        state = reg.decode_config_state(value)
        if state["committed"] != identifier and state["active"] != identifier:
            raise CheckError(f"CONFIG_STATE reads {reg.config_state_text(value)} after the commit of {identifier}")
        return value

    # ========================================================================
    # ADC SPI
    # ========================================================================
    def spi(self, adc, register, data=0, read=False, timeout=2e-3, interval=5e-6):
        spi_read = reg.REGISTERS["ADC_SPI_READ"][0]
        command = reg.encode_spi_command(adc, register, data, read)
        self.poll(spi_read, lambda word: word >> 18 & 1 and not word >> 16 & 1, timeout, interval)
        self.write_one(reg.REGISTERS["ADC_SPI_COMMAND"][0], command)
        value = self.poll(spi_read, lambda word: word >> 17 & 1 and not word >> 16 & 1, timeout, interval)
        return value & 0xFFFF if read else None

    # ========================================================================
    # Trace
    # ========================================================================
    def trace_arm(self, kind, value, post_depth):
        if not 0 <= kind <= 15:
            raise ValueError(f"condition kind {kind} is outside 0 to 15")
        if not 0 <= value <= 0xFFFF:
            raise ValueError(f"condition value 0x{value:x} is not 16 bits")
        if not 1 <= post_depth <= 4095:
            raise ValueError(f"post depth {post_depth} is outside 1 to 4,095")
        self.write(reg.REGISTERS["TRACE_CONDITION"][0], [kind, value, post_depth])
        self.write_one(reg.REGISTERS["TRACE_CONTROL"][0], 1)

    def trace_stop(self):
        self.write_one(reg.REGISTERS["TRACE_CONTROL"][0], 2)

    def trace_status(self):
        return self.read_one(reg.REGISTERS["TRACE_STATUS"][0])

    def trace_wait(self, timeout=1e-3, interval=5e-6):
        return self.poll(reg.REGISTERS["TRACE_STATUS"][0], lambda word: bool(word >> 2 & 1), timeout, interval)

    def trace_read(self):
        """Settings, status and every written entry by index.  The entries
        come in one incrementing read from index 0, which is the whole memory
        (16,384 words) once it has wrapped."""
        *settings, status = self.read(reg.REGISTERS["TRACE_CONDITION"][0], 4)
        if status & 1:
            raise CheckError("the trace is armed, so its memory cannot be read; wait for done or stop it")
        indices = trace.written_indices(status)
        entries = {}
        if indices:
            words = self.read(reg.TRACE_MEMORY, 4 * (max(indices) + 1))
            for index in indices:
                entries[index] = trace.entry_value(words[4 * index:4 * index + 4])
        return settings, status, entries

    # ========================================================================
    # Sample window
    # ========================================================================
    def window_status(self):
        return self.read_one(reg.REGISTERS["WINDOW_STATUS"][0])

    def window_read(self, length):
        """Samples 0 to length - 1 of every channel, from one incrementing
        read of the whole window."""
        if not 1 <= length <= reg.SEGMENT_MAX:
            raise ValueError(f"window length {length} is outside 1 to {reg.SEGMENT_MAX}")
        words = self.read(reg.WINDOW, reg.CHANNELS * reg.WINDOW_WORDS)
        return window_samples(words, length)

    def window_write(self, samples):
        """One incrementing write of the whole window, zero past the samples."""
        self.write(reg.WINDOW, window_words(samples))

    def snapshot(self):
        """Time, seg_flags and samples of the stored snapshot."""
        low, high, info = self.read(reg.REGISTERS["SNAPSHOT_TIME_LO"][0], 3)
        fields = reg.decode_snapshot_info(info)
        if not fields["length"]:
            raise CheckError(f"SNAPSHOT_INFO reads 0x{info:08x}, a snapshot of no samples")
        return (high & 0xFFFF) << 32 | low, fields["flags"], self.window_read(fields["length"])

    # ========================================================================
    # Counters
    # ========================================================================
    def counters(self):
        """Every counter; SEGMENTS_PLAYED is left out when its address is
        unmapped, as in a bitstream without the sample window."""
        values = dict(zip(reg.COUNTERS, self.read(reg.COUNTER_BASE, len(reg.COUNTERS))))
        played = reg.REGISTERS["SEGMENTS_PLAYED"][0]
        answer = self.read_answer(played)
        if answer.ok:
            values["SEGMENTS_PLAYED"] = answer.words[0]
        elif answer.status != protocol.UNMAPPED:
            raise AccessError(answer, f"read of {reg.name_of(played)}")
        arrays = {}
        words = self.read(reg.CHANNEL_COUNTERS[0][1], len(reg.CHANNEL_COUNTERS) * reg.CHANNELS)
        for number, (name, base) in enumerate(reg.CHANNEL_COUNTERS):
            if base != reg.CHANNEL_COUNTERS[0][1] + number * reg.CHANNELS:
                raise AssertionError("per-channel counters are not contiguous")
            arrays[name] = words[number * reg.CHANNELS:(number + 1) * reg.CHANNELS]
        return values, arrays


def counters_text(values, arrays):
    lines = []
    for name in reg.COUNTERS:
        value = values[name]
        if name == "FRAME_LOSS_COUNT":
            lines.append(f"{name:22s} A {value & 0xFFFF}, B {value >> 16}")
        else:
            lines.append(f"{name:22s} {value}")
    if "SEGMENTS_PLAYED" in values:
        lines.append(f"{'SEGMENTS_PLAYED':22s} {values['SEGMENTS_PLAYED']}")
    else:
        lines.append(f"{'SEGMENTS_PLAYED':22s} unmapped, no sample window in the bitstream")
    for name, values_of in arrays.items():
        lines.append(f"{name:22s} sum {sum(values_of)}: " + " ".join(str(value) for value in values_of))
    return "\n".join(lines) + "\n"


def accounting(values, arrays):
    """The counters of petmodel check's identities, per-channel ones summed."""
    result = {}
    for name in reg.ACCOUNTING:
        if name in arrays:
            result[name] = sum(arrays[name])
        elif name in values:
            result[name] = values[name]
        elif name != "SEGMENTS_PLAYED":
            raise KeyError(f"counter {name} was not read")
    return result


# ============================================================================
# Library files
# ============================================================================
def read_library(path):
    """1,024 coefficients of one slot, 18-bit hexadecimal values one per line
    as petmodel library writes them, phase by phase."""
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{1,5}", text):
                raise ValueError(f"{path}:{number}: '{text}' is not an 18-bit hexadecimal coefficient")
            value = int(text, 16)
            if value >> 18:
                raise ValueError(f"{path}:{number}: coefficient 0x{value:x} has more than 18 bits")
            values.append(value)
    if len(values) != reg.SLOT_WORDS:
        raise ValueError(f"{path} holds {len(values)} coefficients, a slot holds {reg.SLOT_WORDS}")
    return values


# ============================================================================
# Window words
# ============================================================================
# Word k of channel c holds sample 2k in bits 11:0 and sample 2k + 1 in
# bits 27:16; samples are lists of 16 channel values.
def window_words(samples):
    length = len(samples)
    if not 1 <= length <= reg.SEGMENT_MAX or length % 2:
        raise ValueError(f"{length} samples do not fill whole window words of 1 to {reg.SEGMENT_MAX} samples")
    words = [0] * (reg.CHANNELS * reg.WINDOW_WORDS)
    for k in range(length // 2):
        first, second = samples[2 * k], samples[2 * k + 1]
        for channel in range(reg.CHANNELS):
            words[channel * reg.WINDOW_WORDS + k] = second[channel] << 16 | first[channel]
    return words


def window_samples(words, length):
    if len(words) != reg.CHANNELS * reg.WINDOW_WORDS:
        raise ValueError(f"the window has {reg.CHANNELS * reg.WINDOW_WORDS} words, {len(words)} given")
    samples = [[0] * reg.CHANNELS for _ in range(length)]
    for channel in range(reg.CHANNELS):
        for k in range((length + 1) // 2):
            word = words[channel * reg.WINDOW_WORDS + k]
            if word & ~0x0FFF0FFF:
                raise CheckError(f"{reg.name_of(reg.WINDOW + channel * reg.WINDOW_WORDS + k)} reads "
                                 f"0x{word:08x}, with bits outside its two samples")
            samples[2 * k][channel] = word & 0xFFF
            if 2 * k + 1 < length:
                samples[2 * k + 1][channel] = word >> 16 & 0xFFF
    return samples
