#!/usr/bin/env python3
"""Cell count and area of a final layout by origin: synthesis, scan, sizing and each step
that adds cells, told apart by the instance names that the layout tool gives them.

usage: area_by_origin.py STDCELL.lef SYNTH.v FINAL.def
"""
import re
import sys

# instance name prefixes of the cells that the layout steps add
ADDED = [
    ("port buffers", ("input", "output")),
    ("clock tree", ("clkbuf", "clkload", "clone")),
    ("setup repair", ("rebuffer", "split", "remap")),
    ("hold repair", ("hold",)),
    ("slew, load and length repair", ("fanout", "load_slew", "max_length", "max_cap", "wire")),
    ("antenna diodes", ("antenna", "ANTENNA")),
]
SKIPPED = re.compile(r"fill|decap|tap", re.IGNORECASE)


def cell_areas(lef_path):
    areas = {}
    for chunk in re.split(r"^MACRO\s+", open(lef_path).read(), flags=re.M)[1:]:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", chunk)
        if size:
            areas[chunk.split()[0]] = float(size.group(1)) * float(size.group(2))
    return areas


def plain(name):
    return name.replace("\\", "").strip()


def synthesized(netlist_path, areas):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    for match in pattern.finditer(open(netlist_path).read()):
        if match.group(1) in areas:
            cells[plain(match.group(2))] = match.group(1)
    return cells


def placed(def_path, areas):
    text = open(def_path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        if match.group(2) in areas and not SKIPPED.search(match.group(2)):
            yield plain(match.group(1)), match.group(2)


def main():
    areas = cell_areas(sys.argv[1])
    synth = synthesized(sys.argv[2], areas)
    rows = {name: [0, 0.0] for name in ["synthesis", "scan flops (swap)", "sizing"]}
    rows.update({name: [0, 0.0] for name, _ in ADDED})
    rows["tie cells"] = [0, 0.0]
    rows["other added"] = [0, 0.0]
    for name, master in placed(sys.argv[3], areas):
        area = areas[master]
        if name in synth:
            original = synth[name]
            rows["synthesis"][0] += 1
            rows["synthesis"][1] += areas[original]
            if original != master:
                scan = master.startswith("sg13g2_sdfrbp") and not original.startswith("sg13g2_sdfrbp")
                key = "scan flops (swap)" if scan else "sizing"
                rows[key][0] += 1
                rows[key][1] += area - areas[original]
            continue
        key = "other added"
        if master.startswith("sg13g2_tie"):
            key = "tie cells"
        else:
            for label, prefixes in ADDED:
                if name.startswith(prefixes):
                    key = label
                    break
        rows[key][0] += 1
        rows[key][1] += area
    total = sum(area for _, area in rows.values())
    print(f"{'Origin':30s} {'Cells':>7s} {'Area um2':>10s} {'Share':>6s}")
    for label, (count, area) in rows.items():
        print(f"{label:30s} {count:7d} {area:10.0f} {100 * area / total:5.1f}%")
    added = sum(count for label, (count, _) in rows.items() if label not in ("synthesis", "scan flops (swap)", "sizing"))
    print(f"{'total':30s} {rows['synthesis'][0] + added:7d} {total:10.0f}")
    missing = len(synth) - rows["synthesis"][0]
    print(f"synthesized cells not in the layout: {missing}")


if __name__ == "__main__":
    main()
