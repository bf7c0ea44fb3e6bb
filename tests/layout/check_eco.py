#!/usr/bin/env python3
# ECO layout against its base

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

FLOP = re.compile(r"^(DFF|SDF)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeregfile")
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^TIELO")
CHAIN_GATE = re.compile(r"^scan_out_gate_")
BUFFER = re.compile(r"^(BUF|HB|INV)")
POINT = re.compile(r"\( (\S+) (\S+)(?: (\S+))? \)")

# Output pins of the standard cells, and the pins of a flop that stay with the chain
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SCAN_PINS = {"CLK", "SE", "SI"}
WIRE_WORDS = {"RECT", "VIRTUAL", "TAPER", "MASK", "STYLE"}


def read_def(path):
    """Components {name: (master, x, y, orient)}, nets {name: (pins, is_clock, wiring hash)},
    wiring {name: text} and the frame (die area, rows, pins)."""
    print("check_eco: reading %s" % path)
    with open(path) as source:
        text = source.read()
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place is None:
            components[words[1]] = (words[2], None, None, None)
        else:
            components[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    nets = {}
    wiring = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+ ROUTED")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        wiring[words[1]] = statement[len(head):]
        nets[words[1]] = (pins, "+ USE CLOCK" in head, hashlib.sha1(wiring[words[1]].encode()).hexdigest())
    return components, nets, wiring, read_frame(text)


def read_frame(text):
    """Die area, rows and pin statements, each with its whitespace folded."""
    die = re.search(r"\nDIEAREA ([^;]*);", text)
    rows = [" ".join(row.split()) for row in re.findall(r"\nROW [^;]*;", text)]
    pins = {}
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("\nEND PINS")]
        for statement in section.split(";")[1:]:
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                pins[words[1]] = " ".join(words)
    return {"die": " ".join(die.group(1).split()) if die else None, "rows": rows, "pins": pins}


def check_cells(base, eco, args):
    """Cells added, removed and moved, for an ECO that places new cells."""
    base_cells, base_nets = base[:2]
    eco_cells, eco_nets = eco[:2]
    lines = []
    failures = []

    def logic(cells):
        return {name for name, entry in cells.items() if not PHYSICAL.match(entry[0])}

    # Cells added, removed, moved and resized, fillers and taps aside
    added = sorted(logic(eco_cells) - logic(base_cells))
    removed = sorted(logic(base_cells) - logic(eco_cells))
    kept = sorted(logic(base_cells) & logic(eco_cells))
    moved = [name for name in kept if eco_cells[name][1:] != base_cells[name][1:]]
    resized = [name for name in kept if eco_cells[name][0] != base_cells[name][0]]
    flops_added = [name for name in added if FLOP.match(eco_cells[name][0])]
    gates_added = [name for name in added if name not in flops_added]
    flops_removed = [name for name in removed if FLOP.match(base_cells[name][0])]

    lines.append("gates_added %d" % len(gates_added))
    for master, count in sorted(Counter(eco_cells[name][0] for name in gates_added).items()):
        lines.append("  gate %s %d" % (master, count))
    lines.append("flops_added %d" % len(flops_added))
    for master, count in sorted(Counter(eco_cells[name][0] for name in flops_added).items()):
        lines.append("  flop %s %d" % (master, count))
    lines.append("cells_removed %d (flops %d)" % (len(removed), len(flops_removed)))
    for name in flops_removed:
        lines.append("  flop_removed %s" % name)
    lines.append("cells_moved %d" % len(moved))
    for name in moved:
        lines.append("  moved %s" % name)
    lines.append("cells_resized %d" % len(resized))
    for name in resized:
        lines.append("  resized %s %s -> %s" % (name, base_cells[name][0], eco_cells[name][0]))
    physical_added = len(set(eco_cells) - logic(eco_cells) - set(base_cells))
    physical_removed = len(set(base_cells) - logic(base_cells) - set(eco_cells))
    lines.append("fillers_and_taps_added %d removed %d" % (physical_added, physical_removed))

    # Clock tree, macros and the clock nets of new flops
    clock_cells = {cell for pins, is_clock, _ in base_nets.values() if is_clock for cell, pin in pins
                   if cell != "PIN" and not FLOP.match(base_cells.get(cell, ("",))[0])}
    changed_clock_cells = sorted(name for name in clock_cells
                                 if name not in eco_cells or eco_cells[name] != base_cells[name])
    new_clock_cells = sorted({cell for pins, is_clock, _ in eco_nets.values() if is_clock for cell, pin in pins
                              if cell in gates_added})
    macros_changed = sorted(name for name, entry in base_cells.items()
                            if MACRO.match(entry[0]) and eco_cells.get(name) != entry)
    lines.append("clock_cells_changed %d" % len(changed_clock_cells))
    lines.append("clock_cells_added %d" % len(new_clock_cells))
    lines.append("macros_changed %d" % len(macros_changed))
    for name in flops_added:
        leaves = [net for net, (pins, is_clock, _) in eco_nets.items() if (name, "CLK") in pins]
        lines.append("  flop %s clock %s" % (name, " ".join(leaves) or "none"))
        if not leaves or leaves[0] not in base_nets:
            failures.append("new flop %s is not on an existing clock net" % name)

    # Nets whose wiring changed
    rerouted = [net for net in eco_nets if net not in base_nets or eco_nets[net][2] != base_nets[net][2]]
    lines.append("nets_rerouted %d" % len(rerouted))

    # Targets of the ECO
    if len(gates_added) > args.max_gates:
        failures.append("%d gates added, over %d" % (len(gates_added), args.max_gates))
    if len(flops_added) > args.max_flops:
        failures.append("%d flops added, over %d" % (len(flops_added), args.max_flops))
    if len(moved) > args.max_moved:
        failures.append("%d existing cells moved, over %d" % (len(moved), args.max_moved))
    if changed_clock_cells:
        failures.append("clock tree cells changed: %s" % " ".join(changed_clock_cells[:5]))
    if new_clock_cells:
        failures.append("new cells on clock nets: %s" % " ".join(new_clock_cells[:5]))
    if macros_changed:
        failures.append("macros moved or removed: %s" % " ".join(macros_changed))

    summary = ("gates %d <= %d, flops %d <= %d, moved %d <= %d, clock tree and macros unchanged"
               % (len(gates_added), args.max_gates, len(flops_added), args.max_flops,
                  len(moved), args.max_moved))
    return lines, failures, summary


def wiring_shapes(wiring):
    """Shapes of a net's wiring {metal layer or via name: set}, with '*' resolved and ends sorted."""
    shapes = defaultdict(set)
    for element in re.split(r"\+ ROUTED |\bNEW ", wiring.split(";")[0])[1:]:
        element = element.split(" + ")[0]
        points = []
        for match in POINT.finditer(element):
            x = points[-1][0] if match.group(1) == "*" else int(match.group(1))
            y = points[-1][1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y, match.group(3)) if match.group(3) else (x, y))
        rect = re.search(r"RECT \(([^)]*)\)", element)
        words = re.sub(r"\([^)]*\)", " ", element).split()
        vias = [word for word in words[1:] if word not in WIRE_WORDS and not word.isdigit()]
        if vias:
            shapes[vias[0]].add((words[0], tuple(points)))
        else:
            shapes[words[0]].add((tuple(sorted(points)), rect.group(1).strip() if rect else None))
    return shapes


def pin_nets(nets):
    """Net of every instance pin {instance: {pin: net}}."""
    pins_of = defaultdict(dict)
    for net, (pins, is_clock, _) in nets.items():
        for instance, pin in pins:
            if instance != "PIN":
                pins_of[instance][pin] = net
    return pins_of


def loads(nets, net, driver):
    return [pin for pin in nets[net][0] if pin != driver] if net in nets else []


def functional(pins, cells, nets, pins_of, depth=0):
    """Loads other than the scan chain's, following the buffers that timing repair put into the chain."""
    found = []
    for instance, pin in pins:
        if pin == "SI" or CHAIN_GATE.match(instance):
            continue
        net = pins_of.get(instance, {}).get("Y")
        if BUFFER.match(cells.get(instance, ("",))[0]) and net and depth < 8:
            if not functional(loads(nets, net, (instance, "Y")), cells, nets, pins_of, depth + 1):
                continue
        found.append((instance, pin))
    return found


def compare_components(base_cells, eco_cells):
    lines = []
    failures = []
    def logic_first(names, cells):
        return sorted(names, key=lambda name: (bool(PHYSICAL.match(cells[name][0])), name))

    added = logic_first(set(eco_cells) - set(base_cells), eco_cells)
    removed = logic_first(set(base_cells) - set(eco_cells), base_cells)
    kept = logic_first(set(base_cells) & set(eco_cells), base_cells)
    moved = [name for name in kept if eco_cells[name][1:] != base_cells[name][1:]]
    resized = [name for name in kept if eco_cells[name][0] != base_cells[name][0]]
    lines.append("components %d added %d removed %d moved %d resized %d"
                 % (len(base_cells), len(added), len(removed), len(moved), len(resized)))

    # Offenders by kind, ten of each
    for name in added[:10]:
        lines.append("  added %s %s" % (name, eco_cells[name][0]))
    for name in removed[:10]:
        lines.append("  removed %s %s" % (name, base_cells[name][0]))
    for name in moved[:10]:
        lines.append("  moved %s %s (%s %s) %s -> (%s %s) %s"
                     % ((name, base_cells[name][0]) + base_cells[name][1:] + eco_cells[name][1:]))
    for name in resized[:10]:
        lines.append("  resized %s %s -> %s" % (name, base_cells[name][0], eco_cells[name][0]))
    for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            failures.append("components %s: %d (%s)" % (kind, len(names), " ".join(names[:10])))

    # Macros
    macros = [name for name, entry in base_cells.items() if MACRO.match(entry[0])]
    macros_changed = [name for name in macros if eco_cells.get(name) != base_cells[name]]
    lines.append("macros %d changed %d" % (len(macros), len(macros_changed)))
    return lines, failures


def compare_frame(base_frame, eco_frame):
    lines = []
    failures = []
    if eco_frame["die"] == base_frame["die"]:
        lines.append("die_area unchanged")
    else:
        lines.append("die_area changed %s -> %s" % (base_frame["die"], eco_frame["die"]))
        failures.append("die area changed")
    rows_changed = len(set(base_frame["rows"]) ^ set(eco_frame["rows"]))
    lines.append("rows %d changed %d" % (len(base_frame["rows"]), rows_changed))
    if rows_changed:
        failures.append("rows changed: %d" % rows_changed)
    base_pins = base_frame["pins"]
    eco_pins = eco_frame["pins"]
    pins_changed = sorted(name for name in set(base_pins) | set(eco_pins)
                          if base_pins.get(name) != eco_pins.get(name))
    lines.append("pins %d changed %d" % (len(base_pins), len(pins_changed)))
    for name in pins_changed[:10]:
        lines.append("  pin %s" % name)
    if pins_changed:
        failures.append("pins changed: %d (%s)" % (len(pins_changed), " ".join(pins_changed[:10])))
    return lines, failures


def spares_used(base_cells, eco_cells, eco_nets, eco_pins, ties, args):
    lines = []
    failures = []
    spares = sorted(name for name, entry in base_cells.items() if SPARE.match(name) and not TIE.match(entry[0]))
    flops = [name for name in spares if FLOP.match(base_cells[name][0])]
    used = []
    for name in spares:
        for pin, net in eco_pins.get(name, {}).items():
            if net in ties:
                continue
            if name in flops and pin in SCAN_PINS:
                continue
            if name in flops and pin in OUTPUTS and not functional(loads(eco_nets, net, (name, pin)),
                                                                   eco_cells, eco_nets, eco_pins):
                continue
            used.append(name)
            break
    gates_used = [name for name in used if name not in flops]
    flops_used = [name for name in used if name in flops]
    lines.append("spare_cells gates %d flops %d ties %d" % (len(spares) - len(flops), len(flops), len(ties)))

    # Spares taken, by master
    lines.append("spare_gates_used %d" % len(gates_used))
    for master, count in sorted(Counter(base_cells[name][0] for name in gates_used).items()):
        lines.append("  gate %s %d" % (master, count))
    lines.append("spare_flops_used %d" % len(flops_used))
    for master, count in sorted(Counter(base_cells[name][0] for name in flops_used).items()):
        lines.append("  flop %s %d" % (master, count))
    for name in flops_used:
        lines.append("  flop_used %s" % name)
    if len(gates_used) > args.max_gates:
        failures.append("%d spare gates used, over %d" % (len(gates_used), args.max_gates))
    if len(flops_used) > args.max_flops:
        failures.append("%d spare flops used, over %d" % (len(flops_used), args.max_flops))
    return lines, failures, len(gates_used), len(flops_used)


def retired_cells(base_cells, eco_cells, base_nets, eco_nets, base_pins, eco_pins, ties):
    lines = []
    failures = []

    def drives(cells, nets, pins_of, name):
        for pin, net in pins_of.get(name, {}).items():
            if pin in OUTPUTS:
                pins = loads(nets, net, (name, pin))
                if functional(pins, cells, nets, pins_of) if FLOP.match(cells[name][0]) else pins:
                    return True
        return False

    # Cells whose loads are gone
    retired = []
    for name, entry in sorted(base_cells.items()):
        if name not in eco_cells or SPARE.match(name) or PHYSICAL.match(entry[0]) or MACRO.match(entry[0]):
            continue
        if drives(base_cells, base_nets, base_pins, name) and not drives(eco_cells, eco_nets, eco_pins, name):
            retired.append(name)
    flops = [name for name in retired if FLOP.match(base_cells[name][0])]
    lines.append("cells_retired %d (flops %d)" % (len(retired), len(flops)))
    for master, count in sorted(Counter(base_cells[name][0] for name in retired if name not in flops).items()):
        lines.append("  gate %s %d" % (master, count))

    # Inputs of retired cells on a spare tie net
    untied = {}
    for name in retired:
        pins = [pin for pin in base_pins[name] if pin not in OUTPUTS and pin not in SCAN_PINS
                and eco_pins.get(name, {}).get(pin) not in ties]
        if pins:
            untied[name] = pins
    for name in flops:
        if name in untied:
            lines.append("  flop %s inputs not tied (%s)" % (name, " ".join(untied[name])))
        else:
            lines.append("  flop %s inputs tied" % name)
    for name in retired:
        if name in untied and name not in flops:
            lines.append("  gate_not_tied %s %s (%s)" % (name, base_cells[name][0], " ".join(untied[name])))
    lines.append("retired_not_tied %d" % len(untied))
    if untied:
        names = sorted(untied)
        failures.append("retired cells with inputs not tied: %d (%s)" % (len(names), " ".join(names[:10])))
    return lines, failures, len(retired)


def changed_nets(base_nets, eco_nets, base_wiring, eco_wiring):
    lines = []
    failures = []
    added = set(eco_nets) - set(base_nets)
    removed = set(base_nets) - set(eco_nets)
    kept = set(base_nets) & set(eco_nets)
    repinned = {net for net in kept if sorted(set(base_nets[net][0])) != sorted(set(eco_nets[net][0]))}

    # Wiring by layer, parsed only where the text differs
    layers = Counter()
    rewired = set()
    for net in added | removed | {net for net in kept if base_nets[net][2] != eco_nets[net][2]}:
        base_shapes = wiring_shapes(base_wiring.get(net, ""))
        eco_shapes = wiring_shapes(eco_wiring.get(net, ""))
        differing = [layer for layer in set(base_shapes) | set(eco_shapes) if base_shapes[layer] != eco_shapes[layer]]
        layers.update(differing)
        if differing:
            rewired.add(net)
    changed = added | removed | repinned | rewired
    lines.append("nets_changed %d (added %d, removed %d, pins %d, wiring %d)"
                 % (len(changed), len(added), len(removed), len(repinned), len(rewired & kept)))
    order = sorted(layers, key=lambda layer: (not re.match(r"M\d+$", layer), len(layer), layer))
    lines.append("wiring_changed_on %s" % (", ".join("%s %d" % (layer, layers[layer]) for layer in order) or "none"))

    # Clock nets: the tree's drivers and sinks must stay, while the router may move a clock wire to make way
    clocks = {net for nets in (base_nets, eco_nets) for net, entry in nets.items() if entry[1]}
    clocks_changed = sorted(clocks & (added | removed | repinned))
    clocks_rewired = sorted(clocks & rewired - set(clocks_changed))
    lines.append("clock_nets %d changed %d rewired %d" % (len(clocks), len(clocks_changed), len(clocks_rewired)))
    for net in clocks_changed[:10]:
        lines.append("  clock_net %s" % net)
    for net in clocks_rewired[:10]:
        lines.append("  clock_net_rewired %s" % net)
    if clocks_changed:
        failures.append("clock nets changed: %d (%s)" % (len(clocks_changed), " ".join(clocks_changed[:10])))
    return lines, failures, len(changed)


def check_metal_only(base, eco, args):
    """Spares taken and metal changed, for an ECO that keeps every component in place."""
    base_cells, base_nets, base_wiring, base_frame = base
    eco_cells, eco_nets, eco_wiring, eco_frame = eco
    base_pins = pin_nets(base_nets)
    eco_pins = pin_nets(eco_nets)
    ties = {net for net, (pins, is_clock, _) in eco_nets.items()
            if any(SPARE.match(instance) and TIE.match(eco_cells.get(instance, ("",))[0]) for instance, pin in pins)}

    # Base layers, spares, retired cells and nets
    lines, failures = compare_components(base_cells, eco_cells)
    frame_lines, frame_failures = compare_frame(base_frame, eco_frame)
    spare_lines, spare_failures, gates_used, flops_used = spares_used(base_cells, eco_cells, eco_nets, eco_pins,
                                                                      ties, args)
    retired_lines, retired_failures, retired = retired_cells(base_cells, eco_cells, base_nets, eco_nets,
                                                             base_pins, eco_pins, ties)
    net_lines, net_failures, changed = changed_nets(base_nets, eco_nets, base_wiring, eco_wiring)
    lines += frame_lines + spare_lines + retired_lines + net_lines
    failures += frame_failures + spare_failures + retired_failures + net_failures

    summary = ("metal only: components, die, rows and pins unchanged, spare gates %d <= %d, spare flops %d <= %d, "
               "%d retired cells tied, %d nets changed, clock drivers and sinks unchanged"
               % (gates_used, args.max_gates, flops_used, args.max_flops, retired, changed))
    return lines, failures, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--metal-only", action="store_true")
    parser.add_argument("--max-gates", type=int, default=150)
    parser.add_argument("--max-flops", type=int, default=4)
    parser.add_argument("--max-moved", type=int, default=200)
    args = parser.parse_args()

    base = read_def(args.base)
    eco = read_def(args.eco)
    check = check_metal_only if args.metal_only else check_cells
    lines, failures, summary = check(base, eco, args)

    for failure in failures:
        lines.append("FAIL %s" % failure)
    if not failures:
        lines.append("PASS " + summary)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("  "):
            print("check_eco: " + line if not line.startswith(("PASS", "FAIL")) else line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
