#!/usr/bin/env python3
"""Fan-in cones of the spectrum ECO's changed and new registers.

We compare release 1.1's synthesized partition netlist with the one from the
patched RTL, register by register. ABC maps the whole partition afresh, so
unchanged logic comes out with another structure, and the comparison is by
function: both netlists are simulated on the same random values at every
input port and register output, and a register is changed when its D pin
differs on any of them. A register that release 1.1 lacks is new. The cones
of both kinds are written as a Tcl file for the ECO stage (stage.tcl). Every
release 1.1 register must keep its name, and every output port and every
other register pin must give the same values as before, or the script stops.
sign-off's equiv and rtl checks then prove the result.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

VECTORS = 8192
MASK = (1 << VECTORS) - 1

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        if not match:
            raise ValueError(f"unparsed net {text!r}")
        return match.group(1) + (match.group(2) or "")
    if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", text):
        raise ValueError(f"unparsed net {text!r}")
    return text


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return outputs


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    """A Liberty function of !, *, + and parentheses as a Python expression."""
    if not re.fullmatch(r"[A-Za-z0-9_!*+() ]+", text):
        raise ValueError(f"unhandled function {text!r}")
    expression = text.replace("*", "&").replace("+", "|")
    expression = re.sub(r"!\s*([A-Za-z_]\w*)", r"(~\1)", expression)
    if "!" in expression:
        raise ValueError(f"unhandled negation in {text!r}")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return names, compile(f"({expression}) & MASK", text, "eval")


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not match:
            raise ValueError(f"{path}: no module")
        self.name = match.group(1)
        body = re.sub(r"\(\*.*?\*\)", "", match.group(3), flags=re.S)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output"):
                declaration = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
                if not declaration:
                    raise ValueError(f"{path}: unparsed declaration {statement!r}")
                name = net_name(declaration.group(5))
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    names = [name]
                (self.inputs if head == "input" else self.outputs).update(names)
                continue
            if head == "wire":
                continue
            if head == "assign":
                raise ValueError(f"{path}: assign statements are not handled: {statement!r}")
            cell = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not cell:
                raise ValueError(f"{path}: unparsed statement {statement[:80]!r}")
            master = cell.group(1)
            instance = net_name(cell.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3)):
                if net.strip():
                    pins[pin] = net_name(net)
            if master not in outputs:
                raise ValueError(f"{path}: no LEF macro {master}")
            self.cells[instance] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.output_pins = outputs
        self.memo = {}
        self.compiled = {}
        self.functions = {}

    def sequential(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance][0]))

    def registers(self):
        return {name for name in self.cells if self.sequential(name)}

    def inputs_of(self, instance):
        master, pins = self.cells[instance]
        return {pin: net for pin, net in pins.items() if pin not in self.output_pins[master]}

    def value(self, net):
        """The net's values on the random vectors, as one integer."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in self.inputs:
                self.memo[current] = random.Random(f"input {current}").getrandbits(VECTORS)
                stack.pop()
                continue
            if current not in self.driver:
                raise ValueError(f"net {current} has no driver")
            instance, pin = self.driver[current]
            master = self.cells[instance][0]
            if self.sequential(instance):
                self.memo[current] = random.Random(f"register {instance} {pin}").getrandbits(VECTORS)
                stack.pop()
                continue
            inputs = self.inputs_of(instance)
            pending = [inputs[name] for name in inputs if inputs[name] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in self.compiled:
                if pin not in self.functions.get(master, {}):
                    raise ValueError(f"no Liberty function for {master} {pin}")
                self.compiled[key] = compile_function(self.functions[master][pin])
            names, code = self.compiled[key]
            scope = {name: self.memo[inputs[name]] for name in names}
            scope["MASK"] = MASK
            self.memo[current] = eval(code, {}, scope)
            stack.pop()
        return self.memo[net]

    def through_buffers(self, net):
        """The net behind any chain of buffers that ABC put in front of it."""
        while net in self.driver:
            instance, _ = self.driver[net]
            if not self.cells[instance][0].startswith("BUF"):
                break
            net = self.inputs_of(instance)["A"]
        return net

    def leaf(self, net):
        """The cone's boundary reference of a net, or None inside the cone."""
        if net in self.inputs:
            return f"p:{net}"
        instance, pin = self.driver[net]
        master = self.cells[instance][0]
        if self.sequential(instance):
            return f"q:{instance}:{pin}"
        if TIE.match(master):
            return "t:1" if TIE.match(master).group(1) == "HI" else "t:0"
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release 1.1's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    outputs = read_lef_outputs(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    release = Netlist(arguments.release, outputs)
    patched = Netlist(arguments.patched, outputs)
    release.functions = functions
    patched.functions = functions
    report = []

    # Register names
    missing = sorted(release.registers() - patched.registers())
    if missing:
        for name in missing:
            print(f"cones: release 1.1 register {name} is missing from the patched netlist", file=sys.stderr)
        sys.exit(1)
    if release.inputs != patched.inputs or release.outputs != patched.outputs:
        print("cones: the ports differ", file=sys.stderr)
        sys.exit(1)

    # Output ports keep their drivers
    for port in sorted(patched.outputs):
        if patched.value(port) != release.value(port):
            print(f"cones: output {port} is driven by changed logic", file=sys.stderr)
            sys.exit(1)

    # Changed and new registers
    new = sorted(patched.registers() - release.registers())
    changed = []
    for name in sorted(release.registers()):
        master, _ = patched.cells[name]
        old_inputs = release.inputs_of(name)
        new_inputs = patched.inputs_of(name)
        if master != release.cells[name][0] or set(old_inputs) != set(new_inputs):
            print(f"cones: {name} changed its cell or pins", file=sys.stderr)
            sys.exit(1)
        differing = [pin for pin in new_inputs
                     if patched.value(new_inputs[pin]) != release.value(old_inputs[pin])]
        if not differing:
            continue
        if differing != ["D"]:
            print(f"cones: {name} changed on {differing}, and only D may change", file=sys.stderr)
            sys.exit(1)
        changed.append(name)

    # Cones, read back from each D pin to the boundary. ABC's buffers are left
    # out, since they were sized for synthesis's own load estimates, and the
    # stage's repair buffers the new nets where their placement needs it.
    cone_cells = []
    seen = set()
    destinations = defaultdict(set)
    for register in new + changed:
        stack = [patched.inputs_of(register)["D"]]
        while stack:
            net = patched.through_buffers(stack.pop())
            if patched.leaf(net) is not None:
                continue
            instance, _ = patched.driver[net]
            destinations[instance].add(register)
            if instance in seen:
                continue
            seen.add(instance)
            cone_cells.append(instance)
            stack.extend(patched.inputs_of(instance).values())

    # Internal nets get numbers; the boundary keeps its references
    net_index = {}

    def reference(net):
        net = patched.through_buffers(net)
        leaf = patched.leaf(net)
        if leaf is not None:
            return leaf
        if net not in net_index:
            net_index[net] = len(net_index)
        return f"n:{net_index[net]}"

    def quote(text):
        return "{" + text + "}"

    lines = ["# Generated by eco/spectrum/cones.py from the release 1.1 and patched netlists; do not edit"]
    lines.append("set spectrum_new_flops {")
    for register in new:
        master, pins = patched.cells[register]
        clock = pins["CLK"]
        peers = sorted(name for name, pin in patched.loads[clock]
                       if pin == "CLK" and name in release.cells and release.sequential(name))
        if not peers:
            print(f"cones: new register {register} shares its clock with no release 1.1 register", file=sys.stderr)
            sys.exit(1)
        lines.append(f"  {{{quote(register)} {master} {quote(' '.join(peers))}}}")
    lines.append("}")
    lines.append("set spectrum_changed_flops {")
    for register in changed:
        lines.append(f"  {quote(register)}")
    lines.append("}")
    lines.append("set spectrum_cells {")
    for instance in cone_cells:
        master, pins = patched.cells[instance]
        connections = []
        for pin in sorted(pins):
            if pin in patched.output_pins[master]:
                connections.append(f"{pin} {quote(reference(pins[pin]) if pins[pin] in patched.loads else '')}")
            else:
                connections.append(f"{pin} {quote(reference(pins[pin]))}")
        anchors = sorted(destinations[instance])
        lines.append(f"  {{{quote(instance)} {master} {{{' '.join(connections)}}} {quote(' '.join(anchors))}}}")
    lines.append("}")
    lines.append("set spectrum_d {")
    for register in new + changed:
        lines.append(f"  {{{quote(register)} {quote(reference(patched.inputs_of(register)['D']))}}}")
    lines.append("}")
    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Report
    masters = defaultdict(int)
    for instance in cone_cells:
        masters[re.sub(r"x\w*_ASAP7.*", "", patched.cells[instance][0])] += 1
    report.append(f"release 1.1 registers {len(release.registers())}, patched {len(patched.registers())}")
    report.append(f"new registers {len(new)}")
    report.extend(f"  {name}" for name in new)
    report.append(f"changed registers {len(changed)}")
    report.extend(f"  {name}" for name in changed)
    report.append(f"cone cells {len(cone_cells)}: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))
    report.append(f"cone nets {len(net_index)}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report[:1] + [line for line in report if not line.startswith("  ")][1:]))


if __name__ == "__main__":
    main()
