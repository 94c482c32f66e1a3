# ============================================================================
# registers.py : register map and field decoders
# ============================================================================
CHANNELS = 16

# ============================================================================
# Register map
# ============================================================================
#  name                    address  access
REGISTERS = {
    "ID":                   (0x0000, "RO"),
    "VERSION":              (0x0001, "RO"),
    "STATUS":               (0x0002, "RO"),
    "FLAGS":                (0x0003, "W1C"),
    "CONTROL":              (0x0004, "RW"),
    "RESET_CONTROL":        (0x0005, "WO"),
    "SEG_LENGTH":           (0x0006, "RW"),
    "CONFIG_COMMIT":        (0x0007, "WO"),
    "CONFIG_STATE":         (0x0008, "RO"),
    "LIB_SLOT":             (0x0009, "RW SH"),
    "LAYER_SELECT":         (0x000A, "RW SH"),
    "LIB_SLOTS_BUSY":       (0x000B, "RO"),
    "CAPTURE_A":            (0x000C, "RO"),
    "CAPTURE_B":            (0x000D, "RO"),
    "ADC_SPI_COMMAND":      (0x000E, "RW"),
    "ADC_SPI_READ":         (0x000F, "RO"),
    "SYNC_NEXT_TIME_LO":    (0x0010, "RW"),
    "SYNC_NEXT_TIME_HI":    (0x0011, "RW"),
    "SYNC_ARM":             (0x0012, "WO"),
    "SYNC_LOG2P":           (0x0013, "RW"),
    "CAL_LOG2":             (0x0014, "RW"),
    "BOUND_LOG2":           (0x0015, "RW"),
    "TIME_LO":              (0x0016, "RO"),
    "TIME_HI":              (0x0017, "RO"),
    "CAL_COUNT":            (0x0018, "RO"),
    "TIME_BOUND":           (0x0019, "RO"),
    "LAYER_OFFSET":         (0x0110, "RW SH"),
    "TRACE_CONTROL":        (0x0200, "WO"),
    "TRACE_CONDITION":      (0x0201, "RW"),
    "TRACE_VALUE":          (0x0202, "RW"),
    "TRACE_POST_DEPTH":     (0x0203, "RW"),
    "TRACE_STATUS":         (0x0204, "RO"),
    "SEGMENTS_PLAYED":      (0x0031, "RO"),
    "WINDOW_MODE":          (0x0300, "RW"),
    "WINDOW_STATUS":        (0x0301, "RO"),
    "PLAY_LENGTH":          (0x0302, "RW"),
    "PLAY_COUNT":           (0x0303, "RW"),
    "PLAY_TIME_LO":         (0x0304, "RW"),
    "PLAY_TIME_HI":         (0x0305, "RW"),
    "PLAY_STRIDE":          (0x0306, "RW"),
    "SNAPSHOT_TIME_LO":     (0x0308, "RO"),
    "SNAPSHOT_TIME_HI":     (0x0309, "RO"),
    "SNAPSHOT_INFO":        (0x030A, "RO"),
}

ID_VALUE      = 0x50455431
THRESHOLD     = 0x0100
TRACE_MEMORY  = 0x4000
TRACE_ENTRIES = 4096
LIBRARY       = 0x8000
LIBRARY_SLOTS = 8
SLOT_WORDS    = 1024
WINDOW        = 0xC000
WINDOW_WORDS  = 1024
SEGMENT_MAX   = 2048

# counters of one word, in address order from 0x0020
COUNTERS = [
    "LOSS_COUNT", "MISMATCH_COUNT", "IGNORED_PULSE_COUNT", "MISSING_PULSE_COUNT",
    "SEGMENTS_RECORDED", "SEGMENTS_DROPPED", "SEGMENTS_REPLAYED", "FRAME_LOSS_COUNT",
    "RECORDS_SENT", "MARKERS_SENT", "RECORDS_ABORTED", "LINK_FIFO_HIGH_WATER",
    "BACKLOG_HIGH_WATER", "OVERRUN_COUNT", "UPDATE_IGNORED_COUNT", "MARKERS_LOST", "CORE_RESET_COUNT",
]
COUNTER_BASE = 0x0020

# per-channel counters, sixteen words from each base
CHANNEL_COUNTERS = [
    ("EDGE_COUNT",    0x0040),
    ("PILEUP_COUNT",  0x0050),
    ("BUSY_COUNT",    0x0060),
    ("REQUEST_COUNT", 0x0070),
]

# counters that petmodel check takes for its accounting identities;
# SEGMENTS_PLAYED only where the bitstream has the sample window
ACCOUNTING = [
    "MARKERS_SENT", "MARKERS_LOST", "SEGMENTS_REPLAYED", "UPDATE_IGNORED_COUNT", "RECORDS_SENT",
    "RECORDS_ABORTED", "OVERRUN_COUNT", "REQUEST_COUNT", "BUSY_COUNT", "SEGMENTS_PLAYED",
]

for _index, _name in enumerate(COUNTERS):
    REGISTERS[_name] = (COUNTER_BASE + _index, "RO")


def address_of(text):
    """A register name, NAME[c] of a per-channel register, or a number."""
    name = text.upper()
    if name in REGISTERS:
        return REGISTERS[name][0]
    if name.endswith("]") and "[" in name:
        base, index = name[:-1].split("[", 1)
        channel = int(index, 0)
        if not 0 <= channel < CHANNELS:
            raise ValueError(f"channel {channel} of {text} is outside 0 to {CHANNELS - 1}")
        bases = dict(CHANNEL_COUNTERS, THRESHOLD=THRESHOLD)
        if base in bases:
            return bases[base] + channel
    try:
        address = int(text, 0)
    except ValueError:
        raise ValueError(f"'{text}' is neither a register name nor an address") from None
    if not 0 <= address <= 0xFFFF:
        raise ValueError(f"address {text} is not a 16-bit word address")
    return address


def name_of(address):
    for name, (where, _) in REGISTERS.items():
        if where == address:
            return name
    for name, base in CHANNEL_COUNTERS + [("THRESHOLD", THRESHOLD)]:
        if base <= address < base + CHANNELS:
            return f"{name}[{address - base}]"
    if TRACE_MEMORY <= address < LIBRARY:
        return f"TRACE_MEMORY[{(address - TRACE_MEMORY) // 4}].{(address - TRACE_MEMORY) % 4}"
    if LIBRARY <= address < LIBRARY + LIBRARY_SLOTS * SLOT_WORDS:
        offset = address - LIBRARY
        return f"LIBRARY[{offset // SLOT_WORDS}][{offset % SLOT_WORDS // 16}][{offset % 16}]"
    if WINDOW <= address < WINDOW + CHANNELS * WINDOW_WORDS:
        offset = address - WINDOW
        return f"WINDOW[{offset // WINDOW_WORDS}][{offset % WINDOW_WORDS}]"
    return f"0x{address:04x}"


# ============================================================================
# Field decoders
# ============================================================================
def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


TIME_STATES = ("INVALID", "VALID", "HOLDOVER", "RESYNC")

STATUS_BITS = [
    (0, "PLL_SYS locked"), (1, "system clock in range"), (2, "frame lock A"), (3, "frame lock B"),
    (4, "time valid"), (7, "TIME_UNCERTAIN"), (8, "recording"), (9, "PLL_CORE locked"),
    (10, "commit pending"), (11, "trace armed"), (12, "trace done"), (13, "SYNC_ARM pending"),
]

# bit names of STATUS usable in a wait, one word each
STATUS_FIELDS = {
    "pll_sys": 0, "sys_clock": 1, "frame_lock_a": 2, "frame_lock_b": 3, "time_valid": 4,
    "time_uncertain": 7, "recording": 8, "pll_core": 9, "commit_pending": 10, "trace_armed": 11,
    "trace_done": 12, "sync_arm_pending": 13,
}

FLAG_NAMES = [
    "SYS_LOSS", "FRAME_LOSS_A", "FRAME_LOSS_B", "SYNC_MISMATCH", "RESYNC", "SEGMENT_DROPPED",
    "IGNORED_PULSE", "MISSING_PULSE", "BUSY_REJECT", "RECORDS_ABORTED",
]


def decode_status(value):
    fields = {text: bool(value >> bit & 1) for bit, text in STATUS_BITS}
    fields["time state"] = TIME_STATES[bits(value, 6, 5)]
    return fields


def status_text(value):
    fields = decode_status(value)
    set_bits = [text for _, text in STATUS_BITS if fields[text]]
    return f"0x{value:08x} time state {fields['time state']}; " + (", ".join(set_bits) if set_bits else "no bit set")


def decode_flags(value):
    return [name for bit, name in enumerate(FLAG_NAMES) if value >> bit & 1]


def flags_text(value):
    names = decode_flags(value)
    return f"0x{value:08x} " + (", ".join(names) if names else "none")


def decode_config_state(value):
    return {"active": bits(value, 7, 0), "committed": bits(value, 15, 8), "pending": bool(value >> 16 & 1)}


def config_state_text(value):
    fields = decode_config_state(value)
    return (f"0x{value:08x} active {fields['active']}, committed {fields['committed']}, "
            f"commit {'pending' if fields['pending'] else 'not pending'}")


def decode_capture(value):
    return {"phase bin": bits(value, 2, 0), "frame lock": bool(value >> 3 & 1), "training step": bits(value, 7, 4),
            "trainings": bits(value, 15, 8)}


def capture_text(value):
    fields = decode_capture(value)
    return (f"0x{value:08x} frame lock {int(fields['frame lock'])}, write-phase bin {fields['phase bin']}, "
            f"training step {fields['training step']}, {fields['trainings']} trainings")


def decode_lib_slot(value):
    return {"slot a": bits(value, 2, 0), "slot b": bits(value, 6, 4)}


def slots_busy(value):
    return [slot for slot in range(LIBRARY_SLOTS) if value >> slot & 1]


def decode_spi_read(value):
    return {"data": bits(value, 15, 0), "busy": bool(value >> 16 & 1), "done": bool(value >> 17 & 1),
            "setup done": bool(value >> 18 & 1)}


def spi_read_text(value):
    fields = decode_spi_read(value)
    return (f"0x{value:08x} data 0x{fields['data']:04x}, busy {int(fields['busy'])}, done {int(fields['done'])}, "
            f"ADC set-up done {int(fields['setup done'])}")


def encode_spi_command(adc, register, data=0, read=False):
    if adc not in ("A", "B"):
        raise ValueError(f"ADC '{adc}' is neither A nor B")
    if not 0 <= register <= 0xFF:
        raise ValueError(f"ADC register 0x{register:x} is not 8 bits")
    if not 0 <= data <= 0xFFFF:
        raise ValueError(f"ADC data 0x{data:x} is not 16 bits")
    if not read and register == 0:
        raise ValueError("ADC register 0x00 is not written by the host")
    return (adc == "B") << 25 | int(read) << 24 | register << 16 | (0 if read else data)


def decode_trace_status(value):
    return {"armed": bool(value & 1), "triggered": bool(value >> 1 & 1), "done": bool(value >> 2 & 1),
            "wrapped": bool(value >> 3 & 1), "next": bits(value, 15, 4), "condition": bits(value, 27, 16)}


def trace_status_text(value):
    fields = decode_trace_status(value)
    return (f"0x{value:08x} armed {int(fields['armed'])}, triggered {int(fields['triggered'])}, "
            f"done {int(fields['done'])}, wrapped {int(fields['wrapped'])}, next entry {fields['next']}, "
            f"condition entry {fields['condition']}")


def encode_threshold(trigger, rearm):
    if not 1 <= trigger <= 4095:
        raise ValueError(f"trigger level {trigger} is outside 1 to 4,095")
    if not 0 <= rearm <= trigger:
        raise ValueError(f"re-arm level {rearm} is outside 0 to the trigger level {trigger}")
    return rearm << 16 | trigger


def decode_threshold(value):
    return bits(value, 12, 0), bits(value, 28, 16)


def valid_seg_length(value):
    return value % 16 == 0 and 64 <= value <= 2048


WINDOW_MODES = ("idle", "snapshot", "playback")

WINDOW_STATUS_BITS = [
    (0, "snapshot armed"), (1, "storing"), (2, "complete"), (3, "cut short"), (4, "playback runs"),
    (5, "stop pending"), (6, "bridge empty"),
]


def window_status_text(value):
    set_bits = [text for bit, text in WINDOW_STATUS_BITS if value >> bit & 1]
    return f"0x{value:08x} " + (", ".join(set_bits) if set_bits else "no bit set")


def decode_snapshot_info(value):
    return {"flags": bits(value, 7, 0), "length": bits(value, 27, 16)}
