"""Recovery and removal table of both levels, from the per-corner CSV of reset_timing.tcl."""

import argparse
import csv
import re
import sys

LEVELS = ("tpr_port", "tpr_top")
CORNERS = ("slow", "fast")
HEADER = ("level,corner,mode,source,target,clock,flops,recovery_ns,recovery_check,"
          "recovery_endpoint,removal_ns,removal_check,removal_endpoint")
END = re.compile(r"^# end: reset pins (\d+), timed (\d+), tied (\d+)$")

# Reset sources by the register or port that drives them in the final netlist.
# Synthesis names a register after the net it drives, so the session reset
# comes from session_active and the core reset from core_sync_n.
RESETS = {
    "tpr_port": {
        "rst_n": "chip reset pin",
        "link_up": "port request, link_up",
        "sleep": "port request, sleep",
        "u_reset.chip_sync_n": "chip reset in the port domain",
        "session_active": "session reset",
        "core_rst_n": "core reset from the top",
    },
    "tpr_top": {
        "rst_n": "chip reset pin",
        "core_sync_n": "core reset, rst_n synchronized",
    },
}


class ReportError(Exception):
    pass


def slack(text, where, optional=False):
    if text == "" and optional:
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: slack '{text}' is not a number") from None


def read_section(path, level, corner):
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"section {level} {corner}: {error}") from None
    if not lines or lines[0] != HEADER:
        raise ReportError(f"{path}: the header is missing or differs")
    end = END.match(lines[-1]) if len(lines) > 1 else None
    if not end:
        raise ReportError(f"{path}: the closing line is missing, so the session did not finish")
    totals = dict(zip(("pins", "timed", "tied"), (int(value) for value in end.groups())))
    rows = []
    for number, fields in enumerate(csv.reader(lines[1:-1]), start=2):
        where = f"{path}:{number}"
        if len(fields) != 13:
            raise ReportError(f"{where}: {len(fields)} fields where 13 are expected")
        row = dict(zip(HEADER.split(","), fields))
        if (row["level"], row["corner"], row["mode"]) != (level, corner, "func"):
            raise ReportError(f"{where}: names {row['level']} {row['corner']} {row['mode']}")
        if row["source"] not in RESETS[level]:
            raise ReportError(f"{where}: reset source {row['source']} is not a known reset of {level}")
        if not row["flops"].isdigit() or int(row["flops"]) == 0:
            raise ReportError(f"{where}: flop count '{row['flops']}'")
        row["flops"] = int(row["flops"])
        row["recovery_ns"] = slack(row["recovery_ns"], where)
        row["removal_ns"] = slack(row["removal_ns"], where, optional=True)
        rows.append(row)
    if not rows:
        raise ReportError(f"{path}: no reset rows")
    timed = sum(row["flops"] for row in rows)
    if timed < totals["timed"]:
        raise ReportError(f"{path}: rows count {timed} pins, the session timed {totals['timed']}")
    return rows, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("sections", nargs="+")
    args = parser.parse_args()

    try:
        paths = {}
        for path in args.sections:
            match = re.search(r"(tpr_port|tpr_top)_(slow|fast)\.csv$", path)
            if not match:
                raise ReportError(f"{path}: not named LEVEL_CORNER.csv")
            paths[match.groups()] = path
        sections = {}
        for level in LEVELS:
            for corner in CORNERS:
                if (level, corner) not in paths:
                    raise ReportError(f"section {level} {corner} is missing")
                sections[level, corner] = read_section(paths[level, corner], level, corner)
    except ReportError as error:
        print(f"reset timing: FAIL {error}", file=sys.stderr)
        return 1

    # one line per reset source, target and clock, both corners side by side
    failures = []
    table = {}
    for (level, corner), (rows, totals) in sections.items():
        for row in rows:
            key = (level, row["source"], row["target"], row["clock"])
            table.setdefault(key, {})[corner] = row
        found = {row["source"] for row in rows}
        for source in RESETS[level]:
            if source not in found:
                failures.append(f"{level} {corner}: reset {source} reaches no flop")
    for key, corners in sorted(table.items()):
        for corner in CORNERS:
            if corner not in corners:
                failures.append(f"{' '.join(key)}: no row at the {corner} corner")
        counts = {row["flops"] for row in corners.values()}
        if len(counts) > 1:
            failures.append(f"{' '.join(key)}: flop counts differ between corners {sorted(counts)}")
        for corner, row in corners.items():
            for check in ("recovery", "removal"):
                value = row[f"{check}_ns"]
                if value is not None and value < 0:
                    failures.append(f"{' '.join(key)}: {check} {value:.3f} ns at {corner} ({row[check + '_endpoint']})")

    def figure(row, check):
        if row is None:
            return "missing"
        value = row[f"{check}_ns"]
        if value is None:
            return "-"
        return f"{value:+.3f}" + (" (bound)" if row[f"{check}_check"] == "max_delay" else "")

    lines = [f"{'level':9} {'reset':31} {'source':20} {'target':8} {'clock':9} {'flops':>6} "
             f"{'recovery slow':>16} {'removal slow':>13} {'recovery fast':>16} {'removal fast':>13}"]
    for key, corners in sorted(table.items()):
        level, source, target, clock = key
        any_row = next(iter(corners.values()))
        lines.append(f"{level:9} {RESETS[level][source]:31} {source:20} {target:8} {clock:9} {any_row['flops']:6d} "
                     f"{figure(corners.get('slow'), 'recovery'):>16} {figure(corners.get('slow'), 'removal'):>13} "
                     f"{figure(corners.get('fast'), 'recovery'):>16} {figure(corners.get('fast'), 'removal'):>13}")
    lines.append("")
    lines.append("Slack in ns, mode func. A bound is the set_max_delay of an asynchronous input, whose removal")
    lines.append("is not timed; a target u_portN is the partition's timing view, checked by setup and hold.")
    lines.append("")
    for (level, corner), (rows, totals) in sections.items():
        lines.append(f"{level} {corner}: {totals['pins']} reset pins, {totals['timed']} timed, "
                     f"{totals['tied']} tied to a constant (flops without a reset)")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"recovery and removal: {'FAIL' if failures else 'PASS'}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(HEADER.split(","))
        for (level, corner), (rows, totals) in sections.items():
            for row in rows:
                writer.writerow([row[name] if row[name] is not None else "" for name in HEADER.split(",")])
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
