#!/usr/bin/env python3
"""usage: checks/views_pin_order.py PINS.tsv ABSTRACT.lef"""
import sys

COLUMNS = ["pin", "direction", "edge", "order", "layer", "x_um", "y_um"]
SUPPLY = {"POWER", "GROUND"}
GRID = 0.001

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_lef(path):
    pins = {}
    size = None
    name = layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": None, "rects": []}
        elif words[0] == "OBS":
            name = None
        elif name and words[0] in ("DIRECTION", "USE"):
            pins[name][words[0].lower()] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["rects"].append((layer, *map(float, words[1:5])))
    if size is None:
        sys.exit(f"views_pin_order: {path} has no SIZE")
    return pins, size


def edges_of(rect, size):
    _, left, bottom, right, top = rect
    found = set()
    if left <= GRID:
        found.add("west")
    if right >= size[0] - GRID:
        found.add("east")
    if bottom <= GRID:
        found.add("south")
    if top >= size[1] - GRID:
        found.add("north")
    return found


lines = open(sys.argv[1]).read().splitlines()
if not lines or lines[0].split("\t") != COLUMNS:
    sys.exit(f"views_pin_order: {sys.argv[1]} does not start with the columns {' '.join(COLUMNS)}")
rows = []
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        name, direction, edge, order, layer, x, y = fields
        rows.append((name, direction, edge, int(order), layer, float(x), float(y)))
    except ValueError:
        sys.exit(f"views_pin_order: {sys.argv[1]}:{number}: cannot read '{line}'")

lef, size = read_lef(sys.argv[2])
signals = {name for name, pin in lef.items() if pin["use"] not in SUPPLY}

# every signal pin of the abstract exactly once, and nothing else
seen = {}
for row in rows:
    seen[row[0]] = seen.get(row[0], 0) + 1
for name in sorted(signals):
    if seen.get(name, 0) != 1:
        fail(f"{name} is listed {seen.get(name, 0)} times")
for name in sorted(set(seen) - signals):
    fail(f"{name} is no signal pin of the LEF")

# each row on its pin's shape and edge
for name, direction, edge, order, layer, x, y in rows:
    if name not in signals:
        continue
    pin = lef[name]
    if direction != pin["direction"].lower():
        fail(f"{name} listed as {direction}, the LEF has {pin['direction']}")
    hits = [rect for rect in pin["rects"]
            if rect[0] == layer and rect[1] - GRID <= x <= rect[3] + GRID and rect[2] - GRID <= y <= rect[4] + GRID]
    if not hits:
        shapes = ", ".join(f"{rect[0]} ({rect[1]}, {rect[2]}) ({rect[3]}, {rect[4]})" for rect in pin["rects"])
        fail(f"{name} listed on {layer} at ({x}, {y}), the LEF has {shapes}")
    elif not any(edge in edges_of(rect, size) for rect in hits):
        fail(f"{name} listed on the {edge} edge, its LEF shape lies on {sorted(edges_of(hits[0], size)) or 'none'}")

# orders along each edge count up from its lower or left end
for edge in ("west", "north", "east", "south"):
    listed = sorted((row for row in rows if row[2] == edge), key=lambda row: row[3])
    if [row[3] for row in listed] != list(range(1, len(listed) + 1)):
        fail(f"orders on the {edge} edge are not 1 to {len(listed)}")
    along = [row[6] if edge in ("west", "east") else row[5] for row in listed]
    if any(second <= first for first, second in zip(along, along[1:])):
        fail(f"positions on the {edge} edge do not rise with the order")
    print(f"views_pin_order: {edge} edge, {len(listed)} pins")

if failures:
    print(f"views_pin_order: {len(failures)} failures")
    sys.exit(1)
print(f"views_pin_order: pass, {len(rows)} pins, every signal pin of the LEF once")
