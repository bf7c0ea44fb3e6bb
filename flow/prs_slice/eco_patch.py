#!/usr/bin/env python3
# Functional patch of the routed slice

import argparse
import fnmatch
import gzip
import re
import subprocess
import sys
from collections import defaultdict

import numpy

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG)")
SIZE_SUFFIX = re.compile(r"(x\d+(p\d+)?f?|x\d+DC)?_ASAP7_75t_(R|L|SL)$")
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-FxXzZ]+|\d+|\S")


def function_of(master):
    """Cell function without drive strength and threshold voltage."""
    return SIZE_SUFFIX.sub("", master)


def pin_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    """Flat structural Verilog: ports, instances and the pins on each net."""

    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        self.directions = directions
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", source.read(), flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = self.tokens(statement)
            if tokens:
                self.statement(tokens)
        self.index()

    @staticmethod
    def tokens(statement):
        raw = TOKEN.findall(statement)
        merged = []
        position = 0
        while position < len(raw):
            token = raw[position]
            if token.startswith("\\"):
                token = token[1:]
            if raw[position + 1:position + 2] == ["["] and re.match(r"[A-Za-z_\\]", raw[position]) \
                    and len(raw) > position + 3 and raw[position + 3] == "]" and raw[position + 2].isdigit():
                token = "%s[%s]" % (token, raw[position + 2])
                position += 3
            merged.append(token)
            position += 1
        return merged

    def statement(self, tokens):
        keyword = tokens[0]
        if keyword in ("input", "output", "inout"):
            names = [token for token in tokens[1:] if re.match(r"[A-Za-z_]", token)]
            width = None
            if tokens[1] == "[":
                msb, lsb = int(tokens[2]), int(tokens[4])
                width = (msb, lsb)
            for name in names:
                if width:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        self.ports["%s[%d]" % (name, bit)] = keyword
                else:
                    self.ports[name] = keyword
        elif keyword == "wire":
            return
        elif keyword == "assign":
            self.aliases[tokens[1]] = tokens[3]
        else:
            master, name = tokens[0], tokens[1]
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] != ".":
                    position += 1
                    continue
                pin = tokens[position + 1]
                depth = 0
                value = []
                position += 2
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            position += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    value.append(token)
                    position += 1
                nets = [token for token in value if token not in ("{", "}", ",")]
                if len(nets) == 1 and "{" not in value:
                    pins[pin] = nets[0]
                elif nets:
                    for bit, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, bit)] = net
                position += 1
            self.cells[name] = (master, pins)

    def direction(self, master, pin):
        return self.directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin))

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        for port, kind in self.ports.items():
            net = port
            if kind == "input":
                self.driver[net] = ("port", port)
            else:
                self.port_loads[self.aliases.get(port, port)].append(port)
        for name, (master, pins) in self.cells.items():
            if master not in self.directions:
                raise SystemExit("eco_patch: no LEF view of %s (%s)" % (master, name))
            for pin, net in pins.items():
                if net.startswith(("1'b", "1'h")):
                    raise SystemExit("eco_patch: constant on %s/%s in %s" % (name, pin, self.path))
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif self.direction(master, pin) == "INPUT":
                    self.loads[net].append((name, pin))

    def is_leaf(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not SIZE_SUFFIX.search(master)

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if re.match(r"^(DFF|SDF)", master)}


def cell_functions(liberty_files):
    """Output functions of the cells, by master and pin, as Python expressions."""
    functions = defaultdict(dict)
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


class Cone:
    """Values of one net for every assignment of the registers and ports it reads."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions

    def support(self, net, seen=None):
        seen = set() if seen is None else seen
        leaves = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port" or self.netlist.is_leaf(driver[0]):
                leaves.add(self.leaf(net))
                continue
            master, pins = self.netlist.cells[driver[0]]
            stack.extend(n for p, n in pins.items() if self.netlist.direction(master, p) == "INPUT")
        return leaves

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        return ("net", net) if driver is None else driver

    def value(self, net, inputs, memo):
        if net in memo:
            return memo[net]
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port" or self.netlist.is_leaf(driver[0]):
            memo[net] = inputs[self.leaf(net)]
            return memo[net]
        name, pin = driver
        master, pins = self.netlist.cells[name]
        expression = self.functions[master][pin]
        values = {p: self.value(n, inputs, memo) for p, n in pins.items()
                  if self.netlist.direction(master, p) == "INPUT"}
        memo[net] = eval(expression, {"__builtins__": {}}, values)
        return memo[net]


def same_function(base_cone, base_net, eco_cone, eco_net, limit):
    """Whether two cones compute the same function, tried on every input; None where they read too many."""
    leaves = sorted(base_cone.support(base_net) | eco_cone.support(eco_net))
    if len(leaves) > limit:
        return None
    patterns = numpy.arange(1 << len(leaves), dtype=numpy.uint64)
    inputs = {leaf: ((patterns >> numpy.uint64(bit)) & numpy.uint64(1)).astype(bool)
              for bit, leaf in enumerate(leaves)}
    return bool(numpy.array_equal(base_cone.value(base_net, inputs, {}), eco_cone.value(eco_net, inputs, {})))


class Signatures:
    """Structural identity of nets, with buffers taken as wires."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.ids = {}
        self.memo = {}

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            key = ("undriven", net)
        elif driver[0] == "port":
            key = ("port", driver[1])
        else:
            name, pin = driver
            master, pins = netlist.cells[name]
            function = function_of(master)
            if netlist.is_leaf(name):
                key = ("leaf", name, pin)
            elif function == "BUF":
                key = None
                self.memo[net] = self.of(pins["A"])
                return self.memo[net]
            else:
                inputs = tuple(sorted((p, self.of(n)) for p, n in pins.items()
                                      if netlist.direction(master, p) == "INPUT"))
                key = ("gate", function, pin, inputs)
        self.memo[net] = self.intern(key)
        return self.memo[net]


def endpoints(netlist):
    """Input pins of registers, clock gates and macros, keyed by instance and pin."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_leaf(name):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "INPUT" or pin in ("CLK", "rclk", "wclk", "SE", "SI"):
                continue
            points[(name, pin)] = net
    return points


def map_onto_spares(new_cells, flops, rewired, functions, directions, args):
    """New cells mapped onto the spare kinds, and the references that the mapping replaced."""
    identifiers = {}

    def identifier(target):
        if target not in identifiers:
            identifiers[target] = "%s_%d" % ("i" if target[0] == "old" else "n", len(identifiers))
        return identifiers[target]

    # Nets that the new cells drive, and those that the rest of the patch reads from them
    driven = {}
    for cell, master, connections in new_cells:
        for pin, target in connections:
            if directions[master].get(pin) == "OUTPUT":
                driven[target] = (cell, master, pin)
    read = {target for name, master, connections in flops for pin, target in connections if target in driven}
    read |= {target for name, pin, old, target in rewired if target in driven}
    inputs = sorted({target for cell, master, connections in new_cells for pin, target in connections
                     if directions[master].get(pin) == "INPUT" and target not in driven})
    outputs = sorted(read)

    # The cone as assignments of the cells' functions
    lines = ["module eco_cone (%s);" % ", ".join(identifier(target) for target in inputs + outputs)]
    lines += ["input %s;" % identifier(target) for target in inputs]
    lines += ["output %s;" % identifier(target) for target in outputs]
    lines += ["wire %s;" % identifier(target) for target in sorted(driven) if target not in read]
    for cell, master, connections in new_cells:
        pins = dict(connections)
        for pin, expression in functions[master].items():
            if pin not in pins:
                continue
            text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda found: identifier(pins[found.group(1)]), expression)
            lines.append("assign %s = %s;" % (identifier(pins[pin]), text))
    lines.append("endmodule")
    with open(args.cone, "w") as cone:
        cone.write("// Generated by flow/prs_slice/eco_patch.py: the patch's new logic, for mapping onto spares\n")
        cone.write("\n".join(lines) + "\n")

    # Map it and read the cells back
    mapped_path = args.cone.replace(".v", "_mapped.v")
    command = args.map_command.split() + [args.cone, mapped_path, " ".join(args.spare_kinds), " ".join(args.libs)]
    print("eco_patch: mapping %d cells onto %d kinds" % (len(new_cells), len(args.spare_kinds)))
    if subprocess.run(command).returncode != 0:
        raise SystemExit("eco_patch: the mapping onto spares failed")
    mapped = Netlist(mapped_path, directions)
    by_identifier = {name: target for target, name in identifiers.items()}

    def resolve(net):
        seen = set()
        while net in mapped.aliases and net not in seen:
            seen.add(net)
            net = mapped.aliases[net]
        return net

    internal = {}

    def reference(net):
        net = resolve(net)
        if net in by_identifier:
            return by_identifier[net]
        if net.startswith(("1'b", "1'h")):
            raise SystemExit("eco_patch: the mapped cone has a constant, which no spare gives")
        internal.setdefault(net, ("new", "%smap_net_%d" % (args.prefix, len(internal))))
        return internal[net]

    kinds = {re.sub(r"_ASAP7_75t_(R|L|SL)$", "", kind) for kind in args.spare_kinds}
    cells = []
    for name in sorted(mapped.cells, key=lambda cell: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", cell)]):
        master, pins = mapped.cells[name]
        if re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master) not in kinds:
            raise SystemExit("eco_patch: the mapping used %s, which is not a spare kind" % master)
        cells.append(("%s%d" % (args.prefix, len(cells)), master,
                      [(pin, reference(net)) for pin, net in sorted(pins.items())]))

    # Outputs that the mapping tied straight to an input or to another output
    substitutes = {}
    for target in outputs:
        found = reference(identifier(target))
        if found != target:
            substitutes[target] = found
    for target in outputs:
        if target in substitutes or any(found == target for cell in cells for pin, found in cell[2]
                                        if directions[cell[1]].get(pin) == "OUTPUT"):
            continue
        raise SystemExit("eco_patch: the mapped cone does not drive %s" % target[1])
    print("eco_patch: %d cells after the mapping, %d outputs taken from other nets" % (len(cells), len(substitutes)))
    return cells, substitutes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--eco-synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--support-limit", type=int, default=22)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare-kinds", nargs="+", default=[],
                        help="map the new logic onto these cells, the kinds that the layout holds as spares")
    parser.add_argument("--map-command", help="command that maps CONE.v onto the kinds: CMD CONE.v OUT.v KINDS LIBS")
    parser.add_argument("--cone", help="Verilog of the new logic, written for the mapping")
    parser.add_argument("--metal-only", action="store_true",
                        help="retire dead cells in place and keep the chains, rather than remove and bypass them")
    args = parser.parse_args()
    if args.spare_kinds and not (args.map_command and args.cone):
        raise SystemExit("eco_patch: --spare-kinds needs --map-command and --cone")

    directions = pin_directions(args.lefs)
    base = Netlist(args.base_synth, directions)
    eco = Netlist(args.eco_synth, directions)
    layout = Netlist(args.layout, directions)
    print("eco_patch: read %d, %d and %d cells" % (len(base.cells), len(eco.cells), len(layout.cells)))

    # Compare the next state of every register, clock gate and macro input
    base_signatures = Signatures(base)
    eco_signatures = Signatures(eco)
    eco_signatures.ids = base_signatures.ids
    base_points = endpoints(base)
    eco_points = endpoints(eco)
    removed = sorted(base.registers() - eco.registers())
    added = sorted(eco.registers() - base.registers())
    differ = sorted(point for point, net in eco_points.items()
                    if point in base_points and eco_signatures.of(net) != base_signatures.of(base_points[point]))
    scoped = [point for point in differ if any(fnmatch.fnmatchcase(point[0], scope) for scope in args.scope)]
    print("eco_patch: %d of %d input pins differ in structure, %d of them in %s"
          % (len(differ), len(eco_points), len(scoped), " ".join(args.scope)))

    # Keep the pins whose function is the same on every input as they are
    functions = cell_functions(args.libs)
    base_cone = Cone(base, functions)
    eco_cone = Cone(eco, functions)
    changed = []
    for point in scoped:
        same = same_function(base_cone, base_points[point], eco_cone, eco_points[point], args.support_limit)
        verdict = {True: "same function", False: "changed", None: "taken as changed, too many inputs to try"}[same]
        print("eco_patch: %s/%s %s" % (point[0], point[1], verdict))
        if not same:
            changed.append(point)
    for point in sorted(set(eco_points) - set(base_points)):
        if point[0] not in added:
            raise SystemExit("eco_patch: %s/%s is new on a kept cell" % point)
    for name in removed + added:
        print("eco_patch: %s %s" % ("removed" if name in removed else "added", name))
    missing = [name for name in base.registers() if name not in layout.cells]
    if missing:
        raise SystemExit("eco_patch: registers of the base netlist are not in the layout: %s" % missing[:5])

    # Nets of the layout by structure, read from the layout itself, since the base flow's repairs may
    # have rebuilt logic under the synthesized nets' names
    layout_signatures = Signatures(layout)
    layout_signatures.ids = base_signatures.ids
    available = {}
    for net, driver in sorted(layout.driver.items()):
        if driver[0] == "port" or net in layout.ports or net in layout.port_loads or driver[0] in removed:
            continue
        available.setdefault(layout_signatures.of(net), net)
    print("eco_patch: %d nets of the layout by structure" % len(available))

    # Layout net of a port, behind its input buffer where there is one
    # Hold repair can put a buffer between the port and its input buffer, so single buffers are followed
    # until the input buffer; logic on a port's own net would leave the port unbuffered.
    def port_net(port):
        net = port
        while True:
            loads = layout.loads.get(net, [])
            if len(loads) != 1 or function_of(layout.cells[loads[0][0]][0]) != "BUF":
                return net
            net = layout.cells[loads[0][0]][1]["Y"]
            if loads[0][0].startswith("input"):
                return net

    # Copy the cones of the changed pins, stopping at nets the layout has
    new_cells = []
    new_nets = {}
    layout_of = {}

    def place_net(net):
        signature = eco_signatures.of(net)
        if signature in layout_of:
            return layout_of[signature]
        driver = eco.driver.get(net)
        if driver is None:
            raise SystemExit("eco_patch: net %s of the new netlist has no driver" % net)
        if driver[0] == "port":
            result = ("old", port_net(driver[1]))
        elif eco.is_leaf(driver[0]):
            name, pin = driver
            if name in added:
                result = ("new", "%sreg_%d_%s" % (args.prefix, added.index(name), pin))
            else:
                result = ("old", layout.cells[name][1][pin])
        elif signature in available:
            result = ("old", available[signature])
        else:
            name, pin = driver
            master, pins = eco.cells[name]
            if function_of(master) == "BUF":
                result = place_net(pins["A"])
            else:
                cell = "%s%d" % (args.prefix, len(new_cells))
                connections = []
                new_cells.append((cell, master, connections))
                result = ("new", "%snet_%d" % (args.prefix, len(new_nets)))
                new_nets[result[1]] = cell
                layout_of[signature] = result
                for other_pin, other_net in sorted(pins.items()):
                    if other_net is None:
                        continue
                    if eco.direction(master, other_pin) == "INPUT":
                        connections.append((other_pin, place_net(other_net)))
                    elif other_pin == pin:
                        connections.append((other_pin, result))
        layout_of[signature] = result
        return result

    flops = []
    for name in added:
        master, pins = eco.cells[name]
        flops.append((name, master, [(pin, place_net(net)) for pin, net in sorted(pins.items()) if pin != "CLK"]))

    rewired = []
    for name, pin in changed:
        target = place_net(eco_points[(name, pin)])
        rewired.append((name, pin, layout.cells[name][1].get(pin), target))

    # Map the new logic onto the spare kinds, so that the layout can take spares for it
    if args.spare_kinds:
        new_cells, substitutes = map_onto_spares(new_cells, flops, rewired, functions, directions, args)
        flops = [(name, master, [(pin, substitutes.get(target, target)) for pin, target in connections])
                 for name, master, connections in flops]
        rewired = [(name, pin, old, substitutes.get(target, target)) for name, pin, old, target in rewired]

    # Sweep what the rewiring and the removed registers leave without a load
    dead = set(removed)
    lost = defaultdict(int)
    for name, pin, old, target in rewired:
        if old is not None:
            lost[old] += 1
    kept_loads = defaultdict(int)
    for cell, master, connections in new_cells:
        for pin, (kind, net) in connections:
            if kind == "old" and eco.direction(master, pin) == "INPUT":
                kept_loads[net] += 1

    def live_loads(net):
        count = sum(1 for cell, pin in layout.loads.get(net, []) if cell not in dead) - lost[net] + kept_loads[net]
        return count + len(layout.port_loads.get(net, []))

    chain_loads = {}
    work = [net for name in removed for pin, net in layout.cells[name][1].items()
            if layout.direction(layout.cells[name][0], pin) == "INPUT" and pin not in ("CLK", "SE", "SI")] + list(lost)
    for name in removed:
        for pin, net in layout.cells[name][1].items():
            if layout.direction(layout.cells[name][0], pin) == "OUTPUT":
                for cell, load_pin in layout.loads.get(net, []):
                    if load_pin == "SI" or SCAN_OUT_GATE.match(cell):
                        chain_loads[(cell, load_pin)] = name
                        lost[net] += 1
    while work:
        net = work.pop()
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in dead or layout.is_leaf(driver[0]) \
                or net.startswith("clknet"):
            continue
        master, pins = layout.cells[driver[0]]
        outputs = [n for p, n in pins.items() if layout.direction(master, p) == "OUTPUT"]
        if all(live_loads(n) <= 0 for n in outputs):
            dead.add(driver[0])
            work.extend(n for p, n in pins.items() if layout.direction(master, p) == "INPUT")
    for name in removed:
        for pin, net in layout.cells[name][1].items():
            if layout.direction(layout.cells[name][0], pin) == "OUTPUT" and live_loads(net) > 0:
                raise SystemExit("eco_patch: %s/%s still has live loads after the sweep" % (name, pin))

    # Bypass the removed scan flops, each chain load taking the chain's net ahead of them
    bypasses = []
    for (cell, pin), name in sorted(chain_loads.items()):
        if cell in removed:
            continue
        source = name
        while True:
            net = layout.cells[source][1]["SI"]
            driver = layout.driver.get(net)
            if driver and driver[0] in removed:
                source = driver[0]
                continue
            break
        bypasses.append((cell, pin, net))

    # Write the patch as calls to the stage's procedures
    def reference(target):
        kind, net = target
        return "{%s %s}" % (kind, net)

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by flow/prs_slice/eco_patch.py from %s and %s on %s\n\n"
                  % (args.base_synth, args.eco_synth, args.layout))
        for cell, master, connections in new_cells:
            tcl.write("eco_add_cell %s %s {%s}\n" % (cell, master,
                      " ".join("%s %s" % (pin, reference(target)) for pin, target in connections)))
        for name, master, connections in flops:
            tcl.write("eco_add_flop {%s} %s {%s}\n" % (name, master,
                      " ".join("%s %s" % (pin, reference(target)) for pin, target in connections)))
        for name, pin, old, target in rewired:
            tcl.write("eco_rewire {%s} %s %s\n" % (name, pin, reference(target)))
        if args.metal_only:
            for name in sorted(dead):
                tcl.write("eco_retire {%s}\n" % name)
        else:
            for cell, pin, net in bypasses:
                tcl.write("eco_rewire {%s} %s {old %s}\n" % (cell, pin, net))
            for name in sorted(dead):
                tcl.write("eco_remove {%s}\n" % name)

    counts = defaultdict(int)
    for cell, master, connections in new_cells:
        counts[master] += 1
    with open(args.report, "w") as report:
        report.write("registers_changed %d\n" % len({name for name, pin in changed}))
        for name, pin in changed:
            report.write("changed %s/%s\n" % (name, pin))
        report.write("registers_removed %d\n" % len(removed))
        for name in removed:
            report.write("removed_register %s\n" % name)
        report.write("registers_added %d\n" % len(added))
        report.write("cells_added %d\n" % len(new_cells))
        for master in sorted(counts):
            report.write("added %s %d\n" % (master, counts[master]))
        report.write("cells_removed %d\n" % len(dead))
        for name in sorted(dead):
            report.write("removed %s %s\n" % (name, layout.cells[name][0]))
        report.write("chain_bypasses %d\n" % (0 if args.metal_only else len(bypasses)))
    print("eco_patch: %d pins of %d registers change, %d registers removed, %d added"
          % (len(changed), len({name for name, pin in changed}), len(removed), len(added)))
    print("eco_patch: %d cells added, %d removed, %d chain loads bypassed"
          % (len(new_cells), len(dead), len(bypasses)))


if __name__ == "__main__":
    main()
