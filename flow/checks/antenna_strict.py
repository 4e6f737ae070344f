#!/usr/bin/env python3
"""Stricter antenna reading of a level's GDS: the kit's antenna deck, with each diode counted only where it is joined."""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck looks for a diode on the whole net, so a diode that only a higher metal
# joins to the gate lets the lower layers' ratios pass too. Here each layer's cumulative
# ratio counts a diode only if the metal up to that layer joins it (over the kit's
# 0.16 um2), and is held to the no-diode limit otherwise. A hardened block's abstract has
# no antenna areas, so the router can't see these nets at the lane's edge. Each edit must
# match the deck exactly once, or the deck has changed and the check can't run.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(level, reason):
    print(f"ANTENNA STRICT FAIL {level}: {reason}")
    sys.exit(1)


def strict_deck(kit_deck, level):
    with open(kit_deck) as source:
        text = source.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: match.expand(replacement), text)
        if count != 1:
            fail(level, f"the kit's antenna deck has {count} places for '{pattern}', not one")
    folder = os.path.dirname(kit_deck)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{folder}'", text, flags=re.M)
    if count != 1:
        fail(level, f"the kit's antenna deck sets its folder in {count} places, not one")
    return text


def strip_cells(gds, cell_name, out):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    removed = 0
    if cell is not None:
        for top in layout.top_cells():
            for instance in list(top.each_inst()):
                if instance.cell_index == cell.cell_index():
                    instance.delete()
                    removed += 1
    layout.write(out)
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", help="the GDS's top cell, if not the level's name")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--strip-cell", help="remove this cell's instances from the top first")
    args = parser.parse_args()
    # The deck takes a relative report path from the GDS's folder.
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(args.level, f"no antenna deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        fail(args.level, f"no GDS at {args.gds}")

    deck = os.path.join(args.out, "antenna_strict.drc")
    with open(deck, "w") as target:
        target.write(strict_deck(kit_deck, args.level))

    gds = args.gds
    if args.strip_cell:
        gds = os.path.join(args.out, f"{args.level}.stripped.gds")
        removed = strip_cells(args.gds, args.strip_cell, gds)
        print(f"removed {removed} instances of {args.strip_cell}")

    report = os.path.join(args.out, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={args.top or args.level}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(" ".join(command), flush=True)
    if subprocess.run(command).returncode != 0:
        fail(args.level, "the deck stopped with an error")
    if not os.path.isfile(report):
        fail(args.level, "the deck wrote no report")

    root = ElementTree.parse(report).getroot()
    top = root.find("categories")
    rules = [category.findtext("name") for category in top.findall("category")] if top is not None else []
    if not rules:
        fail(args.level, "the report lists no rules")
    found = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    total = sum(found.values())
    for rule, count in sorted(found.items()):
        print(f"{rule:24s} {count}")
    verdict = "FAIL" if total else "PASS"
    detail = ", ".join(f"{rule} {count}" for rule, count in sorted(found.items()))
    print(f"ANTENNA STRICT {verdict} {args.level}: {total} violations over {len(rules)} rules, "
          f"diodes counted where joined{' (' + detail + ')' if detail else ''} (limit 0)")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
