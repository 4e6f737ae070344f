# Layout picture of a level from its DEF: macros, standard cells and clock trunks, no grid
#
# klayout -b -r flow/common/picture.py -rd def_file=DEF -rd block_defs="..." -rd lef_files="..."
#   -rd png=PNG -rd width=PIXELS [-rd highlight=REGEX -rd highlight_label=TEXT]

import re

import pya

# flops by unit, first match wins, with the legend's label
SPINE_UNITS = [
    ("load path", r"^u_lsu\.u_(read|buffer)\.", 0xE8772E),
    ("store path", r"^u_lsu\.u_write\.", 0xC9A227),
    ("memory requests", r"^u_lsu\.", 0x8C5A2B),
    ("registers", r"^u_(csr|events)\.", 0x8E5DB8),
    ("queue, frames", r"^u_(scheduler|issue_queue)\.", 0x2E9E4F),
    ("dispatch", r"^u_(dispatch|scalar_return)\.", 0x1F9AA8),
    ("scrubber", r"^u_scrubber\.", 0xD6478F),
    ("lane ports", r"^(res_|chk_|cm_|ecc_|lane_inj_)", 0x3F78C9),
]
LANE_UNITS = [
    ("banks' registers", r"^g_bank\[", 0x3F78C9),
    ("multiplier", r"^u_mac\.", 0xE8772E),
    ("EC to EX3", r"^(x1_|x2_|x3_|ec_)", 0x2E9E4F),
    ("check, commit", r"^(ck_|cm_|res_|chk_)", 0x1F9AA8),
    ("command", r"^(pin_|frame_|expected_|read[12]_|stage_|previous_row)", 0x8E5DB8),
    ("scrub, ECC", r"^(ecc_|found_|opd_)", 0xD6478F),
]
UNITS = {"vpu": SPINE_UNITS, "vpu_lane": LANE_UNITS}
LEVEL_NAMES = {"vpu": "spine", "vpu_lane": "lane"}
OTHER_FLOP_COLOR = 0x5F6B7A
GATE_COLOR = 0xC8CCD2
MACRO_COLOR = 0x4A5563
OUTLINE_COLOR = 0x1F2933
TRUNK_COLOR = 0xE0201B
TEXT_COLOR = 0x1F2933
HIGHLIGHT_COLOR = 0x000000

# cells of the top drawn apart, such as those of an ECO
HIGHLIGHT = re.compile(globals().get("highlight", "") or "(?!)")
HIGHLIGHT_LABEL = globals().get("highlight_label", "") or "highlighted"

SKIPPED_CELLS = re.compile(r"^sg13g2_(fill|decap)")
FLOP_CELLS = re.compile(r"^sg13g2_s?dfr")
TREE_CELLS = re.compile(r"^sg13g2_(buf|inv|[a-z]*lgcp|mux2|dlygate)")
TREE_OUTPUTS = {"X", "Y", "GCLK"}

ORIENTATIONS = {
    "N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
    "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135,
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"cells": [], "nets": {}, "die": None, "name": None, "unit": 1000}
    with open(path) as handle:
        section = None
        body = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["unit"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and words[1] == section:
                if section == "COMPONENTS":
                    cells = (read_component(text) for text in statements(body))
                    design["cells"] = [cell for cell in cells if cell]
                else:
                    for text in statements(body):
                        read_net(text, design["nets"])
                section = None
                continue
            body.append(line.strip())
    return design


def read_component(text):
    words = text.split()
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not match:
        return None
    return {"name": words[1].replace("\\", ""), "master": words[2],
            "x": int(match.group(1)), "y": int(match.group(2)), "orient": match.group(3)}


def read_net(text, nets):
    # only clock nets are kept, with their pins and wires
    if "USE CLOCK" not in text:
        return
    head, _, routing = text.partition("+ ROUTED")
    name = head.split()[1].replace("\\", "")
    pins = re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])
    wires = []
    for chunk in routing.split(" NEW "):
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", chunk.split("RECT")[0])
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous and (x, y) != previous:
                wires.append((previous, (x, y)))
            previous = (x, y)
    nets[name] = {"pins": [(pin[0].replace("\\", ""), pin[1]) for pin in pins], "wires": wires}


# trunk nets from the clk port, with the clock sinks below each
def clock_tree(design, blocks):
    # The walk passes through buffers, inverters, clock gates and muxes. A net that
    # reaches a register or memory clock pin is a leaf and is left out, and a block's
    # clock pin counts as the block's flops.
    masters = {cell["name"]: cell["master"] for cell in design["cells"]}
    outputs = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if pin in TREE_OUTPUTS:
                outputs.setdefault(inst, []).append(name)

    sinks = {}
    leaves = set()

    def count(name):
        if name in sinks:
            return sinks[name]
        sinks[name] = 0
        total = 0
        leaf = False
        for inst, pin in design["nets"][name]["pins"]:
            master = masters.get(inst, "")
            if inst == "PIN" or pin in TREE_OUTPUTS:
                continue
            if TREE_CELLS.match(master):
                total += sum(count(net) for net in outputs.get(inst, []) if net in design["nets"])
            elif master in blocks:
                total += blocks[master]["flops"]
            else:
                total += 1
                leaf = True
        sinks[name] = total
        if leaf:
            leaves.add(name)
        return total

    for name, net in design["nets"].items():
        if ("PIN", "clk") in net["pins"]:
            count(name)
    return {name: total for name, total in sinks.items() if name not in leaves}


def unit_of(name, units):
    for label, pattern, color in units:
        if re.search(pattern, name):
            return label, color
    return None, OTHER_FLOP_COLOR


class Picture:
    def __init__(self, sizes, line_width):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.sizes = sizes
        self.line_width = line_width
        self.layers = {}
        self.legend = {}

    def layer(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.layers[key]

    def insert(self, key, shape):
        self.top.shapes(self.layer(key)).insert(shape)

    def draw(self, design, trans, blocks, nested=False):
        scale = 1000 // design["unit"]
        units = UNITS.get(design["name"], [])
        for cell in design["cells"]:
            master = cell["master"]
            if SKIPPED_CELLS.match(master) or master not in self.sizes:
                continue
            width, height = (round(size * 1000) for size in self.sizes[master])
            if cell["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = cell["x"] * scale, cell["y"] * scale
            box = trans * pya.Box(x, y, x + width, y + height)
            if master in blocks:
                block = blocks[master]
                self.insert("outline", box)
                inner = pya.Trans(ORIENTATIONS[cell["orient"]])
                die = inner * pya.Box(*[value * 1000 // block["unit"] for value in block["die"]])
                shift = pya.Trans(pya.Vector(x - die.left, y - die.bottom))
                self.draw(block, trans * shift * inner, {}, nested=True)
            elif min(self.sizes[master]) > 20:
                self.insert("macro", box)
            elif not nested and HIGHLIGHT.match(cell["name"]):
                self.legend.setdefault(design["name"], {})[HIGHLIGHT_LABEL] = HIGHLIGHT_COLOR
                self.insert(("flop", HIGHLIGHT_COLOR), box)
            elif FLOP_CELLS.match(master):
                label, color = unit_of(cell["name"], units)
                if label:
                    self.legend.setdefault(design["name"], {})[label] = color
                self.insert(("flop", color), box)
            else:
                self.insert("gate", box)

        # Only the trunk's upper levels are drawn, those that feed a sixteenth of the
        # level's clock sinks or more (an eighth in a block), so the cells stay visible.
        tree = clock_tree(design, blocks)
        least = max(tree.values(), default=0) / (8 if nested else 16)
        for name, sinks in tree.items():
            if sinks < least:
                continue
            for start, end in design["nets"][name]["wires"]:
                path = pya.Path([pya.Point(*start) * scale, pya.Point(*end) * scale], self.line_width)
                path.extension = (self.line_width // 2, self.line_width // 2)
                self.insert("trunk", trans * path)

    # color keys under the picture, a row for each level
    def draw_legend(self, left, top, right, size):
        y = top
        for level, entries in self.legend.items():
            y -= 2 * size
            x = left
            extra = [(label, ("flop", color)) for label, color in entries.items() if label == HIGHLIGHT_LABEL]
            entries = [(label, ("flop", color)) for label, _, color in UNITS[level] if label in entries] + extra
            if level == list(self.legend)[-1]:
                entries.append(("clock trunk", "trunk"))
            for label, key in [(LEVEL_NAMES.get(level, level) + ":", None)] + entries:
                width = round(size * len(label))
                if key is not None:
                    if x + 1.5 * size + width > right:
                        x = left + 4 * size
                        y -= 2 * size
                    self.insert(key, pya.Box(x, y, x + size, y + size))
                    x += round(1.5 * size)
                text = pya.Text(label, pya.Trans(pya.Vector(x, y)))
                text.size = size
                self.insert("text", text)
                x += width + size
        return y - size


def render(picture, box, path, width):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", f"#{TEXT_COLOR:06x}")
    view.show_layout(picture.layout, False)
    view.clear_layers()

    # The view paints later entries over earlier ones. The text layer is white, because
    # the view marks each text's origin in the layer's colour and the text-color setting
    # only sets the letters.
    styles = {"gate": (GATE_COLOR, 1), "macro": (MACRO_COLOR, 1), "outline": (None, 2),
              "trunk": (TRUNK_COLOR, 1), "text": (0xFFFFFF, 1)}
    order = ["gate", "macro"] + sorted(key for key in picture.layers if isinstance(key, tuple))
    order += ["outline", "trunk", "text"]
    for key in order:
        if key not in picture.layers:
            continue
        color, line = styles.get(key, (key[1] if isinstance(key, tuple) else 0, 1))
        node = pya.LayerPropertiesNode()
        node.source = f"{picture.layout.get_info(picture.layers[key]).layer}/0@1"
        node.frame_color = OUTLINE_COLOR if color is None else color
        node.dither_pattern = 1 if color is None else 0
        if color is not None:
            node.fill_color = color
        node.width = line
        view.insert_layer(view.end_layers(), node)

    height = round(width * box.height() / box.width())
    view.max_hier()
    view.save_image_with_options(path, width, height, 0, 2, 0, box, False)


sizes = read_sizes(lef_files.split())
design = read_def(def_file)
blocks = {}
for block_def in block_defs.split():
    block = read_def(block_def)
    block["flops"] = sum(1 for cell in block["cells"] if FLOP_CELLS.match(cell["master"]))
    blocks[block["name"]] = block
    die = block["die"]
    sizes[block["name"]] = ((die[2] - die[0]) / block["unit"], (die[3] - die[1]) / block["unit"])

pixels = int(width)
die = pya.Box(*[value * 1000 // design["unit"] for value in design["die"]])
pixel = die.width() / pixels
picture = Picture(sizes, max(400, round(pixel * 2.5)))
picture.draw(design, pya.Trans(), blocks)
bottom = picture.draw_legend(die.left, die.bottom, die.right, round(pixel * 14))
box = pya.DBox(die.left / 1000, bottom / 1000, die.right / 1000, die.top / 1000)
box = box.enlarged(die.width() / 1000 * 0.01, die.width() / 1000 * 0.01)
render(picture, box, png, pixels)
print(f"picture: {png}, {pixels} pixels wide, {len(design['cells'])} cells in {design['name']}")
