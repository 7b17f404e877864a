import argparse
import sys
from collections import Counter

SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "SLOTS",
                    "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}
READ_SECTIONS = {"COMPONENTS": "partitions", "PINS": "pins", "BLOCKAGES": "blockages"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SHAPE_RULES = {"MASK", "SPACING", "DESIGNRULEWIDTH"}
FAILURES_SHOWN = 10  # per item group


class Unparsed(Exception):
    pass


class Statement:
    def __init__(self, words, line, scale):
        self.words = words
        self.line = line
        self.scale = scale
        self.index = 0

    def more(self):
        return self.index < len(self.words) and self.words[self.index] != ";"

    def take(self, expected=None):
        if not self.more():
            raise Unparsed(f"line {self.line}: the statement ends early")
        word = self.words[self.index]
        if expected is not None and word != expected:
            raise Unparsed(f"line {self.line}: {expected} expected, found {word}")
        self.index += 1
        return word

    def peek(self):
        return self.words[self.index] if self.more() else None

    def number(self):
        word = self.take()
        try:
            return round(float(word) / self.scale, 4)
        except ValueError:
            raise Unparsed(f"line {self.line}: a number expected, found {word}") from None

    # A star repeats the previous point's coordinate.
    def point(self, previous=None):
        self.take("(")
        values = []
        for axis in range(2):
            if self.peek() == "*" and previous is not None:
                self.take()
                values.append(previous[axis])
            else:
                values.append(self.number())
        self.take(")")
        return tuple(values)

    def points(self):
        found = []
        while self.peek() == "(":
            found.append(self.point(found[-1] if found else None))
        return tuple(found)

    def rules(self):
        found = []
        while self.peek() in SHAPE_RULES:
            found.append((self.take(), self.take()))
        return tuple(found)

    def done(self):
        if self.index != len(self.words) - 1:
            raise Unparsed(f"line {self.line}: {self.words[self.index]} not understood")


def box(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))


# SECTION STATEMENTS
def read_pin(statement):
    statement.take("-")
    name = statement.take()
    pin = {"net": None, "special": False, "direction": None, "use": None, "ports": []}
    port = None
    while statement.more():
        statement.take("+")
        key = statement.take()
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = statement.take()
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        else:
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if key == "LAYER":
                layer = statement.take()
                rules = statement.rules()
                port["shapes"].append(("LAYER", layer, rules, box(statement.point(), statement.point())))
            elif key == "POLYGON":
                layer = statement.take()
                rules = statement.rules()
                port["shapes"].append(("POLYGON", layer, rules, statement.points()))
            elif key == "VIA":
                via = statement.take()
                rules = statement.rules()
                port["shapes"].append(("VIA", via, rules, statement.point()))
            elif key in PLACEMENTS:
                port["place"] = (key, statement.point(), statement.take())
            else:
                raise Unparsed(f"line {statement.line}: pin {name} has + {key}, which this check does not read")
    statement.done()
    for port in pin["ports"]:
        port["shapes"].sort()
    pin["ports"].sort(key=repr)
    return name, pin


def read_component(statement, master):
    statement.take("-")
    name = statement.take()
    statement.take(master)
    place = None
    extra = []
    while statement.more():
        statement.take("+")
        key = statement.take()
        if key in PLACEMENTS:
            place = (key, statement.point(), statement.take())
        elif key == "UNPLACED":
            place = (key,)
        else:
            extra.append(key)
            while statement.more() and statement.peek() != "+":
                extra.append(statement.take())
    statement.done()
    if place is None:
        raise Unparsed(f"line {statement.line}: {name} has no placement")
    return name, {"place": place, "extra": tuple(extra)}


def read_blockage(statement):
    statement.take("-")
    kind = statement.take()
    if kind == "LAYER":
        kind = f"LAYER {statement.take()}"
    elif kind != "PLACEMENT":
        raise Unparsed(f"line {statement.line}: blockage of kind {kind}")
    rules = []
    while statement.peek() == "+":
        statement.take()
        rule = statement.take()
        if rule in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK", "PARTIAL"):
            rule += f" {statement.take()}"
        rules.append(rule)
    shapes = []
    while statement.more():
        shape = statement.take()
        if shape == "RECT":
            shapes.append(("RECT", box(statement.point(), statement.point())))
        elif shape == "POLYGON":
            shapes.append(("POLYGON", statement.points()))
        else:
            raise Unparsed(f"line {statement.line}: blockage shape {shape}")
    statement.done()
    if not shapes:
        raise Unparsed(f"line {statement.line}: a blockage without a shape")
    return [(kind, tuple(sorted(rules)), shape) for shape in shapes]


def read_statement(section, statement, layout, master):
    group = READ_SECTIONS[section]
    try:
        if section == "PINS":
            name, pin = read_pin(statement)
            if name in layout["pins"]:
                layout["problems"][group].append(f"line {statement.line}: pin {name} a second time")
            layout["pins"][name] = pin
        elif section == "COMPONENTS":
            name, partition = read_component(statement, master)
            layout["partitions"][name] = partition
        else:
            layout["blockages"].update(read_blockage(statement))
    except Unparsed as error:
        layout["problems"][group].append(str(error))


# DEF READING
# Only the header, PINS, BLOCKAGES and the partitions among the COMPONENTS are read. Every statement of those
# sections must be understood and counted as the section's header says.
def read_def(path, master):
    layout = {"units": None, "die": None, "pins": None, "partitions": None, "blockages": None,
              "problems": {"die": [], "pins": [], "partitions": [], "blockages": []}}
    problems = layout["problems"]
    section = None
    skipped = None
    header = []
    words = []
    start = 0
    count = 0
    expected = 0
    try:
        stream = open(path)
    except OSError as error:
        for group in problems:
            problems[group].append(f"can't read {path}: {error.strerror}")
        return layout
    with stream:
        for number, line in enumerate(stream, 1):
            if skipped:
                if line.startswith("END") and line.split()[-1 if skipped == "ENDEXT" else 1] == skipped:
                    skipped = None
                continue
            line_words = line.replace(";", " ; ").split()
            if not line_words or line_words[0].startswith("#"):
                continue
            if section is None:
                if not header and line_words[0] in SKIPPED_SECTIONS:
                    skipped = "ENDEXT" if line_words[0] == "BEGINEXT" else line_words[0]
                    continue
                if not header and line_words[0] in READ_SECTIONS:
                    section = line_words[0]
                    group = READ_SECTIONS[section]
                    if layout[group] is not None:
                        problems[group].append(f"line {number}: a second {section} section")
                    layout[group] = {} if group != "blockages" else Counter()
                    try:
                        expected = int(line_words[1])
                    except (IndexError, ValueError):
                        problems[group].append(f"line {number}: {section} without its count")
                        expected = -1
                    if layout["units"] is None:
                        problems[group].append(f"line {number}: {section} before UNITS")
                    count = 0
                    continue
                if not header and line_words[0] not in ("UNITS", "DIEAREA"):
                    continue
                header += line_words
                if header[-1] == ";":
                    if header[0] == "UNITS":
                        if header[1:3] != ["DISTANCE", "MICRONS"] or len(header) != 5 or not header[3].isdigit():
                            problems["die"].append(f"line {number}: UNITS not understood")
                        else:
                            layout["units"] = int(header[3])
                    else:
                        layout["die"] = (number, header)
                    header = []
                continue

            group = READ_SECTIONS[section]
            if line_words[0] == "END" and not words:
                if line_words[1:2] != [section]:
                    problems[group].append(f"line {number}: END {' '.join(line_words[1:])} inside {section}")
                if expected >= 0 and count != expected:
                    problems[group].append(f"{section} says {expected} statements, {count} found")
                section = None
                continue
            if not words:
                start = number
            words += line_words
            while ";" in words:
                end = words.index(";") + 1
                statement = Statement(words[:end], start, layout["units"] or 1)
                words = words[end:]
                start = number
                count += 1
                if statement.words[0] != "-":
                    problems[group].append(f"line {statement.line}: not understood in {section}")
                elif layout["units"] is None:
                    continue
                elif section != "COMPONENTS" or statement.words[2:3] == [master]:
                    read_statement(section, statement, layout, master)

    if section is not None:
        problems[READ_SECTIONS[section]].append(f"{section} has no END")
    if layout["units"] is None:
        problems["die"].append("no UNITS")
    if layout["die"] is None:
        problems["die"].append("no DIEAREA")
    elif layout["units"] is None:
        layout["die"] = None
    else:
        number, words = layout["die"]
        statement = Statement(words, number, layout["units"])
        try:
            statement.take("DIEAREA")
            layout["die"] = statement.points()
            statement.done()
            if len(layout["die"]) < 2:
                raise Unparsed(f"line {number}: DIEAREA has fewer than two points")
        except Unparsed as error:
            problems["die"].append(str(error))
            layout["die"] = None
    for group, section in (("pins", "PINS"), ("partitions", "COMPONENTS"), ("blockages", "BLOCKAGES")):
        if layout[group] is None:
            problems[group].append(f"no {section} section")
    return layout


# DESCRIPTIONS
def coordinates(values):
    return " ".join(f"{value:g}" for value in values)


def describe_place(place):
    if place is None:
        return "unplaced"
    if len(place) == 1:
        return place[0]
    return f"{place[0]} ( {coordinates(place[1])} ) {place[2]}"


def describe_shape(shape):
    kind, name, rules, geometry = shape
    rules = "".join(f" {rule} {value}" for rule, value in rules)
    if kind == "LAYER":
        return f"{name}{rules} {coordinates(geometry)}"
    if kind == "VIA":
        return f"via {name}{rules} at {coordinates(geometry)}"
    return f"{name}{rules} polygon {' '.join(f'( {coordinates(point)} )' for point in geometry)}"


def describe_blockage(blockage):
    kind, rules, (shape, geometry) = blockage
    rules = "".join(f" + {rule}" for rule in rules)
    if shape == "RECT":
        return f"{kind}{rules} RECT {coordinates(geometry)}"
    return f"{kind}{rules} POLYGON {' '.join(f'( {coordinates(point)} )' for point in geometry)}"


def pin_differences(name, reference, candidate):
    found = []
    for key in ("net", "special", "direction", "use"):
        if reference[key] != candidate[key]:
            found.append(f"{name} {key} {candidate[key]} against {reference[key]}")
    if len(reference["ports"]) != len(candidate["ports"]):
        found.append(f"{name} has {len(candidate['ports'])} ports against {len(reference['ports'])}")
        return found
    for index, (before, after) in enumerate(zip(reference["ports"], candidate["ports"])):
        where = name if len(reference["ports"]) == 1 else f"{name} port {index}"
        if before["place"] != after["place"]:
            found.append(f"{where} at {describe_place(after['place'])} against {describe_place(before['place'])}")
        missing = Counter(before["shapes"]) - Counter(after["shapes"])
        new = Counter(after["shapes"]) - Counter(before["shapes"])
        if missing or new:
            shown = [f"without {describe_shape(shape)}" for shape in sorted(missing)][:2]
            shown += [f"with {describe_shape(shape)}" for shape in sorted(new)][:2]
            found.append(f"{where} shapes differ in {sum(missing.values()) + sum(new.values())}: {', '.join(shown)}")
    return found


# COMPARISON
def report(group, failures, summary):
    for failure in failures[:FAILURES_SHOWN]:
        print(f"FAIL {group}: {failure}")
    if len(failures) > FAILURES_SHOWN:
        print(f"FAIL {group}: and {len(failures) - FAILURES_SHOWN} more")
    if not failures:
        print(f"PASS {group}: {summary}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the reference top's DEF")
    parser.add_argument("candidate", help="the DEF that must keep the reference's outline")
    parser.add_argument("--master", default="sgc_partition", help="master of the placed partitions")
    args = parser.parse_args()

    reference = read_def(args.reference, args.master)
    candidate = read_def(args.candidate, args.master)
    passed = []

    def problems(group):
        return ([f"reference: {problem}" for problem in reference["problems"][group]]
                + [f"candidate: {problem}" for problem in candidate["problems"][group]])

    # DIE
    failures = problems("die")
    if not failures and reference["die"] != candidate["die"]:
        failures.append(f"{' '.join(f'( {coordinates(point)} )' for point in candidate['die'])} against "
                        f"{' '.join(f'( {coordinates(point)} )' for point in reference['die'])}")
    die = reference["die"] or ((0, 0), (0, 0))
    passed.append(report("die", failures, f"{die[-1][0] - die[0][0]:g} x {die[-1][1] - die[0][1]:g} um "
                                          f"from ( {coordinates(die[0])} ) as in the reference"))

    # TOP PINS
    failures = problems("pins")
    if not failures:
        if not reference["pins"]:
            failures.append("the reference has no pins")
        for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
            if name not in candidate["pins"]:
                failures.append(f"{name} is missing")
            elif name not in reference["pins"]:
                failures.append(f"{name} is new")
            else:
                failures += pin_differences(name, reference["pins"][name], candidate["pins"][name])
    passed.append(report("pins", failures, f"{len(candidate['pins'] or {})} top pins with their direction, "
                                           "layers, shapes and places as in the reference"))

    # PARTITIONS
    failures = problems("partitions")
    if not failures:
        if not reference["partitions"]:
            failures.append(f"the reference has no instance of {args.master}")
        for name in sorted(set(reference["partitions"]) | set(candidate["partitions"])):
            before = reference["partitions"].get(name)
            after = candidate["partitions"].get(name)
            if after is None:
                failures.append(f"{name} is missing")
            elif before is None:
                failures.append(f"{name} is new, {describe_place(after['place'])}")
            elif before["place"] != after["place"]:
                failures.append(f"{name} {describe_place(after['place'])} against {describe_place(before['place'])}")
            elif before["extra"] != after["extra"]:
                failures.append(f"{name} + {' '.join(after['extra'])} against + {' '.join(before['extra'])}")
    places = ", ".join(f"{name} {describe_place(partition['place'])}"
                       for name, partition in sorted((candidate["partitions"] or {}).items()))
    passed.append(report("partitions", failures, f"{places}, as in the reference"))

    # BLOCKAGES
    # The monitor keep-out is a placement blockage with routing blockages on the same area, so a reference
    # without any placement blockage can't be the top's.
    failures = problems("blockages")
    if not failures:
        if not any(kind == "PLACEMENT" for kind, _, _ in reference["blockages"]):
            failures.append("the reference has no placement blockage")
        for blockage in sorted(reference["blockages"] - candidate["blockages"]):
            failures.append(f"missing {describe_blockage(blockage)}")
        for blockage in sorted(candidate["blockages"] - reference["blockages"]):
            failures.append(f"new {describe_blockage(blockage)}")
    blockages = candidate["blockages"] or Counter()
    routing = sorted({kind.split()[1] for kind, _, _ in blockages if kind.startswith("LAYER")})
    placement = [coordinates(geometry) for kind, _, (shape, geometry) in sorted(blockages)
                 if kind == "PLACEMENT" and shape == "RECT"]
    passed.append(report("blockages", failures, f"{sum(blockages.values())} blockages as in the reference, "
                                                f"placement at {', '.join(placement) or 'none'}, "
                                                f"routing on {' '.join(routing) or 'none'}"))

    if not all(passed):
        sys.exit(1)


if __name__ == "__main__":
    main()
