#!/usr/bin/env python3
"""Writes designs/tpr_top.json and designs/tpr_port.json from the RTL folders.

Run from the project root after adding or removing an RTL or bench file.
"""
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def sources(*folders):
    files = []
    for folder in folders:
        files += sorted(str(p.relative_to(ROOT)) for p in (ROOT / folder).glob("*.sv"))
    return files


LIB = sources("rtl/lib")
PORT = sources("rtl/port")
TOP = sources("rtl/top")
BENCH = ["tb/tpr_tb_port.sv", "tb/tpr_tb.sv"]

RUNS = [
    "+test=workload +seed=1",
    "+test=overrate +seed=2",
    "+test=restart +seed=3",
    "+test=resets +seed=4",
    "+test=minreset +seed=5",
    "+test=sweep +seed=6",
    "+test=drops +seed=7",
    "+test=pool +seed=8",
    "+test=e2e +seed=9",
    "+test=late_alloc +seed=10",
    "+test=bitmap +seed=11",
    "+test=queue +seed=12",
]

PORT_CLOCKS = [{"port": f"clk_p{n}", "period_ns": 7.999, "target_ns": 7.999} for n in range(4)]
CORE_CLOCK = {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333}
RESET = {"port": "rst_n", "active": "low", "sync": False}
PORT_MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
               "RM_IHPSG13_1P_256x32_c2_bm_bist"]
LINEAGE = {"kind": "own", "documents": []}

top = {
    "top": "tpr_top",
    "files": LIB + PORT + TOP,
    "inc": [],
    "clocks": [CORE_CLOCK] + PORT_CLOCKS,
    "reset": RESET,
    "bench": {"top": "tpr_tb", "files": BENCH, "inc": [], "data": ["tests/cases"],
              "seconds": 30, "plusargs": RUNS},
    "spec": "doc/spec.rst",
    "model": "model/tpr_model.py",
    "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"] + PORT_MACROS + ["tpr_port"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "Makefile", "sdc": ["constraints/tpr_top.sdc"]},
    "goal": None,
    "lineage": LINEAGE,
}

port = {
    "top": "tpr_port",
    "files": LIB + PORT,
    "inc": [],
    "clocks": [{"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
               {"port": "clk_port", "period_ns": 7.999, "target_ns": 7.999}],
    "reset": RESET,
    "more_resets": [{"port": "core_rst_n", "active": "low", "sync": False}],
    "bench": {"top": "tpr_tb", "files": [f for f in LIB + TOP] + BENCH, "inc": [],
              "data": ["tests/cases"], "seconds": 30, "plusargs": RUNS,
              "instance": "dut.u_port0"},
    "spec": "doc/spec.rst",
    "model": "model/tpr_model.py",
    "macros": PORT_MACROS + ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "Makefile", "sdc": ["constraints/tpr_port.sdc"]},
    "goal": None,
    "lineage": LINEAGE,
}

for name, design in (("tpr_top", top), ("tpr_port", port)):
    (ROOT / "designs" / f"{name}.json").write_text(json.dumps(design, indent=1) + "\n")
