# ============================================================================
# __main__.py : petctl command line
# ============================================================================
import argparse
import shlex
import sys
import tempfile

from . import registers as reg, trace, window
from .device import COMMAND_TIMEOUT, CheckError, Device, accounting, counters_text
from .protocol import AccessError, ProtocolError
from .trace import TraceError
from .transport import FtdiTransport, SimTransport, TransportError

DEFAULT_URL = "ftdi://ftdi:232h/1"
FAILURES = (AccessError, CheckError, ProtocolError, TraceError, TransportError, ValueError, OSError)


def number(text):
    return int(text, 0)


def microseconds(text):
    return float(text) * 1e-6


def seconds(text):
    value = float(text)
    if not value > 0:
        raise argparse.ArgumentTypeError(f"{text} is not a positive time")
    return value


# ============================================================================
# Subcommands
# ============================================================================
def show(lines, out):
    width = max(len(name) for name, _ in lines)
    for name, text in lines:
        out.write(f"{name:{width}s}  {text}\n")


def check_words(words, expected, mask, what):
    for index, (word, want) in enumerate(zip(words, expected)):
        if word & mask != want & mask:
            raise CheckError(f"{what} word {index} reads 0x{word:08x}, expected 0x{want:08x} under mask 0x{mask:08x}")
    if expected and len(expected) != len(words):
        raise CheckError(f"{len(expected)} expected values given for {len(words)} words")


def do_identity(device, args, out):
    ident, version = device.identity()
    out.write(f"ID 0x{ident:08x} PET1, VERSION {version >> 16}.{version & 0xFFFF}\n")


def do_read(device, args, out):
    address = reg.address_of(args.register)
    words = device.read(address, args.count, args.fixed)
    for index, word in enumerate(words):
        where = address if args.fixed else (address + index) & 0xFFFF
        out.write(f"{reg.name_of(where):22s} 0x{word:08x}\n")
    check_words(words, args.expect or [], args.mask, reg.name_of(address))


def do_write(device, args, out):
    address = reg.address_of(args.register)
    device.write(address, args.values, args.fixed)
    out.write(f"{reg.name_of(address)}: {len(args.values)} words written\n")


def do_status(device, args, out):
    show(device.status(), out)


def do_flags(device, args, out):
    address = reg.REGISTERS["FLAGS"][0]
    value = device.read_one(address)
    out.write(f"FLAGS {reg.flags_text(value)}\n")
    if args.clear and value:
        device.write_one(address, value)
        out.write("FLAGS cleared\n")


def do_counters(device, args, out):
    values, arrays = device.counters()
    out.write(counters_text(values, arrays))
    if args.report:
        for name, value in accounting(values, arrays).items():
            device.transport.report(name, value)
    if args.clear:
        device.write(reg.COUNTER_BASE, [0] * len(reg.COUNTERS))
        if "SEGMENTS_PLAYED" in values:
            device.write_one(reg.REGISTERS["SEGMENTS_PLAYED"][0], 0)
        device.write(reg.CHANNEL_COUNTERS[0][1], [0] * len(reg.CHANNEL_COUNTERS) * reg.CHANNELS)
        out.write("counters cleared\n")


def do_library(device, args, out):
    slot = args.slot if args.slot == "free" else number(args.slot)
    slot = device.load_library(slot, args.file)
    out.write(f"library {args.file} loaded into slot {slot}\n")


def do_commit(device, args, out):
    thresholds = args.thresholds or [args.threshold] * reg.CHANNELS
    rearms = args.rearms or [args.rearm] * reg.CHANNELS
    if len(thresholds) != reg.CHANNELS or len(rearms) != reg.CHANNELS:
        raise ValueError(f"--thresholds and --rearms take {reg.CHANNELS} values each")
    value = device.commit(args.identifier, args.slot_a, args.slot_b, args.layer, list(zip(thresholds, rearms)),
                          args.offset_a, args.offset_b)
    out.write(f"CONFIG_STATE {reg.config_state_text(value)}\n")


def do_record(device, args, out):
    if args.state == "on":
        if args.seg_length is not None:
            if not reg.valid_seg_length(args.seg_length):
                raise ValueError(f"segment length {args.seg_length} is not a multiple of 16 from 64 to 2,048")
            device.write_one(reg.REGISTERS["SEG_LENGTH"][0], args.seg_length)
        device.write_one(reg.REGISTERS["CONTROL"][0], 1)
    else:
        device.write_one(reg.REGISTERS["CONTROL"][0], 0)
    out.write(f"recording {args.state}\n")


def do_sync(device, args, out):
    if not 8 <= args.log2p <= 32:
        raise ValueError(f"SYNC_LOG2P {args.log2p} is outside 8 to 32")
    if not 0 <= args.time < 1 << 48:
        raise ValueError(f"sync time 0x{args.time:x} is not 48 bits")
    device.write_one(reg.REGISTERS["SYNC_LOG2P"][0], args.log2p)
    device.write(reg.REGISTERS["SYNC_NEXT_TIME_LO"][0], [args.time & 0xFFFFFFFF, args.time >> 32])
    device.write_one(reg.REGISTERS["SYNC_ARM"][0], 1)
    out.write(f"sync period 2^{args.log2p}, next pulse at time {args.time}, armed\n")


def do_wait(device, args, out):
    value = device.wait_status(args.field, not args.clear, args.timeout, args.interval)
    out.write(f"STATUS {reg.status_text(value)}\n")


def do_sleep(device, args, out):
    device.transport.pause(args.time)


def do_reset(device, args, out):
    bits = {"cap_l": 0, "cap_r": 1, "sys": 2, "link": 3, "core": 4}
    device.write_one(reg.REGISTERS["RESET_CONTROL"][0], sum(1 << bits[domain] for domain in args.domains))
    out.write(f"reset of {' '.join(args.domains)} requested\n")


def do_spi(device, args, out):
    register = number(args.address)
    if args.action == "read":
        data = device.spi(args.adc, register, read=True, timeout=args.timeout)
        out.write(f"ADC {args.adc} register 0x{register:02x} reads 0x{data:04x}\n")
        if args.expect is not None and data != args.expect:
            raise CheckError(f"ADC {args.adc} register 0x{register:02x} reads 0x{data:04x}, "
                             f"expected 0x{args.expect:04x}")
    else:
        if args.value is None:
            raise ValueError("spi write needs a value")
        device.spi(args.adc, register, args.value, timeout=args.timeout)
        out.write(f"ADC {args.adc} register 0x{register:02x} written with 0x{args.value:04x}\n")


def do_trace(device, args, out):
    if args.action == "arm":
        device.trace_arm(args.kind, args.value, args.post_depth)
        out.write(f"trace armed, condition kind {args.kind} "
                  f"({trace.KIND_NAMES.get(args.kind, 'never')}), value 0x{args.value:04x}, "
                  f"post depth {args.post_depth}\n")
    elif args.action == "status":
        out.write(f"TRACE_STATUS {reg.trace_status_text(device.trace_status())}\n")
    elif args.action == "wait":
        out.write(f"TRACE_STATUS {reg.trace_status_text(device.trace_wait(args.timeout, args.interval))}\n")
    elif args.action == "stop":
        device.trace_stop()
        out.write("trace stopped\n")
    else:
        settings, status, entries = device.trace_read()
        text = trace.dump_text(settings, status, entries)
        if args.out:
            with open(args.out, "a") as handle:
                handle.write(text)
        else:
            out.write(text)
        if args.raw:
            label = args.label or ("done" if status >> 2 & 1 else "stopped")
            with open(args.raw, "a") as handle:
                handle.write(trace.raw_text(label, settings, status, entries))
        out.write(f"trace dump: {len(entries)} entries\n")


def do_window(device, args, out):
    if args.action == "status":
        mode, status, length, count, time_low, time_high, stride = device.read(reg.REGISTERS["WINDOW_MODE"][0], 7)
        snapshot_low, snapshot_high, info = device.read(reg.REGISTERS["SNAPSHOT_TIME_LO"][0], 3)
        fields = reg.decode_snapshot_info(info)
        mode_name = reg.WINDOW_MODES[mode & 3] if mode & 3 < 3 else "undefined"
        show([
            ("WINDOW_MODE", f"{mode & 3} {mode_name}"),
            ("WINDOW_STATUS", reg.window_status_text(status)),
            ("PLAY_LENGTH", f"{length} samples"),
            ("PLAY_COUNT", f"{count}" + (" (until stopped)" if count == 0 else "")),
            ("PLAY_TIME", f"{(time_high & 0xFFFF) << 32 | time_low}"),
            ("PLAY_STRIDE", f"{stride} samples"),
            ("SNAPSHOT_TIME", f"{(snapshot_high & 0xFFFF) << 32 | snapshot_low}"),
            ("SNAPSHOT_INFO", f"0x{info:08x} {fields['length']} samples, seg_flags 0x{fields['flags']:02x}"),
            ("SEGMENTS_PLAYED", f"{device.read_one(reg.REGISTERS['SEGMENTS_PLAYED'][0])}"),
        ], out)
    elif args.action == "save":
        window.save(device, args.file, out)
    else:
        with tempfile.TemporaryDirectory(prefix="petctl_") as scratch:
            model = window.Model(args.config, args.work or scratch, args.petmodel)
            if args.action == "check":
                window.snapshot_check(device, model, args.post_depth, args.timeout, args.interval, out, args.save)
            else:
                segment = window.read_segment(args.file)
                time = segment.start if args.time is None else args.time
                window.play(device, model, segment, time, args.count, args.stride, args.post_depth, args.timeout,
                            args.interval, out)


# ============================================================================
# Parser
# ============================================================================
def add_commands(subparsers):
    command = subparsers.add_parser("identity", help="read and check ID and VERSION")
    command.set_defaults(run=do_identity)

    command = subparsers.add_parser("read", help="read registers")
    command.add_argument("register", help="name, NAME[c] or word address")
    command.add_argument("count", nargs="?", type=number, default=1)
    command.add_argument("--fixed", action="store_true", help="fixed-address read (0x72)")
    command.add_argument("--expect", type=number, nargs="+", help="fail unless the words read are these")
    command.add_argument("--mask", type=number, default=0xFFFFFFFF)
    command.set_defaults(run=do_read)

    command = subparsers.add_parser("write", help="write registers")
    command.add_argument("register", help="name, NAME[c] or word address")
    command.add_argument("values", type=number, nargs="+")
    command.add_argument("--fixed", action="store_true", help="fixed-address write (0x77)")
    command.set_defaults(run=do_write)

    command = subparsers.add_parser("status", help="read and decode the control and status registers")
    command.set_defaults(run=do_status)

    command = subparsers.add_parser("flags", help="read and decode FLAGS")
    command.add_argument("--clear", action="store_true", help="clear the flags read")
    command.set_defaults(run=do_flags)

    command = subparsers.add_parser("counters", help="read and decode every counter")
    command.add_argument("--report", action="store_true", help="pass the accounting counters to the testbench")
    command.add_argument("--clear", action="store_true", help="clear every counter after reading")
    command.set_defaults(run=do_counters)

    command = subparsers.add_parser("library", help="load a library slot")
    library = command.add_subparsers(dest="action", required=True)
    load = library.add_parser("load", help="write 1,024 coefficients from a model library file")
    load.add_argument("slot", help="slot number, or 'free' for the lowest slot not in use")
    load.add_argument("file")
    load.set_defaults(run=do_library)

    command = subparsers.add_parser("commit", help="write the processing registers and commit them")
    command.add_argument("identifier", type=number)
    command.add_argument("--slot-a", type=number, default=0)
    command.add_argument("--slot-b", type=number, default=1)
    command.add_argument("--layer", type=number, default=0, help="LAYER_SELECT, bit c for channel c")
    command.add_argument("--offset-a", type=number, default=0, help="phase offset of layer A, 1/64 sample")
    command.add_argument("--offset-b", type=number, default=0, help="phase offset of layer B, 1/64 sample")
    command.add_argument("--threshold", type=number, default=100, help="trigger level of every channel")
    command.add_argument("--rearm", type=number, default=50, help="re-arm level of every channel")
    command.add_argument("--thresholds", type=number, nargs=reg.CHANNELS, help="trigger level per channel")
    command.add_argument("--rearms", type=number, nargs=reg.CHANNELS, help="re-arm level per channel")
    command.set_defaults(run=do_commit)

    command = subparsers.add_parser("record", help="start or stop recording")
    command.add_argument("state", choices=("on", "off"))
    command.add_argument("--seg-length", type=number)
    command.set_defaults(run=do_record)

    command = subparsers.add_parser("sync", help="set the sync period and arm the time of the next pulse")
    command.add_argument("log2p", type=number)
    command.add_argument("time", type=number)
    command.set_defaults(run=do_sync)

    command = subparsers.add_parser("wait", help="poll STATUS until a bit is set (or clear)")
    command.add_argument("field", choices=sorted(reg.STATUS_FIELDS))
    command.add_argument("--clear", action="store_true", help="wait for the bit to clear")
    command.add_argument("--timeout", type=microseconds, default=1e-3, help="microseconds")
    command.add_argument("--interval", type=microseconds, default=5e-6, help="microseconds")
    command.set_defaults(run=do_wait)

    command = subparsers.add_parser("sleep", help="pause, in microseconds")
    command.add_argument("time", type=microseconds)
    command.set_defaults(run=do_sleep)

    command = subparsers.add_parser("reset", help="pulse domain resets through RESET_CONTROL")
    command.add_argument("domains", nargs="+", choices=("cap_l", "cap_r", "sys", "link", "core"))
    command.set_defaults(run=do_reset)

    command = subparsers.add_parser("spi", help="ADC register access over SPI")
    command.add_argument("action", choices=("read", "write"))
    command.add_argument("adc", choices=("A", "B"))
    command.add_argument("address", help="ADC register address")
    command.add_argument("value", type=number, nargs="?")
    command.add_argument("--expect", type=number, help="fail unless a read gives this value")
    command.add_argument("--timeout", type=microseconds, default=2e-3, help="microseconds")
    command.set_defaults(run=do_spi)

    command = subparsers.add_parser("trace", help="trace capture")
    actions = command.add_subparsers(dest="action", required=True)
    arm = actions.add_parser("arm", help="write the condition and arm")
    arm.add_argument("--kind", type=number, default=0)
    arm.add_argument("--value", type=number, default=0)
    arm.add_argument("--post-depth", type=number, default=2048)
    actions.add_parser("status", help="read and decode TRACE_STATUS")
    wait = actions.add_parser("wait", help="poll TRACE_STATUS until done")
    wait.add_argument("--timeout", type=microseconds, default=1e-3, help="microseconds")
    wait.add_argument("--interval", type=microseconds, default=5e-6, help="microseconds")
    actions.add_parser("stop", help="stop the trace")
    dump = actions.add_parser("dump", help="read every written entry and decode it")
    dump.add_argument("--out", help="append the decoded dump to this file instead of the output")
    dump.add_argument("--raw", help="append the words read to this file in the testbench's form")
    dump.add_argument("--label", choices=("done", "wrapped", "middle", "stopped"),
                      help="label of the raw dump, done or stopped from TRACE_STATUS by default")
    command.set_defaults(run=do_trace)

    command = subparsers.add_parser("window", help="sample window: snapshot check, playback, segment files")
    actions = command.add_subparsers(dest="action", required=True)
    actions.add_parser("status", help="read and decode the window registers")
    check = actions.add_parser("check", help="snapshot the next segment and check its records against the model")
    play = actions.add_parser("play", help="play a segment file and check the played segments against the model")
    play.add_argument("file", help="segment file")
    play.add_argument("--time", type=number, help="time of the first played segment (the file's start)")
    play.add_argument("--count", type=number, default=2, help="segments to play")
    play.add_argument("--stride", type=number, default=4096, help="time between played segments in samples")
    for action, depth in ((check, 2048), (play, 4095)):
        action.add_argument("--config", required=True, help="model configuration file of the loaded libraries "
                                                            "and committed configurations")
        action.add_argument("--post-depth", type=number, default=depth, help="trace entries after the first marker")
        action.add_argument("--timeout", type=microseconds, default=0.1, help="microseconds")
        action.add_argument("--interval", type=microseconds, default=20e-6, help="microseconds")
        action.add_argument("--petmodel", help="petmodel program (PETMODEL, else build/model/petmodel)")
        action.add_argument("--work", help="keep the model's files in this folder")
    check.add_argument("--save", help="also write the snapshot as a segment file")
    save = actions.add_parser("save", help="write the stored snapshot as a segment file")
    save.add_argument("file")
    command.set_defaults(run=do_window)

    command = subparsers.add_parser("batch", help="run the subcommands of a file, one per line")
    command.add_argument("file")
    command.set_defaults(run=None)


def parser():
    top = argparse.ArgumentParser(prog="petctl", description="Host program of the PET readout prototype.")
    where = top.add_mutually_exclusive_group()
    where.add_argument("--url", default=DEFAULT_URL, help=f"pyftdi URL of the USB bridge ({DEFAULT_URL})")
    where.add_argument("--sim", nargs=2, metavar=("TO_MODEL", "FROM_MODEL"),
                       help="named pipes of the testbench's USB bridge model")
    top.add_argument("--transcript", help="write every write command as a line of a testbench host script")
    top.add_argument("--command-timeout", type=seconds, default=COMMAND_TIMEOUT, metavar="SECONDS",
                     help=f"command time-out of the bridge; the resynchronization waits 1.05 times it ({COMMAND_TIMEOUT:.4f} s)")
    add_commands(top.add_subparsers(dest="command", required=True))
    return top


def batch_parser():
    top = argparse.ArgumentParser(prog="petctl batch", exit_on_error=False, add_help=False)
    add_commands(top.add_subparsers(dest="command", required=True))
    return top


def run_batch(device, path, out):
    lines = open(path).read().splitlines()
    commands = batch_parser()
    for number_of_line, line in enumerate(lines, 1):
        words = shlex.split(line, comments=True)
        if not words:
            continue
        where = f"{path}:{number_of_line}"
        try:
            args = commands.parse_args(words)
        except (argparse.ArgumentError, SystemExit) as error:
            raise ValueError(f"{where}: unparsed line: {error}") from None
        if args.run is None:
            raise ValueError(f"{where}: batch files do not nest")
        out.write(f"> {line.strip()}\n")
        device.transport.log(f"petctl {line.strip()}")
        device.note(f"log petctl {line.strip()}")
        try:
            args.run(device, args, out)
        except FAILURES as error:
            raise type(error)(f"{where}: {error}") if isinstance(error, (ValueError, CheckError)) else error


def main(argv=None):
    args = parser().parse_args(argv)
    out = sys.stdout
    transcript = open(args.transcript, "w") if args.transcript else None
    # pyftdi's own errors are not importable before it is, so any error counts
    try:
        transport = SimTransport(*args.sim) if args.sim else FtdiTransport(args.url)
    except Exception as error:
        print(f"petctl: cannot open the USB port: {error}", file=sys.stderr)
        return 1
    device = Device(transport, transcript, args.command_timeout)
    verdict = 0
    try:
        discarded = device.resync()
        if discarded:
            out.write(f"resync: {len(discarded)} bytes of an earlier session discarded\n")
        if args.run is None:
            run_batch(device, args.file, out)
        else:
            args.run(device, args, out)
    except FAILURES as error:
        print(f"petctl: FAIL {type(error).__name__}: {error}", file=sys.stderr)
        verdict = 1
    finally:
        try:
            transport.close()
        except (TransportError, OSError) as error:
            print(f"petctl: FAIL closing the USB port: {error}", file=sys.stderr)
            verdict = 1
        if transcript:
            transcript.close()
    out.flush()
    return verdict


if __name__ == "__main__":
    sys.exit(main())
