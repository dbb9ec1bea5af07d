#!/usr/bin/env python3
"""Writes designs/tmu_top.json and designs/tmu_bank.json from the RTL file list.

Run from the project root after adding or removing an RTL file.
"""
import glob
import json

RUNS = ["+test=basic", "+test=collide", "+test=full", "+test=rob",
        "+test=reset_core", "+test=reset_hif", "+test=reset_pkt", "+test=reset_apb",
        "+test=stall", "+test=counters", "+test=workload"]
MACROS = ["fakeram_256x128", "fakeram7_256x34", "fakeregfile_64x64", "fakeregfile_32x46"]
BENCH = ["model/tmu_model_pkg.sv", "tb/tmu_tb.sv"]

rtl = sorted(f for f in glob.glob("rtl/*.sv") if f != "rtl/tmu_pkg.sv")
bank_rtl = [f for f in rtl if f.startswith("rtl/tmu_bank")]
bank_rtl += ["rtl/tmu_sram_256x128.sv", "rtl/tmu_sram_256x34.sv", "rtl/tmu_clock_gate.sv"]
bank_files = ["rtl/tmu_pkg.sv"] + bank_rtl
top_files = ["rtl/tmu_pkg.sv"] + rtl

top = {
    "top": "tmu_top",
    "files": top_files,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
        {"port": "hif_clk", "period_ns": 2.5, "target_ns": 2.5},
        {"port": "pkt_clk", "period_ns": 1.0, "target_ns": 1.0},
        {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0},
        {"port": "scan_clk", "period_ns": None, "target_ns": 10.0},
    ],
    "reset": {"port": "rst_core_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "rst_hif_n", "active": "low", "sync": False},
        {"port": "rst_pkt_n", "active": "low", "sync": False},
        {"port": "rst_apb_n", "active": "low", "sync": False},
    ],
    "bench": {"top": "tmu_tb", "files": BENCH, "inc": [], "data": [], "seconds": 40, "plusargs": RUNS},
    "spec": "doc/specification.rst",
    "model": "model/tmu_model_pkg.sv",
    "macros": MACROS + ["tmu_bank"],
    "platform": "asap7",
    "flow": {"config": "Makefile",
             "sdc": ["constraints/tmu_top.func.sdc"]},
    "goal": None,
    "lineage": {"kind": "own", "documents": []},
}

bank = {
    "top": "tmu_bank",
    "files": bank_files,
    "inc": [],
    "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {"top": "tmu_tb",
              "files": [f for f in rtl if f not in bank_rtl]
                       + ["rtl/macros/fakeregfile_64x64.sv", "rtl/macros/fakeregfile_32x46.sv"] + BENCH,
              "inc": [], "data": [], "seconds": 40,
              "instance": "dut.g_bank[0].u_bank", "plusargs": RUNS},
    "spec": "doc/bank.rst",
    "model": "model/tmu_model_pkg.sv",
    "macros": MACROS[:2],
    "platform": "asap7",
    "flow": {"config": "Makefile",
             "sdc": ["constraints/tmu_bank.func.sdc"]},
    "goal": None,
    "lineage": {"kind": "own", "documents": []},
}

for name, design in (("tmu_top", top), ("tmu_bank", bank)):
    with open(f"designs/{name}.json", "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
