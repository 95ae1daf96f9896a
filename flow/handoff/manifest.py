"""Manifest of the hand-off folder, with a check that each file is what its name says."""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
# sign-off's capacitance scaling, which the corner copies carry in *C_UNIT
CAPACITANCE_SCALE = {"slow": "1.12", "typ": "1", "fast": "0.88"}
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SUPPLY_LAYER = {"tpr_port": "TopMetal1", "tpr_top": "TopMetal2"}


def entries(level, build, views):
    """(file, kind, corner, mode, source, note) for every hand-off file of a level."""
    rows = [
        (f"{level}.gds", "gds", "", "", f"{build}/final.gds", "copy"),
        (f"{level}.v", "netlist", "", "", f"{build}/final.v", "copy, no supply pins"),
        (f"{level}_pg.v", "netlist", "", "", f"{build}/final.odb", "write_verilog -include_pwr_gnd"),
    ]
    if level == "tpr_port":
        rows.append((f"{level}.lef", "lef", "", "", f"{views}/tpr_port.lef",
                     "hard link of the view the top was finished and signed off against"))
    else:
        rows.append((f"{level}.lef", "lef", "", "", f"{build}/final.odb", "write_abstract_lef"))
    for corner in CORNERS:
        if level == "tpr_port":
            rows.append((f"{level}_{corner}.lib", "liberty", corner, "func", f"{views}/tpr_port_{corner}.lib",
                         "hard link of the view the top was timed against"))
        else:
            rows.append((f"{level}_{corner}.lib", "liberty", corner, "func", f"{build}/final.odb",
                         "write_timing_model, own session"))
    for corner in CORNERS:
        name = "final.spef" if corner == "typ" else f"final_{corner}.spef"
        rows.append((f"{level}_{corner}.spef", "spef", corner, "", f"{build}/{name}",
                     f"copy, *C_UNIT {CAPACITANCE_SCALE[corner]} PF"))
    for mode in MODES:
        rows.append((f"{level}_{mode}.sdc", "sdc", "", mode, f"constraints/{level}.sdc",
                     f"write_sdc after reading with SDC_MODE={mode}"))
    return rows


def head(path, size=1 << 16):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def check(path, level, kind, corner, mode, source):
    """Fail unless the file starts as a file of its kind for this level should."""
    text = head(path)
    if kind == "gds":
        if not text.startswith("\x00\x06\x00\x02"):
            return "no GDSII header record"
        if os.path.getsize(path) != os.path.getsize(source):
            return f"size differs from {source}"
    elif kind == "netlist":
        if not re.search(rf"^module {level} ", text, re.M):
            return f"no module {level}"
        has_supply = re.search(r"^\s*inout VDD;", text, re.M) is not None
        if has_supply != path.endswith("_pg.v"):
            return "supply pins where none belong, or none where they do"
    elif kind == "lef":
        with open(path) as handle:
            lef = handle.read()
        if f"MACRO {level}\n" not in lef:
            return f"no MACRO {level}"
        for use in ("POWER", "GROUND"):
            block = re.search(rf"USE {use} ;.*?END", lef, re.S)
            if not block or f"LAYER {SUPPLY_LAYER[level]} ;" not in block.group(0):
                return f"no {use} pin on {SUPPLY_LAYER[level]}"
        if "OBS" not in lef:
            return "no obstruction"
    elif kind == "liberty":
        if not re.search(rf"^library \({level}_{corner}\)", text, re.M):
            return f"no library {level}_{corner}"
        if f'cell ("{level}")' not in text and f"cell ({level})" not in text:
            return f"no cell {level}"
    elif kind == "spef":
        if not text.startswith("*SPEF"):
            return "no *SPEF header"
        if not re.search(rf'^\*DESIGN "{level}"', text, re.M):
            return f"not the SPEF of {level}"
        scale = re.search(r"^\*C_UNIT (\S+) PF", text, re.M)
        if not scale or scale.group(1) != CAPACITANCE_SCALE[corner]:
            return f"*C_UNIT is not {CAPACITANCE_SCALE[corner]} PF"
    elif kind == "sdc":
        if f"current_design {level}" not in text:
            return f"no current_design {level}"
        period = "8.3330" if mode == "func" else "40.0000"
        if not re.search(rf"^create_clock -name clk_core -period {period} ", text, re.M):
            return f"clk_core is not {period} ns"
    return None


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            md5.update(block)
    return md5.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--port-build", required=True)
    parser.add_argument("--port-views", required=True)
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--port-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout
    dirty = "yes" if status.strip() else "no"

    levels = {
        "tpr_port": (args.port_build, args.port_run),
        "tpr_top": (args.top_build, args.top_run),
    }
    rows = []
    failures = []
    for level, (build, run) in levels.items():
        for name, kind, corner, mode, source, note in entries(level, build, args.port_views):
            path = os.path.join(args.handoff, level, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                failures.append(f"{path}: missing or empty")
                continue
            if "hard link" in note and not os.path.samefile(path, source):
                failures.append(f"{path}: not the same file as {source}")
                continue
            problem = check(path, level, kind, corner, mode, source)
            if problem:
                failures.append(f"{path}: {problem}")
                continue
            corner_name = CORNER_NAMES.get(corner, "")
            rows.append([f"{level}/{name}", level, kind, corner_name, mode, os.path.getsize(path),
                         digest(path), source, note, run, commit, dirty])

    if failures:
        for failure in failures:
            print(f"handoff: FAIL {failure}", file=sys.stderr)
        return 1
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "level", "kind", "corner", "mode", "bytes", "md5", "source", "how", "run",
                         "commit", "dirty"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files listed in {args.output} (commit {commit[:12]}, dirty {dirty})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
