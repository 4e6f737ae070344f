#!/usr/bin/env python3
"""Spare cells of a final layout: groups, masters, tie connections, spread and count."""

import argparse
import bisect
import collections
import math
import os
import re
import sys
import time

KIND_MASTERS = {
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_1",
    "buf2": "sg13g2_buf_2",
    "buf4": "sg13g2_buf_4",
    "flop": "sg13g2_sdfrbpq_1",
    "diode": "sg13g2_antennanp",
    "tielo0": "sg13g2_tielo",
    "tielo1": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
# Only groups among the configuration registers carry the second flop.
OPTIONAL_MASTERS = {"flop_cfg": "sg13g2_sdfrbpq_1"}
LOGIC_KINDS = ("nand2", "nor2", "inv", "a21oi", "o21ai", "xor2", "mux2", "buf2", "buf4")
FLOP_KINDS = ("flop", "flop_cfg")
# Flops are not held, so timing repair may size one up, as it does the design's own.
RESIZED_FLOPS = ("sg13g2_sdfrbpq_2",)
TIE_LOW_PIN = "L_LO"
TIE_HIGH_PIN = "L_HI"

# A channel is a gap of less than --channel um between two blocks, across or along,
# taken 15 um past their ends. Its rows get no spares and are left out of the spread.
CHANNEL_END = 15.0

SPARE_NAME = re.compile(r"^spare_g(\d{2,3})_(\w+)$")
PHYSICAL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
BLOCK_CLASSES = ("BLOCK", "PAD", "RING")

ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
LOCATION = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTION_COUNT = re.compile(r"^(COMPONENTS|NETS)\s+(\d+)\s*;")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS")


class ParseError(Exception):
    pass


# cell library
def read_lef(path, macros, sites):
    macro = pin = site = None
    skipping = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if skipping:
                skipping = words != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None and site is None:
                if key == "PROPERTYDEFINITIONS":
                    skipping = True
                elif key == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif key == "SITE" and ";" not in words:
                    site = words[1]
            elif site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and words[1:2] == [site]:
                    site = None
            elif pin is not None:
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "END" and words[1:2] == [pin["name"]]:
                    pin = None
            elif key == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif key == "END" and words[1:2] == [macro["name"]]:
                macro = None


def signal_pins(macro, direction):
    return sorted(name for name, pin in macro["pins"].items()
                  if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))


# layout
# Only the sections that the check needs are parsed. Every line in them must be understood,
# and each must end with its END line, so a cut or garbled file fails.
def read_def(path):
    layout = {"design": None, "units": None, "rows": [], "components": [], "component_count": None,
              "nets": {}, "net_count": 0, "net_header": None, "spare_pins": {}, "ended": set()}
    section = None
    statement = []
    net = None
    collecting = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            if section == "COMPONENTS":
                if statement:
                    statement.append(text)
                elif text == "END COMPONENTS":
                    section = None
                    layout["ended"].add("COMPONENTS")
                    continue
                elif text.startswith("-"):
                    statement = [text]
                else:
                    raise ParseError(f"line {number}: not a component: {text[:60]}")
                if text.endswith(";"):
                    joined = " ".join(statement)
                    match = COMPONENT.match(joined)
                    if not match:
                        raise ParseError(f"line {number}: component not understood: {joined[:60]}")
                    layout["components"].append(match.groups())
                    statement = []
                continue

            if section == "NETS":
                if net is None:
                    if text == "END NETS":
                        section = None
                        layout["ended"].add("NETS")
                        continue
                    if not text.startswith("- "):
                        raise ParseError(f"line {number}: not a net: {text[:60]}")
                    words = text.split(None, 2)
                    net = words[1]
                    rest = words[2] if len(words) > 2 else ""
                    connections = []
                    collecting = True
                    layout["net_count"] += 1
                elif collecting and text.startswith("("):
                    rest = text
                elif text.startswith(("+", "NEW", "(")):
                    rest = ""
                    collecting = False
                else:
                    raise ParseError(f"line {number}: not part of net {net}: {text[:60]}")
                if collecting:
                    part = rest.split("+", 1)[0].split(";", 1)[0]
                    connections.append(part)
                    if "+" in rest or ";" in rest:
                        collecting = False
                if text.endswith(";"):
                    joined = " ".join(connections)
                    if "spare_" in joined:
                        pairs = CONNECTION.findall(joined)
                        layout["nets"][net] = pairs
                        for instance, pin in pairs:
                            if instance.startswith("spare_"):
                                layout["spare_pins"][(instance, pin)] = net
                    net = None
                continue

            if section is not None:
                if text == f"END {section}":
                    section = None
                continue

            words = text.split()
            key = words[0]
            if key == "DESIGN":
                layout["design"] = words[1]
            elif key == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise ParseError(f"line {number}: units not understood: {text}")
                layout["units"] = int(words[3])
            elif key == "ROW":
                match = ROW.match(text)
                if not match:
                    raise ParseError(f"line {number}: row not understood: {text}")
                layout["rows"].append(match.groups())
            elif key in ("COMPONENTS", "NETS"):
                match = SECTION_COUNT.match(text)
                if not match:
                    raise ParseError(f"line {number}: section header not understood: {text}")
                section = key
                if key == "COMPONENTS":
                    layout["component_count"] = int(match.group(2))
                else:
                    layout["net_header"] = int(match.group(2))
            elif key in SKIPPED_SECTIONS:
                section = key
            elif key == "END" and words[1:2] == ["DESIGN"]:
                layout["ended"].add("DESIGN")

    if section is not None:
        raise ParseError(f"the file ends inside {section}")
    for needed in ("COMPONENTS", "NETS", "DESIGN"):
        if needed not in layout["ended"]:
            raise ParseError(f"no END {needed}")
    if layout["units"] is None:
        raise ParseError("no UNITS DISTANCE MICRONS")
    return layout


class Spare:
    def __init__(self, name, group, kind, master):
        self.name = name
        self.group = group
        self.kind = kind
        self.master = master
        self.box = None

    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def placed_box(words, macro, units):
    match = LOCATION.search(words)
    if not match or macro["size"] is None:
        return None
    x = int(match.group(2)) / units
    y = int(match.group(3)) / units
    width, height = macro["size"]
    if match.group(4) in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# row spread
# The distance along one row is the lower envelope of a V per group, so one sweep from
# each side over the groups sorted by x gives the exact distance at every sample.
def in_channel(x, y, blocks, reach):
    north = south = east = west = False
    for x0, y0, x1, y1 in blocks:
        if x0 - CHANNEL_END <= x <= x1 + CHANNEL_END:
            north = north or 0 <= y0 - y < reach
            south = south or 0 <= y - y1 < reach
        if y0 - CHANNEL_END <= y <= y1 + CHANNEL_END:
            east = east or 0 <= x0 - x < reach
            west = west or 0 <= x - x1 < reach
    return (north and south) or (east and west)


def farthest_row_point(rows, places, step, blocks, reach, in_channels=False):
    order = sorted(range(len(places)), key=lambda index: places[index][0])
    xs = [places[index][0] for index in order]
    worst = (-1.0, None, None, None, None)
    samples = 0
    for name, left, right, middle in rows:
        rises = [abs(places[index][1] - middle) for index in order]
        from_left = []
        best = (math.inf, None)
        for position, index in enumerate(order):
            value = rises[position] - xs[position]
            if value < best[0]:
                best = (value, index)
            from_left.append(best)
        from_right = [None] * len(order)
        best = (math.inf, None)
        for position in range(len(order) - 1, -1, -1):
            value = rises[position] + xs[position]
            if value < best[0]:
                best = (value, order[position])
            from_right[position] = best

        count = max(1, math.ceil((right - left) / step))
        for sample in range(count + 1):
            x = left + (right - left) * sample / count
            if in_channel(x, middle, blocks, reach) != in_channels:
                continue
            split = bisect.bisect_right(xs, x)
            distance, nearest = math.inf, None
            if split > 0:
                distance, nearest = x + from_left[split - 1][0], from_left[split - 1][1]
            if split < len(order) and from_right[split][0] - x < distance:
                distance, nearest = from_right[split][0] - x, from_right[split][1]
            if distance > worst[0]:
                worst = (distance, name, x, middle, nearest)
        samples += count + 1
    return worst, samples


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def counted(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def summarize(problems, limit=3):
    shown = ", ".join(problems[:limit])
    return shown + (f" and {len(problems) - limit} more" if len(problems) > limit else "")


def check(args, report):
    started = time.time()
    macros, sites = {}, {}
    for path in args.lef:
        read_lef(path, macros, sites)
    layout = read_def(args.def_file)
    units = layout["units"]
    report.append(f"Spare cells of {args.level} (design {layout['design']}) in {args.def_file}")
    report.append("")

    failures = []
    notes = []

    # components
    if layout["component_count"] != len(layout["components"]):
        failures.append(f"COMPONENTS header gives {layout['component_count']} but "
                        f"{len(layout['components'])} are listed")
    if layout["net_header"] != layout["net_count"]:
        failures.append(f"NETS header gives {layout['net_header']} but {layout['net_count']} are listed")

    unknown_masters = collections.Counter()
    level_cells = 0
    excluded = collections.Counter()
    blocks = []
    spares = []
    malformed = []
    for name, master, words in layout["components"]:
        macro = macros.get(master)
        if macro is None:
            unknown_masters[master] += 1
            continue
        if macro["class"].split(" ")[0] in BLOCK_CLASSES:
            box = placed_box(words, macro, units)
            if box is None:
                raise ParseError(f"block {name} ({master}) has no placement or no size")
            blocks.append((name, master, box))
            continue
        if PHYSICAL_MASTER.match(master) or macro["class"] in PHYSICAL_CLASSES:
            excluded[master] += 1
            continue
        level_cells += 1
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            malformed.append(name)
            continue
        spare = Spare(name, match.group(1), match.group(2), master)
        spare.box = placed_box(words, macro, units)
        spares.append(spare)
    if unknown_masters:
        missing = [f"{master} ({count})" for master, count in sorted(unknown_masters.items())]
        raise ParseError(f"{counted(missing, 'master')} in no LEF: {summarize(missing)}")
    if malformed:
        failures.append(f"{counted(malformed, 'spare name')} not of the form spare_g<NN>_<kind> "
                        f"({summarize(malformed)})")

    # masters and groups
    for kind in LOGIC_KINDS + FLOP_KINDS:
        macro = macros.get(KIND_MASTERS.get(kind) or OPTIONAL_MASTERS[kind])
        if macro is None or not signal_pins(macro, "INPUT") or not signal_pins(macro, "OUTPUT"):
            raise ParseError(f"the LEF gives no input and output pins for the {kind} spare's master")
    groups = collections.OrderedDict()
    for spare in sorted(spares, key=lambda spare: (int(spare.group), spare.group, spare.name)):
        groups.setdefault(spare.group, {})[spare.kind] = spare
    wrong_master = []
    unknown_kind = []
    unplaced = []
    for spare in spares:
        expected = KIND_MASTERS.get(spare.kind) or OPTIONAL_MASTERS.get(spare.kind)
        if expected is None:
            unknown_kind.append(spare.name)
        elif spare.master != expected and not (spare.kind in FLOP_KINDS and spare.master in RESIZED_FLOPS):
            wrong_master.append(f"{spare.name} is {spare.master}, not {expected}")
        if spare.box is None:
            unplaced.append(spare.name)
    if unknown_kind:
        failures.append(f"{counted(unknown_kind, 'spare')} of unknown kind ({summarize(unknown_kind)})")
    if wrong_master:
        failures.append(f"{counted(wrong_master, 'spare')} of the wrong master ({summarize(wrong_master)})")
    if unplaced:
        failures.append(f"{counted(unplaced, 'spare')} not placed ({summarize(unplaced)})")
    incomplete = []
    for group, members in groups.items():
        lacking = [kind for kind in KIND_MASTERS if kind not in members]
        if lacking:
            incomplete.append(f"group {group} lacks {' '.join(lacking)}")
    if incomplete:
        failures.append(f"{counted(incomplete, 'group')} incomplete ({summarize(incomplete)})")

    # halos
    halos = [(name, (box[0] - args.halo, box[1] - args.halo, box[2] + args.halo, box[3] + args.halo))
             for name, master, box in blocks]
    in_halo = []
    for spare in spares:
        if spare.box is None:
            continue
        for name, halo in halos:
            if overlaps(spare.box, halo):
                in_halo.append(f"{spare.name} by {name}")
                break
    if in_halo:
        failures.append(f"{counted(in_halo, 'spare')} inside a macro halo of {args.halo:g} um "
                        f"({summarize(in_halo)})")

    # tie connections
    pin_net = layout["spare_pins"]
    known = {spare.name for spare in spares} | set(malformed)
    orphans = collections.Counter()
    for instance, pin in pin_net:
        if instance not in known:
            match = SPARE_NAME.match(instance)
            orphans[f"group {match.group(1)}" if match else instance] += 1
    if orphans:
        listed = [f"{name} ({count} pins)" for name, count in sorted(orphans.items())]
        failures.append(f"nets name spares that are not components: {summarize(listed)}")

    used = set()
    if args.used:
        if not os.path.isfile(args.used):
            raise ParseError(f"no change file {args.used}")
        for line in open(args.used):
            words = line.split("#", 1)[0].split()
            if words and SPARE_NAME.match(words[0]):
                used.add(words[0])
        report.append(f"{len(used)} spares in use by {args.used}; their pins are not held to the tie nets.")
    tie_faults = []
    loaded = []
    for group, members in groups.items():
        tie_nets = {pin_net.get((members[kind].name, TIE_LOW_PIN)) for kind in ("tielo0", "tielo1") if kind in members}
        tie_high = pin_net.get((members["tiehi"].name, TIE_HIGH_PIN)) if "tiehi" in members else None
        tie_nets = {net for net in tie_nets | {tie_high} if net is not None}
        for kind, spare in members.items():
            macro = macros[spare.master]
            if spare.name in used:
                continue
            if kind in LOGIC_KINDS:
                for pin in signal_pins(macro, "INPUT"):
                    net = pin_net.get((spare.name, pin))
                    if net not in tie_nets:
                        tie_faults.append(f"{spare.name}/{pin} on {net or 'no net'}")
                for pin in signal_pins(macro, "OUTPUT"):
                    net = pin_net.get((spare.name, pin))
                    if net is not None:
                        loads = [pair for pair in layout["nets"][net] if pair != (spare.name, pin)]
                        if loads:
                            first = " ".join("/".join(pair) for pair in loads[:2])
                            loaded.append(f"{spare.name}/{pin} drives {first}")
            elif kind in FLOP_KINDS:
                net = pin_net.get((spare.name, "D"))
                if net not in tie_nets:
                    tie_faults.append(f"{spare.name}/D on {net or 'no net'}")
                net = pin_net.get((spare.name, "RESET_B"))
                if tie_high is None or net != tie_high:
                    tie_faults.append(f"{spare.name}/RESET_B on {net or 'no net'}")
            elif kind == "diode":
                for pin in signal_pins(macro, "INPUT"):
                    net = pin_net.get((spare.name, pin))
                    if net is not None:
                        tie_faults.append(f"{spare.name}/{pin} on {net}")
    if tie_faults:
        failures.append(f"{counted(tie_faults, 'spare pin')} off the tie nets of their group "
                        f"({summarize(tie_faults)})")
    if loaded:
        failures.append(f"{counted(loaded, 'spare output')} with a load ({summarize(loaded)})")

    # count
    share = 100.0 * len(spares) / level_cells if level_cells else 0.0
    if not spares:
        failures.append("no spare cells")
    elif not 1.0 <= share <= 2.0:
        failures.append(f"{len(spares)} spares are {share:.2f}% of {level_cells} cells (limits 1% to 2%)")

    # spread
    rows = []
    for name, site, x, y, orient, across, up, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise ParseError(f"row {name} is on site {site}, which no LEF defines")
        width, height = sites[site]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        across, up = int(across or 1), int(up or 1)
        step_x, step_y = int(step_x or 0) / units, int(step_y or 0) / units
        for index in range(up):
            left = int(x) / units
            bottom = int(y) / units + index * step_y
            right = left + (across - 1) * step_x + width
            rows.append((name, left, right, bottom + height / 2))
    if not rows:
        raise ParseError("no ROW statements")
    places = {}
    for group, members in groups.items():
        centres = [spare.centre() for spare in members.values() if spare.box is not None]
        if centres:
            places[group] = (sum(x for x, y in centres) / len(centres), sum(y for x, y in centres) / len(centres))
    worst = None
    channel_worst = None
    if places:
        names = list(places)
        (distance, row, x, y, nearest), samples = farthest_row_point(rows, [places[name] for name in names],
                                                                       args.step, [box for name, master, box in blocks],
                                                                       args.channel)
        worst = (distance, row, x, y, names[nearest])
        if distance > args.distance:
            failures.append(f"row point ({x:.1f}, {y:.1f}) on {row} is {distance:.1f} um from the nearest "
                            f"group (limit {args.distance:g})")
        (distance, row, x, y, nearest), channel_samples = farthest_row_point(
            rows, [places[name] for name in names], args.step, [box for name, master, box in blocks],
            args.channel, in_channels=True)
        if nearest is not None:
            channel_worst = (distance, row, x, y, names[nearest])
            if distance > args.channel_distance:
                failures.append(f"channel row point ({x:.1f}, {y:.1f}) on {row} is {distance:.1f} um from the "
                                f"nearest group (limit {args.channel_distance:g})")

    # report
    kind_order = {kind: index for index, kind in enumerate(list(KIND_MASTERS) + list(OPTIONAL_MASTERS))}
    report.append("Spares")
    report.extend(table(["name", "kind", "master", "x (um)", "y (um)"],
                        [[spare.name, spare.kind, spare.master,
                          f"{spare.box[0]:.3f}" if spare.box else "-", f"{spare.box[1]:.3f}" if spare.box else "-"]
                         for group in groups.values()
                         for spare in sorted(group.values(), key=lambda spare: kind_order.get(spare.kind, 99))]))
    report.append("")
    report.append("Groups")
    report.extend(table(["group", "x (um)", "y (um)", "cells", "second flop"],
                        [[group, f"{places[group][0]:.3f}" if group in places else "-",
                          f"{places[group][1]:.3f}" if group in places else "-", len(members),
                          "yes" if "flop_cfg" in members else ""] for group, members in groups.items()]))
    report.append("")
    numbers = sorted(int(group) for group in groups)
    if numbers:
        gaps = sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers))
        if gaps:
            notes.append(f"group numbers not in use between {numbers[0]} and {numbers[-1]}: "
                         f"{' '.join(str(number) for number in gaps)}")
    report.append("Count")
    report.append(f"{len(spares)} spares in {len(groups)} groups, {share:.2f}% of {level_cells} cells "
                  f"(limits 1% to 2%). The level's cells leave out {sum(excluded.values())} filler, "
                  f"decap and tap cells and {len(blocks)} blocks.")
    report.append("")
    report.append("Spread")
    report.append(f"{len(rows)} rows sampled every {args.step:g} um or closer"
                  + (f" ({samples} points)." if worst else "."))
    if worst:
        report.append(f"The farthest row point is ({worst[2]:.3f}, {worst[3]:.3f}) on {worst[1]}, "
                      f"{worst[0]:.1f} um from group {worst[4]} (limit {args.distance:g} um).")
    if channel_worst:
        report.append(f"In the channels, which take no spares, the farthest row point is ({channel_worst[2]:.3f}, "
                      f"{channel_worst[3]:.3f}) on {channel_worst[1]}, {channel_worst[0]:.1f} um from group "
                      f"{channel_worst[4]} (limit {args.channel_distance:g} um, through the group's buf4).")
    report.append(f"{len(blocks)} blocks with a halo of {args.halo:g} um: "
                  + (", ".join(f"{name} ({master})" for name, master, box in blocks) or "none") + ".")
    report.append("")
    if notes:
        report.append("Notes")
        report.extend(notes)
        report.append("")
    if failures:
        report.append("Failures")
        report.extend(failures)
        report.append("")
    report.append(f"checked in {time.time() - started:.1f} s")

    if failures:
        return f"SPARES FAIL {args.level}: " + "; ".join(failures)
    return (f"SPARES PASS {args.level}: {len(spares)} spares in {len(groups)} groups "
            f"({share:.2f}% of {level_cells} cells), farthest row point {worst[0]:.1f} um from a group "
            f"(limit {args.distance:g})"
            + (f", in a channel {channel_worst[0]:.1f} um (limit {args.channel_distance:g})" if channel_worst else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--distance", type=float, default=250.0, help="um, Manhattan")
    parser.add_argument("--channel", type=float, default=80.0, help="um, widest gap between blocks taken as a channel")
    parser.add_argument("--channel-distance", type=float, default=1000.0,
                        help="um, Manhattan, for row points inside a channel")
    parser.add_argument("--halo", type=float, default=10.0, help="um around every block")
    parser.add_argument("--used", help="an ECO's change file: the spares that it names are in use, and only placed")
    parser.add_argument("--step", type=float, default=5.0, help="largest sample spacing along a row, um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    try:
        for path in [args.def_file] + args.lef:
            if not os.path.isfile(path):
                raise ParseError(f"no file {path}")
        verdict = check(args, report)
    except (ParseError, OSError, ValueError, IndexError) as error:
        verdict = f"SPARES FAIL {args.level}: the check can't run ({error})"

    report.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as target:
        target.write("\n".join(report) + "\n")
    print(verdict)
    sys.exit(0 if " PASS " in verdict else 1)


if __name__ == "__main__":
    main()
