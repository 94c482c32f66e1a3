# ============================================================================
# fake_window.py : sample window and trace contents behind the fake port
# ============================================================================
from petctl import protocol, registers as reg

OK, REFUSED = protocol.OK, protocol.REFUSED

ARMED, STORING, COMPLETE, CUT_SHORT, PLAYING, STOP_PENDING, BRIDGE_EMPTY = (1 << bit for bit in range(7))


class FakeWindow:
    """Registers and memory of the sample window.  A snapshot or a playback
    happens at once when it is started: on_snapshot(window) or
    on_play(window) then leaves its samples, trace entries and counters."""

    def __init__(self, port):
        self.port = port
        port.window = self
        self.memory = [0] * (reg.CHANNELS * reg.WINDOW_WORDS)
        self.status = BRIDGE_EMPTY
        self.mode = 0
        self.settings = {0x0302: 2048, 0x0303: 1, 0x0304: 0, 0x0305: 0, 0x0306: 4096}
        self.snapshot = {0x0308: 0, 0x0309: 0, 0x030A: 0}
        self.played = 0
        self.on_snapshot = None
        self.on_play = None
        self.refusals = 0
        self.refuse_writes = False

    def access(self, address, write, value):
        if address >= reg.WINDOW:
            index = address - reg.WINDOW
            if self.status & ARMED or write and (self.status & PLAYING or self.refuse_writes):
                return REFUSED, 0
            if write:
                self.memory[index] = value & 0x0FFF0FFF
            return OK, self.memory[index]
        if address == 0x0031:
            if write:
                self.played = 0
            return OK, self.played
        if address == 0x0300:
            return self.write_mode(value) if write else (OK, self.mode)
        if address == 0x0301:
            return (REFUSED, 0) if write else (OK, self.status)
        if address in self.snapshot:
            return (REFUSED, 0) if write else (OK, self.snapshot[address])
        if address in self.settings:
            if not write:
                return OK, self.settings[address]
            if self.status & PLAYING:
                return REFUSED, 0
            if address == 0x0302 and not (value % 16 == 0 and 64 <= value <= 2048) or address == 0x0306 and not value:
                return REFUSED, 0
            self.settings[address] = value
            return OK, 0
        return protocol.UNMAPPED, 0

    def write_mode(self, value):
        if value == 1:
            if self.status & (STORING | PLAYING):
                return REFUSED, 0
            self.status = self.status & ~(COMPLETE | CUT_SHORT) | ARMED
            self.mode = 1
            if self.on_snapshot:
                self.on_snapshot(self)
            return OK, 0
        if value == 2:
            ready = self.mode == 0 and self.status & BRIDGE_EMPTY and not self.port.registers[0x0004] & 1 \
                and self.settings[0x0306] >= self.settings[0x0302]
            if not ready or self.refusals:
                self.refusals = max(0, self.refusals - 1)
                return REFUSED, 0
            if self.on_play:
                self.on_play(self)
            return OK, 0
        if value == 0:
            self.status &= ~ARMED
            self.mode = 0
            return OK, 0
        return REFUSED, 0

    # ---- what a snapshot leaves ---------------------------------------------
    def store(self, time, flags, samples, cut_short=False):
        for k in range(len(samples) // 2):
            for channel in range(reg.CHANNELS):
                self.memory[channel * reg.WINDOW_WORDS + k] = samples[2 * k + 1][channel] << 16 | samples[2 * k][channel]
        self.snapshot = {0x0308: time & 0xFFFFFFFF, 0x0309: time >> 32, 0x030A: len(samples) << 16 | flags}
        self.status = self.status & ~(ARMED | STORING) | (CUT_SHORT if cut_short else COMPLETE)
        self.mode = 0


# ============================================================================
# Trace entries
# ============================================================================
def act_entry(cycle, request, reject=0, busy=0, backlog=0):
    return 1 << 70 | (cycle & 0x3FFFFF) << 48 | request << 32 | reject << 16 | busy << 12 | backlog << 6


def record_entry(cycle, record):
    return 2 << 70 | (cycle & 63) << 64 | record


def marker_entry(cycle, payload):
    return 3 << 70 | (cycle & 63) << 64 | payload


def segment_entries(marker, records, requests, early=0, merge=None, cycle=0):
    """The marker, then per request sample an ACT entry followed by the
    records of its admitted requests.  The ACT entries of the first early
    samples come before the marker, as behind a backlog, and the ACT of
    sample merge also takes the masks of the sample after it."""
    acts, tails = [], []
    position = 0
    index = 0
    while index < len(requests):
        _, request, reject = requests[index]
        taken = [requests[index]]
        if merge is not None and index == merge:
            taken.append(requests[index + 1])
            request |= requests[index + 1][1]
            reject |= requests[index + 1][2]
        count = sum(bin(mask & ~rejected).count("1") for _, mask, rejected in taken)
        acts.append(act_entry(cycle + index, request, reject))
        tails.append([record_entry(cycle + index, value) for value in records[position:position + count]])
        position += count
        index += len(taken)
    assert position == len(records)
    entries = acts[:early] + [marker_entry(cycle, marker)]
    for number, act in enumerate(acts):
        if number >= early:
            entries.append(act)
        entries += tails[number]
    return entries


def load_trace(port, entries, condition, done=True):
    """Entries from index 0, not wrapped, with the condition at that index."""
    assert len(entries) < reg.TRACE_ENTRIES
    for index, value in enumerate(entries):
        for word in range(3):
            port.trace[reg.TRACE_MEMORY + 4 * index + word] = value >> 32 * word & 0xFFFFFFFF
    port.registers[0x0204] = condition << 16 | len(entries) << 4 | int(done) << 2 | 1 << 1
