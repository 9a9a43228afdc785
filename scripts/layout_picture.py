import argparse
import collections
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Units in the order of the data flow, with their colours. A unit that the layout has and
# this list lacks takes a spare colour.
UNITS = [
    ("u_input", 0x1f77b4), ("u_linebuf0", 0xff7f0e), ("u_weight0", 0x2ca02c), ("u_normalize0", 0xd62728),
    ("u_decimate1", 0x9467bd), ("u_linebuf1", 0x8c564b), ("u_weight1", 0xe377c2), ("u_normalize1", 0xbcbd22),
    ("u_decimate2", 0x6b6ecf), ("u_linebuf2", 0xad494a), ("u_weight2", 0x8ca252), ("u_normalize2", 0xde9ed6),
    ("u_align", 0x17becf), ("u_recombine", 0x393b79), ("u_regs", 0xe7ba52),
]
SPARE_COLOURS = [0x637939, 0x843c39, 0x7b4173, 0x3182bd, 0xe6550d]
TOP_LEVEL = ("top level", 0xb4b4b4)
CLOCK_TREE = ("clock tree", 0x505050)
SPARES = ("spare cells", 0xff00ff)
OTHER = ("other", 0xdcdcdc)
SMALL_UNIT = 50

WIDTH_PX = 1000
LEGEND_UM = 1000.0
MARGIN_UM = 40.0
TEXT_UM = 40.0


def read_boxes(path):
    cells, srams, pins, straps, nets = [], [], {}, [], []
    die = dbu = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "dbu":
                dbu = int(fields[1])
            elif kind == "die":
                die = db.Box(*map(int, fields[1:5]))
            elif kind == "strap":
                straps.append((fields[1], db.Box(*map(int, fields[2:6]))))
            elif kind in ("cell", "sram"):
                index = int(fields[1])
                entry = (index, db.Box(*map(int, fields[2:6])), fields[6] == "1", fields[7].replace("\\", ""))
                (cells if kind == "cell" else srams).append(entry)
            elif kind == "pins":
                pins[int(fields[1])] = db.Box(*map(int, fields[2:6]))
            elif kind in ("net", "reset"):
                nets.append((kind, int(fields[1]), [int(load) for load in fields[2:]]))
            else:
                raise ValueError(f"unknown line in {path}: {line.strip()}")
    if die is None or dbu is None or not cells or not srams:
        raise ValueError(f"{path} lacks the die, the cells or the SRAMs")
    return dbu, die, cells, srams, pins, straps, nets


def assign_units(cells, srams, nets):
    drivers = collections.defaultdict(list)
    reset_loads = collections.defaultdict(list)
    for kind, driver, loads in nets:
        if kind == "reset":
            reset_loads[driver] += loads
            continue
        for load in loads:
            drivers[load].append(driver)

    unit = {}
    top_registers = []
    for index, _, clock, name in cells + srams:
        if name.startswith("spare_g"):
            unit[index] = SPARES[0]
        elif clock:
            unit[index] = CLOCK_TREE[0]
        elif "." in name:
            unit[index] = name.split(".")[0]
        elif "$_" in name and drivers[index]:
            top_registers.append(index)

    # Synthesis was flat, and a register on a unit's output port is named after the top-level
    # wire, so it takes the unit of the nearest named cell in its fan-in.
    found = {}
    for register in top_registers:
        seen = {register}
        queue = collections.deque([register])
        found[register] = TOP_LEVEL[0]
        while queue:
            index = queue.popleft()
            if index in unit and unit[index] not in (CLOCK_TREE[0], SPARES[0]):
                found[register] = unit[index]
                break
            for driver in drivers[index]:
                if driver not in seen:
                    seen.add(driver)
                    queue.append(driver)
    unit.update(found)

    # Every other cell takes the unit of the nearest labelled cell that it feeds, searched
    # backwards from all of them at once. The clock tree and the spares pass on no unit.
    queue = collections.deque(index for index, name in unit.items() if name not in (CLOCK_TREE[0], SPARES[0]))
    while queue:
        index = queue.popleft()
        for driver in drivers[index]:
            if driver not in unit:
                unit[driver] = unit[index]
                queue.append(driver)

    # Tie cells and reset buffers come last, with the unit that most of their flops have.
    pending = [index for index in reset_loads if index not in unit]
    while pending:
        left = []
        for index in pending:
            units = collections.Counter(unit[load] for load in reset_loads[index] if load in unit)
            if units:
                unit[index] = units.most_common(1)[0][0]
            else:
                left.append(index)
        if len(left) == len(pending):
            break
        pending = left
    return unit


def write_text_chunk(path, keyword, text):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        raise ValueError(f"{path} is not a PNG")
    body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    ihdr_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    with open(path, "wb") as handle:
        handle.write(data[:ihdr_end] + chunk + data[ihdr_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes", help="instance dump of scripts/layout_picture.tcl")
    parser.add_argument("png")
    parser.add_argument("--source", required=True, help="the database named in the PNG's description")
    args = parser.parse_args()

    dbu, die, cells, srams, pins, straps, nets = read_boxes(args.boxes)
    unit = assign_units(cells, srams, nets)

    # GROUPS
    counts = collections.Counter(unit.get(index, TOP_LEVEL[0]) for index, _, _, _ in cells)
    colours = dict(UNITS)
    spare = iter(SPARE_COLOURS)
    groups = []
    for name, count in counts.items():
        if name in (TOP_LEVEL[0], CLOCK_TREE[0], SPARES[0]) or count < SMALL_UNIT:
            continue
        if name not in colours:
            colours[name] = next(spare, OTHER[1])
        groups.append(name)
    order = [name for name, _ in UNITS]
    groups.sort(key=lambda name: (order.index(name) if name in order else len(order), name))
    colours.update(dict([TOP_LEVEL, CLOCK_TREE, SPARES, OTHER]))
    groups += [TOP_LEVEL[0], CLOCK_TREE[0]]
    if counts[SPARES[0]]:
        groups.append(SPARES[0])
    other_count = sum(count for name, count in counts.items() if name not in groups)
    if other_count:
        groups.append(OTHER[0])

    # LAYOUT
    view = lay.LayoutView()
    layout = view.cellview(view.create_layout(True)).layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    styles = []

    def layer(colour, pattern=0, width=1, frame=None):
        number = len(styles) + 1
        styles.append((number, colour, pattern, width, colour if frame is None else frame))
        return layout.layer(number, 0)

    # Later layers are drawn on top: straps under the cells, SRAM outlines and labels over them.
    die_layer = layer(0xffffff, 0, 1, 0x000000)
    sram_layer = layer(0xf6f6f6, 0, 1, 0xf6f6f6)
    strap_layers = {"Metal5": layer(0xdce4f0), "TopMetal1": layer(0xf0e0c8)}
    group_layers = {name: layer(colours[name]) for name in groups}
    outline_layer = layer(0x202020, 1, 2)
    pin_layer = layer(0x202020)
    # Labels take the view's text colour. The layer's own colour marks each label's origin with a
    # dot, so it is set to the background.
    text_layer = layer(0xffffff)

    top.shapes(die_layer).insert(die)
    for index, box, _, _ in cells:
        name = unit.get(index, TOP_LEVEL[0])
        top.shapes(group_layers[name if name in group_layers else OTHER[0]]).insert(box)

    # SRAMS
    # The pin edge is drawn as a bar, and the label names the unit and the memory.
    for index, box, _, name in srams:
        top.shapes(sram_layer).insert(box)
        top.shapes(outline_layer).insert(box)
        edge = pins.get(index)
        if edge is not None:
            bar = round(12.0 * dbu)
            inside = db.Box(edge.left, edge.bottom - bar, edge.right, edge.top + bar) & box
            top.shapes(pin_layer).insert(inside)
        label = db.Text(" ".join(name.split(".")[:2]), db.Trans(db.Trans.R0, box.center().x, box.center().y))
        label.size = round(TEXT_UM * dbu)
        label.halign = db.Text.HAlignCenter
        label.valign = db.Text.VAlignCenter
        top.shapes(text_layer).insert(label)

    for layer_name, box in straps:
        top.shapes(strap_layers[layer_name]).insert(box)

    # LEGEND
    x = die.right + round((MARGIN_UM + 20.0) * dbu)
    step = round(2.4 * TEXT_UM * dbu)
    y = die.top - step
    swatch = round(1.2 * TEXT_UM * dbu)
    entries = [(name, other_count if name == OTHER[0] else counts[name]) for name in groups]
    entries += [("SRAM (pin edge bold)", len(srams)), ("Metal5 straps", None), ("TopMetal1 straps", None)]
    swatch_layers = [[group_layer] for group_layer in group_layers.values()]
    swatch_layers += [[sram_layer, outline_layer], [strap_layers["Metal5"]], [strap_layers["TopMetal1"]]]
    for (name, count), layers in zip(entries, swatch_layers):
        for swatch_layer in layers:
            top.shapes(swatch_layer).insert(db.Box(x, y, x + swatch, y + swatch))
        label = db.Text(name if count is None else f"{name} ({count:,})",
                        db.Trans(db.Trans.R0, x + round(1.6 * swatch), y + swatch // 2))
        label.size = round(TEXT_UM * dbu)
        label.valign = db.Text.VAlignCenter
        top.shapes(text_layer).insert(label)
        y -= step

    # RENDERING
    for number, colour, pattern, width, frame in styles:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = frame
        props.dither_pattern = pattern
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    margin = round(MARGIN_UM * dbu)
    frame = db.Box(die.left - margin, die.bottom - margin, die.right + round(LEGEND_UM * dbu), die.top + margin)
    view.zoom_box(frame.to_dtype(layout.dbu))
    height_px = round(WIDTH_PX * frame.height() / frame.width())
    view.save_image(args.png, WIDTH_PX, height_px)
    write_text_chunk(args.png, "Description",
                     f"Generated by scripts/layout_picture.py from {args.source}: standard cells coloured by unit, "
                     "SRAMs outlined, supply straps faint")

    for name, count in entries:
        print(f"PICTURE {name}: {count if count is not None else '-'}")
    print(f"PICTURE wrote {args.png}, {WIDTH_PX} x {height_px} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
