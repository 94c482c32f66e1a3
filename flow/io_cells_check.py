#!/usr/bin/env python3
# ============================================================================
# io_cells_check.py : USB I/O registers and edge clocks after packing
# ============================================================================
"""Check a packed netlist and its nextpnr log.

Every USB FIFO register must sit in the IOLOGIC of its pin, and the edge
clocks, bridges and dividers must be where the clock plan puts them.
"""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from constraints_check import expand_includes, sections, simple_tables  # noqa: E402

DELAY_TAPS = 59
TXE_DELAY_TAPS = 120

# port: IOLOGIC settings that must be present
USB_CELLS = {f"usb_data[{bit}]": {"FF.INREGMODE": "FF", "FF.REGSET": "RESET",
                                  "OUTREG.OUTREGMODE": "FF", "OUTREG.REGSET": "RESET",
                                  "TSREG.OUTREGMODE": "FF", "TSREG.REGSET": "SET",
                                  "DELAY.DEL_VALUE": DELAY_TAPS}
             for bit in range(8)}
USB_CELLS["usb_rxf_n"] = {"FF.INREGMODE": "FF", "FF.REGSET": "SET", "DELAY.DEL_VALUE": DELAY_TAPS}

# TXE# leaves its IOLOGIC through the fixed delay with no input register
USB_CELLS["usb_txe_n"] = {"FF.INREGMODE": None, "DELAY.DEL_VALUE": TXE_DELAY_TAPS}
USB_CELLS.update({port: {"OUTREG.OUTREGMODE": "FF", "OUTREG.REGSET": "SET"}
                  for port in ("usb_rd_n", "usb_wr_n", "usb_oe_n")})

# source named in the clock plan: edge clock net of io_ring
SOURCES = {"ADC A": "eclk_a", "ADC B": "eclk_b", "PLL_CORE": "eclk_link"}

EDGE_CELLS = ("ECLKBRIDGECS", "ECLKSYNCB", "CLKDIVF")

errors = []


def error(message):
    errors.append(message)
    print(f"FAIL  {message}")


def stop(message):
    print(f"FAIL  {message}")
    print(f"io_cells_check: stopped, {len(errors) + 1} errors")
    sys.exit(1)


def bel_of(cell):
    """A user constraint is BEL; nextpnr writes its own placement as NEXTPNR_BEL."""
    attributes = cell.get("attributes", {})
    return attributes.get("NEXTPNR_BEL") or attributes.get("BEL")


def value_of(parameter):
    """Parameters come as strings, bit strings or integers."""
    if isinstance(parameter, int):
        return parameter
    text = str(parameter).strip()
    if re.fullmatch(r"[01]{8,}", text):
        return int(text, 2)
    return text


# ============================================================================
# clock plan
# ============================================================================
def planned_edge_clocks(path):
    lines = expand_includes(path)
    numbered = sections(lines)
    found = [number for number, (title, _, _) in numbered.items() if title == "Edge clocks"]
    if len(found) != 1:
        stop(f"{path.relative_to(ROOT)} has {len(found)} sections 'Edge clocks', expected one")
    title, start, end = numbered[found[0]]
    tables = simple_tables(lines[start:end])
    if not tables:
        stop(f"no table in Section {found[0]} 'Edge clocks' of {path.relative_to(ROOT)}")
    header = [cell.upper() for cell in tables[0][0]]
    if header[:4] != ["BANK", "ECLK0", "ECLK1", "CLKDIVF"]:
        stop(f"the edge clock table has columns {tables[0][0]}, expected Bank, ECLK0, ECLK1, CLKDIVF")

    promotions, dividers = {}, {}
    for row in tables[0][1:]:
        bank = re.match(r"(\d+)\s+\((left|right)\)", row[0])
        if not bank:
            stop(f"unparsed bank '{row[0]}' in the edge clock table")
        number = int(bank.group(1))
        for index, cell in enumerate(row[1:3]):
            if cell.lower() == "free":
                promotions[(number, index)] = None
                continue
            names = [net for source, net in SOURCES.items() if cell.startswith(source)]
            if len(names) != 1:
                stop(f"edge clock table: bank {number} ECLK{index} '{cell}' names no known source")
            promotions[(number, index)] = names[0]
        for side, index, domain in re.findall(r"(left|right) index (\d) makes (\w+)", row[3]):
            dividers[(side, int(index))] = f"clk_{domain}"
        if row[3] not in ("-", "") and not re.search(r"index \d makes", row[3]):
            stop(f"unparsed CLKDIVF entry '{row[3]}' in the edge clock table")
    return promotions, dividers


# ============================================================================
# checks
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("packed", type=Path, help="netlist written by nextpnr-ecp5 --write")
    parser.add_argument("log", type=Path, help="log of the same nextpnr-ecp5 run")
    parser.add_argument("--clock-plan", type=Path, default=ROOT / "doc" / "clock_plan.rst")
    arguments = parser.parse_args()

    try:
        design = json.loads(arguments.packed.read_text())
        log = arguments.log.read_text()
    except (OSError, ValueError) as problem:
        stop(f"cannot read the packed netlist or the log ({problem})")
    tops = [module for module in design.get("modules", {}).values()
            if module.get("attributes", {}).get("top") or len(design["modules"]) == 1]
    if len(tops) != 1:
        stop(f"{arguments.packed} holds {len(tops)} top modules")
    top = tops[0]
    cells = top.get("cells", {})

    # ---- USB registers in their IOLOGIC ------------------------------------
    bit_port = {}
    for name, port in top.get("ports", {}).items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            bit_port[bit] = name if len(bits) == 1 else f"{name}[{index}]"
    pin_bel = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        for bit in cell["connections"].get("B", []):
            if bit in bit_port:
                pin_bel[bit_port[bit]] = bel_of(cell)
    iologic = {bel_of(cell): cell for cell in cells.values()
               if cell["type"] in ("IOLOGIC", "SIOLOGIC")}

    packed = 0
    for port, wanted in USB_CELLS.items():
        bel = pin_bel.get(port)
        if bel is None:
            error(f"{port}: no placed I/O buffer in the packed netlist")
            continue
        site = re.sub(r"/PIO([A-D])$", r"/IOLOGIC\1", bel)
        cell = iologic.get(site) or iologic.get(site.replace("/IOLOGIC", "/SIOLOGIC"))
        if cell is None:
            error(f"{port}: no IOLOGIC at the pin {bel}, so its registers are in the fabric")
            continue
        parameters = {key: value_of(value) for key, value in cell["parameters"].items()}
        wrong = [f"{key} {parameters.get(key, 'unset')}" for key, value in wanted.items()
                 if parameters.get(key) != value and not (value is None and parameters.get(key) in (None, "NONE"))]
        if wrong:
            error(f"{port}: IOLOGIC at {bel} has {', '.join(wrong)}")
        else:
            packed += 1
    fabric_ioff = [name for name, cell in cells.items()
                   if cell["type"] == "TRELLIS_FF" and cell["attributes"].get("syn_useioff")]
    for name in fabric_ioff:
        error(f"{name}: I/O register left in the fabric")
    print(f"usb:   {packed} of {len(USB_CELLS)} pins with their registers in the IOLOGIC")

    # ---- edge clocks against the clock plan --------------------------------
    promotions, dividers = planned_edge_clocks(arguments.clock_plan)
    promoted = {}
    for net, bank, index in re.findall(r"Promoted '([^']+)' to bank (\d+) ECLK(\d)\.", log):
        key = (int(bank), int(index))
        if key in promoted:
            error(f"bank {bank} ECLK{index} promoted twice")
        promoted[key] = net.split(".")[-1]
    if not promoted:
        error("no edge clock promotion in the log")
    for key in sorted(set(promotions) | set(promoted)):
        wanted, found = promotions.get(key, "unplanned"), promoted.get(key)
        if wanted != found:
            error(f"bank {key[0]} ECLK{key[1]}: {found or 'free'}, clock plan {wanted or 'free'}")

    net_of_bit = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net["bits"]:
            net_of_bit.setdefault(bit, []).append(name.split(".")[-1])
    placed = {}
    for name, cell in cells.items():
        if cell["type"] != "CLKDIVF":
            continue
        bel = bel_of(cell) or ""
        match = re.fullmatch(r"X(\d+)/Y\d+/CLKDIV(\d)", bel)
        if not match:
            error(f"{name}: CLKDIVF at '{bel}', not a CLKDIV site")
            continue
        side = "left" if int(match.group(1)) < 10 else "right"
        outputs = [net for bit in cell["connections"].get("CDIVX", []) for net in net_of_bit.get(bit, [])]
        placed[(side, int(match.group(2)))] = outputs
    for key in sorted(set(dividers) | set(placed)):
        wanted, found = dividers.get(key), placed.get(key, [])
        if wanted is None or wanted not in found:
            error(f"CLKDIVF {key[0]} index {key[1]}: drives {', '.join(found) or 'nothing'}, "
                  f"clock plan {wanted or 'unused'}")
    print(f"eclk:  {len(promoted)} edge clock promotions and {len(placed)} CLKDIVF checked "
          f"against the clock plan")

    # ---- edge clock cells on their LPF sites -------------------------------
    located = 0
    for name, cell in sorted(cells.items()):
        if cell["type"] not in EDGE_CELLS:
            continue
        site = cell.get("attributes", {}).get("LOC")
        if site is None:
            error(f"{name}: {cell['type']} without a LOCATE in the LPF")
        elif bel_of(cell) != site:
            error(f"{name}: {cell['type']} at {bel_of(cell)}, LPF site {site}")
        else:
            located += 1
    if located == 0:
        error("no edge clock cell in the packed netlist")
    print(f"sites: {located} edge clock cells on their LPF sites")

    if errors:
        print(f"io_cells_check: {len(errors)} errors")
        sys.exit(1)
    print("io_cells_check: passed")


if __name__ == "__main__":
    main()
