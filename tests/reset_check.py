#!/usr/bin/env python3
"""Runs the bench with the checkers in tb/ bound into every partition.

tpr_port_reset_check.sv holds the session reset against the FIFO and credit
pointers, tpr_port_commit_check.sv the registered completion at COMMIT, and
tpr_port_forward_check.sv the bitmap engine's forwarding select, which the
sequencer's schedule never raises. The checkers reach inside the design,
which the sign-off bench must not, so they are built here as a second bench
from the same sources and runs.
"""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKERS = ["tb/tpr_port_reset_check.sv", "tb/tpr_port_commit_check.sv", "tb/tpr_port_forward_check.sv"]
# The kit's clock gate, with its enable latch open while the clock is low
CLOCK_GATE = """`timescale 1ns / 1ps
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""
# The kit's 2:1 multiplexer behind the pool's word select
MULTIPLEXER = """`timescale 1ns / 1ps
module sg13g2_mux2_1 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule
"""
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
         "RM_IHPSG13_1P_core_behavioral_bm_bist"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="RTL folder with lib, port and top")
    parser.add_argument("--work", default="build/reset_check")
    parser.add_argument("--cpus", default="", help="taskset CPU list, e.g. 12-14")
    parser.add_argument("tests", nargs="*", help="+test names to run; all of the bench's runs by default")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    design = json.load(open("designs/tpr_top.json"))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    rtl = [path.replace("rtl/", arguments.rtl.rstrip("/") + "/", 1) for path in design["files"]]
    srams = [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    prefix = ["taskset", "-c", arguments.cpus] if arguments.cpus else []

    # build
    obj = os.path.join(arguments.work, "obj")
    os.makedirs(arguments.work, exist_ok=True)
    cells = os.path.join(arguments.work, "cells.sv")
    with open(cells, "w") as handle:
        handle.write(CLOCK_GATE)
        handle.write(MULTIPLEXER)
    command = prefix + ["verilator", "--binary", "--timing", "--assert", "-j", "3", "--timescale", "1ns/1ps",
                        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--output-groups", "4",
                        "--output-split-cfuncs", "1000",
                        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                        "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                        "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"],
                        "--Mdir", obj, "-o", "bench", cells] + srams + rtl + bench["files"] + CHECKERS
    with open(os.path.join(arguments.work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"build failed, see {arguments.work}/build.log")
            return 1

    # runs
    passed = 0
    failed = 0
    closest_start = None
    closest_read = None
    forwards_total = 0
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        test = words[0].split("=", 1)[1]
        if arguments.tests and test not in arguments.tests:
            continue
        log_path = os.path.join(arguments.work, f"{test}.log")
        with open(log_path, "w") as log:
            subprocess.run(prefix + [os.path.join(obj, "bench")] + words + [f"+period_ns={period}"],
                           stdout=log, stderr=subprocess.STDOUT, timeout=600)
        lines = open(log_path).read().splitlines()
        checks = [line for line in lines if line.startswith("RESET CHECK")]
        commits = [line for line in lines if line.startswith("COMMIT CHECK")]
        forwards = [line for line in lines if line.startswith("FORWARD CHECK")]
        errors = [line for line in lines if "%Error" in line or "BENCH FAIL" in line]
        if errors or "BENCH PASS" not in lines:
            failed += 1
            print(f"FAIL {plusargs}: {errors[0] if errors else 'no BENCH PASS'}")
        elif len(checks) != 4 or len(commits) != 4 or len(forwards) != 4:
            failed += 1
            print(f"FAIL {plusargs}: {len(checks)} reset, {len(commits)} commit and {len(forwards)} forward checkers"
                  " reported, 4 each expected")
        else:
            # FORWARD CHECK NAME: C commits, K checks, F forwards, closest start S, closest read R cycles ...
            figures = [line.split(": ", 1)[1].replace(",", "").split() for line in forwards]
            run_forwards = sum(int(words[4]) for words in figures)
            run_start = min(int(words[8]) for words in figures)
            run_read = min(int(words[11]) for words in figures)
            forwards_total += run_forwards
            closest_start = run_start if closest_start is None else min(closest_start, run_start)
            closest_read = run_read if closest_read is None else min(closest_read, run_read)
            if run_forwards:
                failed += 1
                print(f"FAIL {plusargs}: {run_forwards} bitmap reads forwarded")
                continue
            passed += 1
            cycles = sum(int(line.split(": ")[1].split()[0]) for line in checks)
            committed = sum(int(line.split(": ")[1].split()[0]) for line in commits)
            print(f"ok   {plusargs}: {cycles} port cycles in session reset and {committed} commits checked on {len(checks)} ports;"
                  f" bitmap: {sum(int(words[0]) for words in figures)} commits, no forward, next command"
                  f" {run_start} and next read of a committed row {run_read} cycles after a commit at the closest")
    print(f"reset_check: {passed} passed, {failed} failed")
    if closest_start is not None:
        print(f"forward_check: {forwards_total} bitmap reads forwarded; closest command start {closest_start} and"
              f" closest read of a committed row {closest_read} cycles after a commit (forwarding needs 1)")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
