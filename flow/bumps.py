# Bump feed points for static IR drop

import argparse
import os
import re
import sys
import tkinter

flow_dir = os.path.dirname(os.path.abspath(__file__))
project_dir = os.path.dirname(flow_dir)

settings = tkinter.Tcl()
settings.eval(f"source {flow_dir}/settings.tcl")
block = settings.getvar("block")
pitch = float(settings.getvar("bump_pitch"))
pad = float(settings.getvar("bump_pad"))
build_dir = os.environ.get("BUILD_DIR", f"{project_dir}/build/{block}")

parser = argparse.ArgumentParser(description="Write the bump array as sign-off's [power] sources.")
parser.add_argument("--def", dest="def_file", default=f"{build_dir}/final.def", help="routed DEF of the top")
parser.add_argument("--out", default=f"{build_dir}/bumps.toml", help="TOML fragment to write")
arguments = parser.parse_args()


def progress(text):
    print(f"bumps: {text}", file=sys.stderr)


def routing_layers(lef_file):
    layers = []
    name = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name:
                layers.append(name)
                name = None
    return layers


# Read the die, the core's corner and the supply straps
# A path that goes on through a via changes layer there, so its points are
# dropped from that via on rather than guessed.
def read_def(path):
    units = None
    die = None
    core_corner = None
    nets = {}
    statement = []
    in_special = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not in_special:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    corner = (int(words[3]), int(words[4]))
                    core_corner = corner if core_corner is None else (min(core_corner[0], corner[0]), min(core_corner[1], corner[1]))
                elif words[0] == "SPECIALNETS":
                    in_special = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            statement += words
            if statement[-1] == ";":
                if statement[0] == "-":
                    name, use, straps = special_net(statement)
                    nets[name] = (use, straps)
                statement = []
    if units is None or die is None or core_corner is None or not nets:
        sys.exit(f"bumps: {path} has no units, die, rows or special nets")
    return units, die, core_corner, nets


def special_net(words):
    name = words[1]
    use = None
    straps = []
    layer = None
    points = []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            width = int(words[index + 2])
            points = []
            index += 3
            continue
        if word == "+":
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                index += 1
                continue
            if keyword == "USE":
                use = words[index + 2]
            if keyword in ("RECT", "POLYGON", "VIA", "SHIELD"):
                layer = None
            index += 3 if keyword in ("USE", "SHAPE", "STYLE", "MASK", "SOURCE", "WEIGHT") else 2
            continue
        if word == "(":
            end = words.index(")", index)
            if layer is not None:
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (None, None)
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if points and width > 0:
                    straps.append((layer, width, last, point))
                points.append(point)
            index = end + 1
            continue
        if layer is not None and points:
            layer = None
        index += 1
    return name, use, straps


def strap_box(strap):
    _, width, start, end = strap
    half = width / 2
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    return (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)


def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


if not os.path.isfile(arguments.def_file):
    sys.exit(f"bumps: {arguments.def_file} is missing")
units, die, core_corner, nets = read_def(arguments.def_file)
rails = {name: straps for name, (use, straps) in nets.items() if use in ("POWER", "GROUND")}
power = [name for name, (use, _) in nets.items() if use == "POWER"]
ground = [name for name, (use, _) in nets.items() if use == "GROUND"]
if len(power) != 1 or len(ground) != 1:
    sys.exit(f"bumps: expected one power and one ground net, found {power} and {ground}")
progress(f"read {arguments.def_file}, die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um")

# Straps of the top two layers that carry both rails
layers = routing_layers(settings.getvar("tech_lef"))
shared = sorted(set.intersection(*[{strap[0] for strap in straps} for straps in rails.values()]), key=layers.index)
if len(shared) < 2:
    sys.exit("bumps: the supply nets share fewer than two strap layers")
top_layer, lower_layer = shared[-1], shared[-2]


def layer_boxes(layer):
    return {
        name: [tuple(value / units for value in strap_box(strap)) for strap in straps if strap[0] == layer]
        for name, straps in rails.items()
    }


boxes = layer_boxes(top_layer)
lower_boxes = layer_boxes(lower_layer)
progress(f"{top_layer} straps: " + ", ".join(f"{name} {len(boxes[name])}" for name in rails))
progress(f"{lower_layer} straps: " + ", ".join(f"{name} {len(lower_boxes[name])}" for name in rails))

# Lay out the bump sites
# The sites stand one pitch apart in rows and columns, centred on the die,
# and alternate between the rails along each row and column.
x0, y0, x1, y1 = (value / units for value in die)
columns = int((x1 - x0) // pitch)
rows = int((y1 - y0) // pitch)
left = x0 + (x1 - x0 - (columns - 1) * pitch) / 2
bottom = y0 + (y1 - y0 - (rows - 1) * pitch) / 2
progress(f"{columns} x {rows} sites at a {pitch:g} um pitch from ({left:.3f}, {bottom:.3f}) um, {pad:g} um pads")


def vertical(box):
    return box[3] - box[1] > box[2] - box[0]


def centre(box, across):
    return (box[0] + box[2]) / 2 if across == "x" else (box[1] + box[3]) / 2


# Straps that lie whole beneath a pad and run through its centre
def beneath(x, y, boxes, upright):
    half = pad / 2
    found = []
    for box in boxes:
        if vertical(box) != upright:
            continue
        if upright and x - half <= box[0] and box[2] <= x + half and box[1] <= y <= box[3]:
            found.append(centre(box, "x"))
        if not upright and y - half <= box[1] and box[3] <= y + half and box[0] <= x <= box[2]:
            found.append(centre(box, "y"))
    return sorted(set(found))


# Check each site and place its feed points
# A site's own straps on the top layer must lie beneath its pad, centred
# on it. Its feed points are where they cross straps of the same rail on
# the layer below beneath the pad, where the pad's current turns down.
tolerance = 1.0 / units
sources = {power[0]: [], ground[0]: []}
counts = []
faults = []
for row in range(rows):
    for column in range(columns):
        x = left + column * pitch
        y = bottom + row * pitch
        name = power[0] if (row + column) % 2 == 0 else ground[0]
        upright = any(vertical(box) for box in boxes[name])
        straps = beneath(x, y, boxes[name], upright)
        site = f"{name} site at ({x:.3f}, {y:.3f}) um"
        if not straps:
            faults.append(f"{site} has no {name} strap on {top_layer} beneath its {pad:g} um pad")
            continue
        middle = x if upright else y
        offset = (straps[0] + straps[-1]) / 2 - middle
        if abs(offset) > tolerance:
            faults.append(f"{site}: its {name} straps on {top_layer} are centred {offset:+.3f} um off it")
            continue
        crossings = beneath(x, y, lower_boxes[name], not upright) or [y if upright else x]
        counts.append(len(straps) * len(crossings))
        for along in straps:
            for across in crossings:
                sources[name].append((along, across) if upright else (across, along))
for fault in faults[:10]:
    print(f"bumps: {fault}", file=sys.stderr)
if faults:
    sys.exit(f"bumps: FAIL, {len(faults)} of {rows * columns} sites are not centred on straps of their own rail")
per_site = f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)} to {max(counts)}"
for name, points in sources.items():
    progress(f"{name} {len(points)} points")

# Write the fragment
source = os.path.abspath(arguments.def_file)
if source.startswith(project_dir + os.sep):
    source = os.path.relpath(source, project_dir)
lines = [
    f"# {columns} x {rows} bump sites at a {pitch:g} um pitch, alternating rails, {per_site} points a site",
    f"# on the {top_layer} straps beneath each {pad:g} um pad",
    f"# Written by flow/bumps.py from {source}",
    "[power]",
]
for name, points in sources.items():
    lines.append(f"sources.{name} = [")
    lines += [f'    ["{top_layer}", {number(x)}, {number(y)}],' for x, y in points]
    lines.append("]")
text = "\n".join(lines) + "\n"
print(text, end="")
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as out:
    out.write(text)
progress(f"wrote {arguments.out}")
