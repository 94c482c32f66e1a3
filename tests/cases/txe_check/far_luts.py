# ============================================================================
# far_luts.py : planted long TXE# route, a --pre-place script
# ============================================================================
# The LUTs behind TXE# go to the far corner of the device, away from the
# USB pins at the top left, so both routes of the path become long.
ctx.createRectangularRegion("txe_far", 110, 80, 124, 93)

count = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    for port in ("A", "B", "C", "D"):
        if port in cell.ports and cell.ports[port].net is not None \
                and cell.ports[port].net.name == "txe_n_now":
            ctx.constrainCellToRegion(name, "txe_far")
            count += 1
            break

print(f"far_luts: {count} LUTs placed in the far corner")
if count != 9:
    raise SystemExit("far_luts: expected the nine LUTs behind TXE#")
