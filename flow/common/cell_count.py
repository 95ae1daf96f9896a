"""Count a netlist's cells from Yosys's stat -liberty report, buffers and ties aside."""
import re
import sys


def classify(cell):
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "buffers"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties"
    if cell.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dl")):
        return "flops"
    if cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        return "clock gates"
    return "logic"


def main(stat_path, label):
    counts = {}
    areas = {}
    row = re.compile(r"^\s+(\d+)\s+([-0-9.E+]+)\s+(sg13g2_\S+|RM_IHPSG13_\S+|\$\S+)$")
    with open(stat_path) as handle:
        for line in handle:
            match = row.match(line)
            if not match:
                continue
            count, cell = int(match.group(1)), match.group(3)
            area = 0.0 if match.group(2) == "-" else float(match.group(2))
            if cell.startswith("$"):
                sys.exit(f"cell_count: unmapped cell {cell}")
            kind = classify(cell)
            counts[kind] = counts.get(kind, 0) + count
            areas[kind] = areas.get(kind, 0.0) + area
    if not counts:
        sys.exit(f"cell_count: no cell rows in {stat_path}")

    kept = sum(counts.get(kind, 0) for kind in ("logic", "flops", "clock gates", "macros"))
    kept_area = sum(areas.get(kind, 0.0) for kind in ("logic", "flops", "clock gates"))
    print(label)
    print(f"  {'cells without buffers and ties':31s} {kept:6d} {kept_area:10.0f} um2 (macros aside)")
    for kind in ("flops", "clock gates", "logic", "macros", "buffers", "ties"):
        print(f"  {kind:31s} {counts.get(kind, 0):6d} {areas.get(kind, 0.0):10.0f} um2")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py STAT_TXT LABEL")
    sys.exit(main(*sys.argv[1:]))
