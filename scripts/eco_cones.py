#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import subprocess
import sys

import netlist

SEQUENTIAL = ("scan flop", "flop", "clock gate", "macro")


class EcoError(Exception):
    pass


# MACRO PINS
# The hardened blocks have no module in the netlists, so their pin directions come from LEF.
def lef_modules(paths):
    modules = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = netlist.Module(words[1])
                modules[words[1]] = macro
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1].lower()
                match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                base = match.group(1) if match else pin
                kind, bits = macro.ports.get(base, (direction, []))
                macro.ports[base] = (direction, bits + [pin])
                pin = None
    for module in modules.values():
        for base, (direction, bits) in module.ports.items():
            indices = sorted(int(re.fullmatch(r".+\[(\d+)\]", bit).group(1)) for bit in bits if bit.endswith("]"))
            if indices:
                module.ports[base] = (direction, [f"{base}[{index}]" for index in reversed(range(indices[-1] + 1))])
    return modules


def read_design(path, macros):
    modules = netlist.read([path])
    if "vector_cluster" not in modules:
        raise EcoError(f"{path}: no module vector_cluster")
    library = dict(macros)
    library.update({name: module for name, module in modules.items() if name != "vector_cluster"})
    return netlist.Design(modules["vector_cluster"], library)


def register_key(name):
    return name.split("$")[0]


def shared_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def base_cell(cell):
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_\w+$", "", cell)


def kind(design, instance):
    cell = design.module.instances[instance][0]
    if cell in design.library and cell.startswith(("vector_unit", "fakeram")):
        return "macro"
    return netlist.kind_of(cell)


def input_pins(design, instance):
    cell, pins = design.module.instances[instance]
    names = []
    for pin, bits in pins.items():
        if design.is_output(cell, pin):
            continue
        if len(bits) == 1 and not design.is_bus(cell, pin):
            names.append(pin)
        else:
            names.extend(f"{pin}[{len(bits) - 1 - offset}]" for offset in range(len(bits)))
    return sorted(names)


# CELL FUNCTIONS
def liberty_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                functions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell is not None and pin is not None:
                text = match.group(1)
                if not re.fullmatch(r"[A-Za-z0-9_!()*+^ ]*", text):
                    raise EcoError(f"{cell}/{pin}: function {text} not read")
                functions[cell][pin] = text
    return functions


# SIGNATURES
# Each net is simulated on the same random words in both netlists, from its registers,
# macros, clock gates and ports. Equal words stand for equal logic, whatever the structure.
# Blocks of the words lean to 0 or 1, so that wide decodes are reached. Sign-off's
# equivalence check proves the result.
WORD_BLOCKS = 8
BLOCK_BITS = 512
MASK = (1 << (WORD_BLOCKS * BLOCK_BITS)) - 1


def leaf_word(name):
    generator = random.Random(hashlib.sha256(name.encode()).hexdigest())
    word = 0
    for block in range(WORD_BLOCKS):
        draws = [generator.getrandbits(BLOCK_BITS) for _ in range(1 + block // 2)]
        value = draws[0]
        for draw in draws[1:]:
            value &= draw
        if block % 2:
            value = ~value & ((1 << BLOCK_BITS) - 1)
        word |= value << (block * BLOCK_BITS)
    return word


class Hasher:
    def __init__(self, design, functions):
        self.design = design
        self.functions = functions
        self.compiled = {}
        self.memo = {}
        self.inputs = set(design.port_bits("input"))

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            waiting = self.evaluate(current)
            if waiting:
                stack.extend(waiting)
            else:
                stack.pop()
        return self.memo[net]

    def driver(self, net):
        drivers = self.design.drivers.get(net, [])
        if len(drivers) > 1:
            raise EcoError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def evaluate(self, net):
        if net in ("1'b0", "1'b1"):
            self.memo[net] = MASK if net == "1'b1" else 0
            return []
        driver = self.driver(net)
        if driver is None:
            if net in self.inputs:
                self.memo[net] = leaf_word("port " + net)
                return []
            raise EcoError(f"net {net} has no driver")
        instance, pin = driver
        cell = self.design.module.instances[instance][0]
        if kind(self.design, instance) in SEQUENTIAL:
            self.memo[net] = leaf_word(f"leaf {register_key(instance)} {pin}")
            return []
        pins = input_pins(self.design, instance)
        nets = [self.design.pin_net(instance, name) for name in pins]
        waiting = [each for each in nets if each not in self.memo]
        if waiting:
            return waiting
        function = self.functions.get(cell, {}).get(pin)
        if function is None:
            if cell.startswith("TIEHI"):
                function = "1"
            elif cell.startswith("TIELO"):
                function = "0"
            else:
                raise EcoError(f"no function for {cell}/{pin}")
        values = {name: self.memo[each] for name, each in zip(pins, nets)}
        if function in ("0", "1"):
            result = MASK if function == "1" else 0
        else:
            if function not in self.compiled:
                text = re.sub(r"!\s*([A-Za-z_]\w*|\()", r"~\1", function)
                self.compiled[function] = compile(text.replace("*", "&").replace("+", "|"), function, "eval")
            result = eval(self.compiled[function], {"__builtins__": {}}, values)
        self.memo[net] = result & MASK
        return []


# STRUCTURE
# Equal structure, sizes, flavours and buffers aside, means equal logic.
class Structure:
    def __init__(self, hasher):
        self.hasher = hasher
        self.design = hasher.design
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            parts = self.parts(current)
            if isinstance(parts, list):
                stack.extend(parts)
                continue
            self.memo[current] = hashlib.sha1(repr(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def parts(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        driver = self.hasher.driver(net)
        if driver is None:
            return ("port", net)
        instance, pin = driver
        cell = self.design.module.instances[instance][0]
        if kind(self.design, instance) in SEQUENTIAL:
            return ("leaf", register_key(instance), pin)
        pins = input_pins(self.design, instance)
        nets = [self.design.pin_net(instance, name) for name in pins]
        waiting = [each for each in nets if each not in self.memo]
        if waiting:
            return waiting
        if netlist.kind_of(cell) == "buffer":
            return ("alias", self.memo[nets[0]])
        return ("gate", base_cell(cell), pin, tuple(zip(pins, (self.memo[each] for each in nets))))


# PROOF
# Nets that simulate alike but differ in structure are proved equal by the SMT solver, on
# their cones back to registers, macros, clock gates and ports.
def smt_function(text, operands):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()]", text)
    position = 0

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = expression()
            position += 1
            return inner
        return operands[token]

    def term():
        nonlocal position
        parts = [factor()]
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            parts.append(factor())
        return parts[0] if len(parts) == 1 else f"(and {' '.join(parts)})"

    def expression():
        nonlocal position
        parts = [term()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            parts.append(term())
        return parts[0] if len(parts) == 1 else f"(or {' '.join(parts)})"

    return expression()


class Prover:
    def __init__(self, designs, functions, timeout_s):
        self.designs = designs
        self.functions = functions
        self.timeout_s = timeout_s
        self.queries = 0

    def cone(self, tag, net, lines, defined, leaves):
        design = self.designs[tag]
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"{tag}_{len(defined)}" if (tag, current) not in defined else None
            if (tag, current) in defined:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                defined[(tag, current)] = "true" if current == "1'b1" else "false"
                stack.pop()
                continue
            driver = design.drivers.get(current, [])
            if not driver or kind(design, driver[0][0]) in SEQUENTIAL:
                leaf = f"port {current}" if not driver else f"leaf {register_key(driver[0][0])} {driver[0][1]}"
                if leaf not in leaves:
                    leaves[leaf] = f"l_{len(leaves)}"
                    lines.append(f"(declare-const {leaves[leaf]} Bool)")
                defined[(tag, current)] = leaves[leaf]
                stack.pop()
                continue
            instance, pin = driver[0]
            cell = design.module.instances[instance][0]
            pins = input_pins(design, instance)
            nets = [design.pin_net(instance, each) for each in pins]
            waiting = [each for each in nets if (tag, each) not in defined]
            if waiting:
                stack.extend(waiting)
                continue
            operands = {each: defined[(tag, other)] for each, other in zip(pins, nets)}
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                function = "1" if cell.startswith("TIEHI") else "0" if cell.startswith("TIELO") else None
                if function is None:
                    raise EcoError(f"no function for {cell}/{pin}")
                body = "true" if function == "1" else "false"
            else:
                body = smt_function(function, operands)
            lines.append(f"(define-fun {name} () Bool {body})")
            defined[(tag, current)] = name
            stack.pop()
        return defined[(tag, net)]

    def equal_pairs(self, pairs):
        lines, defined, leaves = ["(set-logic QF_UF)"], {}, {}
        checks = []
        for old_net, new_net in pairs:
            first = self.cone("old", old_net, lines, defined, leaves)
            second = self.cone("new", new_net, lines, defined, leaves)
            checks.append(f"(push)(assert (not (= {first} {second})))(check-sat)(pop)")
        text = "\n".join(lines + checks) + "\n"
        self.queries += len(pairs)
        try:
            result = subprocess.run(["z3", "-in", f"-T:{self.timeout_s}"], input=text, capture_output=True,
                                    text=True, timeout=self.timeout_s + 30)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise EcoError(f"the SMT solver did not run: {error}")
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            raise EcoError(f"the SMT solver gave {len(answers)} answers for {len(pairs)} queries: "
                           f"{' '.join(answers[:5])} {result.stderr.strip()[:200]}")
        return [answer == "unsat" for answer in answers]


def endpoints(design):
    found = {}
    for instance in design.module.instances:
        if kind(design, instance) not in SEQUENTIAL:
            continue
        for pin in input_pins(design, instance):
            net = design.pin_net(instance, pin)
            if net is not None:
                found[(register_key(instance), pin)] = (instance, net)
    for bit in design.port_bits("output"):
        found[("port", bit)] = (None, design.net(bit))
    return found


# PATCH
# The changed endpoints take the new synthesis's cones. A cone stops at registers, macros,
# clock gates and ports, which keep their names in the routed layout, and at any net whose
# logic the released synthesis already had under a name that the routed layout still drives
# from the same cell.
class Patch:
    def __init__(self, new, old, routed, old_hasher, new_hasher, prover, prefix):
        self.new, self.old, self.routed = new, old, routed
        self.old_hasher, self.new_hasher = old_hasher, new_hasher
        self.old_structure, self.new_structure = Structure(old_hasher), Structure(new_hasher)
        self.prover = prover
        self.reused = 0
        self.prefix = prefix
        self.mapped = {}
        self.cells = []
        self.nets = []
        self.connections = []
        self.routed_registers = {register_key(name): name for name in routed.module.instances}
        self.reuse = {}
        for net, digest in old_hasher.memo.items():
            driver = old_hasher.driver(net) if net not in ("1'b0", "1'b1") else None
            if driver is None or kind(old, driver[0]) in SEQUENTIAL:
                continue
            routed_driver = routed.drivers.get(net, [])
            if len(routed_driver) == 1 and routed_driver[0][0] == driver[0]:
                self.reuse.setdefault(digest, []).append(net)
        self.new_registers = {}
        self.new_names = {}

    def routed_pin_net(self, key, pin):
        name = self.routed_registers.get(key)
        if name is None:
            raise EcoError(f"the routed layout has no {key}")
        net = self.routed.pin_net(name, pin)
        if net is None:
            raise EcoError(f"{name}/{pin} is open in the routed layout")
        return net

    def port_net(self, bit):
        net = self.routed.net(bit)
        loads = self.routed.loads.get(net, [])
        if len(loads) == 1 and netlist.kind_of(self.routed.module.instances[loads[0][0]][0]) == "buffer":
            return self.routed.pin_net(loads[0][0], "Y")
        return net

    def build(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            waiting = self.step(current)
            if waiting:
                stack.extend(waiting)
            else:
                stack.pop()
        return self.mapped[net]

    def step(self, net):
        if net in ("1'b0", "1'b1"):
            raise EcoError(f"a changed cone reads the constant {net}")
        driver = self.new_hasher.driver(net)
        if driver is None:
            self.mapped[net] = self.port_net(net)
            return []
        instance, pin = driver
        cell = self.new.module.instances[instance][0]
        key = register_key(instance)
        if kind(self.new, instance) in SEQUENTIAL:
            if key in self.new_registers:
                self.mapped[net] = self.new_registers[key]
            else:
                self.mapped[net] = self.routed_pin_net(key, pin)
            return []
        for candidate in self.reuse.get(self.new_hasher.of(net), [])[:4]:
            if self.old_structure.of(candidate) == self.new_structure.of(net) \
                    or self.prover.equal_pairs([(candidate, net)])[0]:
                self.mapped[net] = candidate
                self.reused += 1
                return []
        pins = input_pins(self.new, instance)
        nets = [self.new.pin_net(instance, name) for name in pins]
        if netlist.kind_of(cell) == "buffer":
            if nets[0] not in self.mapped:
                return [nets[0]]
            self.mapped[net] = self.mapped[nets[0]]
            return []
        waiting = [each for each in nets if each not in self.mapped]
        if waiting:
            return waiting
        name = self.prefix + netlist.clean(instance).strip("_")
        output = self.prefix + "net_" + netlist.clean(net).strip("_")
        self.cells.append((name, cell))
        self.nets.append(output)
        self.connections.append((name, pin, output))
        for each_pin, each_net in zip(pins, nets):
            self.connections.append((name, each_pin, self.mapped[each_net]))
        self.mapped[net] = output
        return []


# FIGURES
# What the edits remove and touch in the routed layout: the gates left without a load, and
# the nets that are added, removed or change pins, scan and clock joins of the new
# registers included.
def predict(routed, patch, edits, registers):
    loads = {net: len(pins) for net, pins in routed.loads.items()}
    outputs = {routed.net(bit) for bit in routed.port_bits("output")}
    touched = set(patch.nets) | {entry[3] for entry in registers}
    for _, _, net in patch.connections:
        loads[net] = loads.get(net, 0) + 1
        touched.add(net)
    for _, _, _, _, sibling in registers:
        for pin in ("CLK", "SE"):
            touched.add(routed.pin_net(sibling, pin))
        touched.add(routed.pin_net(sibling, "QN"))
    work = []
    for entry in edits:
        if entry[0] != "endpoint" or entry[1] not in routed.module.instances:
            continue
        net = routed.pin_net(entry[1], entry[2])
        loads[net] -= 1
        touched.update((net, entry[3]))
        work.append(net)
    removed = []
    while work:
        net = work.pop()
        if loads.get(net, 0) or net in outputs:
            continue
        for instance, _ in routed.drivers.get(net, []):
            if kind(routed, instance) in SEQUENTIAL or instance in removed:
                continue
            removed.append(instance)
            touched.add(net)
            for pin in input_pins(routed, instance):
                input_net = routed.pin_net(instance, pin)
                if input_net is not None:
                    loads[input_net] -= 1
                    touched.add(input_net)
                    work.append(input_net)
    return sorted(removed), touched


def main():
    parser = argparse.ArgumentParser(description="Cones of the registers that a new synthesis changes, as edits of the routed layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--routed", required=True, help="the released layout's netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--liberty", action="append", default=[], help="the cells' Liberty")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the solver")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    try:
        macros = lef_modules(args.lef)
        new = read_design(args.new, macros)
        old = read_design(args.old, macros)
        routed = read_design(args.routed, macros)
        functions = liberty_functions(args.liberty)
        new_hasher, old_hasher = Hasher(new, functions), Hasher(old, functions)
        new_ends = endpoints(new)
        old_ends = endpoints(old)
        for net in list(old.drivers):
            old_hasher.of(net)

        removed = sorted(key for key in old_ends if key not in new_ends)
        if removed:
            raise EcoError(f"the new synthesis drops {len(removed)} endpoints, first {removed[0]}")
        prover = Prover({"old": old, "new": new}, functions, args.timeout)
        old_structure, new_structure = Structure(old_hasher), Structure(new_hasher)
        changed, unsettled = [], []
        for key, (_, net) in sorted(new_ends.items()):
            if key not in old_ends:
                changed.append(key)
                continue
            old_net = old_ends[key][1]
            if old_hasher.of(old_net) != new_hasher.of(net):
                changed.append(key)
            elif old_structure.of(old_net) != new_structure.of(net):
                unsettled.append(key)
        proved = prover.equal_pairs([(old_ends[key][1], new_ends[key][1]) for key in unsettled]) if unsettled else []
        changed = sorted(changed + [key for key, equal in zip(unsettled, proved) if not equal])
        print(f"endpoints: {len(new_ends)} in the new synthesis, {len(unsettled)} alike in simulation with "
              f"another structure, {sum(proved)} of them proved equal")

        patch = Patch(new, old, routed, old_hasher, new_hasher, prover, args.prefix)
        added = sorted({key[0] for key in changed if key[0] != "port" and key[0] not in patch.routed_registers})
        registers = []
        for key in added:
            instance = new_ends[(key, "D")][0] if (key, "D") in new_ends else None
            if instance is None or kind(new, instance) != "flop":
                raise EcoError(f"new endpoint {key} is not a flop")
            cell = new.module.instances[instance][0]
            match = re.fullmatch(r"DFFHQNx(\d)_(ASAP7_75t_\w+)", cell)
            if not match:
                raise EcoError(f"new flop {key} is a {cell}")
            clock = new.pin_net(instance, "CLK")
            siblings = [other for other, (other_cell, _) in new.module.instances.items()
                        if other != instance and register_key(other) in patch.routed_registers
                        and netlist.kind_of(other_cell) == "flop" and new.pin_net(other, "CLK") == clock]
            if not siblings:
                raise EcoError(f"new flop {key} shares its clock with no routed register")
            sibling = max(siblings, key=lambda other: (shared_prefix(key, register_key(other)), other))
            output = args.prefix + "net_" + key.replace(".", "_").replace("[", "_").replace("]", "")
            patch.new_registers[key] = output
            registers.append((netlist.clean(instance), instance, f"SDFHx{match.group(1)}_{match.group(2)}", output,
                              patch.routed_registers[register_key(sibling)]))
            patch.new_names[key] = netlist.clean(instance)

        edits = []
        for key, instance, master, output, sibling in registers:
            edits.append(("register", key, master, output, sibling))
        for key in changed:
            if key[0] == "port":
                raise EcoError(f"output port {key[1]} changes, which this script does not patch")
            register, pin = key
            instance = new_ends[key][0]
            if pin == "CLK" and register in patch.new_registers:
                continue
            target = patch.build(new_ends[key][1])
            routed_name = patch.new_names.get(register) or patch.routed_registers[register]
            edits.append(("endpoint", routed_name, pin, target))

        removed, touched = predict(routed, patch, edits, registers)

        with open(args.out, "w") as stream:
            for name in patch.nets + [registers_entry[3] for registers_entry in registers]:
                stream.write(f"net {name}\n")
            for name, cell in patch.cells:
                stream.write(f"cell {name} {cell}\n")
            for entry in edits:
                stream.write(" ".join(entry) + "\n")
            for name, pin, net in patch.connections:
                stream.write(f"connect {name} {pin} {net}\n")
    except (EcoError, netlist.NetlistError) as error:
        print(f"FAIL eco cones: {error}")
        sys.exit(1)

    print(f"changed endpoints: {len(changed)}")
    for key in changed:
        print(f"  changed {key[0]}/{key[1]}")
    print(f"new registers: {len(registers)}")
    print(f"goals: cells_added {len(patch.cells) + len(registers)}, cells_removed {len(removed)}, "
          f"nets added, removed or with changed pins {len(touched)}")
    for name in removed:
        print(f"  removed {name}")
    print(f"new cells: {len(patch.cells)}, new nets: {len(patch.nets) + len(registers)}, "
          f"nets of the routed layout read: {patch.reused}, solver queries: {prover.queries}")


if __name__ == "__main__":
    main()
