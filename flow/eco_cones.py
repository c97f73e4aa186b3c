#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py : fan-in cones of new and changed registers
# ==========================================================================
"""Compare two flattened netlists (Yosys JSON) register by register and
write the edits that bring the first one's database to the second one.

    eco_cones.py FROZEN.json PATCHED.json EDITS.tcl SUMMARY.txt LIBERTY...
"""

import copy
import functools
import gzip
import hashlib
import itertools
import json
import random
import re
import sys

# Registers, clock gates and macros end a cone, and their clock pins are
# not compared
STATE_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeregfile)")
CLOCK_PINS = {"CLK", "clk"}
BUFFER_CELL = re.compile(r"^(BUF|HB)")
PORT_DEPTH = 2

# Random patterns in segments. Each leaf takes a bias of its own in each
# segment but the first, so that wide ANDs and ORs, such as an address
# decode, are also exercised.
SEGMENT = 4096
SEGMENTS = 16
WIDTH = SEGMENT * SEGMENTS
MASK = (1 << WIDTH) - 1
BIASES = (1, 2, 4, 8)


def db_name(name):
    """A flattened name as the database spells it."""
    return name.replace("[", "\\[").replace("]", "\\]")


@functools.lru_cache(maxsize=None)
def leaf_vector(label):
    """Deterministic random vector of a leaf, from its name."""
    seed = hashlib.sha256(label.encode()).digest()
    source = random.Random(int.from_bytes(seed, "little"))
    value = 0
    for segment in range(SEGMENTS):
        choice = source.getrandbits(8)
        bias = 1 if segment == 0 else BIASES[choice % len(BIASES)]
        part = source.getrandbits(SEGMENT)
        for _ in range(bias - 1):
            part &= source.getrandbits(SEGMENT)
        # A high bias makes the leaf mostly 0 or mostly 1
        if choice & 0x80:
            part = ~part & ((1 << SEGMENT) - 1)
        value |= part << (segment * SEGMENT)
    return value


def read_functions(paths):
    """Output functions of every Liberty cell, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            for piece in re.split(r"\bpin\s*\(", chunk)[1:]:
                pin = piece.split(")", 1)[0].strip().strip('"')
                match = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", piece)
                if not match or not re.search(r"direction\s*:\s*output", piece):
                    continue
                expression = match.group(1)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", expression)
                functions.setdefault(name, {})[pin] = compile(expression, f"{name}.{pin}", "eval")
    return functions


def read_top(path):
    with open(path) as handle:
        top = [m for m in json.load(handle)["modules"].values()
               if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit(f"eco_cones: {path} has {len(top)} top modules")
    return top[0]


class Netlist:
    def __init__(self, path, functions, module=None):
        if module is None:
            module = read_top(path)
        self.path = path
        self.module = module
        self.functions = functions
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        self.output_ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label, None)
                else:
                    self.output_ports.setdefault(bit, []).append(label)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                sys.exit(f"eco_cones: {path}: no pin directions for {cell_name} ({cell['type']})")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions[pin] == "output":
                        if bit in self.driver:
                            sys.exit(f"eco_cones: {path}: bit {bit} has two drivers")
                        self.driver[bit] = ("cell", cell_name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, pin))
        self.values = {}
        self.alias = {}
        # Twins whose outputs a mend leaves as they are
        self.avoided = set()

    def label(self, name):
        return f"state {self.alias.get(name, name)}"

    def is_state(self, cell_name):
        return bool(STATE_CELL.match(self.cells[cell_name]["type"]))

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        return sorted((p, b[0]) for p, b in cell["connections"].items()
                      if cell["port_directions"][p] == "input")

    def value(self, bit):
        """Simulated value of a net over the random patterns."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            result, pending = self._evaluate(top)
            if pending:
                stack.extend(pending)
                continue
            self.values[top] = result
            stack.pop()
        return self.values[bit]

    def _evaluate(self, bit):
        if bit in ("0", "x", "z"):
            return 0, []
        if bit == "1":
            return MASK, []
        if bit not in self.driver:
            sys.exit(f"eco_cones: {self.path}: bit {bit} has no driver")
        kind, name, pin = self.driver[bit]
        if kind == "port":
            return leaf_vector(f"port {name}"), []
        cell = self.cells[name]
        if self.is_state(name):
            # QN is the inverse of the register's state, named by its instance
            if pin == "QN":
                return ~leaf_vector(self.label(name)) & MASK, []
            if pin == "Q":
                return leaf_vector(self.label(name)), []
            return leaf_vector(f"{self.label(name)} {pin}"), []
        function = self.functions.get(cell["type"], {}).get(pin)
        if function is None:
            if cell["type"].startswith("TIELO"):
                return 0, []
            if cell["type"].startswith("TIEHI"):
                return MASK, []
            sys.exit(f"eco_cones: no function for {cell['type']} pin {pin}")
        inputs = self.inputs(name)
        pending = [b for _, b in inputs if b not in self.values and b not in ("0", "1", "x", "z")]
        if pending:
            return None, pending
        v = {p: (0 if b in ("0", "x", "z") else MASK if b == "1" else self.values[b]) for p, b in inputs}
        return eval(function, {}, {"v": v}) & MASK, []

    def value_with(self, bit, leaf, vector, memo):
        """Value of a net with one register's state replaced by a vector."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top in ("0", "x", "z"):
                memo[top] = 0
            elif top == "1":
                memo[top] = MASK
            else:
                kind, name, pin = self.driver[top]
                if kind == "cell" and self.is_state(name) and self.label(name) == f"state {leaf}" \
                   and name not in self.avoided:
                    memo[top] = ~vector & MASK if pin == "QN" else vector
                elif kind == "port" or self.is_state(name) or self.cells[name]["type"].startswith("TIE"):
                    memo[top] = self.value(top)
                else:
                    inputs = self.inputs(name)
                    pending = [b for _, b in inputs if b not in memo]
                    if pending:
                        stack.extend(pending)
                        continue
                    v = {p: memo[b] for p, b in inputs}
                    memo[top] = eval(self.functions[self.cells[name]["type"]][pin], {}, {"v": v}) & MASK
            stack.pop()
        return memo[bit]

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        return [b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "output"]

    def reaches_only(self, cell_name, allowed):
        """Whether every register and output port after a cell is in a set."""
        seen = set()
        stack = [cell_name]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if self.is_state(name):
                if name not in allowed:
                    return False
                continue
            for bit in self.outputs(name):
                if bit in self.output_ports:
                    return False
                stack.extend(load for load, _ in self.loads.get(bit, []))
        return True

    def registers(self, bit, limit=4096):
        """Registers in a net's cone, by instance name, not by label."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            top = stack.pop()
            if top in seen or top in ("0", "1", "x", "z"):
                continue
            seen.add(top)
            kind, name, pin = self.driver[top]
            if kind == "cell" and self.is_state(name):
                found.add(name)
            elif kind == "cell":
                stack.extend(b for _, b in self.inputs(name))
            if len(seen) > limit:
                return None
        return found

    def read_by_others(self, cell_name):
        """Whether a register's output reaches another register through
        logic, rather than its own next state and output ports alone."""
        stack = list(self.outputs(cell_name))
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load, pin in self.loads.get(bit, []):
                if self.is_state(load):
                    if load != cell_name and pin not in CLOCK_PINS:
                        return True
                elif re.match(r"^(BUF|HB|INV)", self.cells[load]["type"]):
                    stack.extend(self.outputs(load))
                elif not self.reaches_only(load, {cell_name}):
                    return True
        return False

    def support(self, bit, limit=4096):
        """Leaves of a net's cone, as labels."""
        leaves = set()
        seen = set()
        stack = [bit]
        while stack:
            top = stack.pop()
            if top in seen or top in ("0", "1", "x", "z"):
                continue
            seen.add(top)
            kind, name, pin = self.driver[top]
            if kind == "port":
                leaves.add(f"port {name}")
            elif self.is_state(name):
                leaves.add(self.label(name))
            else:
                stack.extend(b for _, b in self.inputs(name))
            if len(seen) > limit:
                return None
        return frozenset(leaves)


# Gates for a mend, by operation, output polarity and number of inputs.
# A mend gate takes the pins of a buffered tree, so each is the strongest
# of its kind: a NAND2x1 that took 41 pins of the read handshake's tree
# left 42 pins over the 320 ps slew limit, up to 376 ps at SS (run 034).
MEND_GATES = {
    ("and", True): {2: "AND2x6", 3: "AND3x4", 4: "AND4x2"},
    ("and", False): {2: "NAND2x2", 3: "NAND3x2"},
    ("or", True): {2: "OR2x6", 3: "OR3x4", 4: "OR4x2"},
    ("or", False): {2: "NOR2x2", 3: "NOR3x2"},
}
MEND_SUFFIX = "_ASAP7_75t_L"


def literal(label, positive):
    vector = leaf_vector(label)
    return vector if positive else ~vector & MASK


def combine(op, vectors):
    result = MASK if op == "and" else 0
    for vector in vectors:
        result = result & vector if op == "and" else result | vector
    return result


def find_mends(frozen, patched, changed):
    """Changed registers whose new cone is the old one with a register's
    output replaced by an AND or OR of it and the new inputs.

    Returns {register: (state leaf, op, extra leaves, polarities)}."""
    plans = {}
    inputs = {}
    tried_first = []
    for name in changed:
        if frozen.cells[name]["type"] != patched.cells[name]["type"]:
            continue
        old = dict((p, b) for p, b in frozen.inputs(name) if p not in CLOCK_PINS)
        now = dict((p, b) for p, b in patched.inputs(name) if p not in CLOCK_PINS)
        if old.keys() != now.keys():
            continue
        old_support = set()
        now_support = set()
        for pin in old:
            a = frozen.support(old[pin])
            b = patched.support(now[pin])
            if a is None or b is None:
                break
            old_support |= a
            now_support |= b
        else:
            extra = tuple(sorted(now_support - old_support))
            if len(extra) > 3 or old_support - now_support:
                continue
            states = sorted(leaf for leaf in old_support if leaf.startswith("state "))
            inputs[name] = (old, now, states, extra)
            if not extra:
                continue
            candidates = [key for key in tried_first if key[2] == extra and key[0] in states]
            for leaf in states:
                for op in ("and", "or"):
                    for polarities in itertools.product((True, False), repeat=1 + len(extra)):
                        candidates.append((leaf, op, extra, polarities))
            for key in candidates:
                if passes(frozen, patched, old, now, key):
                    plans[name] = key
                    if key not in tried_first:
                        tried_first.insert(0, key)
                    break

    # A register whose cone gains no leaf, such as s_axi_wready, which
    # reads s_axi_awready and holds its own state, can still take a term
    # found for another register, on its reads of that register alone
    for name in sorted(inputs):
        if name in plans:
            continue
        old, now, states, extra = inputs[name]
        for key in tried_first:
            if key[0] in states and set(key[2]) <= {leaf for leaf in now_support_of(patched, now)} \
               and passes(frozen, patched, old, now, key):
                plans[name] = key
                break

    # Where several terms pass for one register, the one that mends the most
    # registers is taken. The clear of the counters passed with the core's
    # phase_sample as well as with s_axi_wready, but phase_sample reaches it
    # through the phase compare, where its AND with the valids differs when
    # they are low, on patterns that the random ones did not hit (run 034).
    keys = sorted(set(plans.values()))
    coverage = {key: [name for name in plans
                      if (key[2] == plans[name][2] or not inputs[name][3]) and key[0] in inputs[name][2]
                      and passes(frozen, patched, inputs[name][0], inputs[name][1], key)] for key in keys}
    for name in plans:
        best = max((key for key in keys if name in coverage[key]), key=lambda key: (len(coverage[key]), key))
        plans[name] = best
    return plans


def now_support_of(patched, now):
    leaves = set()
    for pin in now:
        leaves |= patched.support(now[pin]) or set()
    return leaves


def passes(frozen, patched, old, now, key):
    """Whether one term mends a register's inputs on the patterns."""
    leaf, op, extra, polarities = key
    vector = combine(op, [literal(label, positive) for label, positive in zip((leaf,) + extra, polarities)])
    memo = {}
    return all(frozen.value_with(old[pin], leaf[len("state "):], vector, memo) == patched.value(now[pin])
               for pin in old)


def hierarchy(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    functions = read_functions(sys.argv[5:])
    frozen = Netlist(sys.argv[1], functions)

    # A register keeps its RTL name, while the suffix after $ names the cell
    # that synthesis inferred and can change with an enable or reset. The
    # patched netlist's registers take the frozen names, which the database
    # uses.
    module = read_top(sys.argv[2])
    frozen_names = {}
    for name in frozen.cells:
        if frozen.is_state(name):
            frozen_names.setdefault(name.split("$")[0], []).append(name)
    renamed = []
    for name in list(module["cells"]):
        if name in frozen.cells or not STATE_CELL.match(module["cells"][name]["type"]):
            continue
        matches = frozen_names.get(name.split("$")[0], [])
        if len(matches) == 1 and matches[0] not in module["cells"]:
            module["cells"][matches[0]] = module["cells"].pop(name)
            renamed.append((name, matches[0]))
    patched = Netlist(sys.argv[2], functions, module)

    # Synthesis merges registers that it finds equal, and the frozen design
    # may hold two that its synthesis kept apart. Such a register is found
    # by the output that it drives, takes its twin's state, and gets its
    # twin's new input, so that both stay equal in the database.
    def port_register(netlist, bit):
        inverted = False
        for _ in range(16):
            kind, name, pin = netlist.driver.get(bit, (None, None, None))
            if kind != "cell":
                return None, None
            if netlist.is_state(name):
                return name, inverted != (pin == "QN")
            master = netlist.cells[name]["type"]
            if not re.match(r"^(BUF|HB|INV)", master):
                return None, None
            inverted ^= master.startswith("INV")
            bit = netlist.inputs(name)[0][1]
        return None, None

    twins = {}
    for name, port in frozen.module["ports"].items():
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            register, inverted = port_register(frozen, bit)
            if register is None or register in patched.cells:
                continue
            twin, twin_inverted = port_register(patched, module["ports"][name]["bits"][index])
            if twin is None or twin not in frozen.cells or twin_inverted != inverted:
                continue
            twins[register] = twin
    for register, twin in sorted(twins.items()):
        frozen.alias[register] = twin
    for register, twin in sorted(twins.items()):
        old = [(p, frozen.value(b)) for p, b in frozen.inputs(register) if p not in CLOCK_PINS]
        now = [(p, frozen.value(b)) for p, b in frozen.inputs(twin) if p not in CLOCK_PINS]
        if old != now:
            sys.exit(f"eco_cones: {register} and {twin} differ in the frozen netlist")
        patched.alias[register] = twin
        module["cells"][register] = module["cells"][twin]

    # The twins are equal from reset on, but not from any start state, so a
    # mend or a copied cone reads the twin that the frozen netlist's logic
    # reads, as the RTL does (s_axi_awready, where s_axi_wready drives only
    # its port). Cones that read s_axi_wready instead made 326 points
    # differ from the RTL (run 034).
    avoided = set()
    groups_of_twins = {}
    for register, twin in twins.items():
        groups_of_twins.setdefault(twin, {twin}).add(register)
    for twin, members in sorted(groups_of_twins.items()):
        read = sorted(name for name in members if frozen.read_by_others(name))
        if len(read) > 1:
            sys.exit(f"eco_cones: logic reads more than one of the twins {sorted(members)}")
        if read:
            avoided |= members - set(read)
    frozen.avoided = avoided

    def reads_avoided(bit):
        found = frozen.registers(bit)
        return found is None or bool(found & avoided)

    # Registers, by the function of each data input
    frozen_state = {n for n in frozen.cells if frozen.is_state(n)}
    patched_state = {n for n in patched.cells if patched.is_state(n)}
    new = sorted(patched_state - frozen_state)
    removed = sorted(frozen_state - patched_state)
    changed = []
    for name in sorted(patched_state & frozen_state):
        old = [(p, frozen.value(b)) for p, b in frozen.inputs(name) if p not in CLOCK_PINS]
        now = [(p, patched.value(b)) for p, b in patched.inputs(name) if p not in CLOCK_PINS]
        if frozen.cells[name]["type"] != patched.cells[name]["type"] or old != now or \
           [frozen.support(b) for p, b in frozen.inputs(name)] != [patched.support(b) for p, b in patched.inputs(name)]:
            changed.append(name)

    # Frozen nets by value. A buffer's output stands for its input, since
    # the floorplan removes synthesis buffers.
    def values_of(netlist):
        result = {}
        for bit in sorted(netlist.driver, key=str):
            kind, name, pin = netlist.driver[bit]
            if kind == "cell" and BUFFER_CELL.match(netlist.cells[name]["type"]):
                continue
            result.setdefault(netlist.value(bit), []).append(bit)
        return result

    frozen_by_value = values_of(frozen)

    # Nets that an input port reaches through at most PORT_DEPTH gates
    # other than buffers. In shift mode axi_rst_n reaches the AXI reset
    # through two gates of its synchronizer's bypass, and the copied AOI211
    # of s_axi_bresp[0] behind it missed hold by 0.4 ps at FF (run 034), so
    # the new gates read such a net through a hold cell, as they read a port.
    near_port = {}
    queue = [(bit, 0) for bit, source in frozen.driver.items() if source[0] == "port"]
    while queue:
        bit, depth = queue.pop()
        if near_port.get(bit, PORT_DEPTH + 1) <= depth:
            continue
        near_port[bit] = depth
        for cell_name, pin in frozen.loads.get(bit, []):
            if frozen.is_state(cell_name):
                continue
            step = 0 if BUFFER_CELL.match(frozen.cells[cell_name]["type"]) else 1
            if depth + step <= PORT_DEPTH:
                queue.extend((out, depth + step) for out in frozen.outputs(cell_name))
    hold_sources = {("inst", db_name(frozen.driver[bit][1]), frozen.driver[bit][2])
                    for bit, depth in near_port.items() if depth > 0 and frozen.driver[bit][0] == "cell"}

    def frozen_source(bit):
        kind, name, pin = frozen.driver[bit]
        if kind == "port":
            return ("port", name)
        return ("inst", db_name(name), pin)

    cells = []
    nets = {}
    count = 0

    # Mends: a changed register whose new cone is its old one with another
    # register's output replaced by an AND or OR of it and new inputs keeps
    # its cone. A gate builds the new term, and the old cone's pins on that
    # output move to it where every register after them is mended the same
    # way. The register-port handshakes change so.
    plans = find_mends(frozen, patched, changed)
    groups = {}
    for name, key in plans.items():
        groups.setdefault(key, []).append(name)
    module = copy.deepcopy(frozen.module)
    next_bit = 1 + max(b for b in frozen.driver if isinstance(b, int))
    bit_of_key = {}
    rewires = []
    kept = []

    def db_key(bit):
        source = frozen_source(bit)
        key = "db:" + ":".join(source)
        nets.setdefault(key, source)
        bit_of_key[key] = bit
        return key

    def add_gate(master, inputs, near):
        """A new gate on nets given by key; returns its output's key."""
        nonlocal count, next_bit
        count += 1
        cell_name = f"eco1_cell_{count}"
        net_name = f"eco1_net_{count}"
        out_key = f"cell:{net_name}"
        nets[out_key] = ("copied", net_name)
        pins = [(pin, key) for pin, key in zip("ABCD", inputs)]
        cells.append((cell_name, master + MEND_SUFFIX, near, pins + [("Y", out_key)]))
        bit_of_key[out_key] = next_bit
        next_bit += 1
        connections = {pin: [bit_of_key[key]] for pin, key in pins}
        connections["Y"] = [bit_of_key[out_key]]
        directions = {pin: "input" for pin, _ in pins}
        directions["Y"] = "output"
        module["cells"][cell_name] = {"type": master + MEND_SUFFIX, "connections": connections,
                                      "port_directions": directions}
        function = frozen.functions.get(master + MEND_SUFFIX, {}).get("Y")
        if function is None:
            sys.exit(f"eco_cones: no function for {master}{MEND_SUFFIX}")
        return out_key, function

    def literal_nets(label, positive):
        """Nets of a literal, a register's own pin first. An input port's
        inverse always gets a gate of its own, behind the port's hold cell."""
        target = literal(label, positive)
        choices = [b for b in frozen_by_value.get(target, []) if not reads_avoided(b)]
        if label.startswith("port "):
            choices = [b for b in choices if frozen.driver[b][0] == "port"]
        return sorted(choices, key=lambda b: (frozen.driver[b][0] != "port",
                                              not (frozen.driver[b][0] == "cell" and frozen.is_state(frozen.driver[b][1])),
                                              str(frozen.driver[b][1])))

    def at_register(label, positive):
        choices = literal_nets(label, positive)
        return bool(choices) and frozen.driver[choices[0]][0] == "cell" and frozen.is_state(frozen.driver[choices[0]][1])

    def literal_key(label, positive, near):
        choices = literal_nets(label, positive)
        if choices:
            return db_key(choices[0])
        if not literal_nets(label, not positive):
            sys.exit(f"eco_cones: no net carries {label}")
        key, _ = add_gate("INVx1", [literal_key(label, not positive, near)], near)
        return key

    # A changed register without a mend gets a copied cone, and its old
    # cone no longer counts
    unplanned = set(changed) - set(plans)
    mends = []
    for key in sorted(groups):
        leaf, op, extra, polarities = key
        registers = set(groups[key])
        vector = combine(op, [literal(label, positive) for label, positive in zip((leaf,) + extra, polarities)])
        state = leaf_vector(leaf)
        klass = {}
        for bit in frozen.driver:
            value = frozen.value(bit)
            if (value == state or value == ~state & MASK) and not reads_avoided(bit):
                klass[bit] = value == state
        wanted = {True: [], False: []}
        for bit in sorted(klass, key=str):
            for cell_name, pin in sorted(frozen.loads.get(bit, [])):
                if pin in CLOCK_PINS and frozen.is_state(cell_name):
                    continue
                if not frozen.is_state(cell_name) and any(o in klass for o in frozen.outputs(cell_name)):
                    continue
                if frozen.reaches_only(cell_name, registers | unplanned):
                    wanted[klass[bit]].append((cell_name, pin))
                else:
                    kept.append((leaf, cell_name, pin))
        near = hierarchy(leaf[len("state "):])
        sources = sorted(db_name(name) for name in frozen.cells
                         if frozen.is_state(name) and frozen.label(name) == leaf)
        # The gate reads the register's own pin where only that pin carries
        # the opposite literal, with every literal inverted and AND and OR
        # swapped. Through the buffers and the inverter after s_axi_awready,
        # the write term left the counters' clear 49.4 ps short at SS.
        flip = at_register(leaf, not polarities[0]) and not at_register(leaf, polarities[0])
        gate_op = {"and": "or", "or": "and"}[op] if flip else op
        gate_polarities = [positive != flip for positive in polarities]
        inputs = [literal_key(label, positive, near) for label, positive in zip((leaf,) + extra, gate_polarities)]
        input_values = [literal(label, positive) for label, positive in zip((leaf,) + extra, gate_polarities)]
        for positive in (True, False):
            if not wanted[positive]:
                continue
            master = MEND_GATES[(gate_op, positive != flip)].get(len(inputs))
            invert = master is None
            if invert:
                master = MEND_GATES[(gate_op, True)][len(inputs)]
            out_key, function = add_gate(master, inputs, near)
            v = dict(zip("ABCD", input_values))
            produced = eval(function, {}, {"v": v}) & MASK
            if invert:
                out_key, function = add_gate("INVx1", [out_key], near)
                produced = ~produced & MASK
            if produced != (vector if positive else ~vector & MASK):
                sys.exit(f"eco_cones: the gate for {leaf} does not give the mended term")
            for cell_name, pin in wanted[positive]:
                rewires.append((db_name(cell_name), pin, out_key, sources))
                module["cells"][cell_name]["connections"][pin] = [bit_of_key[out_key]]
        mends.append((leaf, op, extra, polarities, sorted(registers), len(wanted[True]) + len(wanted[False])))

    # The mended netlist must equal the patched one at every register and
    # output, except where a cone copy follows
    if plans:
        alias = frozen.alias
        frozen = Netlist("mended netlist", frozen.functions, module)
        frozen.alias = alias
        for name in sorted(frozen_state & patched_state):
            old = [(p, frozen.value(b)) for p, b in frozen.inputs(name) if p not in CLOCK_PINS]
            now = [(p, patched.value(b)) for p, b in patched.inputs(name) if p not in CLOCK_PINS]
            same_support = [frozen.support(b) for p, b in frozen.inputs(name)] == \
                           [patched.support(b) for p, b in patched.inputs(name)]
            if old == now and same_support:
                if name in changed:
                    changed.remove(name)
            elif name not in changed:
                sys.exit(f"eco_cones: a mend changes {name}")
        for name, port in patched.module["ports"].items():
            if port["direction"] != "output":
                continue
            for index, bit in enumerate(port["bits"]):
                if frozen.value(frozen.module["ports"][name]["bits"][index]) != patched.value(bit):
                    sys.exit(f"eco_cones: a mend changes output {name}[{index}]")
        frozen_by_value = values_of(frozen)
    mended = sorted(set(plans) - set(changed))
    key_of_bit = {bit: key for key, bit in bit_of_key.items() if key.startswith("cell:")}

    def frozen_match(bit, near):
        """A frozen net of the same function and leaves, nearest in the hierarchy."""
        candidates = frozen_by_value.get(patched.value(bit), [])
        if not candidates:
            return None
        support = patched.support(bit)
        if support is None:
            return None
        ranked = sorted((b for b in candidates if not reads_avoided(b)),
                        key=lambda b: (hierarchy(frozen.driver[b][1]) != near, str(frozen.driver[b][1])))
        for candidate in ranked[:16]:
            if frozen.support(candidate) == support:
                return candidate
        return None

    # Cone copy from the data inputs of new and changed registers
    copied = {}
    reused = {}

    def net_for(bit, near):
        nonlocal count
        if bit in ("0", "1"):
            key = f"const{bit}"
            nets.setdefault(key, ("const", bit))
            return key
        kind, name, pin = patched.driver[bit]
        if kind == "cell" and patched.is_state(name) and name in new:
            key = f"new:{db_name(name)}:{pin}"
            nets.setdefault(key, ("new_register", db_name(name), pin))
            return key
        match = frozen_match(bit, near)
        if match is not None and frozen.driver[match][0] == "cell" and frozen.driver[match][1].startswith("eco1_"):
            return key_of_bit[match]
        if match is not None:
            source = frozen_source(match)
            key = "db:" + ":".join(source)
            nets.setdefault(key, source)
            reused[key] = source
            return key
        if kind == "port" or patched.is_state(name):
            sys.exit(f"eco_cones: {name} {pin or ''} has no match in the frozen netlist")
        if bit not in copied:
            count += 1
            cell_name = f"eco1_cell_{count}"
            net_name = f"eco1_net_{count}"
            copied[bit] = net_name
            pins = [(p, net_for(b, hierarchy(name))) for p, b in patched.inputs(name)]
            pins.append((pin, f"cell:{net_name}"))
            nets[f"cell:{net_name}"] = ("copied", net_name)
            cells.append((cell_name, patched.cells[name]["type"], hierarchy(name), pins))
        return f"cell:{copied[bit]}"

    register_pins = []
    for name in new + changed:
        for pin, bit in patched.inputs(name):
            if pin not in CLOCK_PINS:
                register_pins.append((db_name(name), pin, net_for(bit, hierarchy(name))))

    # Clock of each new register, as the patched netlist names its source
    clocks = []
    for name in new:
        for pin, bit in patched.inputs(name):
            if pin in CLOCK_PINS:
                kind, source, source_pin = patched.driver[bit]
                clocks.append((db_name(name), pin, kind, db_name(source)))

    with open(sys.argv[3], "w") as out:
        out.write("# Generated by flow/eco_cones.py from the two synthesized netlists\n\n")
        out.write("set eco_new_registers {\n")
        for name in new:
            out.write(f"  {{{{{db_name(name)}}} {patched.cells[name]['type']}}}\n")
        out.write("}\n\nset eco_changed_registers {\n")
        for name in changed:
            out.write(f"  {{{db_name(name)}}}\n")
        out.write("}\n\nset eco_nets {\n")
        for key in sorted(nets):
            values = " ".join("{" + str(v) + "}" for v in nets[key])
            out.write(f"  {{{{{key}}} {{{values}}}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for cell_name, master, near, pins in cells:
            pin_text = " ".join(f"{{{p} {{{k}}}}}" for p, k in pins)
            out.write(f"  {{{cell_name} {master} {{{near}}} {{{pin_text}}}}}\n")
        out.write("}\n\nset eco_register_pins {\n")
        for name, pin, key in register_pins:
            out.write(f"  {{{{{name}}} {pin} {{{key}}}}}\n")
        out.write("}\n\nset eco_rewired_pins {\n")
        for name, pin, key, sources in rewires:
            source_text = " ".join("{" + source + "}" for source in sources)
            out.write(f"  {{{{{name}}} {pin} {{{key}}} {{{source_text}}}}}\n")
        out.write("}\n\nset eco_hold_nets {\n")
        for key in sorted(nets):
            if tuple(nets[key]) in hold_sources:
                out.write(f"  {{{key}}}\n")
        out.write("}\n\nset eco_clocks {\n")
        for name, pin, kind, source in clocks:
            out.write(f"  {{{{{name}}} {pin} {kind} {{{source}}}}}\n")
        out.write("}\n")

    with open(sys.argv[4], "w") as out:
        out.write(f"registers in the frozen netlist   {len(frozen_state)}\n")
        out.write(f"registers in the patched netlist  {len(patched_state)}\n")
        for name, frozen_name in renamed:
            out.write(f"  renamed  {name} as {frozen_name}\n")
        out.write(f"new registers                     {len(new)}\n")
        for name in new:
            out.write(f"  new      {name} ({patched.cells[name]['type']})\n")
        out.write(f"mended registers                  {len(mended)}\n")
        for leaf, op, extra, polarities, registers, pins in mends:
            terms = " ".join(("" if positive else "~") + label for label, positive in zip((leaf,) + extra, polarities))
            out.write(f"  {op.upper()} of {terms}: {len(registers)} registers, {pins} pins moved\n")
            for name in registers:
                out.write(f"    {'mended  ' if name in mended else 'copied  '} {name}\n")
        for name, pin, key, sources in rewires:
            out.write(f"  moved    {name}/{pin} to {key}\n")
        for leaf, name, pin in kept:
            out.write(f"  kept     {name}/{pin} on {leaf}\n")
        out.write(f"changed registers with copied cones {len(changed)}\n")
        for name in changed:
            out.write(f"  changed  {name}\n")
        out.write(f"removed registers                 {len(removed)}\n")
        for name in removed:
            out.write(f"  removed  {name}\n")
        out.write(f"gates added                       {len(cells)}\n")
        for cell_name, master, near, pins in cells:
            out.write(f"  {cell_name} {master} in {near or 'top'}: " + " ".join(f"{p}={k}" for p, k in pins) + "\n")
        held = sorted(key for key in nets if tuple(nets[key]) in hold_sources)
        out.write(f"nets read through a hold cell     {len(held)}\n")
        for key in held:
            out.write(f"  {key}\n")
        out.write(f"frozen nets reused                {len(reused)}\n")
        for key in sorted(reused):
            out.write(f"  {key}\n")

    if removed:
        sys.exit(f"eco_cones: {len(removed)} registers of the frozen netlist are gone, see {sys.argv[4]}")


if __name__ == "__main__":
    main()
