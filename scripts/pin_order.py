import argparse
import csv
import re
import sys

# Rotation of a point about the origin by DEF orientation, and the usual name of each.
ROTATE = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90",
                     "FE": "MYR90"}

# A pin's centre lies on an edge when it is at most this far from it, in um.
EDGE_TOLERANCE = 0.5


def fail(message):
    print(f"pin_order: FAIL {message}")
    sys.exit(1)


class Layout:
    """Die area, signal pins and placed instances of a DEF, in um."""

    def __init__(self, path, master=None):
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        self.path = path
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        if not units or not die or not design or not pins:
            fail(f"{path} lacks its units, die area, design name or pins")
        scale = int(units.group(1))
        self.design = design.group(1)
        self.die = tuple(int(value) / scale for value in die.groups())
        self.pins = {}
        for statement in pins.group(1).split(";"):
            head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", statement, re.S)
            if not head:
                if statement.strip():
                    fail(f"unreadable pin in {path}: {statement.strip()[:80]}")
                continue
            name, body = head.groups()
            if re.search(r"\+ USE (POWER|GROUND)", body):
                continue
            direction = re.search(r"\+ DIRECTION (\w+)", body)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
            if not direction or not layer or not place or place.group(3) not in ROTATE:
                fail(f"pin {name} in {path} has no direction, shape or place")
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            dx, dy = ROTATE[place.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
            self.pins[name] = {"direction": direction.group(1).lower(), "layer": layer.group(1),
                               "x": (int(place.group(1)) + dx) / scale, "y": (int(place.group(2)) + dy) / scale}
        self.blockages = {}
        blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if blockages:
            for kind, x1, y1, x2, y2 in re.findall(
                    r"- (LAYER \S+|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
                box = tuple(int(value) / scale for value in (x1, y1, x2, y2))
                self.blockages.setdefault(box, []).append(kind.replace("LAYER ", ""))
        self.instances = {}
        if master:
            for name, x, y, orientation in re.findall(
                    r"^\s*- (\S+) " + re.escape(master) + r" \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                    text, re.M):
                if orientation not in ROTATE:
                    fail(f"{name} in {path} has orientation {orientation}")
                self.instances[name] = (int(x) / scale, int(y) / scale, orientation)
        if not self.pins:
            fail(f"no signal pins in {path}")


def edge_of(x, y, box):
    """The edge of box nearest the point, with the distance to it and the position along it."""
    left, bottom, right, top = box
    distances = {"west": abs(x - left), "east": abs(right - x), "south": abs(y - bottom), "north": abs(top - y)}
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def place_point(x, y, size, place):
    """A point of a master's frame in the frame above, for a master placed at (X, Y) with an orientation."""
    width, height = size
    origin_x, origin_y, orientation = place
    rotate = ROTATE[orientation]
    corners = [rotate(cx, cy) for cx in (0, width) for cy in (0, height)]
    low_x = min(corner[0] for corner in corners)
    low_y = min(corner[1] for corner in corners)
    rx, ry = rotate(x, y)
    return origin_x + rx - low_x, origin_y + ry - low_y


def placed_box(size, place):
    corners = [place_point(x, y, size, place) for x in (0, size[0]) for y in (0, size[1])]
    return (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners),
            max(c[1] for c in corners))


def along(edge, x, y):
    return y if edge in ("west", "east") else x


def rows_of(frame, instance, orientation, pins, box, failures, allowed_edges):
    """Pins with their edge and their order along it, each checked to lie on an allowed edge."""
    rows = []
    for name, pin in pins.items():
        edge, distance = edge_of(pin["x"], pin["y"], box)
        where = f"{instance}/{name}" if instance != "-" else name
        if distance > EDGE_TOLERANCE:
            failures.append(f"{frame} {where} at ({pin['x']:.3f}, {pin['y']:.3f}) is {distance:.3f} um from "
                            f"the nearest edge")
        elif edge not in allowed_edges:
            failures.append(f"{frame} {where} is on the {edge} edge, not the {' or '.join(allowed_edges)} edge")
        rows.append({"frame": frame, "instance": instance, "orientation": orientation, "pin": name,
                     "direction": pin["direction"], "layer": pin["layer"], "edge": edge,
                     "x_um": pin["x"], "y_um": pin["y"]})
    for edge in {row["edge"] for row in rows}:
        members = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: along(edge, row["x_um"], row["y_um"]))
        for order, row in enumerate(members):
            row["order"] = order
    return sorted(rows, key=lambda row: (row["edge"], row["order"]))


def summary(label, rows, clock_names):
    """Count, layers, span and smallest step of each edge's pins, and where the clocks are."""
    lines = []
    for edge in sorted({row["edge"] for row in rows}):
        members = [row for row in rows if row["edge"] == edge]
        positions = [along(edge, row["x_um"], row["y_um"]) for row in members]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        layers = ",".join(sorted({row["layer"] for row in members}))
        step = f"{min(steps):.3f}" if steps else "-"
        axis = "y" if edge in ("west", "east") else "x"
        line = (f"{label}: {len(members)} pins on the {edge} edge, {layers}, {axis} {positions[0]:.3f} to "
                f"{positions[-1]:.3f} um, smallest step {step} um")
        clocks = [f"{row['pin']} at ({row['x_um']:.3f}, {row['y_um']:.3f})" for row in members
                  if row["pin"] in clock_names]
        if clocks:
            line += "; " + ", ".join(clocks)
        lines.append(line)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--partition-def", required=True, help="the partition's final DEF")
parser.add_argument("--top-def", required=True, help="the top's final DEF, with the partitions placed")
parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"], help="clock pins, named in the summary")
parser.add_argument("--table", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

partition = Layout(args.partition_def)
top = Layout(args.top_def, master=partition.design)
if not top.instances:
    fail(f"no instance of {partition.design} in {args.top_def}")

failures = []
lines = []
part_box = partition.die
if part_box[0] != 0 or part_box[1] != 0:
    fail(f"the die of {args.partition_def} does not start at the origin")
size = (part_box[2], part_box[3])
lines.append(f"{partition.design}: outline {size[0]:.3f} x {size[1]:.3f} um")
lines.append(f"{top.design}: die {top.die[2] - top.die[0]:.3f} x {top.die[3] - top.die[1]:.3f} um")

# PARTITION FRAME
# The partition's pins lie on one edge of its own frame.
own_rows = rows_of(partition.design, "-", "R0", partition.pins, part_box, failures,
                   sorted({edge_of(pin["x"], pin["y"], part_box)[0] for pin in partition.pins.values()}))
if len({row["edge"] for row in own_rows}) != 1:
    failures.append(f"{partition.design} has pins on {len({row['edge'] for row in own_rows})} edges, not one")
lines += summary(f"{partition.design} own frame", own_rows, args.clocks)
table = list(own_rows)

# PLACED COPIES
# In each copy the pin edge must face the spine, the die's vertical centre line.
middle_x = (top.die[0] + top.die[2]) / 2
for instance, place in sorted(top.instances.items()):
    box = placed_box(size, place)
    facing = "east" if (box[0] + box[2]) / 2 < middle_x else "west"
    placed = {}
    for name, pin in partition.pins.items():
        x, y = place_point(pin["x"], pin["y"], size, place)
        placed[name] = dict(pin, x=x, y=y)
    rows = rows_of(top.design, instance, ORIENTATION_NAMES[place[2]], placed, box, failures, [facing])
    lines.append(f"{instance}: {ORIENTATION_NAMES[place[2]]} at ({place[0]:.3f}, {place[1]:.3f}), "
                 f"box {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um")
    lines += summary(f"{instance} in {top.design}", rows, args.clocks)
    table += rows

# TOP PINS
# The top's signal pins lie on the die's bottom and top edges.
top_rows = rows_of(top.design, "-", "R0", top.pins, top.die, failures, ["south", "north"])
lines += summary(f"{top.design}", top_rows, args.clocks)
table += top_rows
for box, kinds in sorted(top.blockages.items()):
    lines.append(f"{top.design}: blockage {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um, "
                 f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, on {' '.join(kinds)}")

columns = ["frame", "instance", "orientation", "edge", "order", "pin", "direction", "layer", "x_um", "y_um"]
with open(args.table, "w", newline="") as stream:
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(columns)
    for row in table:
        writer.writerow([f"{row[column]:.3f}" if column.endswith("_um") else row[column] for column in columns])

lines += [f"FAIL {failure}" for failure in failures[:40]]
if len(failures) > 40:
    lines.append(f"FAIL and {len(failures) - 40} more")
lines.append("pin_order: " + ("FAIL" if failures else "PASS"))
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    sys.exit(1)
