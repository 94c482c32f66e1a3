# ============================================================================
# regions_fix.py : constrained cells left outside their region (--pre-route)
# ============================================================================
# nextpnr-ecp5's static placer can leave a constrained cell outside its
# region (seed 1 of 26b6589 left one capture A flop one column outside, see
# runs/pnr_26b6589.md).  Before routing, this script moves each such cell
# to the nearest free site of its type inside the region whose slice stays
# legal, and prints what it moved.  Only a flip-flop whose data enters on
# the slice's M input (SD 0) is moved: a flip-flop fed by the LUT beside it
# (SD 1), and any LUT, is tied to its slice partner, and moving it alone
# leaves a net the router cannot complete.  Such a cell, or one that finds
# no site, stops the run.  flow/regions_check.py still checks the routed
# result on its own.
#
# PNR_REGIONS and PNR_REGIONS_LIST are those of flow/regions.py.
# PNR_REGIONS_PLANT names a region whose first movable cell is moved
# outside it first, and PNR_REGIONS_FIX=0 leaves escaped cells where they
# are; both exist for flow/regions_selftest.sh only.
import os
import re

BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def read_corners(path):
    corners = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("region\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: unparsed row {line!r}")
            corners[fields[0]] = [int(value) for value in fields[1:5]]
    return corners


def read_members(path, corners):
    members = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[0] not in corners:
                raise ValueError(f"{path}:{number}: unparsed row {line!r}")
            members[fields[1]] = fields[0]
    if not members:
        raise ValueError(f"{path}: no constrained cell")
    return members


def inside(loc, corner):
    x0, y0, x1, y1 = corner
    return x0 <= loc.x <= x1 and y0 <= loc.y <= y1


def sites_by_type(cell_types):
    sites = {}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in cell_types:
            sites.setdefault(kind, []).append((bel, ctx.getBelLocation(bel)))
    return sites


def movable(cell):
    if str(cell.type) != "TRELLIS_FF":
        return False
    for key, value in cell.params:
        if str(key) == "SD":
            return str(value).strip() == "0"
    return False


def move(cell, target):
    """Bind cell to target if both slices stay legal; otherwise restore it."""
    source = cell.bel
    ctx.unbindBel(source)
    ctx.bindBel(target, cell, STRENGTH_WEAK)
    if ctx.isBelLocationValid(target, False) and ctx.isBelLocationValid(source, False):
        return True
    ctx.unbindBel(target)
    ctx.bindBel(source, cell, STRENGTH_WEAK)
    return False


def relocate(cell, corner, sites, want_inside):
    here = ctx.getBelLocation(cell.bel)
    candidates = [(abs(loc.x - here.x) + abs(loc.y - here.y), loc.y, loc.x, loc.z, bel)
                  for bel, loc in sites.get(str(cell.type), [])
                  if inside(loc, corner) == want_inside and ctx.checkBelAvail(bel)]
    for _, _, _, _, bel in sorted(candidates, key=lambda item: item[:4]):
        if move(cell, bel):
            return bel
    return None


def main():
    table = os.environ.get("PNR_REGIONS", "")
    listing = os.environ.get("PNR_REGIONS_LIST", "")
    if not table or not listing:
        raise ValueError("regions_fix: PNR_REGIONS or PNR_REGIONS_LIST is not set")
    corners = read_corners(table)
    members = read_members(listing, corners)
    cells = {}
    for name, cell in ctx.cells:  # a plain loop: the map's iterator fails in a comprehension
        if name in members:
            cells[name] = cell
    missing = sorted(set(members) - set(cells))
    if missing:
        raise ValueError(f"regions_fix: {len(missing)} listed cells are not in the design, first {missing[0]}")
    sites = sites_by_type({str(cell.type) for cell in cells.values()})

    region = os.environ.get("PNR_REGIONS_PLANT", "")
    if region:
        chosen = [name for name in sorted(cells) if members[name] == region and movable(cells[name])]
        if not chosen:
            raise ValueError(f"regions_fix: region {region} has no movable cell to plant")
        plant = chosen[0]
        bel = relocate(cells[plant], corners[members[plant]], sites, want_inside=False)
        if bel is None:
            raise ValueError(f"regions_fix: no site outside the region for planted cell {plant}")
        print(f"regions_fix: planted {plant} outside {members[plant]} at {bel}")

    escaped = [name for name, cell in sorted(cells.items())
               if cell.bel is None or not inside(ctx.getBelLocation(cell.bel), corners[members[name]])]
    if os.environ.get("PNR_REGIONS_FIX", "1") == "0":
        print(f"regions_fix: {len(escaped)} cells outside their region, left there (PNR_REGIONS_FIX=0)")
        return
    for name in escaped:
        cell = cells[name]
        if cell.bel is None:
            raise ValueError(f"regions_fix: {name} is not placed")
        if not movable(cell):
            raise ValueError(f"regions_fix: {name} ({cell.type}) at {cell.bel} is outside {members[name]} "
                             "and tied to its slice partner, so it is not moved")
        before = str(cell.bel)
        bel = relocate(cell, corners[members[name]], sites, want_inside=True)
        if bel is None:
            raise ValueError(f"regions_fix: no free legal site in {members[name]} for {name} at {before}")
        print(f"regions_fix: moved {name} from {before} to {bel} ({members[name]})")
    print(f"regions_fix: {len(escaped)} of {len(cells)} constrained cells were outside their region and were moved")


main()
