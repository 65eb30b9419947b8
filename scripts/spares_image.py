# Spare cells of a placed partition

import os
import re
import sys
from collections import defaultdict

import pya


def fail(text):
    print(f"spares image: {text}")
    sys.exit(1)


# Read the run's settings
settings = globals()
for name in ("def_file", "lef_files", "output"):
    if name not in settings:
        fail(f"no {name} given (-rd {name}=...)")
def_path = os.path.abspath(def_file)
lef_paths = [os.path.abspath(name) for name in lef_files.split()]
image_path = os.path.abspath(output)
image_width = int(settings.get("image_width", 2400))
for path in [def_path] + lef_paths:
    if not os.path.isfile(path):
        fail(f"missing {path}")
if not lef_paths:
    fail("no LEF given")

# Read the outline and class of each cell
sizes = {}
classes = {}
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = words[1].rstrip(";")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    print(f"spares image: read {path}")
print(f"spares image: {len(sizes)} cell outlines")

# Read the die and the placed components
units = None
die = None
declared = None
ended = False
components = []
statement = ""
in_components = False
placement = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
with open(def_path) as layout_file:
    for line in layout_file:
        words = line.split()
        if not in_components:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"cannot read the die from: {line.strip()}")
                die = pya.Box(*numbers)
            elif words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                in_components = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            ended = True
            break
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        fields = statement.split()
        found = placement.search(statement)
        if fields[0] != "-" or len(fields) < 3 or not found:
            fail(f"cannot read the component: {statement.strip()}")
        components.append((fields[1], fields[2], int(found[1]), int(found[2]), found[3]))
        statement = ""
if units is None or die is None:
    fail(f"no units or die area in {def_path}")
if not ended or len(components) != declared:
    fail(f"read {len(components)} of {declared} components before the end of {def_path}")
print(f"spares image: {len(components)} components in {def_path}")

# Build the boxes, one layer for each kind
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("partition")
layers = {kind: layout.layer(number, 0) for number, kind in
          enumerate(("die", "cells", "macros", "spares", "markers", "labels"), 1)}
top.shapes(layers["die"]).insert(die)
clusters = defaultdict(pya.Box)
rotated = {"E", "W", "FE", "FW"}
for name, master, x, y, orient in components:
    if master not in sizes:
        fail(f"no LEF outline for {master} of {name}")
    width, height = (round(size * units) for size in sizes[master])
    if orient in rotated:
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if name.startswith("spare_"):
        fields = name.split("_")
        if len(fields) < 4 or not (fields[-2].isdigit() and fields[-1].isdigit()):
            fail(f"cannot tell the cluster of {name}")
        clusters[f"{fields[-2]}_{fields[-1]}"] += box
        top.shapes(layers["spares"]).insert(box)
    elif classes.get(master) == "BLOCK":
        top.shapes(layers["macros"]).insert(box)
    else:
        top.shapes(layers["cells"]).insert(box)
spare_count = top.shapes(layers["spares"]).size()
if spare_count == 0:
    fail(f"no spare cell in {def_path}")
print(f"spares image: {spare_count} spare cells in {len(clusters)} clusters, "
      f"{top.shapes(layers['macros']).size()} macros")

# Frame each cluster with at least 25 um, so that it shows at the picture's scale
marker_size = 25 * units
margin = 6 * units
for cluster, extent in sorted(clusters.items()):
    marker = extent.enlarged(margin, margin)
    grow_x = max(0, marker_size - marker.width()) // 2
    grow_y = max(0, marker_size - marker.height()) // 2
    marker = marker.enlarged(grow_x, grow_y)
    top.shapes(layers["markers"]).insert(marker)
    label = pya.Text(cluster, pya.Trans(marker.left, marker.top + 2 * units))
    top.shapes(layers["labels"]).insert(label)
    print(f"spares image: cluster {cluster} at ({extent.center().x / units:.1f}, {extent.center().y / units:.1f}) um")

# Set up the view, with four drawing threads at most
view = pya.LayoutView()
view.set_config("drawing-workers", "4")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#b00000")
view.show_layout(layout, False)
view.clear_layers()

# Style the layers, from the bottom up
styles = [("die", "#000000", "#ffffff", 1, 2), ("cells", "#c8ccd4", "#c8ccd4", 0, 0),
          ("macros", "#303840", "#303840", 0, 0), ("spares", "#e00000", "#e00000", 0, 0),
          ("markers", "#e00000", "#e00000", 1, 3), ("labels", "#b00000", "#b00000", 1, 1)]
for kind, frame, fill, pattern, line_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Draw the die with a small margin and keep its shape
area = die.to_dtype(layout.dbu).enlarged(20, 20)
image_height = round(image_width * area.height() / area.width())
view.save_image_with_options(image_path, image_width, image_height, 0, 1, 0, area, False)
if not os.path.isfile(image_path):
    fail(f"no picture written to {image_path}")
print(f"spares image: wrote {image_path}, {image_width} x {image_height} px, "
      f"{os.path.getsize(image_path) // 1024} kB")
