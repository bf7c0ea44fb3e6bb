#!/usr/bin/env python3
# Supply landings on the log macros

import argparse
import sys
from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def transform(orient, x, y, width, height):
    """Map a point of a cell of the given size into its placed frame, lower-left corner at 0 0."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "E":
        return y, width - x
    if orient == "W":
        return height - y, x
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "FE":
        return height - y, width - x
    if orient == "FW":
        return y, x
    fail(f"unknown orientation {orient}")


def place_rect(rect, orient, origin, width, height):
    x1, y1 = transform(orient, rect[0], rect[1], width, height)
    x2, y2 = transform(orient, rect[2], rect[3], width, height)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
            max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def orient_via_rect(rect, orient):
    """Turn a via shape about the via's own origin."""
    x1, y1 = transform(orient, rect[0], rect[1], 0, 0)
    x2, y2 = transform(orient, rect[2], rect[3], 0, 0)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def inside(inner, outer):
    return (outer[0] <= inner[0] and inner[2] <= outer[2]
            and outer[1] <= inner[1] and inner[3] <= outer[3])


def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def bounding_box(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


# LEF reading

class LefReader:
    def __init__(self, dbu):
        self.dbu = dbu
        self.vias = {}
        self.macros = {}

    def number(self, token, where):
        try:
            return round(float(token) * self.dbu)
        except ValueError:
            fail(f"{where}: '{token}' is not a number")

    def read(self, path, macro_name, layer):
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "VIA" and words[-1] != ";":
                index = self.read_via(path, lines, index, words[1])
            elif len(words) >= 2 and words[0] == "MACRO" and words[1] == macro_name:
                index = self.read_macro(path, lines, index, macro_name, layer)
            else:
                index += 1

    def read_via(self, path, lines, index, name):
        shapes = defaultdict(list)
        current = None
        generated = False
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            where = f"{path}:{index + 1}"
            if words[:2] == ["END", name]:
                if not generated:
                    self.vias.setdefault(name, dict(shapes))
                return index + 1
            if words and words[0] == "LAYER":
                current = words[1]
            elif words and words[0] == "RECT":
                values = [w for w in words[1:] if w != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                shapes[current].append(tuple(self.number(v, where) for v in values[:4]))
            elif words and words[0] in ("VIARULE", "POLYGON"):
                generated = True
            index += 1
        fail(f"{path}: VIA {name} has no END")

    def read_macro(self, path, lines, index, name, layer):
        macro = {"path": path, "size": None, "origin": (0, 0), "pins": {}}
        pin = None
        use = None
        shapes = []
        current = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            where = f"{path}:{index + 1}"
            index += 1
            if not words:
                continue
            if words[:2] == ["END", name]:
                if macro["size"] is None:
                    fail(f"{path}: MACRO {name} has no SIZE")
                self.macros[name] = macro
                return index
            if pin is None:
                if words[0] == "SIZE":
                    macro["size"] = (self.number(words[1], where), self.number(words[3], where))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (self.number(words[1], where), self.number(words[2], where))
                elif words[0] == "PIN":
                    pin, use, shapes, current = words[1], None, [], None
                continue
            if words[:2] == ["END", pin]:
                if use in SUPPLY_USES:
                    macro["pins"][pin] = {"use": use, "shapes": shapes}
                pin = None
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                current = words[1]
            elif words[0] in ("POLYGON", "ITERATE") and current == layer:
                fail(f"{where}: {words[0]} on {layer} in pin {pin} is not supported")
            elif words[0] == "RECT" and current == layer:
                values = [w for w in words[1:] if w != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                rect = tuple(self.number(v, where) for v in values[:4])
                ox, oy = macro["origin"]
                shapes.append((rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy))
        fail(f"{path}: MACRO {name} has no END")


# DEF reading

class DefReader:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.vias = {}
        self.components = {}
        self.supply_nets = {}
        self.connections = []
        self.placed_vias = []
        self.ended = False

    def statements(self, tokens):
        """Split a section's (line, token) list into statements ending in ';'."""
        statement = []
        for item in tokens:
            if item[1] == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(item)
        if statement:
            fail(f"{self.path}:{statement[0][0]}: statement without ';'")

    def coordinate(self, item):
        try:
            return int(item[1])
        except ValueError:
            try:
                value = float(item[1])
            except ValueError:
                fail(f"{self.path}:{item[0]}: '{item[1]}' is not a coordinate")
            if value != int(value):
                fail(f"{self.path}:{item[0]}: '{item[1]}' is not a whole number of DEF units")
            return int(value)

    def read(self):
        try:
            with open(self.path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read DEF {self.path}: {error.strerror}")
        sections = {}
        section = None
        body = []
        for number, line in enumerate(text.splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.dbu = int(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section, body = words[0], []
                elif words[:2] == ["END", "DESIGN"]:
                    self.ended = True
                continue
            if words[:2] == ["END", section]:
                sections[section] = body
                section = None
                continue
            body.extend((number, word) for word in words)
        if section is not None:
            fail(f"{self.path}: section {section} has no END")
        if not self.ended:
            fail(f"{self.path}: no END DESIGN, the file is cut short")
        if self.dbu is None:
            fail(f"{self.path}: no UNITS DISTANCE MICRONS")
        for name in ("COMPONENTS", "SPECIALNETS"):
            if name not in sections:
                fail(f"{self.path}: no {name} section")
        self.read_vias(sections.get("VIAS", []))
        self.read_components(sections["COMPONENTS"])
        for statement in self.statements(sections["SPECIALNETS"]):
            self.read_net(statement, special=True)
        if not self.supply_nets:
            fail(f"{self.path}: no special net has USE POWER or USE GROUND")
        for statement in self.statements(sections.get("NETS", [])):
            if len(statement) > 1 and statement[1][1] in self.supply_nets:
                self.read_net(statement, special=False)

    def read_vias(self, tokens):
        for statement in self.statements(tokens):
            words = [word for _, word in statement]
            if words[0] != "-":
                fail(f"{self.path}:{statement[0][0]}: via statement does not start with '-'")
            name = words[1]
            shapes = defaultdict(list)
            rule = {}
            index = 2
            while index < len(words):
                if words[index] != "+":
                    fail(f"{self.path}:{statement[index][0]}: unexpected '{words[index]}' in via {name}")
                key = words[index + 1]
                index += 2
                if key == "RECT":
                    layer = words[index]
                    index += 1
                    if words[index] == "+" and words[index + 1] == "MASK":
                        index += 3
                    points = statement[index:index + 8]
                    shapes[layer].append(self.rect(points))
                    index += 8
                elif key == "POLYGON":
                    fail(f"{self.path}:{statement[index][0]}: POLYGON in via {name} is not supported")
                else:
                    end = index
                    while end < len(words) and words[end] != "+":
                        end += 1
                    rule[key] = words[index:end]
                    index = end
            if "VIARULE" in rule:
                shapes = self.generated_via(name, rule, statement[0][0])
            self.vias[name] = dict(shapes)

    def rect(self, points):
        words = [w for _, w in points]
        if len(words) != 8 or words[0] != "(" or words[3] != ")" or words[4] != "(" or words[7] != ")":
            line = points[0][0] if points else "?"
            fail(f"{self.path}:{line}: a rectangle needs two points")
        x1, y1 = self.coordinate(points[1]), self.coordinate(points[2])
        x2, y2 = self.coordinate(points[5]), self.coordinate(points[6])
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def generated_via(self, name, rule, line):
        """Shapes of a via that DEF gives by its generation parameters."""
        try:
            bottom, cut, top = rule["LAYERS"]
            cut_width, cut_height = (int(v) for v in rule["CUTSIZE"])
            space_x, space_y = (int(v) for v in rule["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in rule["ENCLOSURE"])
            rows, columns = (int(v) for v in rule.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(v) for v in rule.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) for v in rule.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            fail(f"{self.path}:{line}: via {name} has incomplete generation parameters")
        half_width = (columns * cut_width + (columns - 1) * space_x) / 2
        half_height = (rows * cut_height + (rows - 1) * space_y) / 2

        def around(center_x, center_y, margin_x, margin_y):
            return (center_x - half_width - margin_x, center_y - half_height - margin_y,
                    center_x + half_width + margin_x, center_y + half_height + margin_y)

        return {
            bottom: [around(origin_x + offsets[0], origin_y + offsets[1], bottom_x, bottom_y)],
            cut: [around(origin_x, origin_y, 0, 0)],
            top: [around(origin_x + offsets[2], origin_y + offsets[3], top_x, top_y)],
        }

    def read_components(self, tokens):
        for statement in self.statements(tokens):
            words = [word for _, word in statement]
            if words[0] != "-" or len(words) < 3:
                fail(f"{self.path}:{statement[0][0]}: component statement does not start with '- name master'")
            name, master = words[1], words[2]
            placement = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTS:
                        fail(f"{self.path}:{statement[index][0]}: bad placement of {name}")
                    placement = ((self.coordinate(statement[index + 2]), self.coordinate(statement[index + 3])),
                                 words[index + 5])
            self.components[name] = (master, placement, statement[0][0])

    def read_net(self, statement, special):
        words = [word for _, word in statement]
        if words[0] != "-":
            fail(f"{self.path}:{statement[0][0]}: net statement does not start with '-'")
        name = words[1]
        connections = []
        use = None
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            connections.append((words[index + 1], words[index + 2]))
            index = end + 1
        routing = []
        while index < len(words):
            if words[index] != "+":
                fail(f"{self.path}:{statement[index][0]}: unexpected '{words[index]}' in net {name}")
            key = words[index + 1]
            index += 2
            if key == "USE":
                use = words[index]
                index += 1
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = self.read_wiring(statement, index, name, routing, special)
            elif key in ("RECT", "POLYGON", "VIA"):
                index = self.read_wiring(statement, index - 2, name, routing, special)
            else:
                while index < len(words) and words[index] != "+":
                    index += 1
        if special:
            if use not in SUPPLY_USES:
                return
            self.supply_nets[name] = use
            self.connections.extend((component, pin, name) for component, pin in connections)
        self.placed_vias.extend(routing)

    def read_wiring(self, statement, index, net, routing, special):
        """Read one wiring clause up to the next '+ KEY' that does not belong to it, placing its vias."""
        words = [word for _, word in statement]
        point = None
        expect_layer = True
        while index < len(words):
            word = words[index]
            line = statement[index][0]
            if expect_layer:
                key = words[index + 1] if word == "+" else None
                if key in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                if key in ("RECT", "POLYGON"):
                    index += 2
                    index = self.skip_shape(statement, index)
                    expect_layer = False
                    continue
                if key == "VIA":
                    via = words[index + 2]
                    index += 3
                    orient = "N"
                    if words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    while index < len(words) and words[index] == "(":
                        x, y = self.coordinate(statement[index + 1]), self.coordinate(statement[index + 2])
                        routing.append((net, via, orient, x, y, line))
                        index += 4
                    expect_layer = False
                    continue
                if key is not None:
                    return index
                index += 1
                if special:
                    self.coordinate(statement[index])
                    index += 1
                point = None
                expect_layer = False
                continue
            if word == "+":
                key = words[index + 1]
                if key in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                if key in ("RECT", "POLYGON", "VIA"):
                    expect_layer = True
                    continue
                return index
            if word == "NEW":
                expect_layer = True
                index += 1
                continue
            if word == "(":
                values = []
                index += 1
                while words[index] != ")":
                    values.append(statement[index])
                    index += 1
                index += 1
                if len(values) not in (2, 3):
                    fail(f"{self.path}:{line}: bad routing point in net {net}")
                x = point[0] if values[0][1] == "*" and point else None
                y = point[1] if values[1][1] == "*" and point else None
                x = self.coordinate(values[0]) if x is None else x
                y = self.coordinate(values[1]) if y is None else y
                point = (x, y)
                continue
            if word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if word == "TAPER":
                index += 1
                continue
            if word == "RECT":
                index += 6
                continue
            if word == "VIRTUAL":
                index += 4
                continue
            if point is None:
                fail(f"{self.path}:{line}: via {word} in net {net} has no point")
            via = word
            index += 1
            orient = "N"
            if index < len(words) and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if index < len(words) and words[index] == "DO":
                try:
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                except (ValueError, IndexError):
                    fail(f"{self.path}:{line}: bad via array of {via} in net {net}")
                index += 7
            for column in range(columns):
                for row in range(rows):
                    routing.append((net, via, orient, point[0] + column * step_x, point[1] + row * step_y, line))
        return index

    def skip_shape(self, statement, index):
        words = [word for _, word in statement]
        index += 1
        if words[index] == "+" and words[index + 1] == "MASK":
            index += 3
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        return index


# Check

def main():
    parser = argparse.ArgumentParser(description="Checks that every supply via landing on a macro lies on a "
                                                 "supply pin of the same net.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef_files", metavar="LEF", nargs="+")
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--examples", type=int, default=4)
    options = parser.parse_args()

    print(f"macro_landings: reading {options.def_file}", flush=True)
    design = DefReader(options.def_file)
    design.read()
    print(f"macro_landings: {len(design.components)} components, {len(design.vias)} via definitions, "
          f"supply nets {', '.join(f'{n} ({u})' for n, u in sorted(design.supply_nets.items()))}, "
          f"{len(design.placed_vias)} vias on them", flush=True)

    library = LefReader(design.dbu)
    for path in options.lef_files:
        library.read(path, options.macro, options.layer)
    if options.macro not in library.macros:
        fail(f"no LEF given defines MACRO {options.macro}")
    macro = library.macros[options.macro]
    width, height = macro["size"]
    print(f"macro_landings: {options.macro} from {macro['path']}, {width / design.dbu:.3f} x "
          f"{height / design.dbu:.3f} um, {options.layer} supply pins "
          + ", ".join(f"{pin} {len(p['shapes'])} shapes" for pin, p in sorted(macro["pins"].items())))
    if not any(p["shapes"] for p in macro["pins"].values()):
        fail(f"{options.macro} has no supply pin shape on {options.layer}")

    # Place the macros and their pins
    instances = {}
    for name, (master, placement, line) in design.components.items():
        if master != options.macro:
            continue
        if placement is None:
            fail(f"{options.def_file}:{line}: {name} is not placed")
        origin, orient = placement
        pins = []
        for pin, data in macro["pins"].items():
            for rect in data["shapes"]:
                pins.append((pin, rect, place_rect(rect, orient, origin, width, height)))
        instances[name] = {"footprint": place_rect((0, 0, width, height), orient, origin, width, height),
                           "orient": orient, "origin": origin, "pins": pins, "nets": {}}
    if not instances:
        fail(f"{options.def_file} places no {options.macro}")

    # Tie the macro pins to the supply nets
    for component, pin, net in design.connections:
        for name, instance in instances.items():
            if component in ("*", name) and pin in macro["pins"]:
                instance["nets"][pin] = net
    for name, instance in instances.items():
        for pin in macro["pins"]:
            if pin not in instance["nets"]:
                fail(f"{name} pin {pin} is on no supply net")
        print(f"macro_landings: {name} at ({instance['origin'][0] / design.dbu:.3f}, "
              f"{instance['origin'][1] / design.dbu:.3f}) {instance['orient']}, "
              + ", ".join(f"{pin} on {net}" for pin, net in sorted(instance["nets"].items())))

    # Find the landings over each macro
    landings = []
    for net, via, orient, x, y, line in design.placed_vias:
        shapes = design.vias.get(via, library.vias.get(via))
        if shapes is None:
            fail(f"{options.def_file}:{line}: via {via} is defined neither in the DEF nor in a LEF given")
        if options.layer not in shapes:
            continue
        box = orient_via_rect(bounding_box(shapes[options.layer]), orient)
        landing = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
        hits = [name for name, instance in instances.items() if touches(landing, instance["footprint"])]
        if len(hits) > 1:
            fail(f"{options.def_file}:{line}: the {options.layer} landing of {via} on {net} touches "
                 f"{' and '.join(hits)}")
        if hits:
            landings.append((hits[0], net, via, (x, y), landing, line))
    if not landings:
        fail(f"no via on a supply net lands on {options.layer} over a {options.macro}")

    # Match each landing to a pin shape
    def microns(rect):
        return "(" + " ".join(f"{v / design.dbu:.3f}" for v in rect) + ")"

    counts = defaultdict(int)
    bars = defaultdict(set)
    errors = []
    examples = {}
    for name, net, via, point, landing, line in landings:
        instance = instances[name]
        own = [(pin, rect, placed) for pin, rect, placed in instance["pins"]
               if instance["nets"][pin] == net and inside(landing, placed)]
        where = (f"{via} on {net} at ({point[0] / design.dbu:.3f}, {point[1] / design.dbu:.3f}), "
                 f"{options.layer} {microns(landing)} over {name}")
        if own:
            pin, rect, placed = own[0]
            counts[(name, net)] += 1
            bars[(name, net)].add(placed)
            if (name, net) not in examples:
                examples[(name, net)] = (f"{where} lies in {pin} shape {microns(placed)}, "
                                         f"LEF {microns(rect)} placed {instance['orient']}")
            continue
        other = [(pin, placed) for pin, _, placed in instance["pins"]
                 if instance["nets"][pin] != net and touches(landing, placed)]
        partial = [(pin, placed) for pin, _, placed in instance["pins"]
                   if instance["nets"][pin] == net and touches(landing, placed)]
        if other:
            pin, placed = other[0]
            errors.append(f"{where} lands on {pin} shape {microns(placed)} of net {instance['nets'][pin]}")
        elif partial:
            pin, placed = partial[0]
            errors.append(f"{where} reaches out of {pin} shape {microns(placed)}")
        else:
            errors.append(f"{where} lies within no {options.layer} shape of a pin on {net}")

    # Report
    print(f"macro_landings: {'macro':<36} {'net':<5} {'landings':>8}  pin shapes reached")
    for name in sorted(instances):
        for pin, net in sorted(instances[name]["nets"].items()):
            shapes = sum(1 for p, _, _ in instances[name]["pins"] if p == pin)
            print(f"macro_landings: {name:<36} {net:<5} {counts[(name, net)]:>8}  "
                  f"{len(bars[(name, net)])} of {shapes}")
            if counts[(name, net)] == 0:
                errors.append(f"{name} has no landing on net {net}")
    for key in sorted(examples)[:options.examples]:
        print(f"macro_landings: example {examples[key]}")
    checked = sum(counts.values())
    print(f"macro_landings: {len(landings)} {options.layer} landings over {len(instances)} macros, "
          f"{checked} in a pin shape of their own net, {len(landings) - checked} not")
    for error in errors:
        print(f"macro_landings: FAIL {error}")
    if errors:
        fail(f"{len(errors)} error{'' if len(errors) == 1 else 's'}")
    print("macro_landings: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"macro_landings: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
    except (IndexError, ValueError) as error:
        print(f"macro_landings: FAIL, cannot parse the input ({type(error).__name__}: {error})", file=sys.stderr)
        sys.exit(1)
