#!/usr/bin/env python3
# ============================================================================
# snapshot_check.py : window words read by the host against the stimulus
# ============================================================================
"""usage: flow/snapshot_check.py SIM_LOG STIMULUS COUNT

A host script reads a stored snapshot in a block that starts with the line
"log snapshot NAME" (or "log snapshot NAME after_refusals") and ends at the
next log line.  The block holds one "show 0308 3" of SNAPSHOT_TIME_LO,
SNAPSHOT_TIME_HI and SNAPSHOT_INFO and any number of window reads
("show ADDR N" at 0xC000 and above), each followed by the model's
"show trailer STATUS DONE" line.

Every window word answered OK must hold the stimulus samples of the
snapshot (Specification, Section 14.1), every word refused must read zero,
and no refusal may follow an accepted read in the block.  A block marked
after_refusals must start with a refused window read, so that its first
accepted read is the first access after the snapshot completed.  The log
must hold exactly COUNT blocks, and each one at least one accepted word."""
import re
import sys

CHANNELS = 16
WINDOW = 0xC000
CHANNEL_WORDS = 1024
SNAPSHOT_REGISTERS = 0x0308
SNAPSHOT_FLAG = 0x20
OK, REFUSED = 0, 1

LOG = re.compile(r"^usb_host_model: log:\s*(.*)$")
SHOW = re.compile(r"^usb_host_model: show ([0-9a-f]{4})((?: [0-9a-fx]{8})+)\s*$")
TRAILER = re.compile(r"^usb_host_model: show trailer (\d+) (\d+)$")
BLOCK = re.compile(r"^snapshot (\S+)( after_refusals)?$")


class Block:
    def __init__(self, name, after_refusals, line):
        self.name = name
        self.after_refusals = after_refusals
        self.line = line
        self.registers = []
        self.reads = []


def read_stimulus(path):
    """Samples by time, each a list of 16 channel values."""
    start, samples = None, []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"snapshot_check: cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("//"):
                words = text[2:].split()
                if words[:1] == ["start"] and start is None:
                    start = int(words[1])
                continue
            if not text:
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{48}", text):
                sys.exit(f"snapshot_check: unparsed stimulus line in {path}: {text[:60]}")
            samples.append([int(text[3 * (15 - channel):3 * (16 - channel)], 16) for channel in range(CHANNELS)])
    if start is None:
        sys.exit(f"snapshot_check: {path} has no '// start' header")
    return start, samples


def read_blocks(path, errors):
    blocks, block = [], None
    pending = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"snapshot_check: cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = LOG.match(line)
            if match:
                if pending:
                    errors.append(f"{path}:{pending[2]}: show without its trailer line")
                    pending = None
                block = None
                named = BLOCK.match(match[1].strip())
                if named:
                    block = Block(named[1], bool(named[2]), number)
                    blocks.append(block)
                continue
            match = SHOW.match(line)
            if match:
                if pending:
                    errors.append(f"{path}:{pending[2]}: show without its trailer line")
                words = match[2].split()
                if any("x" in word for word in words):
                    errors.append(f"{path}:{number}: unknown bits in a word read")
                    words = [word.replace("x", "0") for word in words]
                pending = (int(match[1], 16), [int(word, 16) for word in words], number)
                continue
            match = TRAILER.match(line)
            if match:
                if not pending:
                    errors.append(f"{path}:{number}: trailer line without its show")
                    continue
                address, words, where = pending
                pending = None
                if block is None:
                    continue
                answer = (address, words, int(match[1]), int(match[2]), where)
                if address == SNAPSHOT_REGISTERS:
                    block.registers.append(answer)
                elif address >= WINDOW:
                    block.reads.append(answer)
                else:
                    errors.append(f"{path}:{where}: read of 0x{address:04x} inside snapshot block {block.name}")
    if pending:
        errors.append(f"{path}:{pending[2]}: show without its trailer line")
    return blocks


def expected_word(samples, start, time, length, address):
    """Window word at address for a snapshot of length samples from time."""
    channel, word = (address - WINDOW) // CHANNEL_WORDS, (address - WINDOW) % CHANNEL_WORDS
    first = time + 2 * word - start
    low = samples[first][channel]
    high = samples[first + 1][channel] if 2 * word + 1 < length else 0
    return high << 16 | low


def check_block(block, start, samples, path, errors):
    where = f"{path}:{block.line}: snapshot {block.name}"
    if len(block.registers) != 1:
        errors.append(f"{where}: {len(block.registers)} reads of SNAPSHOT_TIME and SNAPSHOT_INFO, one needed")
        return 0
    _, words, status, done, _ = block.registers[0]
    if status != OK or done != 3 or len(words) != 3:
        errors.append(f"{where}: SNAPSHOT_TIME and SNAPSHOT_INFO answered status {status} with {done} words done")
        return 0
    time = (words[1] & 0xFFFF) << 32 | words[0]
    flags, length = words[2] & 0xFF, words[2] >> 16 & 0xFFF
    if not flags & SNAPSHOT_FLAG or not 1 <= length <= 2 * CHANNEL_WORDS:
        errors.append(f"{where}: SNAPSHOT_INFO 0x{words[2]:08x} gives flags 0x{flags:02x} and {length} samples")
        return 0
    if time < start or time + length > start + len(samples):
        errors.append(f"{where}: samples {time} to {time + length - 1} lie outside the stimulus")
        return 0

    accepted = refused = 0
    differences = []
    for address, values, status, done, line in block.reads:
        if status == REFUSED and done == 0:
            if accepted:
                errors.append(f"{path}:{line}: window read refused after an accepted one")
            elif any(values):
                errors.append(f"{path}:{line}: refused window read returned a non-zero word")
            refused += 1
            continue
        if status != OK or done != len(values):
            errors.append(f"{path}:{line}: window read answered status {status} with {done} of {len(values)} done")
            continue
        if not accepted and block.after_refusals and not refused:
            errors.append(f"{where}: the first window read was accepted, so no read met the armed snapshot")
        for offset, value in enumerate(values):
            address_now = address + offset
            if address_now > 0xFFFF or 2 * ((address_now - WINDOW) % CHANNEL_WORDS) >= length:
                errors.append(f"{path}:{line}: word 0x{address_now:04x} lies beyond the stored segment")
                continue
            want = expected_word(samples, start, time, length, address_now)
            accepted += 1
            if value != want:
                differences.append(f"{path}:{line}: word 0x{address_now:04x} read 0x{value:08x}, stimulus 0x{want:08x}")
    if not accepted:
        errors.append(f"{where}: no window word was accepted")
    if block.after_refusals and accepted:
        print(f"snapshot_check: {block.name}: the first accepted read followed {refused} refused ones")
    errors.extend(differences[:20])
    if len(differences) > 20:
        errors.append(f"{where}: {len(differences) - 20} further words differ")
    print(f"snapshot_check: {block.name}: time {time}, {length} samples, {accepted} words read, "
          f"{len(differences)} differ from the stimulus")
    return accepted


def main(argv):
    if len(argv) != 4 or not argv[3].isdigit():
        sys.exit("usage: snapshot_check.py SIM_LOG STIMULUS COUNT")
    log_path, stimulus_path, count = argv[1], argv[2], int(argv[3])
    errors = []
    start, samples = read_stimulus(stimulus_path)
    blocks = read_blocks(log_path, errors)
    if len(blocks) != count:
        errors.append(f"{len(blocks)} snapshot blocks in {log_path}, {count} expected")
    words = sum(check_block(block, start, samples, log_path, errors) for block in blocks)

    for error in errors:
        print(f"snapshot_check: {error}", file=sys.stderr)
    print(f"snapshot_check: {len(blocks)} snapshots, {words} words compared, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
