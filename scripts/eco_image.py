# Nets changed by the metal-only ECO

import os
import re
import sys
import time
from collections import defaultdict

import pya


def fail(text):
    print(f"eco image: {text}")
    sys.exit(1)


started = time.time()

# Read the run's settings
settings = globals()
for name in ("def_file", "lef_files", "net_list", "moves", "output"):
    if name not in settings:
        fail(f"no {name} given (-rd {name}=...)")
def_path = os.path.abspath(def_file)
lef_paths = [os.path.abspath(name) for name in lef_files.split()]
net_path = os.path.abspath(net_list)
moves_path = os.path.abspath(moves)
image_path = os.path.abspath(output)
image_width = int(settings.get("image_width", 2400))
spares_path = os.path.abspath(settings["spares"]) if settings.get("spares") else None
if not lef_paths:
    fail("no LEF given")
for path in [def_path, net_path, moves_path] + lef_paths + ([spares_path] if spares_path else []):
    if not os.path.isfile(path):
        fail(f"missing {path}")
stage = os.path.splitext(os.path.basename(def_path))[0]

# Read the changed nets
kinds = ("rewired", "added", "widened", "neighbour")
listed = {}
with open(net_path) as table:
    for number, line in enumerate(table, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or fields[1] not in kinds or not re.fullmatch(r"-?\d+(\.\d+)?", fields[4]):
            fail(f"cannot read line {number} of {net_path}: {line.strip()}")
        listed[fields[0]] = (fields[1], float(fields[4]))
if not listed:
    fail(f"no net in {net_path}")
print(f"eco image: {len(listed)} nets in {net_path}")

# Read the moved pins
moved = []
with open(moves_path) as table:
    for number, line in enumerate(table, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        instance, _, pin = fields[0].rpartition("/")
        if len(fields) != 4 or not instance or not pin:
            fail(f"cannot read line {number} of {moves_path}: {line.strip()}")
        moved.append((instance, pin, fields[1], fields[2]))
print(f"eco image: {len(moved)} moved pins in {moves_path}")

# Read the spares that the ECO used, where it gives them
used = []
if spares_path:
    with open(spares_path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or line.startswith("instance\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"cannot read line {number} of {spares_path}: {line.strip()}")
            used.append(fields[0])
    print(f"eco image: {len(used)} spares used in {spares_path}")


def read_route(text):
    """Return the segments, vias and patches of a net's routing, in DEF units."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    segments, vias, patches = [], [], []
    routing = False
    last = None
    virtual = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            last = None
            index += 3 if routing else 2
        elif not routing or word == ";":
            index += 1
        elif word == "NEW":
            last = None
            index += 2
        elif word == "(":
            end = words.index(")", index)
            x, y = words[index + 1:index + 3]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and not virtual:
                segments.append((last, point))
            last = point
            virtual = False
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            left, bottom, right, top = (int(value) for value in words[index + 2:end])
            patches.append(pya.Box(last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            index = end + 1
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            if last is None:
                raise ValueError(f"via {word} before any point")
            vias.append(last)
            index += 1
    return segments, vias, patches


# Read the die, rows, components and the listed nets' routing
units = None
design = None
die = None
rows = []
components = {}
routes = {}
declared = {}
counted = defaultdict(int)
section = None
statement = ""
placement = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
with open(def_path) as layout_file:
    for line in layout_file:
        if section is None:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"cannot read the die from: {line.strip()}")
                die = pya.Box(*numbers)
            elif words[:1] == ["ROW"]:
                if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
                    fail(f"cannot read the row: {line.strip()}")
                rows.append((words[2], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[9]),
                             int(words[11]) if len(words) > 12 and words[10] == "STEP" else 0,
                             int(words[12]) if len(words) > 12 and words[10] == "STEP" else 0))
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if line.startswith(f"END {section}"):
            if statement:
                fail(f"unterminated statement at the end of {section}: {statement[:80]}")
            section = None
            continue
        if not statement and not line.lstrip().startswith("-"):
            fail(f"cannot read a {section} statement from: {line.strip()}")
        if section == "NETS" and statement == "" and line.split()[1] not in listed:
            if line.rstrip().endswith(";"):
                counted[section] += 1
            else:
                statement = " "
            continue
        if statement == " ":
            if line.rstrip().endswith(";"):
                counted[section] += 1
                statement = ""
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        counted[section] += 1
        fields = statement.split()
        if section == "COMPONENTS":
            found = placement.search(statement)
            if len(fields) < 3 or not found:
                fail(f"cannot read the component: {statement.strip()[:200]}")
            components[fields[1]] = (fields[2], int(found[1]), int(found[2]), found[3])
        else:
            try:
                routes[fields[1]] = read_route(statement)
            except (ValueError, IndexError) as error:
                fail(f"cannot read the routing of {fields[1]}: {error}")
        statement = ""
if units is None or die is None or design is None:
    fail(f"no units, design or die area in {def_path}")
for section in ("COMPONENTS", "NETS"):
    if section not in declared or counted[section] != declared[section]:
        fail(f"read {counted[section]} of {declared.get(section)} {section.lower()} in {def_path}")
print(f"eco image: {design}, {len(rows)} rows, {len(components)} components, {counted['NETS']} nets in {def_path}")

# Check every listed net and moved instance against the DEF
missing = sorted(name for name in listed if name not in routes)
if missing:
    fail(f"{len(missing)} listed nets not in {def_path}: {' '.join(missing[:10])}")
missing = sorted({instance for instance, _, _, _ in moved if instance not in components}
                 | {instance for instance in used if instance not in components})
if missing:
    fail(f"{len(missing)} moved instances not in {def_path}: {' '.join(missing[:10])}")
for name, (kind, eco_um) in sorted(listed.items()):
    segments, vias, patches = routes[name]
    if eco_um > 0 and not segments:
        fail(f"{name} has {eco_um:.2f} um of wire in the list and no routed segment in {def_path}")

# Read the sites, and the outline, class and moved pins of each cell
wanted = {components[instance][0] for instance, _, _, _ in moved}
sites = {}
sizes = {}
classes = {}
origins = {}
pins = defaultdict(list)
for path in lef_paths:
    macro = None
    site = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END":
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(words[1:words.index(";")])
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "ORIGIN":
                origins[macro] = (float(words[1]), float(words[2]))
            elif macro in wanted and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                pins[(macro, pin)].append(pya.DBox(*numbers))
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    print(f"eco image: read {path}")

# Build the row area
layout = pya.Layout()
layout.dbu = 1.0 / units
row_area = pya.Region()
for site, x, y, orient, count_x, count_y, step_x, step_y in rows:
    if site not in sites:
        fail(f"no LEF size for the site {site}")
    width, height = (round(size * units) for size in sites[site])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    row_area.insert(pya.Box(x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
row_area.merge()

# Place the macros
orientations = {"N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}


def placed(master, x, y, orient):
    """Return the transformation from the master's outline at 0, 0 to the die."""
    if master not in sizes:
        fail(f"no LEF outline for {master}")
    if orient not in orientations:
        fail(f"cannot read the orientation {orient}")
    rotation = pya.Trans(orientations[orient])
    width, height = (round(size * units) for size in sizes[master])
    outline = rotation * pya.Box(0, 0, width, height)
    return pya.Trans(pya.Vector(x - outline.left, y - outline.bottom)) * rotation


macros = []
for name, (master, x, y, orient) in sorted(components.items()):
    if classes.get(master, "").startswith("BLOCK"):
        width, height = (round(size * units) for size in sizes[master])
        box = placed(master, x, y, orient) * pya.Box(0, 0, width, height)
        macros.append((name, master, box))
print(f"eco image: {len(macros)} macros")

# Find each moved pin on the die
markers = []
for instance, pin, from_net, to_net in moved:
    master, x, y, orient = components[instance]
    shapes = pins.get((master, pin))
    if not shapes:
        fail(f"no LEF geometry for the pin {pin} of {master}")
    extent = pya.DBox()
    for shape in shapes:
        extent += shape
    origin = pya.DVector(*origins.get(master, (0.0, 0.0)))
    centre = placed(master, x, y, orient) * ((extent.center() + origin) * units).to_itype()
    markers.append(centre)
    print(f"eco image: {instance}/{pin} at ({centre.x / units:.1f}, {centre.y / units:.1f}) um, {from_net} -> {to_net}")

# Total the drawn wiring
drawn = defaultdict(int)
wire_um = defaultdict(float)
for name, (kind, eco_um) in listed.items():
    segments, vias, patches = routes[name]
    drawn[kind] += len(segments) + len(patches)
    wire_um[kind] += eco_um
if sum(drawn.values()) == 0:
    fail(f"nothing to draw: no listed net has a routed segment in {def_path}")
counts = {kind: sum(1 for value in listed.values() if value[0] == kind) for kind in kinds}
print("eco image: " + ", ".join(f"{counts[kind]} {kind} nets with {drawn[kind]} segments" for kind in kinds))

# Frame the changed nets for the zoomed panel
changed = pya.Box()
for name in listed:
    segments, vias, patches = routes[name]
    for start, end in segments:
        changed += pya.Box(pya.Point(*start), pya.Point(*end))
    for patch in patches:
        changed += patch
for marker in markers:
    changed += marker

# Enlarge the window at most four times, and keep its panel no higher than
# 0.8 of the die's width, so that a tall group of nets still fits the page.
margin = max(20 * units, round(0.08 * max(changed.width(), changed.height())))
zoom = changed.enlarged(margin, margin)
magnification = min(4.0, die.width() / zoom.width(), 0.8 * die.width() / zoom.height())
width = round(die.width() / magnification)
height = max(zoom.height(), round(0.3 * width))
centre = zoom.center()
zoom = pya.Box(centre.x - width // 2, centre.y - height // 2, centre.x + width // 2, centre.y + height // 2)
shift_x = max(0, die.left - zoom.left) - max(0, zoom.right - die.right) if zoom.width() <= die.width() else 0
shift_y = max(0, die.bottom - zoom.bottom) - max(0, zoom.top - die.top) if zoom.height() <= die.height() else 0
zoom = zoom.moved(shift_x, shift_y)
magnification = die.width() / zoom.width()
print(f"eco image: changed nets within ({changed.left / units:.1f}, {changed.bottom / units:.1f}) "
      f"({changed.right / units:.1f}, {changed.top / units:.1f}) um, zoom x{magnification:.1f}")

# Lay out the panels
gap = round(0.02 * die.width())
scale = image_width / (die.width() + 2 * gap)
text_height = round(26 / scale)
panels = [(pya.ICplxTrans(), die, 1.0)]
if magnification >= 1.5:
    frame_top = die.bottom - gap - 2 * text_height
    frame = pya.Box(die.left, frame_top - round(zoom.height() * magnification), die.right, frame_top)
    move = pya.Vector(frame.left - round(zoom.left * magnification), frame.bottom - round(zoom.bottom * magnification))
    panels.append((pya.ICplxTrans(magnification, 0, False, move), zoom, magnification))
else:
    print("eco image: the changed nets span most of the die, so no zoomed panel is drawn")

top = layout.create_cell(design)
names = ("die", "rows", "cells", "macros", "zoom", "spares", "neighbour", "widened", "added", "rewired", "markers",
         "labels", "text")
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}


def write(text, x, y, height, layer):
    """Put a line of text with its lower left corner at x, y and return its width."""
    label = pya.Text(text, pya.Trans(round(x), round(y)))
    label.size = round(height)
    label.font = font
    label.valign = pya.Text.VAlignBottom
    top.shapes(layers[layer]).insert(label)
    return text_width(text, height)


def text_width(text, height):
    """Return the width of a line of text, a little on the wide side."""
    return 0.9 * height * len(text)


def cells_within(window):
    """Return the outlines of the logic cells placed within a window, fillers and decaps left out."""
    for name, (master, x, y, orient) in components.items():
        if not window.contains(pya.Point(x, y)) or classes.get(master, "").split()[:1] != ["CORE"]:
            continue
        if "SPACER" in classes[master]:
            continue
        width, height = (round(size * units) for size in sizes[master])
        yield placed(master, x, y, orient) * pya.Box(0, 0, width, height)


# Draw each panel, with wires and markers a fixed number of pixels wide
font = 2
pin_labels = len(moved) <= 8
for transform, window, zoomed in panels:
    pixel = 1 / (scale * zoomed)
    clip = pya.Region(window)
    top.shapes(layers["die"]).insert(transform * window)
    top.shapes(layers["rows"]).insert((row_area & clip).transformed(transform))
    if zoomed > 1:
        for box in cells_within(window):
            top.shapes(layers["cells"]).insert(transform * (box & window))
    for name, master, box in macros:
        inside = transform * (box & window)
        if inside.empty():
            continue
        top.shapes(layers["macros"]).insert(inside)
        label_height = min(20 / scale, (inside.width() - 20 / scale) / text_width(name.replace("\\", ""), 1.1))
        label_y = inside.top - 10 / scale
        for label in (name.replace("\\", ""), master):
            label_height = min(label_height, (inside.width() - 20 / scale) / text_width(label, 1.1))
            label_y -= 1.4 * label_height
            if label_height < 12 / scale or label_y < inside.bottom + 10 / scale:
                break
            write(label, inside.left + 10 / scale, label_y, label_height, "labels")
    spare_half = round(16 * pixel)
    for instance in used:
        master, x, y, orient = components[instance]
        width, height = (round(size * units) for size in sizes[master])
        box = (placed(master, x, y, orient) * pya.Box(0, 0, width, height)).enlarged(spare_half, spare_half)
        if window.contains(box.center()):
            top.shapes(layers["spares"]).insert(transform * (box & window))
            if pin_labels and zoomed > 1:
                spare_box = transform * box
                write(instance, spare_box.right + 8 / scale, spare_box.top + 4 / scale, 20 / scale, "text")
    wire = round(5 * pixel)
    for name, (kind, eco_um) in listed.items():
        segments, vias, patches = routes[name]
        shapes = pya.Region()
        for start, end in segments:
            shapes.insert(pya.Path([pya.Point(*start), pya.Point(*end)], wire, wire // 2, wire // 2))
        for point in vias:
            shapes.insert(pya.Box(point[0] - wire // 2, point[1] - wire // 2, point[0] + wire // 2, point[1] + wire // 2))
        for patch in patches:
            shapes.insert(patch.enlarged(wire // 2, wire // 2))
        top.shapes(layers[kind]).insert((shapes & clip).transformed(transform))
    half = round(9 * pixel)
    for marker, (instance, pin, from_net, to_net) in zip(markers, moved):
        if not window.contains(marker):
            continue
        box = transform * pya.Box(marker.x - half, marker.y - half, marker.x + half, marker.y + half)
        top.shapes(layers["markers"]).insert(box)
        if pin_labels and zoomed > 1 and instance not in used:
            label = f"{instance}/{pin}, {from_net} to {to_net}".replace("\\", "")
            label_x = box.right + 8 / scale
            if marker.x > window.center().x:
                label_x = box.left - 8 / scale - text_width(label, 20 / scale)
            write(label, label_x, box.bottom, 20 / scale, "text")

# Outline the zoomed window on the die, and caption it
if len(panels) > 1:
    top.shapes(layers["zoom"]).insert(zoom)
    write(f"Zoom x{magnification:.1f} on x = {zoom.left / units:.0f} to {zoom.right / units:.0f} um, "
          f"y = {zoom.bottom / units:.0f} to {zoom.top / units:.0f} um", die.left, frame_top + text_height // 2,
          text_height, "text")

# Write the legend above the die, in rows that fit its width, with the
# title above them. Kinds with no net are left out.
swatch = round(0.7 * text_height)
items = []
for kind in kinds:
    if counts[kind] == 0:
        continue
    nets = "net" if counts[kind] == 1 else "nets"
    items.append((kind, 2 * swatch, f"{kind}: {counts[kind]} {nets}, {wire_um[kind]:.0f} um"))
items.append(("markers", swatch, f"moved pins: {len(moved)}"))
if used:
    items.append(("spares", swatch, f"spares used: {len(used)}"))
rows = [[]]
width = 0
for item in items:
    needed = item[1] + swatch // 2 + text_width(item[2], text_height) + text_height
    if rows[-1] and width + needed > die.width():
        rows.append([])
        width = 0
    rows[-1].append(item)
    width += needed
line_y = die.top + gap + round(1.5 * text_height) * (len(rows) - 1)
write(f"{design}, {stage}: nets changed by the ECO (die {die.width() / units:.1f} x {die.height() / units:.1f} um)",
      die.left, line_y + round(1.8 * text_height), round(1.2 * text_height), "text")
for row_index, row in enumerate(rows):
    y = line_y - round(1.5 * text_height) * row_index
    x = die.left
    for layer, swatch_width, text in row:
        top.shapes(layers[layer]).insert(pya.Box(x, y, x + swatch_width, y + swatch))
        x += swatch_width + swatch // 2
        x += write(text, x, y, text_height, "text") + text_height

# Set up the view, with four drawing threads at most
view = pya.LayoutView()
view.set_config("drawing-workers", "4")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", str(font))
view.show_layout(layout, False)
view.clear_layers()

# Style the layers, from the bottom up
styles = [("die", "#000000", "#ffffff", 1, 2), ("rows", "#eceef1", "#eceef1", 0, 0),
          ("cells", "#b8bec8", "#d8dce2", 0, 1),
          ("macros", "#4a5560", "#ffffff", 1, 2), ("zoom", "#0060c0", "#ffffff", 1, 2),
          ("neighbour", "#e08000", "#e08000", 0, 1), ("widened", "#2060d0", "#2060d0", 0, 1),
          ("spares", "#008040", "#40c080", 0, 2), ("added", "#8020c0", "#8020c0", 0, 1),
          ("rewired", "#d01010", "#d01010", 0, 1), ("markers", "#000000", "#ffffff", 1, 3),
          ("labels", "#4a5560", "#4a5560", 0, 0), ("text", "#000000", "#000000", 0, 0)]
for name, frame_color, fill_color, pattern, line_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.frame_color = int(frame_color[1:], 16)
    properties.fill_color = int(fill_color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Draw the panels and legend with a small margin. The cell's box holds only
# the title's baseline, so add the title's height above it.
frame = top.bbox().enlarged(gap, gap)
frame.top += round(1.5 * text_height)
area = frame.to_dtype(layout.dbu)
image_height = round(image_width * area.height() / area.width())
view.save_image_with_options(image_path, image_width, image_height, 0, 1, 0, area, False)
if not os.path.isfile(image_path):
    fail(f"no picture written to {image_path}")
print(f"eco image: wrote {image_path}, {image_width} x {image_height} px, "
      f"{os.path.getsize(image_path) // 1024} kB in {time.time() - started:.0f} s")
