#!/usr/bin/env python3
"""Changed logic cones between the released and the patched netlist.

usage: eco_cones.py OLD.v NEW.v OUT.tcl LIBERTY...

Both netlists are flat Yosys netlists of dsync. Every register, clock gate,
SRAM pin and port is matched by name, and each input pin of them (a root)
is simulated on the same random values at the cone leaves in both. A root
whose value differs, or that only the new netlist has, is changed. OUT.tcl
gets the new netlist's cones of the changed roots, for flow/functional_eco.tcl.
"""

import hashlib
import random
import re
import sys

# Random words at several biases per leaf, so that a wide AND of leaves,
# such as a decoded opcode and slot, is still reached
WORDS = 8192
BATCHES = 48


def fail(message):
    print(f"eco_cones: FAIL {message}")
    sys.exit(1)


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [m for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = {"in": [], "out": {}, "seq": bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)),
                    "gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', rest)
                if not direction:
                    continue
                name = pin.group(2)
                if direction.group(1) == "input":
                    cell["in"].append(name)
                elif direction.group(1) == "output":
                    function = re.match(r'[^{}]*?function\s*:\s*"([^"]*)"', rest, re.S)
                    cell["out"][name] = function.group(1) if function else None
            cells.setdefault(match.group(1), cell)
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"([A-Za-z0-9_\)])\s+(?=[A-Za-z~\(])", r"\1 & ", text)
    text = re.sub(r"\b0\b", "ZERO", text)
    text = re.sub(r"\b1\b", "ONES", text)
    return text


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [net_name(t) for t in TOKEN.findall(expression[1:-1])]
                width = len(bits)
                for position, bit in enumerate(bits):
                    connections[f"{pin}[{width - 1 - position}]"] = bit
            else:
                if "'" in expression:
                    fail(f"constant {expression} on {name}/{pin} is not handled")
                connections[pin] = net_name(expression)
        instances[net_name(name)] = (master, connections)
    if "assign" in text.split("endmodule")[0] and re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} has assign statements")
    return ports, instances


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.alias = {}
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
            else:
                self.loads.setdefault(port, []).append(("port", port, None))
        for name, (master, connections) in self.instances.items():
            cell = library.get(master)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if cell is None:
                    fail(f"no Liberty for {master}")
                if base in cell["out"]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads.setdefault(net, []).append(("inst", name, pin))

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        if cell["gate"]:
            return "gate"
        if cell["seq"]:
            return "register"
        if any(function is None for function in cell["out"].values()):
            return "macro"
        return "logic"

    # Leaf of a net: the name under which both netlists meet it
    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            fail(f"net {net} has no driver")
        if source[0] == "port":
            return ("port", source[1])
        name, pin = source[1], source[2]
        kind = self.kind(name)
        if kind == "register":
            return ("register", self.key(name), pin)
        if kind in ("gate", "macro"):
            return (kind, name, pin)
        return None

    # A register goes by its RTL name, without the suffix that tells its kind
    @staticmethod
    def register_key(name):
        return re.sub(r"\$_[A-Z0-9_]+$", "", name)

    def key(self, name):
        key = self.register_key(name)
        return self.alias.get(key, key)

    def registers(self):
        return {self.key(name): name for name in self.instances if self.kind(name) == "register"}

    # Roots: every input pin of a register, clock gate or SRAM, and every output port
    def roots(self):
        result = {}
        for name, (master, connections) in self.instances.items():
            kind = self.kind(name)
            if kind == "logic":
                continue
            key = self.key(name) if kind == "register" else name
            for pin, net in connections.items():
                if pin.split("[")[0] in self.library[master]["out"]:
                    continue
                result[(kind, key, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                result[("port", port, None)] = port
        return result

    def simulate(self, nets, batch=0):
        values = {}
        ones = (1 << WORDS) - 1
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                seed = int(hashlib.sha1(repr((leaf, batch)).encode()).hexdigest()[:16], 16)
                generator = random.Random(seed)
                bias = generator.randint(-3, 3) if batch else 0
                value = generator.getrandbits(WORDS)
                for _ in range(abs(bias)):
                    word = generator.getrandbits(WORDS)
                    value = value & word if bias > 0 else value | word
                values[net] = value
                stack.pop()
                continue
            name, pin = self.driver[net][1], self.driver[net][2]
            master, connections = self.instances[name]
            cell = self.library[master]
            missing = [connections[p] for p in cell["in"] if p in connections and connections[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: values[connections[p]] for p in cell["in"] if p in connections}
            scope.update(ZERO=0, ONES=ones)
            expression = python_expression(cell["out"][pin])
            values[net] = eval(expression, {}, scope) & ones
            stack.pop()
        return values

    def cone(self, net, cells):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            name = self.driver[net][1]
            cells.add(name)
            master, connections = self.instances[name]
            for pin in self.library[master]["in"]:
                if pin in connections:
                    stack.append(connections[pin])


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) < 5:
        fail("usage: eco_cones.py OLD.v NEW.v OUT.tcl LIBERTY...")
    old_path, new_path, out_path = sys.argv[1:4]
    library = read_liberty(sys.argv[4:])
    old = Design(old_path, library)
    new = Design(new_path, library)

    # Synthesis keeps one of two equal registers and may name it after
    # either (the top bits of a binary and a Gray count). A register that
    # only one netlist names is paired with one of the other's when their
    # next states agree with both taken as the same leaf.
    old_registers = old.registers()
    new_registers_all = new.registers()
    old_only = sorted(set(old_registers) - set(new_registers_all))
    for key in sorted(set(new_registers_all) - set(old_registers)):
        name = new_registers_all[key]
        for candidate in old_only:
            other = old_registers[candidate]
            if old.instances[other][0] != new.instances[name][0]:
                continue
            new.alias = {key: candidate}
            nets = [old.instances[other][1]["D"], new.instances[name][1]["D"]]
            same = all(old.simulate([nets[0]], batch)[nets[0]] == new.simulate([nets[1]], batch)[nets[1]]
                       for batch in range(BATCHES))
            new.alias = {}
            if same:
                pairs = getattr(new, "pairs", {})
                pairs[key] = candidate
                new.pairs = pairs
                old_only.remove(candidate)
                print(f"eco_cones: register {name} is {other} of the released netlist")
                break
    new.alias = getattr(new, "pairs", {})

    # Instance names in the database are the released netlist's
    register_names = {}
    for design in (new, old):
        register_names.update(design.registers())

    old_roots = old.roots()
    new_roots = new.roots()
    removed = sorted(set(old_roots) - set(new_roots), key=repr)
    if removed:
        fail(f"{len(removed)} roots of the released netlist are gone, first {removed[0]}")

    added = [key for key in sorted(new_roots, key=repr) if key not in old_roots]
    changed = set()
    for batch in range(BATCHES):
        old_values = old.simulate(list(old_roots.values()), batch)
        new_values = new.simulate(list(new_roots.values()), batch)
        for key in new_roots:
            if key in old_roots and old_values[old_roots[key]] != new_values[new_roots[key]]:
                changed.add(key)
    changed = sorted(changed, key=repr)

    # Clock pins keep their source, so the tree is not touched
    for key in changed:
        if key[0] == "register" and key[2] == "CLK":
            fail(f"the clock of register {key[1]} changed")

    new_registers = sorted({register_names[key[1]] for key in added if key[0] == "register"})
    for key in added:
        if key[0] != "register":
            fail(f"new root {key} is not a register pin")

    cells = set()
    roots = [key for key in changed] + [key for key in added if key[2] not in ("CLK", "RESET_B")]
    for key in roots:
        new.cone(new_roots[key], cells)


    # Buffers are left out, as the flow's floorplan removes those of synthesis
    alias = {}
    for name in sorted(cells):
        master, connections = new.instances[name]
        cell = library[master]
        if len(cell["in"]) == 1 and list(cell["out"].values()) == [cell["in"][0]]:
            alias[connections[list(cell["out"])[0]]] = connections[cell["in"][0]]
    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    leaves = {}
    def reference(net):
        net = resolve(net)
        leaf = new.leaf(net)
        if leaf is None:
            return "new " + tcl_word(net)
        kind = leaf[0]
        if kind == "register":
            leaves[net] = leaf
            return "register " + tcl_word(register_names[leaf[1]]) + " " + leaf[2]
        if kind == "port":
            return "port " + tcl_word(leaf[1])
        return kind + " " + tcl_word(leaf[1]) + " " + tcl_word(leaf[2])

    with open(out_path, "w") as out:
        out.write("# Written by scripts/eco_cones.py; do not edit\n")
        out.write(f"set eco_changed_roots {len(changed)}\n")
        out.write(f"set eco_added_roots {len(added)}\n")
        out.write("set eco_cells {\n")
        kept = 0
        for name in sorted(cells):
            master, connections = new.instances[name]
            if connections.get(list(library[master]["out"])[0]) in alias:
                continue
            kept += 1
            pins = []
            for pin, net in sorted(connections.items()):
                pins.append(f"{{{pin} {reference(net)}}}")
            out.write(f"  {{{tcl_word(name)} {master} {{{' '.join(pins)}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, connections = new.instances[name]
            pins = []
            for pin, net in sorted(connections.items()):
                if pin in library[master]["out"]:
                    pins.append(f"{{{pin} new {tcl_word(net)}}}")
                elif pin in ("CLK", "RESET_B"):
                    like = sorted(other for other, (m, c) in new.instances.items()
                                  if other != name and new.kind(other) == "register" and c.get(pin) == net)
                    if not like:
                        fail(f"no register shares {pin} with {name}")
                    pins.append(f"{{{pin} like {{{' '.join(tcl_word(n) for n in like)}}}}}")
                else:
                    pins.append(f"{{{pin} {reference(net)}}}")
            out.write(f"  {{{tcl_word(name)} {master} {{{' '.join(pins)}}}}}\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for key in changed:
            kind, owner, pin = key
            net = new_roots[key]
            if kind == "register":
                owner = register_names[owner]
            out.write(f"  {{{kind} {tcl_word(owner)} {tcl_word(pin or '')} {reference(net)}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(changed)} changed roots, {len(added)} new register pins "
          f"({len(new_registers)} registers), {kept} cells in their cones, {len(alias)} buffers left out")
    for key in changed:
        print(f"  changed {key[0]} {key[1]} {key[2] or ''}")
    for name in new_registers:
        print(f"  new register {name}")


if __name__ == "__main__":
    main()
