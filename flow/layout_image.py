# Layout pictures

import collections
import os
import re

import klayout.db as kdb
import klayout.lay as klay
import odb

database_file = os.environ["PICTURE_ODB"]
out_file = os.environ["PICTURE_OUT"]
view_name = os.environ.get("PICTURE_VIEW", "units")
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
if view_name not in ("units", "clocks"):
    raise SystemExit(f"FAIL: PICTURE_VIEW is {view_name}, expected units or clocks")

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
print(f"Drawing the {view_name} picture of {database_file}")

picture = kdb.Layout()
picture.dbu = 1.0 / block.getDbUnitsPerMicron()
canvas = picture.create_cell("picture")
styles = []


# Make a picture layer with its fill colour, or an outline when hollow
# Layers of a lower depth are drawn over those of a higher one, and the view
# draws its list from the last layer up.
def picture_layer(number, depth, color, hollow=False, frame=None, line=1):
    index = picture.layer(number, 0)
    styles.append((depth, number, color, hollow, frame or color, line))
    return index


def plain(name):
    return name.replace("\\", "")


# Draw the outline and the notch
die_polygon = kdb.Polygon([kdb.Point(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()])
frame = die_polygon.bbox()
die_layer = picture_layer(1, 5, "#ffffff", hollow=True, frame="#17202a", line=2)
notch_layer = picture_layer(2, 9, "#f2f3f4")
canvas.shapes(die_layer).insert(die_polygon)
canvas.shapes(notch_layer).insert(kdb.Region(frame) - kdb.Region(die_polygon))
scale = frame.width() / 100.0
notch = min(point.getX() for point in block.getDieAreaPolygon().getPoints() if point.getX() > 0)


# Write a label that stays legible at the picture's size
def label(layer, text, x, y, halign=kdb.HAlign.HAlignLeft, valign=kdb.VAlign.VAlignCenter):
    text_shape = kdb.Text(text, kdb.Trans(int(x), int(y)))
    text_shape.halign = halign
    text_shape.valign = valign
    canvas.shapes(layer).insert(text_shape)


# Outline the macros with short names
macro_layer = picture_layer(3, 4, "#ffffff", hollow=True, frame="#17202a", line=2)
macro_text = picture_layer(4, 0, "#17202a")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        canvas.shapes(macro_layer).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        short = plain(inst.getName()).replace("u_stat_engine.", "").split(".")[0]
        short = re.sub(r"^[gu]_", "", re.sub(r"\[(\d+)\]", r" \1", short))
        label(macro_text, short, (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, kdb.HAlign.HAlignCenter)

# Collect the clock roots: the mux that drives each domain and the controllers' gates
# Before the trees are built the mux outputs can still carry the name of a
# flattened port, so the muxes are found by instance name as well.
roots = {}
for inst in block.getInsts():
    match = re.match(r"u_(\w+)_clock\.(u_mux\.)?u_mux$", plain(inst.getName()))
    if match:
        roots[f"{match.group(1)}_root"] = inst
for root_name in ("cw_root", "st_root", "ts_root"):
    net = block.findNet(root_name)
    for iterm in net.getITerms() if net else []:
        if iterm.isOutputSignal():
            roots[root_name] = iterm.getInst()
gates = [inst for inst in block.getInsts() if re.match(r"u_\w+_clock\.u_gate\.u_icg$", plain(inst.getName()))]

legend = []
if view_name == "units":
    # Name the units by hierarchy
    unit_rules = [
        (r"g_lane\[(\d)\]\.u_lane\.", None),
        (r"g_lane\[\d\]\.u_fifo\.", "record FIFOs"),
        (r"(u_cfg_sync|u_time_link|u_time_import|u_\w+_clock|u_\w+_reset|u_loads_count"
         r"|g_lane_count\[\d+\]\.u_count|g_lane\[\d\]\.u_drops_count)\.", "joint"),
        (r"u_stat_engine\.", "statistics"),
        (r"u_packet_engine\.", "packet engine"),
        (r"u_time_unit\.", "time unit"),
    ]
    colors = {
        "lane 0": "#1f77b4", "lane 1": "#17becf", "lane 2": "#2ca02c", "lane 3": "#98df8a",
        "record FIFOs": "#ff7f0e", "joint": "#d62728", "statistics": "#8c564b",
        "packet engine": "#e377c2", "time unit": "#bcbd22", "unassigned": "#b3b6b7",
    }

    def unit_of(name):
        for pattern, unit in unit_rules:
            match = re.match(pattern, plain(name))
            if match:
                return unit or f"lane {match.group(1)}"
        return None

    # Give each standard cell its unit by its own name, else by its output net
    cells = []
    units = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        index = len(cells)
        cells.append(inst)
        unit = unit_of(inst.getName())
        if unit is None:
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    unit = unit_of(iterm.getNet().getName())
        if unit is not None:
            units[index] = unit
    named = len(units)

    # Give a gate without a hierarchy name the unit of most of its nearest named neighbours
    # Flattening leaves most gates with names such as _123456_, so each pass
    # takes the vote of the cells that share a net with it. Nets of more than
    # 32 pins and clock nets join unrelated logic, so they cast no vote.
    index_of = {inst.getId(): index for index, inst in enumerate(cells)}
    net_members = []
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        iterms = net.getITerms()
        if 2 <= len(iterms) <= 32:
            members = [index_of[iterm.getInst().getId()] for iterm in iterms if iterm.getInst().getId() in index_of]
            if len(members) > 1:
                net_members.append(members)
    for step in range(8):
        votes = collections.defaultdict(collections.Counter)
        for members in net_members:
            known = [units[member] for member in members if member in units]
            if known:
                tally = collections.Counter(known)
                for member in members:
                    if member not in units:
                        votes[member].update(tally)
        if not votes:
            break
        for member, tally in votes.items():
            units[member] = tally.most_common(1)[0][0]
    unassigned = len(cells) - len(units)
    print(f"{len(cells)} standard cells: {named} by name, {len(units) - named} by their neighbours, {unassigned} unassigned")

    # Draw the cells unit by unit
    counts = collections.Counter(units.get(index, "unassigned") for index in range(len(cells)))
    unit_layers = {}
    for number, unit in enumerate(colors):
        unit_layers[unit] = picture_layer(20 + number, 7, colors[unit])
    for index, inst in enumerate(cells):
        box = inst.getBBox()
        canvas.shapes(unit_layers[units.get(index, "unassigned")]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for unit in colors:
        legend.append((unit_layers[unit], f"{unit}: {counts[unit]:,} cells"))
        print(f"  {unit}: {counts[unit]} cells")
else:
    # Trace each domain tree from its root through the clock buffers
    def tree_nets(start, through):
        found = []
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            found.append(net)
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and re.match(through, inst.getMaster().getName()):
                    for output in inst.getITerms():
                        if output.isOutputSignal():
                            pending.append(output.getNet())
        return found

    trees = [
        ("cw_clk tree", "#1f77b4", tree_nets(block.findNet("cw_root"), r"(BUF|INV|HB)")),
        ("st_clk tree", "#ff7f0e", tree_nets(block.findNet("st_root"), r"(BUF|INV|HB)")),
        ("ts_clk tree", "#2ca02c", tree_nets(block.findNet("ts_root"), r"(BUF|INV|HB)")),
    ]
    raw = []
    for term in block.getBTerms():
        if term.getName() in ("cw_clk", "st_clk", "ts_clk", "scan_clk"):
            raw += tree_nets(term.getNet(), r"(BUF|INV|HB|ICG)")
    trees.append(("raw clocks to the muxes", "#c0392b", raw))

    # Show the cells faintly under the wires
    cell_layer = picture_layer(10, 8, "#eaecee")
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE":
            box = inst.getBBox()
            canvas.shapes(cell_layer).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Draw the routed wires of each tree
    # The raw clocks go on top and wider, since their few wires would be lost under the trees.
    for number, (name, color, nets) in enumerate(trees):
        raw_clocks = name.startswith("raw")
        layer = picture_layer(30 + number, 5 if raw_clocks else 6, color, line=2 if raw_clocks else 1)
        length = 0
        for net in nets:
            wire = net.getWire()
            if wire is None:
                continue
            length += wire.getLength()
            shapes = odb.dbWirePathItr()
            shapes.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while shapes.getNextPath(path):
                while shapes.getNextShape(path_shape):
                    shape = path_shape.shape
                    if not shape.isVia():
                        canvas.shapes(layer).insert(kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        microns = length / block.getDbUnitsPerMicron()
        legend.append((layer, f"{name}: {len(nets)} nets, {microns:,.0f} um"))
        print(f"  {name}: {len(nets)} nets, {microns:.0f} um of wire")

# Mark the pin groups along the edges
pin_colors = {"phy0": "#1f77b4", "phy1": "#17becf", "phy2": "#2ca02c", "phy3": "#98df8a",
              "host": "#e377c2", "scan": "#5d6d7e", "clocks, resets": "#17202a"}
pin_layers = {group: picture_layer(40 + number, 3, color) for number, (group, color) in enumerate(pin_colors.items())}
pin_text = picture_layer(5, 0, "#17202a")
pin_size = 0.4 * scale
margin = 4 * scale


# Name the edge that a pin stands on
def edge_of(x, y):
    if x < notch and abs(y - notch) < scale:
        return "notch horizontal"
    if abs(x - notch) < scale and y < notch:
        return "notch vertical"
    if y > frame.top - scale:
        return "top"
    if y < scale:
        return "bottom"
    return "left" if x < scale else "right"


pin_groups = collections.defaultdict(list)
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    group = re.match(r"(phy\d|host|scan)_(?!clk)", term.getName())
    group = group.group(1) if group else "clocks, resets"
    for pin in term.getBPins():
        for box in pin.getBoxes():
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            canvas.shapes(pin_layers[group]).insert(kdb.Box(int(x - pin_size), int(y - pin_size), int(x + pin_size), int(y + pin_size)))
            pin_groups[(group, edge_of(x, y))].append((x, y))

# Name each group once on each of its edges, on the empty side
# A name that would cover another one on the same edge moves along the edge.
placed = collections.defaultdict(list)
for (group, edge), points in sorted(pin_groups.items()):
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    along = edge in ("top", "bottom", "notch horizontal")
    while any(abs(x - other_x) < (len(group) + other_length) * 0.35 * scale + scale if along else abs(y - other_y) < 3 * scale
              for other_x, other_y, other_length in placed[edge]):
        if along:
            x += scale
        else:
            y -= scale
    placed[edge].append((x, y, len(group)))
    if edge == "notch horizontal":
        label(pin_text, group, x, y - 3 * scale, kdb.HAlign.HAlignCenter)
    elif edge == "notch vertical":
        label(pin_text, group, x - 2 * scale, y, kdb.HAlign.HAlignRight)
    elif edge == "top":
        label(pin_text, group, x, frame.top + margin / 2, kdb.HAlign.HAlignCenter)
    elif edge == "bottom":
        label(pin_text, group, x, frame.bottom - margin / 2, kdb.HAlign.HAlignCenter)
    elif edge == "left":
        label(pin_text, group, x + 2 * scale, y)
    else:
        label(pin_text, group, x - 2 * scale, y, kdb.HAlign.HAlignRight)

# Mark the clock roots, with one number for marks that stand together
root_layer = picture_layer(6, 2, "#000000", hollow=True, frame="#000000", line=3)
root_size = 1.2 * scale
marks = []
named_roots = [(f"{name.split('_')[0]} mux", inst) for name, inst in sorted(roots.items())]
named_gates = [(f"{plain(inst.getName()).split('_')[1]} gate", inst) for inst in gates]
for root_name, inst in named_roots + named_gates:
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    canvas.shapes(root_layer).insert(kdb.Box(int(x - root_size), int(y - root_size), int(x + root_size), int(y + root_size)))
    print(f"  {root_name} at ({x * picture.dbu:.1f}, {y * picture.dbu:.1f}) um, {plain(inst.getName())}")
    for mark in marks:
        if abs(mark[0] - x) < 3 * scale and abs(mark[1] - y) < 3 * scale:
            mark[2].append(root_name)
            break
    else:
        marks.append((x, y, [root_name]))
for number, (x, y, names) in enumerate(marks, 1):
    label(pin_text, str(number), x + 1.4 * root_size, y - 1.4 * root_size)

# Draw the legend in the notch
legend.append((macro_layer, "SRAM macro"))
for number, (x, y, names) in enumerate(marks, 1):
    legend.append((root_layer, f"{number}: {', '.join(names)} at ({x * picture.dbu:.0f}, {y * picture.dbu:.0f}) um"))
if view_name == "units":
    legend.append((None, "Unnamed gates take the unit of most cells on their nets."))
legend_x = 4 * scale
legend_y = notch - 7 * scale
for layer, text in legend:
    if layer is not None:
        canvas.shapes(layer).insert(kdb.Box(int(legend_x), int(legend_y - 0.9 * scale), int(legend_x + 2 * scale), int(legend_y + 0.9 * scale)))
    label(pin_text, text, legend_x + 3 * scale, legend_y)
    legend_y -= 2.5 * scale

# Render the picture
view = klay.LayoutView()
view.show_layout(picture, False)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                   ("text-visible", "true"), ("apply-text-trans", "false"), ("text-color", "#17202a")):
    view.set_config(key, value)
view.clear_layers()
for depth, number, color, hollow, frame_color, line in sorted(styles, reverse=True):
    node = klay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(frame_color[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(kdb.DBox(-margin * picture.dbu, -margin * picture.dbu,
                       (frame.right + margin) * picture.dbu, (frame.top + margin) * picture.dbu))
view.save_image(out_file, width, width)
print(f"Wrote {out_file} ({os.path.getsize(out_file) // 1024} kB)")
