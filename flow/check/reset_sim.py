#!/usr/bin/env python3
"""Four-state reset simulation of a gate netlist in Icarus Verilog."""

import argparse
import os
import re
import subprocess
import sys
import time

# The core reset synchronizer releases at the second core edge after rst_n
# rises, and the first register it frees is set at the third.
FIRST_ACCESS_EDGE = 3

# The kit's flop models change Q in the same time step as the clock. Behind
# a clock tree a later flop then samples the new value, so we give Q 100 ps.
Q_DELAY_NS = 0.1

# Kit model lines that Icarus reports and that carry no result.
KNOWN_COMPILE_NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def cell_models(work, stdcell, delay):
    """A run-time copy of the kit's cell models with a delay on flop outputs."""
    with open(stdcell) as handle:
        text = handle.read()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    patched = 0
    for number, body in enumerate(modules):
        if re.search(r"^\s*ihp_dff\w*\s*\(", body, re.M):
            body, count = re.subn(r"^(\s*)buf \((Q|Q_N),", rf"\1buf #({delay}) (\2,", body, flags=re.M)
            if count == 0:
                fail(f"flop model without a Q buffer: {body.splitlines()[0]}")
            patched += 1
            modules[number] = body
    if patched == 0:
        fail(f"no flop models found in {stdcell}")
    path = os.path.join(work, "sg13g2_stdcell_q_delay.v")
    with open(path, "w") as handle:
        handle.write("".join(modules))
    return path, patched


def macros_in(netlists):
    names = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(RM_IHPSG13_\w+)\s", line)
                if match:
                    names.add(match.group(1))
    return sorted(names)


def run(command, log, cpus, timeout):
    if cpus:
        command = ["taskset", "-c", cpus] + command
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[3] if cpus else command[0])} timed out after {timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        tail = "\n".join([line for line in text.splitlines() if not KNOWN_COMPILE_NOISE.search(line)][-15:])
        signal = f" (signal {-result.returncode})" if result.returncode < 0 else ""
        fail(f"{' '.join(command[:4])} ... exited {result.returncode}{signal}, see {log}:\n{tail}")
    return text, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tpr_port", "tpr_top"])
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=300)
    parser.add_argument("--cpus", default="")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--q-delay", type=float, default=Q_DELAY_NS,
                        help="flop output delay in ns; 0 reads the kit's models as they are")
    arguments = parser.parse_args()

    started = time.time()
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT must be set")
    kit = f"{pdk}/ihp-sg13g2/libs.ref"
    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(arguments.work, exist_ok=True)
    for path in arguments.netlist:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")

    # models
    stdcell = f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    if arguments.q_delay > 0:
        stdcell, patched = cell_models(arguments.work, stdcell, arguments.q_delay)
        model_note = f"kit cell models, {patched} flop models with Q delayed {arguments.q_delay} ns"
    else:
        model_note = "kit cell models as shipped"
    macros = macros_in(arguments.netlist)
    sram = [f"{kit}/sg13g2_sram/verilog/{m}.v" for m in macros]
    if macros:
        sram.append(f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in sram:
        if not os.path.isfile(path):
            fail(f"no model {path}")
    bench = "reset_sim_port" if arguments.level == "tpr_port" else "reset_sim_top"

    # compile
    # The SRAM models' timing branch feeds their core from $setuphold's
    # delayed signals, so we take their FUNCTIONAL branch.
    image = os.path.join(arguments.work, "reset_sim.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", here, "-s", bench,
               "-P", f"{bench}.CYCLES={arguments.cycles}", "-o", image,
               os.path.join(here, f"{bench}.sv"), stdcell, f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v"] + \
        sram + arguments.netlist
    text, compile_seconds = run(command, os.path.join(arguments.work, "compile.log"), arguments.cpus,
                                arguments.timeout)
    noise = [line for line in text.splitlines() if line.strip() and not KNOWN_COMPILE_NOISE.search(line)]
    if noise:
        fail("iverilog reported:\n" + "\n".join(noise[:20]))

    # simulate
    text, run_seconds = run(["vvp", "-n", image], os.path.join(arguments.work, "simulation.log"),
                            arguments.cpus, arguments.timeout)

    failures = []
    controls = re.findall(r"^control (.+?)\s+unknown (\d+) of (\d+) first ([\d.]+)$", text, re.M)
    before = re.search(r"^before reset: (\d+) of (\d+) controls unknown$", text, re.M)
    access = re.search(r"^first access: (\S+) high after core edge (\d+)$", text, re.M)
    activity = re.search(r"^activity: (.+)$", text, re.M)
    scan = re.search(r"^scan_out unknown in (\d+) of (\d+) samples$", text, re.M)
    finished = re.search(r"^reset-sim finished: (\d+) controls, (\d+) core cycles, (\d+) failing$", text, re.M)
    if not (controls and before and access and scan and finished):
        fail(f"simulation did not report its results, see {arguments.work}/simulation.log")
    if int(finished.group(1)) != len(controls) or int(finished.group(2)) != arguments.cycles:
        fail("simulation summary does not match its lines")

    for label, unknown, samples, first in controls:
        if int(unknown):
            failures.append(f"{label}: unknown in {unknown} of {samples} samples, first at {float(first):.3f} ns")
    if int(before.group(1)) == 0:
        failures.append("no control was unknown before the reset, so the flops did not start at X")
    if int(access.group(2)) != FIRST_ACCESS_EDGE:
        failures.append(f"{access.group(1)} first high after core edge {access.group(2)}, "
                        f"expected {FIRST_ACCESS_EDGE}")

    print(f"{arguments.level}: {model_note}")
    print(f"  {before.group(1)} of {before.group(2)} controls unknown before the reset")
    print(f"  {len(controls)} controls checked at {finished.group(2)} falling core edges after the reset")
    print(f"  {access.group(1)} first high after core edge {access.group(2)}")
    if activity:
        print(f"  {activity.group(1)}")
    print(f"  scan_out unknown in {scan.group(1)} of {scan.group(2)} samples (not checked in functional mode)")
    print(f"  compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s, total {time.time() - started:.0f} s")
    if failures:
        for line in failures:
            print(f"FAIL {line}")
        print(f"reset-sim {arguments.level}: FAIL ({len(failures)} problems)")
        return 1
    print(f"reset-sim {arguments.level}: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("reset-sim: FAIL (could not run)")
        sys.exit(1)
