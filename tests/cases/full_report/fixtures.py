#!/usr/bin/env python3
# ============================================================================
# fixtures.py : small netlists and reports for the flow self-test
# ============================================================================
import json
import sys
from pathlib import Path


def cell(kind, connections, bel=None, source=None):
    attributes = {}
    if bel:
        attributes["NEXTPNR_BEL"] = bel
    if source:
        attributes["src"] = source
    return {"type": kind, "attributes": attributes, "connections": connections}


def path(clock, logic, routing):
    edge = f"posedge $glbnet$clk_{clock}"
    first = {"cell": f"u_{clock}.a_TRELLIS_FF_Q", "loc": [1, 1], "port": "Q"}
    middle = {"cell": f"u_{clock}.b_LUT4_Z", "loc": [2, 1], "port": "Z"}
    last = {"cell": f"u_{clock}.c_TRELLIS_FF_Q", "loc": [3, 1], "port": "DI"}
    return {"from": edge, "to": edge, "path": [
        {"type": "clk-to-q", "delay": 0.5, "from": first, "to": first},
        {"type": "routing", "delay": routing, "from": first, "to": middle, "net": "n1"},
        {"type": "logic", "delay": logic - 0.5, "from": middle, "to": middle},
        {"type": "setup", "delay": 0.0, "from": last, "to": last}]}


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    # cells of every unit, two of them named after top-level nets
    cells = {
        "u_io_ring.u_capture_a.u_core.lock_TRELLIS_FF_Q": cell("TRELLIS_FF", {"DI": [10], "Q": [11]},
                                                               "X4/Y40/SLICEA.FF0"),
        "lock_LUT4_Z": cell("LUT4", {"A": [11], "Z": [12]}, "X4/Y40/SLICEA.K0"),
        "u_speed_bridge.u_recorder.buffer_DP16KD": cell("DP16KD", {"DOA0": [13]}, "X30/Y20/DP16KD"),
        "u_pet_chip.u_chip_core.channel[0].unit.sum_CCU2C_S0": cell("CCU2C", {"S0": [14]}, "X40/Y30/SLICEB.K0"),
        "u_pet_chip.u_chip_core.engine[0].unit.mac_MULT18X18D": cell("MULT18X18D", {"P0": [15]}, "X50/Y50/MULT18_0"),
        "u_pet_chip.u_chip_core.library_write.copy_DP16KD": cell("DP16KD", {"DOA0": [16]}, "X52/Y50/DP16KD"),
        "u_pet_chip.u_chip_core.builder.record_LUT4_Z": cell("LUT4", {"Z": [17]}, "X60/Y30/SLICEC.K1"),
        "u_pet_chip.u_link_tx.u_fifo.queue_TRELLIS_DPR16X4": cell("TRELLIS_DPR16X4", {"DO0": [18]},
                                                                   "X70/Y10/SLICEA.RAM"),
        "count_TRELLIS_FF_Q": cell("TRELLIS_FF", {"Q": [19]}, "X80/Y10/SLICED.FF1", "rtl/chip/sup_regs.v:12.1-12.9"),
        "u_pet_chip.u_supervisor.u_regs.flag_TRELLIS_FF_Q": cell("TRELLIS_FF", {"Q": [20]}, "X81/Y10/SLICEA.FF0",
                                                                 "rtl/chip/sup_regs.v:40.1-40.9"),
        "u_host_bridge.state_TRELLIS_FF_Q": cell("TRELLIS_FF", {"Q": [21]}, "X90/Y60/SLICEB.FF0"),
        "u_io_ring.g_adc_ib[0].pad": cell("TRELLIS_IO", {"O": [22]}, "X0/Y40/PIOA"),
    }
    routed = {"modules": {"pet_proto_top": {"cells": cells}}}
    synthesized = {"modules": {"pet_proto_top": {"cells": {
        name: dict(value, attributes={key: text for key, text in value["attributes"].items() if key != "NEXTPNR_BEL"})
        for name, value in cells.items()}}}}
    (out / "routed.json").write_text(json.dumps(routed, indent=1) + "\n")
    (out / "netlist.json").write_text(json.dumps(synthesized, indent=1) + "\n")

    # the same design with its hierarchy kept
    def module(cells):
        return {"cells": {name: {"type": kind, "attributes": {}, "connections": {}} for name, kind in cells.items()}}
    hierarchy = {"modules": {
        "pet_proto_top": module({"u_io_ring": "io_ring", "u_speed_bridge": "speed_bridge", "u_pet_chip": "pet_chip",
                                 "u_host_bridge": "host_bridge", "power_on_TRELLIS_FF_Q": "TRELLIS_FF"}),
        "io_ring": module({"u_capture_a": "adc_capture", "u_capture_b": "adc_capture", "pad": "TRELLIS_IO"}),
        "adc_capture": module({"lock_TRELLIS_FF_Q": "TRELLIS_FF", "lock_LUT4_Z": "LUT4"}),
        "speed_bridge": module({"buffer": "$paramod$1234\\cell_sram_2p"}),
        "$paramod$1234\\cell_sram_2p": module({"mem.0.0": "DP16KD", "mem.0.1": "DP16KD", "mem.0.2": "DP16KD"}),
        "pet_chip": module({"u_chip_core": "chip_core", "u_link_tx": "link_tx", "u_supervisor": "supervisor"}),
        "chip_core": module({"channel[0].unit": "core_channel", "engine[0].unit": "core_engine",
                             "engine[1].unit": "core_engine", "builder": "core_builder"}),
        "core_channel": module({"sum_CCU2C_S0": "CCU2C"}),
        "core_engine": module({"mac": "MULT18X18D", "coefficients": "DP16KD"}),
        "core_builder": module({"record_LUT4_Z": "LUT4"}),
        "link_tx": module({"queue": "TRELLIS_DPR16X4"}),
        "supervisor": module({"flag_TRELLIS_FF_Q": "TRELLIS_FF"}),
        "host_bridge": module({"state_TRELLIS_FF_Q": "TRELLIS_FF"}),
        "TRELLIS_FF": {"attributes": {"blackbox": "1"}},
    }}
    (out / "hierarchy.json").write_text(json.dumps(hierarchy, indent=1) + "\n")

    report = {
        "critical_paths": [path("core", 6.0, 10.0), path("cap_l", 2.4, 5.4), path("cap_r", 2.2, 5.1)],
        "fmax": {"$glbnet$clk_core": {"achieved": 62.5, "constraint": 53.33},
                 "$glbnet$clk_cap_l": {"achieved": 128.2, "constraint": 120.0},
                 "$glbnet$clk_cap_r": {"achieved": 136.9, "constraint": 120.0}},
        "utilization": {},
    }
    (out / "paths.json").write_text(json.dumps(report, indent=1) + "\n")

    # log lines of a rated-load run that meets every check
    rated = out / "rated"
    rated.mkdir(exist_ok=True)
    words = lambda value: " ".join(f"{value:08x}" for _ in range(16))
    counters = [0, 0, 0, 0, 105, 0, 104, 0, 10880, 105, 0, 14, 17, 0, 0]
    lines = [
        "usb_host_model: show 0006 00000800",
        "usb_host_model: show 0020 " + " ".join(f"{value:08x}" for value in counters),
        f"usb_host_model: show 0040 {words(9)} {words(2)} {words(0)} {words(680)}",
        "load_monitor: core window cycles 212800 samples 210944 segments 103",
    ]
    lines += [f"load_monitor: engine {engine} busy cycles {170000 - 100 * engine}" for engine in range(4)]
    lines += [
        "load_monitor: link window ns 3990000.000 items 10800 symbols 191520 frame symbols 104000",
        "load_monitor: link frames records 10880 markers 105 record frames 3100 bad frames 0 realignments 0",
        "tb: run complete at 4930.000 us",
    ]
    (rated / "sim.log").write_text("\n".join(lines) + "\n")
    (rated / "check.log").write_text("check: 105 segments, 10880 records, 0 mismatches\n")


if __name__ == "__main__":
    main()
