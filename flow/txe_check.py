# ============================================================================
# txe_check.py : TXE# to output register timing of a routed seed
# ============================================================================
# Run by nextpnr-ecp5 as --post-route script.  TXE_CHECK_OUT names the folder
# of the report.  Budget figures are those of the Pin and Bank Plan, I/O
# timing, USB FIFO.
import os

# ---- budget, ns ------------------------------------------------------------
PERIOD         = 16.67
BRIDGE_TCO_MIN = 1.0
BRIDGE_TCO_MAX = 7.15
BOARD_MIN      = 0.2
BOARD_MAX      = 1.0
TAP_DELAY      = 0.025

# nextpnr-ecp5 routes the primary clock from its DCC to the branch wires
# without a delay, so the check adds the rest of the insertion delay, which
# is derived in the pin plan from the input register hold time.
CLOCK_TREE_MAX = 2.40
MIN_MAX_RATIO  = 0.70

# nextpnr-ecp5 speed 8 cell figures, which its Python interface does not give
LUT_MIN        = 0.153
LUT_MAX        = 0.180
IOLOGIC_SETUP  = 0.100
IOLOGIC_HOLD   = 0.000
FF_SETUP       = 0.000
FF_HOLD        = 0.232

OUTPUT_PORTS = ["usb_wr_n"] + [f"usb_data[{bit}]" for bit in range(8)]
TXE_PORT     = "usb_txe_n"
CLOCK_PORT   = "usb_clk"

lines = []
failures = []


def note(text):
    lines.append(text)


def fail(text):
    failures.append(text)
    lines.append(f"FAIL  {text}")


def pin_cell(port):
    """The PIO cell whose pad net is the top-level port."""
    for _, cell in ctx.cells:
        if cell.type != "TRELLIS_IO" or "B" not in cell.ports:
            continue
        net = cell.ports["B"].net
        if net is not None and net.name == port:
            return cell
    return None


def parameter(cell, name):
    return str(cell.params[name]) if name in cell.params else None


def loads(net):
    # The bindings' iterators lack __iter__, so a comprehension over a net's
    # users or wires fails; a plain for statement works.
    result = []
    for user in net.users:
        result.append(user)
    return result


def port_net(cell, port):
    if cell is None or port not in cell.ports:
        return None
    return cell.ports[port].net


def route_delay(net, user):
    """Minimum and maximum delay of the routed net to one load, ns.

    The sum runs over the pips from the load's wire back to the source;
    nextpnr-ecp5 gives wires no delay of their own.
    """
    if user.cell.bel is None:
        return None
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    routing = {}
    for routed_wire, pip_map in net.wires:
        routing[str(routed_wire)] = pip_map.pip
    low = high = 0
    steps = 0
    while True:
        if str(wire) not in routing:
            return None
        pip = routing[str(wire)]
        if pip is None:
            break
        delay = ctx.getPipDelay(pip)
        low += delay.minDelay()
        high += delay.maxDelay()
        wire = ctx.getPipSrcWire(pip)
        steps += 1
        if steps > 1000:
            return None
    return ctx.getDelayNS(low), ctx.getDelayNS(high)


def clock_delay(cell, port):
    """usb_clk from its pad to a register's clock pin, ns."""
    global_net = port_net(cell, port)
    if global_net is None or global_net.driver.cell is None:
        return None
    users = [u for u in loads(global_net) if u.cell.name == cell.name and u.port == port]
    tree = route_delay(global_net, users[0]) if users else None
    buffer = global_net.driver.cell
    if tree is None:
        return None
    if buffer.type != "DCCA":
        return None
    feed = port_net(buffer, "CLKI")
    if feed is None or feed.driver.cell is None or pin_cell(CLOCK_PORT) is None \
            or feed.driver.cell.name != pin_cell(CLOCK_PORT).name:
        return None
    feed_users = [u for u in loads(feed) if u.cell.name == buffer.name and u.port == "CLKI"]
    stem = route_delay(feed, feed_users[0]) if feed_users else None
    if stem is None:
        return None
    return (stem[0] + tree[0] + MIN_MAX_RATIO * CLOCK_TREE_MAX,
            stem[1] + tree[1] + CLOCK_TREE_MAX)


def check():
    # ---- cells of the pins -------------------------------------------------
    clock_pio = pin_cell(CLOCK_PORT)
    txe_pio = pin_cell(TXE_PORT)
    if clock_pio is None or txe_pio is None:
        fail(f"no pad cell for {CLOCK_PORT} or {TXE_PORT}")
        return

    pad_net = port_net(txe_pio, "O")
    if pad_net is None or len(loads(pad_net)) != 1 or loads(pad_net)[0].port != "PADDI":
        fail("TXE# pad does not feed exactly one IOLOGIC")
        return
    txe_iologic = loads(pad_net)[0].cell
    txe_net = port_net(txe_iologic, "INDD")
    if txe_net is None:
        fail("TXE# IOLOGIC has no fabric output (INDD)")
        return

    delay_value = parameter(txe_iologic, "DELAY.DEL_VALUE")
    try:
        taps = int(str(delay_value), 2)
    except ValueError:
        fail(f"DEL_VALUE {delay_value} of the TXE# IOLOGIC is unparsed")
        return
    note(f"TXE# IOLOGIC       {txe_iologic.name} at {txe_iologic.bel}")
    note(f"TXE# net           {txe_net.name}, {len(loads(txe_net))} loads")
    note(f"input delay        DEL_VALUE {taps}, {taps * TAP_DELAY:.3f} ns")

    # ---- loads of the TXE# net ---------------------------------------------
    luts = {}
    copies = []
    for user in loads(txe_net):
        if user.cell.type == "TRELLIS_COMB" and user.port in ("A", "B", "C", "D"):
            luts[user.cell.name] = user
        elif user.cell.type == "TRELLIS_FF":
            copies.append(user)
        else:
            fail(f"TXE# load {user.cell.name}.{user.port} ({user.cell.type}) is neither LUT nor flip-flop")
    if len(copies) != 1:
        fail(f"TXE# has {len(copies)} registered copies, expected 1")

    # ---- paths -------------------------------------------------------------
    # A path: name, route of TXE#, LUT level, route after it, register, clock
    paths = []
    used_luts = set()
    for port in OUTPUT_PORTS:
        pio = pin_cell(port)
        out_net = port_net(pio, "IOLDO")
        if out_net is None or out_net.driver.cell is None:
            fail(f"{port} has no IOLOGIC output register")
            continue
        register = out_net.driver.cell
        if parameter(register, "OUTREG.OUTREGMODE") != "FF":
            fail(f"{port} IOLOGIC output is not a register")
            continue
        d_net = port_net(register, "TXDATA0")
        lut = d_net.driver.cell if d_net is not None else None
        if lut is None or lut.type != "TRELLIS_COMB" or d_net.driver.port != "F":
            fail(f"{port} register D is not driven by a LUT output")
            continue
        if lut.name not in luts:
            fail(f"{port} register D comes from a LUT without TXE# on an input")
            continue
        used_luts.add(lut.name)
        d_users = [u for u in loads(d_net) if u.cell.name == register.name and u.port == "TXDATA0"]
        paths.append((port, route_delay(txe_net, luts[lut.name]), (LUT_MIN, LUT_MAX),
                      route_delay(d_net, d_users[0]) if d_users else None,
                      (IOLOGIC_SETUP, IOLOGIC_HOLD), clock_delay(register, "CLK")))
    for name in sorted(set(luts) - used_luts):
        fail(f"TXE# load {name} drives none of the nine output registers")
    for copy in copies:
        paths.append((f"copy {copy.cell.name}", route_delay(txe_net, copy), (0.0, 0.0), (0.0, 0.0),
                      (FF_SETUP, FF_HOLD), clock_delay(copy.cell, "CLK")))

    # ---- budget ------------------------------------------------------------
    note("")
    note(f"{'path':<24}{'route':>14}{'LUT':>14}{'route':>14}{'clock':>14}{'setup':>8}{'hold':>8}")
    for name, first, lut, second, register, clock in paths:
        if None in (first, second, clock):
            fail(f"{name}: a delay is missing (route of TXE#, route to the register or clock)")
            continue
        arrival_max = BRIDGE_TCO_MAX + BOARD_MAX + taps * TAP_DELAY + first[1] + lut[1] + second[1]
        arrival_min = BRIDGE_TCO_MIN + BOARD_MIN + taps * TAP_DELAY + first[0] + lut[0] + second[0]
        setup_slack = PERIOD + BOARD_MIN + clock[0] - register[0] - arrival_max
        hold_slack = arrival_min - BOARD_MAX - clock[1] - register[1]
        note(f"{name:<24}{first[0]:6.3f}..{first[1]:6.3f}{lut[0]:6.3f}..{lut[1]:6.3f}"
             f"{second[0]:6.3f}..{second[1]:6.3f}{clock[0]:6.3f}..{clock[1]:6.3f}"
             f"{setup_slack:8.3f}{hold_slack:8.3f}")
        if setup_slack < 0:
            fail(f"{name}: setup slack {setup_slack:.3f} ns")
        if hold_slack < 0:
            fail(f"{name}: hold slack {hold_slack:.3f} ns")
    if len(paths) != len(OUTPUT_PORTS) + 1:
        fail(f"{len(paths)} paths checked, expected {len(OUTPUT_PORTS) + 1}")


try:
    check()
except Exception as error:
    fail(f"check stopped: {type(error).__name__}: {error}")

outdir = os.environ.get("TXE_CHECK_OUT", "")
verdict = "FAIL" if failures else "PASS"
lines.append("")
lines.append(f"txe_check: {verdict}, {len(failures)} failures")
text = "\n".join(lines) + "\n"
if outdir:
    with open(os.path.join(outdir, "txe_check.txt"), "w") as report:
        report.write(text)
else:
    failures.append("TXE_CHECK_OUT is not set")
print(text)
if failures:
    raise SystemExit("txe_check failed")
