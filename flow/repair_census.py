"""Count the cells that layout steps put into the netlist, by class and by the stage that saved them.

The spare cells of the final database are also counted by cluster and kind.

Reads the COMPONENTS of each stage's DEF in a layout folder and names each cell's class from the name that
the step gave it; cells with the netlist's own names are not counted. Hold cells are split by endpoint in a
second report, written by flow/hold_census.tcl, which this script appends when it is there.

    python3 flow/repair_census.py --layout build/flow/layout --final build/flow/final/demod.def \
        --hold build/flow/reports/hold_census.rpt --out build/flow/reports/census.rpt
"""

import argparse
import os
import re
import sys

STAGES = [
    ("6_global", "global placement"),
    ("7_spares", "spare cells"),
    ("8_placed", "detailed placement"),
    ("9_cts", "clock tree"),
    ("10_global_route", "global route"),
    ("11_route", "detailed route"),
    ("12_eco", "routed repair"),
]

# (class, pattern on the cell's own name, after the last hierarchy separator)
CLASSES = [
    ("setup: buffers and inverters", r"rebuffer\d+|split\d+"),
    ("setup: rebuilt logic", r"remap\d+"),
    ("setup: cloned gates", r"clone\d+"),
    ("hold", r"hold\d+"),
    ("slew", r"load_slew\d+"),
    ("capacitance", r"max_cap\d+"),
    ("fanout", r"fanout\d+"),
    ("long wires", r"wire\d+"),
    ("port buffers", r"(input|output)\d+"),
    ("clock tree", r"clkbuf_.*|clkload\d+|clkplan_.*"),
    ("antenna diodes", r"ANTENNA_.*"),
    ("spare cells", r"spare_.*"),
]
KNOWN_OWN = re.compile(r"_\d+_|.*\$_.*|u_macro_\d+|u_cell|u_macro|FILLER_.*|TAP_.*|PHY_.*")


def components(path):
    names = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.append(line.split()[1])
    if not inside:
        sys.exit(f"{path}: no COMPONENTS section")
    return names


def classify(names):
    counts = {name: 0 for name, _ in CLASSES}
    unknown = {}
    for full in names:
        own = re.split(r"[./]", full.replace("\\", ""))[-1]
        for name, pattern in CLASSES:
            if re.fullmatch(pattern, own):
                counts[name] += 1
                break
        else:
            if not KNOWN_OWN.fullmatch(own):
                key = re.sub(r"\d+", "#", own)
                unknown[key] = unknown.get(key, 0) + 1
    return counts, unknown


def spare_table(names):
    clusters = {}
    kinds = []
    for full in names:
        match = re.fullmatch(r"spare_([^_]+)_([a-z0-9]+)_\d+", full)
        if not match:
            continue
        cluster, kind = match.groups()
        if kind not in kinds:
            kinds.append(kind)
        clusters.setdefault(cluster, {})
        clusters[cluster][kind] = clusters[cluster].get(kind, 0) + 1
    if not clusters:
        return ["", "no spare cells in the final database"]
    lines = ["", "Spare cells in the final database, by cluster and kind.", ""]
    lines.append(f"{'cluster':10s}" + "".join(f"{kind:>9s}" for kind in kinds) + f"{'cells':>9s}")
    totals = {kind: 0 for kind in kinds}
    for cluster in sorted(clusters, key=lambda name: (name.startswith("fill"), len(name), name)):
        counts = clusters[cluster]
        for kind in kinds:
            totals[kind] += counts.get(kind, 0)
        lines.append(f"{cluster:10s}" + "".join(f"{counts.get(kind, 0):9d}" for kind in kinds)
                     + f"{sum(counts.values()):9d}")
    lines.append(f"{'total':10s}" + "".join(f"{totals[kind]:9d}" for kind in kinds) + f"{sum(totals.values()):9d}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--hold")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = []
    for stage, label in STAGES:
        path = os.path.join(args.layout, stage + ".def")
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")
        table.append((label, *classify(components(path))))
    table.append(("final", *classify(components(args.final))))

    lines = ["Cells put in by layout steps, by class, in the database each stage saved (cumulative).", ""]
    header = f"{'class':32s}" + "".join(f"{label[:13]:>14s}" for label, _, _ in table)
    lines.append(header)
    for name, _ in CLASSES:
        lines.append(f"{name:32s}" + "".join(f"{counts[name]:14d}" for _, counts, _ in table))
    lines.extend(spare_table(components(args.final)))
    unknown = table[-1][2]
    if unknown:
        lines.append("")
        lines.append("names of no known class in the final database (pattern: count):")
        for key, count in sorted(unknown.items(), key=lambda item: -item[1]):
            lines.append(f"  {key}: {count}")
    if args.hold:
        if not os.path.exists(args.hold):
            sys.exit(f"{args.hold} is missing")
        lines.append("")
        with open(args.hold) as handle:
            lines.extend(handle.read().rstrip("\n").split("\n"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unknown:
        sys.exit("cells of no known class: extend the classes")


if __name__ == "__main__":
    main()
