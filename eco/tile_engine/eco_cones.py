#!/usr/bin/env python3
"""Functional ECO of the tile engine on a routed top.

Compares the resynthesized netlist with the routed database by random simulation of every net
from the registers, macro outputs and ports, and writes the Tcl that rebuilds only the logic
cones whose function changed. A net of the new netlist whose function already exists in the
database is taken from there, so unchanged logic, its buffers and its routes stay. The new
registers are listed with their clock (the core clock or a new clock gate) for the Tcl stage,
which places them, clocks them and links them into the scan chains.

usage: eco_cones.py NEW_DUMP BASE_DUMP OUT_TCL OUT_REPORT LIB...
"""

import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SCOPE = "u_tile_engine."


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_index = pin_start
                while pin_depth and pin_index < len(body):
                    if body[pin_index] == "{":
                        pin_depth += 1
                    elif body[pin_index] == "}":
                        pin_depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(expression):
    # Liberty's ! binds tightest and a space between operands is an AND. Python's ~ on an int is
    # exact in two's complement, and the result is masked to the simulated width.
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", expression)
    out = []
    previous = None
    for token in tokens:
        if previous is not None and re.match(r"[\w)]", previous) and re.match(r"[\w(!]", token):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("(", ")", "^"):
            out.append(token)
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        else:
            out.append("v['%s']" % token)
        previous = token
    return compile(" ".join(out), expression, "eval")


# NETLIST DUMPS
def read_dump(path):
    ports = {}
    insts = {}
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "P":
                ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "I":
                insts[fields[1]] = {"master": fields[2], "x": int(fields[3]), "y": int(fields[4]), "pins": {}}
            elif fields[0] == "T":
                insts[fields[1]]["pins"][fields[2]] = (fields[3], fields[4])
                if len(fields) == 7:
                    insts[fields[1]].setdefault("places", {})[fields[2]] = (int(fields[5]), int(fields[6]))
    return ports, insts


class Netlist:
    def __init__(self, path, cells, seeds):
        self.ports, self.insts = read_dump(path)
        self.cells = cells
        self.seeds = seeds
        self.driver = {}
        self.loads = {}
        for name, direction_net in self.ports.items():
            direction, net = direction_net
            if net == "-":
                continue
            if direction == "INPUT":
                self.driver[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for name, inst in self.insts.items():
            for pin, (direction, net) in inst["pins"].items():
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.marks = {}

    def signature(self, net):
        value = self.value(net)
        return (value, self.marks[net])

    def is_leaf_cell(self, master):
        cell = self.cells.get(master)
        return cell is None or cell["sequential"] or "_ASAP7_75t_" not in master

    def leaf_key(self, inst, pin):
        if inst == "port":
            return "port:" + pin
        master = self.insts[inst]["master"]
        if master.startswith(("TIEHI", "TIELO")):
            return None
        return register_name(inst) + "/" + pin

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                self.marks[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port" or self.is_leaf_cell(self.insts[inst]["master"]) and \
                    not self.insts[inst]["master"].startswith(("TIEHI", "TIELO")):
                key = self.leaf_key(inst, pin)
                self.values[current] = self.seeds.value(key)
                self.marks[current] = self.seeds.mark(key)
                stack.pop()
                continue
            master = self.insts[inst]["master"]
            cell = self.cells[master]
            missing = []
            inputs = {}
            mark = 0
            for input_pin, (direction, input_net) in self.insts[inst]["pins"].items():
                if direction != "INPUT":
                    continue
                if input_net == "-":
                    inputs[input_pin] = 0
                elif input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                    mark |= self.marks[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue
            function = cell["pins"][pin][1]
            self.values[current] = evaluate(master, pin, function, inputs)
            self.marks[current] = mark
            stack.pop()
        return self.values[net]


COMPILED = {}


def evaluate(master, pin, function, inputs):
    key = (master, pin)
    if key not in COMPILED:
        COMPILED[key] = compile_function(function)
    return eval(COMPILED[key], {"MASK": MASK, "v": inputs}) & MASK


class Seeds:
    # Each leaf takes its patterns in eight slices of different density, so that a condition on
    # many bits (a counter at zero, a pointer at one value) is met in some of them. Each leaf also
    # sets two bits of a 2048-bit mark, and a net's mark is the OR over its cone, which sets apart
    # functions that read other registers even where the patterns agree.
    DENSITIES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)

    def __init__(self):
        self.random = random.Random(31)
        self.known = {}
        self.marks = {}

    def value(self, key):
        if key not in self.known:
            size = WIDTH // len(self.DENSITIES)
            value = 0
            for index, density in enumerate(self.DENSITIES):
                bits = 0
                for bit in range(size):
                    if self.random.random() < density:
                        bits |= 1 << bit
                value |= bits << (index * size)
            self.known[key] = value
            self.marks[key] = (1 << self.random.randrange(2048)) | (1 << self.random.randrange(2048))
        return self.known[key]

    def mark(self, key):
        self.value(key)
        return self.marks[key]


def same_function(new_signature, base_signature):
    # The database may read registers that its function ignores (a cone shared across slices),
    # but never fewer than the new netlist.
    return new_signature[0] == base_signature[0] and new_signature[1] & ~base_signature[1] == 0


def register_name(inst):
    return inst.split("$")[0]


def main():
    new_path, base_path, out_tcl, out_report = sys.argv[1:5]
    cells = read_liberty(sys.argv[5:])
    seeds = Seeds()
    new = Netlist(new_path, cells, seeds)
    base = Netlist(base_path, cells, seeds)
    report = open(out_report, "w")

    # REGISTERS
    # Registers, clock gates and macros are matched by name, the registers without Yosys's suffix.
    base_registers = {}
    for name, inst in base.insts.items():
        if base.is_leaf_cell(inst["master"]):
            base_registers.setdefault(register_name(name), name)
    new_registers = {}
    for name, inst in new.insts.items():
        if new.is_leaf_cell(inst["master"]):
            new_registers[register_name(name)] = name
    added = [key for key in new_registers if key.startswith(SCOPE) and key not in base_registers]
    removed = [key for key in base_registers if key.startswith(SCOPE)
               and re.sub(r"_clone_\d+$", "", key) not in new_registers]
    print("registers added %d, removed %d" % (len(added), len(removed)), file=report)
    for key in removed:
        print("removed register %s" % key, file=report)
    for key in added:
        print("added register %s" % key, file=report)
    if removed:
        raise SystemExit("eco_cones: the engine drops registers, which this ECO does not handle")

    # FUNCTIONS OF THE DATABASE
    # Every net of the database is simulated once, so that a cone of the new netlist can stop at
    # any net whose function the database already has.
    by_value = {}
    for net in base.driver:
        inst, pin = base.driver[net]
        value, mark = base.signature(net)
        rank = 0 if inst == "port" else (2 if re.match(r"(BUF|HB)", base.insts[inst]["master"]) else 1)
        by_value.setdefault(value, []).append((rank, net, mark))

    # ENDPOINTS
    # Inputs of the engine's registers, clock gates and macros, clocks aside. A clone made by the
    # flow (name_clone_N) takes the inputs of its original.
    changed = []
    count = 0
    for base_name, inst in base.insts.items():
        if not base.is_leaf_cell(inst["master"]) or not register_name(base_name).startswith(SCOPE):
            continue
        original = re.sub(r"_clone_\d+$", "", base_name)
        name = new_registers.get(register_name(original))
        if name is None:
            raise SystemExit("eco_cones: %s has no register in the new netlist" % base_name)
        for pin, (direction, net) in new.insts[name]["pins"].items():
            if direction != "INPUT" or pin in ("CLK", "clk") or net == "-":
                continue
            count += 1
            base_net = inst["pins"].get(pin, (None, "-"))[1]
            if base_net == "-" or not same_function(new.signature(net), base.signature(base_net)):
                changed.append((name, pin, net, base_name))
    for key in added:
        name = new_registers[key]
        for pin, (direction, net) in new.insts[name]["pins"].items():
            if direction == "INPUT" and pin not in ("CLK", "clk") and net != "-":
                count += 1
                changed.append((name, pin, net, None))
    print("endpoints %d, changed or new %d" % (count, len(changed)), file=report)

    # CONES
    created = {}
    new_nets = {}
    commands = []
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return "%s%d" % (prefix, counter[0])

    def resolve(net):
        if net in new_nets:
            return new_nets[net]
        value = new.value(net)
        signature = new.signature(net)
        if value == 0 or value == MASK:
            tie = fresh("eco_tile_tie_")
            master = "TIELOx1_ASAP7_75t_L" if value == 0 else "TIEHIx1_ASAP7_75t_L"
            output = "L" if value == 0 else "H"
            created[tie] = {"master": master, "pins": {output: ("OUTPUT", tie + "_net")}}
            new_nets[net] = ("new", tie + "_net")
            return new_nets[net]
        matches = [match for match in by_value.get(value, []) if same_function(signature, (value, match[2]))]
        if matches:
            new_nets[net] = ("base", min(matches, key=lambda match: (match[0], match[2] != signature[1]))[1])
            return new_nets[net]
        inst, pin = new.driver[net]
        if inst != "port" and register_name(inst) in new_registers and new.is_leaf_cell(new.insts[inst]["master"]) \
                and register_name(inst) not in base_registers:
            new_nets[net] = ("new", "eco_tile_q_" + sanitize(register_name(inst)) + "_" + pin)
            return new_nets[net]
        if inst == "port" or new.is_leaf_cell(new.insts[inst]["master"]):
            raise SystemExit("eco_cones: no net of the database carries %s (%s/%s)" % (net, inst, pin))
        cell_name = fresh("eco_tile_")
        out_net = cell_name + "_net"
        new_nets[net] = ("new", out_net)
        pins = {}
        for input_pin, (direction, input_net) in new.insts[inst]["pins"].items():
            if direction == "INPUT":
                pins[input_pin] = ("INPUT", resolve(input_net)[1])
        pins[pin] = ("OUTPUT", out_net)
        created[cell_name] = {"master": new.insts[inst]["master"], "pins": pins}
        return new_nets[net]

    # New registers and their clock gates keep the names of the new netlist
    for key in added:
        name = new_registers[key]
        inst = new.insts[name]
        pins = {}
        for pin, (direction, net) in inst["pins"].items():
            if direction == "OUTPUT":
                pins[pin] = ("OUTPUT", "eco_tile_q_" + sanitize(key) + "_" + pin)
                new_nets[net] = ("new", pins[pin][1])
        created[name] = {"master": inst["master"], "pins": pins, "register": True}

    connections = []
    for name, pin, net, base_name in changed:
        source = resolve(net)[1]
        target = base_name if base_name is not None else name
        connections.append((target, pin, source))

    # Clocks of the new registers: the core clock, or a clock gate of the new netlist
    clocks = []
    for key in added:
        name = new_registers[key]
        clock_net = new.insts[name]["pins"].get("CLK", new.insts[name]["pins"].get("clk", (None, "-")))[1]
        driver = new.driver.get(clock_net, ("port", "core_clk"))
        if driver[0] == "port":
            clocks.append((name, "core"))
        else:
            clocks.append((name, driver[0]))

    # Registers of the database on the core clock itself, whose clock nets and scan links the new
    # registers may share
    references = []
    for base_name, inst in base.insts.items():
        if not inst["master"].startswith("SDF") or not register_name(base_name).startswith(SCOPE):
            continue
        name = new_registers.get(register_name(re.sub(r"_clone_\d+$", "", base_name)))
        clock_net = new.insts[name]["pins"].get("CLK", (None, "-"))[1]
        if new.driver.get(clock_net, ("", ""))[0] == "port":
            references.append(base_name)

    # Placement hint: the mean place of the database pins that each new cell reaches, a macro's by
    # its pin and a cell's by its origin
    def where(inst, pin):
        cell = base.insts[inst]
        return cell.get("places", {}).get(pin, (cell["x"], cell["y"]))

    places = {}
    for name, cell in created.items():
        points = []
        for pin, (direction, net) in cell["pins"].items():
            for other in base.loads.get(net, []) + ([base.driver[net]] if net in base.driver else []):
                if other[0] != "port" and other[0] in base.insts:
                    points.append(where(*other))
        places[name] = points
    net_users = {}
    for name, cell in created.items():
        for pin, (direction, net) in cell["pins"].items():
            net_users.setdefault(net, []).append(name)
    for name, pin, source in connections:
        if name in base.insts:
            for user in net_users.get(source, []):
                places[user].append(where(name, pin))
    location = {}
    for name, points in places.items():
        if name in created and points:
            location[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for sweep in range(20):
        for name, cell in created.items():
            if name in location and places.get(name):
                continue
            neighbours = []
            for pin, (direction, net) in cell["pins"].items():
                for user in net_users.get(net, []):
                    if user != name and user in location:
                        neighbours.append(location[user])
            if neighbours:
                location[name] = (sum(p[0] for p in neighbours) // len(neighbours),
                                  sum(p[1] for p in neighbours) // len(neighbours))

    # TCL
    with open(out_tcl, "w") as out:
        out.write("# Written by eco/tile_engine/eco_cones.py\n")
        nets = sorted({net for cell in created.values() for (direction, net) in cell["pins"].values()
                       if net.startswith("eco_tile_")})
        for net in nets:
            out.write("eco_net %s\n" % net)
        for name in sorted(created):
            cell = created[name]
            x, y = location.get(name, (0, 0))
            pins = " ".join("%s {%s}" % (pin, net) for pin, (direction, net) in sorted(cell["pins"].items()))
            kind = "register" if cell.get("register") else "cell"
            out.write("eco_%s {%s} %s %d %d {%s}\n" % (kind, name, cell["master"], x, y, pins))
        for name, pin, source in connections:
            out.write("eco_connect {%s} %s {%s}\n" % (name, pin, source))
        for name, clock in clocks:
            out.write("eco_clock {%s} {%s}\n" % (name, clock))
        for name in references:
            out.write("eco_reference {%s}\n" % name)

    print("cells created %d (registers %d), endpoints rewired %d" %
          (len(created), len(added), len(connections)), file=report)
    masters = {}
    for cell in created.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    for master in sorted(masters):
        print("  %-28s %d" % (master, masters[master]), file=report)
    for name, pin, net, base_name in changed:
        print("changed %s/%s" % (name, pin), file=report)
    report.close()


def sanitize(name):
    return re.sub(r"[^\w]", "_", name)


if __name__ == "__main__":
    main()
