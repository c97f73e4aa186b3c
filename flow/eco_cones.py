#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py : fan-in cones of new and changed registers
# ==========================================================================
"""Compare two flattened netlists (Yosys JSON) register by register and
write the edits that bring the first one's database to the second one.

    eco_cones.py FROZEN.json PATCHED.json EDITS.tcl SUMMARY.txt LIBERTY...
"""

import gzip
import hashlib
import json
import re
import sys

# Registers, clock gates and macros end a cone, and their clock pins are
# not compared
STATE_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeregfile)")
CLOCK_PINS = {"CLK", "clk"}
BUFFER_CELL = re.compile(r"^(BUF|HB)")

# Random patterns, each leaf with its own bias, so that wide ANDs and ORs
# are also exercised
WIDTH = 4096
MASK = (1 << WIDTH) - 1
BIASES = (1, 2, 4, 8)


def db_name(name):
    """A flattened name as the database spells it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def leaf_vector(label):
    """Deterministic random vector of a leaf, from its name."""
    seed = hashlib.sha256(label.encode()).digest()
    bias = BIASES[seed[0] % len(BIASES)]
    words = []
    counter = 0
    while len(words) < bias + 1:
        block = b""
        while len(block) < WIDTH // 8:
            block += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
            counter += 1
        words.append(int.from_bytes(block[:WIDTH // 8], "little"))
    value = words[0]
    # A high bias makes the leaf mostly 0 or mostly 1
    for word in words[1:bias]:
        value &= word
    if seed[1] & 1:
        value = ~value & MASK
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


class Netlist:
    def __init__(self, path, functions):
        with open(path) as handle:
            top = [m for m in json.load(handle)["modules"].values()
                   if m.get("attributes", {}).get("top")]
        if len(top) != 1:
            sys.exit(f"eco_cones: {path} has {len(top)} top modules")
        module = top[0]
        self.path = path
        self.functions = functions
        self.cells = module["cells"]
        self.driver = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label, None)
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
        self.values = {}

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
                return ~leaf_vector(f"state {name}") & MASK, []
            if pin == "Q":
                return leaf_vector(f"state {name}"), []
            return leaf_vector(f"state {name} {pin}"), []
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
                leaves.add(f"state {name}")
            else:
                stack.extend(b for _, b in self.inputs(name))
            if len(seen) > limit:
                return None
        return frozenset(leaves)


def hierarchy(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    functions = read_functions(sys.argv[5:])
    frozen = Netlist(sys.argv[1], functions)
    patched = Netlist(sys.argv[2], functions)

    # Registers, by the function of each data input
    frozen_state = {n for n in frozen.cells if frozen.is_state(n)}
    patched_state = {n for n in patched.cells if patched.is_state(n)}
    new = sorted(patched_state - frozen_state)
    removed = sorted(frozen_state - patched_state)
    changed = []
    for name in sorted(patched_state & frozen_state):
        old = [(p, frozen.value(b)) for p, b in frozen.inputs(name) if p not in CLOCK_PINS]
        now = [(p, patched.value(b)) for p, b in patched.inputs(name) if p not in CLOCK_PINS]
        if frozen.cells[name]["type"] != patched.cells[name]["type"] or old != now:
            changed.append(name)

    # Frozen nets by value. A buffer's output stands for its input, since
    # the floorplan removes synthesis buffers.
    frozen_by_value = {}
    for bit in sorted(frozen.driver, key=str):
        kind, name, pin = frozen.driver[bit]
        if kind == "cell" and BUFFER_CELL.match(frozen.cells[name]["type"]):
            continue
        frozen_by_value.setdefault(frozen.value(bit), []).append(bit)

    def frozen_source(bit):
        kind, name, pin = frozen.driver[bit]
        if kind == "port":
            return ("port", name)
        return ("inst", db_name(name), pin)

    def frozen_match(bit, near):
        """A frozen net of the same function and leaves, nearest in the hierarchy."""
        candidates = frozen_by_value.get(patched.value(bit), [])
        if not candidates:
            return None
        support = patched.support(bit)
        if support is None:
            return None
        ranked = sorted(candidates, key=lambda b: (hierarchy(frozen.driver[b][1]) != near, str(frozen.driver[b][1])))
        for candidate in ranked[:16]:
            if frozen.support(candidate) == support:
                return candidate
        return None

    # Cone copy from the data inputs of new and changed registers
    cells = []
    nets = {}
    copied = {}
    reused = {}
    count = 0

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
        out.write("}\n\nset eco_clocks {\n")
        for name, pin, kind, source in clocks:
            out.write(f"  {{{{{name}}} {pin} {kind} {{{source}}}}}\n")
        out.write("}\n")

    with open(sys.argv[4], "w") as out:
        out.write(f"registers in the frozen netlist   {len(frozen_state)}\n")
        out.write(f"registers in the patched netlist  {len(patched_state)}\n")
        out.write(f"new registers                     {len(new)}\n")
        for name in new:
            out.write(f"  new      {name} ({patched.cells[name]['type']})\n")
        out.write(f"changed registers                 {len(changed)}\n")
        for name in changed:
            out.write(f"  changed  {name}\n")
        out.write(f"removed registers                 {len(removed)}\n")
        for name in removed:
            out.write(f"  removed  {name}\n")
        out.write(f"gates copied                      {len(cells)}\n")
        for cell_name, master, near, pins in cells:
            out.write(f"  {cell_name} {master} in {near or 'top'}: " + " ".join(f"{p}={k}" for p, k in pins) + "\n")
        out.write(f"frozen nets reused                {len(reused)}\n")
        for key in sorted(reused):
            out.write(f"  {key}\n")

    if removed:
        sys.exit(f"eco_cones: {len(removed)} registers of the frozen netlist are gone, see {sys.argv[4]}")


if __name__ == "__main__":
    main()
