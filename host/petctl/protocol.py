# ============================================================================
# protocol.py : USB command encoding and answer decoding
# ============================================================================
WRITE_INCREMENT = 0x57
WRITE_FIXED     = 0x77
READ_INCREMENT  = 0x52
READ_FIXED      = 0x72

TRAILER_START = 0xA5
TRAILER_BYTES = 4
MAX_COUNT     = 0xFFFF

STATUS_NAMES = {
    0x00: "OK",
    0x01: "REFUSED",
    0x02: "RESET",
    0x03: "UNMAPPED",
    0x04: "BAD_COMMAND",
    0x05: "TIMED_OUT",
}
OK, REFUSED, RESET, UNMAPPED, BAD_COMMAND, TIMED_OUT = range(6)


class ProtocolError(Exception):
    """An answer that breaks the framing of the host port."""


class AccessError(Exception):
    """A well-formed answer whose status is not OK."""

    def __init__(self, answer, text):
        super().__init__(f"{text}: status {answer.status_name}, {answer.done} of {answer.count} words done")
        self.answer = answer


class Answer:
    def __init__(self, status, done, count, words=()):
        self.status = status
        self.done = done
        self.count = count
        self.words = list(words)

    @property
    def status_name(self):
        return STATUS_NAMES.get(self.status, f"0x{self.status:02x}")

    @property
    def ok(self):
        return self.status == OK


# ============================================================================
# Encoding
# ============================================================================
def header(code, address, count):
    if code not in (WRITE_INCREMENT, WRITE_FIXED, READ_INCREMENT, READ_FIXED):
        raise ValueError(f"unknown command code 0x{code:02x}")
    if not 0 <= address <= 0xFFFF:
        raise ValueError(f"address 0x{address:x} is not a 16-bit word address")
    if not 1 <= count <= MAX_COUNT:
        raise ValueError(f"word count {count} is outside 1 to {MAX_COUNT}")
    return bytes((code, address >> 8, address & 0xFF, count >> 8, count & 0xFF))


def encode_words(words):
    data = bytearray()
    for word in words:
        if not 0 <= word <= 0xFFFFFFFF:
            raise ValueError(f"data word 0x{word:x} is not 32 bits")
        data += word.to_bytes(4, "big")
    return bytes(data)


def encode_write(address, words, fixed=False):
    words = list(words)
    return header(WRITE_FIXED if fixed else WRITE_INCREMENT, address, len(words)) + encode_words(words)


def encode_read(address, count, fixed=False):
    return header(READ_FIXED if fixed else READ_INCREMENT, address, count)


def response_length(code, count):
    return TRAILER_BYTES + (4 * count if code in (READ_INCREMENT, READ_FIXED) else 0)


# ============================================================================
# Decoding
# ============================================================================
def decode_trailer(data, count):
    """Status and words done of a four-byte trailer of a command of count words."""
    if len(data) != TRAILER_BYTES:
        raise ProtocolError(f"trailer of {len(data)} bytes, expected {TRAILER_BYTES}")
    if data[0] != TRAILER_START:
        raise ProtocolError(f"trailer starts with 0x{data[0]:02x}, expected 0x{TRAILER_START:02x}")
    status, done = data[1], data[2] << 8 | data[3]
    if status not in STATUS_NAMES:
        raise ProtocolError(f"trailer status 0x{status:02x} is not defined")
    if status == BAD_COMMAND:
        if done:
            raise ProtocolError(f"BAD_COMMAND trailer with {done} words done")
    elif status == OK and done != count:
        raise ProtocolError(f"status OK with {done} of {count} words done")
    elif status != OK and done >= count:
        raise ProtocolError(f"status {STATUS_NAMES[status]} with {done} of {count} words done")
    return status, done


def decode_write(data, count):
    if len(data) != TRAILER_BYTES:
        raise ProtocolError(f"write answer of {len(data)} bytes, expected {TRAILER_BYTES}")
    status, done = decode_trailer(data, count)
    return Answer(status, done, count)


def decode_read(data, count):
    expected = 4 * count + TRAILER_BYTES
    if len(data) != expected:
        raise ProtocolError(f"read answer of {len(data)} bytes, expected {expected}")
    words = [int.from_bytes(data[4 * index:4 * index + 4], "big") for index in range(count)]
    status, done = decode_trailer(data[4 * count:], count)
    for index in range(done, count):
        if words[index]:
            raise ProtocolError(f"word {index} after the {done} words done reads 0x{words[index]:08x}, not zero")
    return Answer(status, done, count, words)
