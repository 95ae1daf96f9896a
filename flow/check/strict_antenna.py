#!/usr/bin/env python3
"""Antenna ratios of a GDS in a stricter copy of the kit's antenna deck."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

DECK_DIR = "libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck counts a gate as protected when any diode shares its net,
# even one that only a higher metal joins, so it passes the gates behind a
# hardened partition's pins. These edits make every layer's ratio count
# only where the net has no diode yet, as the kit's closing notes give them.
DECK_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]


class CheckError(Exception):
    pass


# Layers from the gate up, as GDS layer and datatype
NET_LAYERS = [("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30),
              ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126)]
MACRO_PREFIX = "RM_IHPSG13"
EDGE_BAND_UM = 1.0


def macro_exit_points(gds, top, centres):
    """For each gate centre inside an SRAM macro, the point where the gate's net meets the macro's edge.

    A macro's gate can lie far from the pin that feeds it (in P16 a gate of the
    bitmap bank sat 41 um from its pin and 1.3 um aside of the nearest pin), so
    the net is traced inside the macro and the mark moves to its pin. A gate
    whose net reaches no edge keeps its centre."""
    layout = kdb.Layout()
    layout.read(gds)
    cells = [cell for cell in layout.top_cells() if cell.name == top]
    if len(cells) != 1:
        raise CheckError(f"the GDS has no single top cell {top}")
    dbu = layout.dbu
    macros = []
    for instance in cells[0].each_inst():
        if instance.cell.name.startswith(MACRO_PREFIX):
            macros.append(instance.bbox())
    moved = {}
    for box in macros:
        inside = [centre for centre in centres if box.contains(kdb.Point(round(centre[0] / dbu), round(centre[1] / dbu)))]
        if not inside:
            continue
        flat = kdb.Layout()
        flat.dbu = dbu
        clip = flat.create_cell("clip")
        for name, number in NET_LAYERS:
            source = layout.layer(number, 0)
            shapes = kdb.Region(kdb.RecursiveShapeIterator(layout, cells[0], source, box, True)) & kdb.Region(box)
            clip.shapes(flat.layer(number, 0)).insert(shapes)
        netlist = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(flat, clip, []))
        regions = [netlist.make_layer(flat.layer(number, 0), name) for name, number in NET_LAYERS]
        for region in regions:
            netlist.connect(region)
        for lower, upper in zip(regions, regions[1:]):
            netlist.connect(lower, upper)
        netlist.extract_netlist()
        band = kdb.Region(box) - kdb.Region(box.enlarged(-round(EDGE_BAND_UM / dbu)))
        for centre in inside:
            net = netlist.probe_net(regions[0], kdb.DPoint(*centre))
            if net is None:
                continue
            edge = kdb.Region()
            for region in regions[2:]:
                edge += netlist.shapes_of_net(net, region, True) & band
            if edge.is_empty():
                continue
            nearest = min((polygon.bbox().center() for polygon in edge.merged().each()),
                          key=lambda point: abs(point.x * dbu - centre[0]) + abs(point.y * dbu - centre[1]))
            moved[centre] = (nearest.x * dbu, nearest.y * dbu)
    return moved


def strict_deck(kit_deck, output):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in DECK_EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count == 0:
            raise CheckError(f"the kit's deck has no '{pattern}'; its antenna rules have changed")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{os.path.dirname(kit_deck)}'", text,
                          flags=re.M)
    if count != 1:
        raise CheckError("the kit's deck sets script_dir more than once or never")
    with open(output, "w") as handle:
        handle.write(text)


def gate_ratios(report):
    if not os.path.exists(report):
        raise CheckError(f"no report written: {report}")
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise CheckError("the report has no items section")

    gates = {}
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        polygon = None
        ratios = []
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text
                continue
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if not match:
                raise CheckError(f"unread value in {category}: {text}")
            name, number = match.groups()
            if name.endswith("_ratio") or name.startswith("sum_"):
                ratios.append(float(number))
        if polygon is None or not ratios:
            raise CheckError(f"a {category} marker has no gate or no ratio")
        gate = gates.setdefault(polygon, {"ratio": 0.0, "categories": set()})
        gate["ratio"] = max(gate["ratio"], max(ratios))
        gate["categories"].add(category)
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cpus", default="")
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--bound", type=float, default=220.0)
    parser.add_argument("--report", help="summarize this report instead of running the deck")
    parser.add_argument("--marks", help="write the centre (um) and ratio of each gate over the limit to this file")
    parser.add_argument("--marks-only", action="store_true",
                        help="end with 0 once the marks are written; the verdict is the final GDS's")
    args = parser.parse_args()
    if args.marks_only and not args.marks:
        raise CheckError("--marks-only without --marks")

    os.makedirs(args.work, exist_ok=True)
    # The deck resolves a relative report path against the GDS's folder.
    report = os.path.abspath(args.report or os.path.join(args.work, "antenna.lyrdb"))
    start = time.time()
    if not args.report:
        if not os.path.exists(args.gds):
            raise CheckError(f"no GDS: {args.gds}")
        kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", DECK_DIR, "antenna.drc")
        deck = os.path.join(args.work, "strict_antenna.drc")
        strict_deck(kit_deck, deck)
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}"]
        if args.cpus:
            command = ["taskset", "-c", args.cpus] + command
        with open(os.path.join(args.work, "antenna.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise CheckError(f"klayout ended with {result.returncode}; see {args.work}/antenna.log")

    gates = gate_ratios(report)
    over_limit = sorted((gate["ratio"] for gate in gates.values() if gate["ratio"] > args.limit), reverse=True)
    over_bound = [ratio for ratio in over_limit if ratio > args.bound]
    lines = [
        f"strict antenna deck on {args.gds} ({args.top}), {time.time() - start:.0f} s",
        f"gates marked          {len(gates)}",
        f"over {args.limit:.0f}              {len(over_limit)}",
        f"over {args.bound:.0f}              {len(over_bound)}",
        f"largest ratio         {over_limit[0] if over_limit else 0.0:.1f}",
    ]
    for polygon, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"])[:10]:
        corner = re.search(r"\(([-\d.]+),([-\d.]+);", polygon)
        place = f"{float(corner.group(1)):.1f} {float(corner.group(2)):.1f}" if corner else polygon
        lines.append(f"  {gate['ratio']:8.1f} at {place}  {' '.join(sorted(gate['categories']))}")
    summary = "\n".join(lines) + "\n"
    if args.marks:
        marks = []
        for polygon, gate in gates.items():
            if gate["ratio"] <= args.limit:
                continue
            points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"[-\d.]+,[-\d.]+", polygon)]
            if not points:
                raise CheckError(f"a marker has no points: {polygon}")
            centre_x = sum(point[0] for point in points) / len(points)
            centre_y = sum(point[1] for point in points) / len(points)
            marks.append(((centre_x, centre_y), gate["ratio"]))
        moved = macro_exit_points(args.gds, args.top, [centre for centre, ratio in marks])
        with open(args.marks, "w") as handle:
            for centre, ratio in marks:
                x, y = moved.get(centre, centre)
                if centre in moved:
                    print(f"mark at {centre[0]:.1f} {centre[1]:.1f} moved to its macro pin at {x:.2f} {y:.2f}")
                handle.write(f"{x:.3f} {y:.3f} {ratio:.1f}\n")
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write(summary)
    print(summary, end="")
    if args.marks_only:
        print(f"strict antenna: marks written to {args.marks}, no verdict on this GDS")
        return
    if over_bound:
        raise CheckError(f"{len(over_bound)} gates over a ratio of {args.bound:.0f}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"strict antenna: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
