#!/usr/bin/env python3
"""The logic to carry into the released database for the registers that a patch changed.

Usage: cones.py PATCHED.json RELEASED.json CHANGED.rpt LIBERTY CONES.json

PATCHED.json is the patched RTL's synthesized netlist and RELEASED.json the
released top's final netlist, both as Yosys JSON; registers, ports and
macros have the same names in both. CHANGED.rpt is equiv_status between 1.0's
and the patched synthesis (flow/acq_top_eco1/changed.tcl): each unproven
register input is changed, and so is every new register. A cone is the
logic back from each such pin, as the patched netlist has it, and it ends at
registers, ports, macro outputs and at every net whose function the released
netlist already has. Functions are compared by simulating both netlists on
the same random words at the leaves: a match on even words (each leaf bit 1
half the time) is a candidate, and it stands only if it holds again on words
biased towards 0 and towards 1, as sparse functions such as address decodes
need. With 256 even words alone (build j), 10 of the 44 cuts joined nets
that differ, and sign-off's equivalence found 40 registers changed.
"""

import json
import random
import re
import sys

sys.setrecursionlimit(100000)

REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?df|s?edf|dl[xr]|dlrtp|dlrbp|dlxtp|dlxtn)")
CONSTANT = "sky130_fd_sc_hd__conb_1"
WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Leaf words of the rounds: the AND (positive) or OR (negative) of that many
# even words, so that a leaf bit is 1 with probability 1/2, 1/4, 3/4, 1/32, 31/32
BIASES = (1, 2, -2, 5, -5)


def draw(bias):
    word = random.getrandbits(WIDTH)
    for _ in range(abs(bias) - 1):
        other = random.getrandbits(WIDTH)
        word = word & other if bias > 0 else word | other
    return word


def liberty_functions(path):
    """Output functions of the kit's combinational cells, as Python expressions."""
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell \("([^"]+)"\)', text):
        start = cell.end()
        end = text.find('\n    cell (', start)
        body = text[start:end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'pin \("(\w+)"\) \{\s*(?:[^{}]*?)function : "([^"]+)"', body):
            expression = pin.group(2).replace("!", "~").replace("'", "")
            pins[pin.group(1)] = expression
        if pins and "ff (" not in body and "latch (" not in body and "clock_gating" not in body:
            functions[cell.group(1)] = pins
    return functions


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    top = [name for name, module in design["modules"].items()
           if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        raise SystemExit(f"{path}: no single top module")
    kinds = {name for name, body in design["modules"].items()
             if body.get("attributes", {}).get("blackbox") and name.startswith("sky130_fd_sc_hd__")}
    return design["modules"][top[0]], kinds


class Netlist:
    def __init__(self, path, functions):
        self.module, self.kit_cells = load(path)
        self.functions = functions
        self.cells = self.module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, pin, index)
        self.inputs = {}
        self.outputs = {}
        for name, port in self.module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs[bit] = label
                else:
                    self.outputs.setdefault(bit, []).append(label)
        self.names = {}
        for name, entry in self.module["netnames"].items():
            for index, bit in enumerate(entry["bits"]):
                if not isinstance(bit, str):
                    label = name if len(entry["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, []).append((bool(entry.get("hide_name")), label))
        self.cuts = {}
        self.values = {}

    def is_gate(self, cell_name):
        kind = self.cells[cell_name]["type"]
        return kind in self.kit_cells and not REGISTER.match(kind) and kind != CONSTANT

    def is_register(self, cell_name):
        return bool(REGISTER.match(self.cells[cell_name]["type"]))

    def net_name(self, bit):
        """The net's name in the netlist that wrote it, a visible one first."""
        names = sorted(self.names.get(bit, []))
        if not names:
            raise SystemExit(f"net {bit} has no name")
        return names[0][1]

    def leaf(self, bit):
        """A cone's end: a port, register or macro output, constant or cut; None for a gate."""
        if isinstance(bit, str):
            return ("constant", bit)
        if bit in self.inputs:
            return ("port", self.inputs[bit])
        if bit not in self.driver:
            return ("undriven", str(bit))
        if bit in self.cuts:
            return ("net", self.cuts[bit])
        cell, pin, index = self.driver[bit]
        kind = self.cells[cell]["type"]
        if kind == CONSTANT:
            return ("constant", "1" if pin == "HI" else "0")
        if self.is_gate(cell):
            return None
        return ("output", cell, pin, str(index))

    def value(self, bit, words, cache=None):
        """Simulated word of a net; leaves take their word by name from the round's words."""
        if cache is None:
            cache = self.values
        if bit in cache:
            return cache[bit]
        end = self.leaf(bit) if bit not in self.cuts else None
        if bit in self.driver and self.cells[self.driver[bit][0]]["type"] == CONSTANT:
            end = None
        if isinstance(bit, str):
            result = MASK if bit == "1" else 0
        elif end is not None:
            key = "|".join(end)
            if key not in words:
                words[key] = draw(words.get("#bias", 1))
            result = words[key]
        else:
            cell, pin, _ = self.driver[bit]
            body = self.cells[cell]
            kind = body["type"]
            if kind == CONSTANT:
                result = MASK if pin == "HI" else 0
            elif kind in self.functions and pin in self.functions[kind]:
                arguments = {input_pin: self.value(bits[0], words, cache)
                             for input_pin, bits in body["connections"].items()
                             if body["port_directions"][input_pin] == "input"}
                result = eval(self.functions[kind][pin], {}, arguments) & MASK
            else:
                key = f"opaque|{cell}|{pin}"
                if key not in words:
                    words[key] = draw(words.get("#bias", 1))
                result = words[key]
        cache[bit] = result
        return result

    def cone(self, bits, gates):
        """Gates in the fan-in of the given bits, added to the set given."""
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if self.leaf(bit) is not None:
                continue
            cell = self.driver[bit][0]
            if cell in gates:
                continue
            gates.add(cell)
            body = self.cells[cell]
            for pin, pin_bits in body["connections"].items():
                if body["port_directions"][pin] == "input":
                    stack.extend(pin_bits)


def unproven(report):
    """Register pins that equiv_status could not prove, and output ports."""
    pins = []
    ports = []
    pattern = re.compile(r"^\s*Unproven \$equiv \S+: \\(\S+?)(?: \[(\d+)\])?_gold ")
    found = False
    with open(report) as handle:
        for line in handle:
            if "Found" in line and "$equiv cells in" in line:
                found = True
            if "Unproven $equiv" not in line:
                continue
            match = pattern.match(line)
            if not match:
                raise SystemExit(f"{report}: unread line: {line.strip()}")
            name, index = match.groups()
            if index is None and "." in name:
                pins.append(tuple(name.rsplit(".", 1)))
            else:
                ports.append(name if index is None else f"{name}[{index}]")
    if not found:
        raise SystemExit(f"{report}: no equiv_status result")
    return pins, ports


def main():
    patched_path, released_path, report_path, liberty_path, cones_path = sys.argv[1:6]
    random.seed(1)
    functions = liberty_functions(liberty_path)
    new = Netlist(patched_path, functions)
    old = Netlist(released_path, functions)

    # Registers by name
    old_registers = {name for name in old.cells if old.is_register(name)}
    new_registers = {name for name in new.cells if new.is_register(name)}
    added = sorted(new_registers - old_registers)
    removed = sorted(name for name in old_registers - new_registers if not name.startswith("scan_lockup"))
    if removed:
        raise SystemExit(f"the patch removes registers, which this script does not sweep: {removed[:5]}")
    unproven_pins, changed_ports = unproven(report_path)

    # A named wire whose function changed is carried inside the cones of the registers it feeds,
    # which the comparison lists too
    net_labels = {label for entries in new.names.values() for _, label in entries}
    changed_pins = []
    changed_wires = []
    for register, pin in unproven_pins:
        if register in old_registers and pin in new.cells[register]["connections"]:
            changed_pins.append((register, pin))
        elif register not in new.cells and f"{register}.{pin}" in net_labels:
            changed_wires.append(f"{register}.{pin}")
        else:
            raise SystemExit(f"unproven point {register}.{pin} is no register pin of both netlists")
    if changed_ports:
        raise SystemExit(f"changed output ports are not carried: {changed_ports}")

    # Sinks: the changed pins and every input pin of a new register
    sinks = []
    for register, pin in changed_pins:
        sinks.append({"cell": register, "pin": pin, "bit": new.cells[register]["connections"][pin][0]})
    for name in added:
        body = new.cells[name]
        for pin, bits in body["connections"].items():
            if body["port_directions"][pin] == "input":
                sinks.append({"cell": name, "pin": pin, "bit": bits[0]})

    # Functions that the released netlist has: every gate and leaf output
    words = {}
    released = {}
    for bit in list(old.driver) + list(old.inputs):
        released.setdefault(old.value(bit, words), []).append(bit)
    # Rounds that confirm a candidate: their words and each netlist's values
    confirming = [({"#bias": bias}, {}, {}) for bias in BIASES[1:]]

    def same_function(new_bit, old_bit):
        return all(new.value(new_bit, round_words, new_cache) == old.value(old_bit, round_words, old_cache)
                   for round_words, new_cache, old_cache in confirming)

    rejected = 0

    # Cones, cut where a net's function is already there
    gates = set()
    stack = [sink["bit"] for sink in sinks]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen or new.leaf(bit) is not None:
            continue
        seen.add(bit)
        word = new.value(bit, words)
        if word in released and word not in (0, MASK):
            matches = [old_bit for old_bit in released[word] if same_function(bit, old_bit)]
            rejected += len(released[word]) - len(matches)
            if matches:
                new.cuts[bit] = old.net_name(matches[0])
                continue
        cell = new.driver[bit][0]
        gates.add(cell)
        body = new.cells[cell]
        for pin, pin_bits in body["connections"].items():
            if body["port_directions"][pin] == "input":
                stack.extend(pin_bits)

    # Nets of the carried logic: a gate's output, or a leaf to find in the database
    nets = {}

    def net_key(bit):
        return f"n{bit}" if not isinstance(bit, str) else f"c{bit}"

    def net_entry(bit):
        end = new.leaf(bit)
        if end is None:
            cell, pin, _ = new.driver[bit]
            return {"gate": cell, "pin": pin}
        if end[0] == "output":
            return {"cell": end[1], "pin": end[2], "index": int(end[3])}
        if end[0] == "undriven":
            raise SystemExit(f"undriven net {bit} in a carried cone")
        if end[0] == "net":
            return {"named": end[1]}
        return {end[0]: end[1]}

    cells = {}
    for name in sorted(gates):
        body = new.cells[name]
        connections = {}
        for pin, bits in body["connections"].items():
            connections[pin] = net_key(bits[0])
            nets.setdefault(net_key(bits[0]), net_entry(bits[0]))
        cells[name] = {"type": body["type"], "connections": connections}
    for sink in sinks:
        bit = sink.pop("bit")
        sink["net"] = net_key(bit)
        nets.setdefault(net_key(bit), net_entry(bit))
    registers = {}
    for name in added:
        body = new.cells[name]
        registers[name] = {"type": body["type"],
                           "outputs": {pin: net_key(bits[0]) for pin, bits in body["connections"].items()
                                       if body["port_directions"][pin] == "output"}}

    cones = {"changed_pins": [list(pin) for pin in changed_pins], "added": registers,
             "gates": cells, "nets": nets, "sinks": sinks}
    with open(cones_path, "w") as handle:
        json.dump(cones, handle, indent=1, sort_keys=True)

    kinds = {}
    for name in gates:
        kinds[new.cells[name]["type"]] = kinds.get(new.cells[name]["type"], 0) + 1
    print(f"register pins changed {len(changed_pins)}, registers added {len(added)}")
    print(f"gates carried {len(gates)}, cut at released nets {len(new.cuts)}")
    print(f"candidate cuts that biased words rejected {rejected}")
    for wire in changed_wires:
        print(f"changed wire {wire}")
    for register, pin in changed_pins:
        print(f"changed {register}/{pin}")
    for name in added:
        print(f"added {name} {new.cells[name]['type']}")
    for kind in sorted(kinds):
        print(f"gate {kind} {kinds[kind]}")


if __name__ == "__main__":
    main()
