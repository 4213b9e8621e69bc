#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys

# Cells are matched by structure: a net is named by the cell type and pin that drive it and by
# the names of its driver's inputs, down to registers, ports, macros and constants. A whole new
# synthesis restructures far more than the change, so the logic that an ECO must add is taken
# from the input cones of the added and changed registers instead, less the cells that also feed
# unchanged registers, macros or ports.

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def register_name(instance):
    """An instance name without Yosys's cell suffix and escape."""
    name = instance.lstrip("\\")
    return re.sub(r"\$_\w+_$", "", name)


def read_netlist(path):
    text = open(path).read()
    start = text.index("module fdp_slice")
    body = text[start:text.index("endmodule", start)]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = " ".join(net.split())
        cells[name] = (master, connections)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[" ".join(left.split())] = " ".join(right.split())
    return cells, aliases


def outputs(master, connections):
    if master.startswith("fakeram"):
        return [pin for pin in connections if pin.startswith("rd_out")]
    return [pin for pin in connections if pin in OUTPUTS]


class Structure:
    """Signatures of the nets and cells of one netlist."""

    def __init__(self, cells, aliases):
        self.cells = cells
        self.aliases = aliases
        self.driver = {}
        for name, (master, connections) in cells.items():
            for pin in outputs(master, connections):
                self.driver[connections[pin]] = (name, pin)
        self.net_memo = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def net_signature(self, net):
        net = self.resolve(net)
        if net in self.net_memo:
            return self.net_memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.net_memo:
                stack.pop()
                continue
            if current not in self.driver:
                self.net_memo[current] = "leaf " + current
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.cells[name]
            if SEQUENTIAL.match(master):
                self.net_memo[current] = f"reg {register_name(name)} {pin}"
                stack.pop()
                continue
            pending = [self.resolve(connections[p]) for p in sorted(connections) if p not in outputs(master, connections)]
            missing = [n for n in pending if n not in self.net_memo]
            if missing:
                stack.extend(missing)
                continue
            inputs = ",".join(f"{p}={self.net_memo[self.resolve(connections[p])]}"
                              for p in sorted(connections) if p not in outputs(master, connections))
            digest = hashlib.sha1(f"{master}.{pin}({inputs})".encode()).hexdigest()
            self.net_memo[current] = "net " + digest
            stack.pop()
        return self.net_memo[net]

    def cell_signature(self, name):
        master, connections = self.cells[name]
        if SEQUENTIAL.match(master):
            return f"reg {register_name(name)}"
        pins = ",".join(f"{p}={self.net_signature(connections[p])}"
                        for p in sorted(connections) if p not in outputs(master, connections))
        return f"{master}({pins})"

    def cone(self, sinks):
        """Combinational cells behind the input pins of the named cells, up to sequential cells."""
        found = set()
        stack = []
        for name in sinks:
            master, connections = self.cells[name]
            stack += [connections[p] for p in connections if p not in outputs(master, connections) and p != "CLK"]
        while stack:
            net = self.resolve(stack.pop())
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            master, connections = self.cells[name]
            if name in found or SEQUENTIAL.match(master):
                continue
            found.add(name)
            stack += [connections[p] for p in connections if p not in outputs(master, connections)]
        return found

    def exclusive_cone(self, sinks):
        """Cells of the sinks' cone that feed nothing else."""
        sinks = set(sinks)
        others = [name for name, (master, _) in self.cells.items() if SEQUENTIAL.match(master) and name not in sinks]
        return self.cone(sinks) - self.cone(others)

    def register_input(self, name):
        master, connections = self.cells[name]
        return ",".join(f"{p}={self.net_signature(connections[p])}"
                        for p in sorted(connections) if p not in outputs(master, connections))


def write_patch(path, base, changed, flops):
    """Cells of the patch, each pin tied to another patch cell, or to a register, a base cell with the
    same structure or a port of the base."""
    cells = sorted(set(flops) | changed.exclusive_cone(flops))
    inside = set(cells)
    twins = collections.defaultdict(list)
    for name in base.cells:
        if not SEQUENTIAL.match(base.cells[name][0]):
            twins[base.cell_signature(name)].append(name)
    nets = {}

    def reference(net):
        net = changed.resolve(net)
        if net not in changed.driver:
            return f"port {{{net}}}" if re.fullmatch(r"[\w\[\]]+", net) else "open"
        name, pin = changed.driver[net]
        if name in inside:
            return f"net eco_net_{nets.setdefault(net, len(nets))}"
        if SEQUENTIAL.match(changed.cells[name][0]):
            return f"reg {{{register_name(name)}}} {pin}"
        matches = twins.get(changed.cell_signature(name))
        if matches:
            return f"cell {{{matches[0].lstrip(chr(92))}}} {pin}"
        return "open"

    with open(path, "w") as out:
        out.write("set patch_cells {\n")
        for name in cells:
            master, connections = changed.cells[name]
            pins = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(connections.items()))
            label = register_name(name) if name in flops else "eco" + name.strip("_")
            out.write(f"  {{{{{label}}} {master} {{{pins}}}}}\n")
        out.write("}\n")


# FUNCTIONAL MATCHING
# The routed base has been through scan insertion, the clock tree and timing repair, so its
# gates and nets no longer follow the synthesis by structure. Nets of the changed synthesis and of
# the routed base are therefore matched by function instead: every register, macro output, clock
# gate and port is a free input with the same random value on both sides, and every net takes the
# value of its cone. A patch input then joins the base net of equal value, and a cell is copied
# only where no base net computes its output. The final equivalence proof is sign-off's.
PATTERNS = 8192
CONSTANTS = {"1'h0": 0, "1'b0": 0, "1'h1": 1, "1'b1": 1}


def read_functions(folder):
    """Output functions of the kit's cells, by name without the threshold flavour."""
    functions = {}
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.lib*")))
    if not paths:
        sys.exit(f"compare_netlists: no Liberty files in {folder}")
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for part in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = flavourless(part[:part.index(")")].strip(' "'))
            pins = {}
            for pin in re.split(r"\n\s*pin\s*\(", part)[1:]:
                pin_name = pin[:pin.index(")")].strip(' "')
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.split("timing")[0])
                if re.search(r"direction\s*:\s*output", pin) and function:
                    pins[pin_name] = function.group(1)
            functions[name] = pins
    return functions


def flavourless(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def compile_function(text):
    """A Liberty function as a Python expression over its pins, with ~ taken within MASK."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = either()
            take()
            value = inner
        elif token in ("0", "1"):
            value = "0" if token == "0" else "MASK"
        else:
            value = f"pins[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    return either()


def split_bits(pin, net):
    """A bus pin's concatenation as one net for each bit, the most significant first."""
    if not net.startswith("{"):
        return [(pin, net)]
    parts = [" ".join(part.split()) for part in net.strip("{} ").split(",")]
    return [(f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]


class Logic:
    """The value of every net of a netlist over the same random patterns."""

    def __init__(self, cells, aliases, functions, seed=1):
        self.mask = (1 << PATTERNS) - 1
        self.seed = seed
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in cells.items():
            bits = dict(pair for pin, net in connections.items() for pair in split_bits(pin, net))
            self.cells[name] = (master, bits)
        self.aliases = aliases
        self.functions = {}
        self.sources = {}
        for name, (master, bits) in self.cells.items():
            kind = self.kind(master)
            if kind == "logic":
                pins = functions.get(flavourless(master))
                if pins is None:
                    sys.exit(f"compare_netlists: no function for {master} ({name})")
                self.functions[master] = {pin: compile(compile_function(text), master, "eval") for pin, text in pins.items()}
                self.sources[master] = pins
                outputs = set(pins)
            elif kind == "register":
                outputs = {"QN", "Q"}
            elif kind == "gate":
                outputs = {"GCLK"}
            else:
                outputs = {pin for pin in bits if pin.startswith("rd_out")}
            for pin, net in bits.items():
                net = self.resolve(net)
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    @staticmethod
    def kind(master):
        if master.startswith("fakeram"):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if SEQUENTIAL.match(master):
            return "register"
        return "logic"

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def free(self, key):
        return random.Random(f"{self.seed} {key}").getrandbits(PATTERNS)

    def value(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.memo[current] = self.mask * CONSTANTS[current]
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = self.free(f"net {current}")
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, bits = self.cells[name]
            kind = self.kind(master)
            if kind == "register":
                state = self.free(f"register {register_name(name)}")
                self.memo[current] = state if pin == "Q" else self.mask ^ state
                stack.pop()
                continue
            if kind in ("gate", "macro"):
                self.memo[current] = self.free(f"{kind} {register_name(name)} {pin}")
                stack.pop()
                continue
            inputs = {p: self.resolve(n) for p, n in bits.items() if p not in self.functions[master]}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            pins = {p: self.memo[n] for p, n in inputs.items()}
            for output, code in self.functions[master].items():
                if output in bits:
                    self.memo[self.resolve(bits[output])] = eval(code, {"MASK": self.mask, "pins": pins})
            stack.pop()
        return self.memo[net]

    def registers(self):
        return {register_name(name): name for name, (master, _) in self.cells.items() if self.kind(master) == "register"}


def clock_nets(logic):
    """Nets that carry a clock: from clock pins back through buffers, and forward from clock gates."""
    nets = set()
    stack = [logic.resolve(bits[pin]) for master, bits in logic.cells.values() for pin in ("CLK", "clk") if pin in bits]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        if net in logic.driver:
            name, _ = logic.driver[net]
            master, bits = logic.cells[name]
            if master.startswith(("BUF", "CKINV", "INV")):
                stack += [logic.resolve(n) for p, n in bits.items() if p == "A"]
    return nets


def write_eco_patch(path, changed, final, flops):
    """The logic that the routed base lacks, as Tcl lists: new cells with each pin's reference,
    the base registers whose data pin moves to new logic, and the clock of each new flop."""
    mask = final.mask
    clocked = clock_nets(final)
    index = collections.defaultdict(list)
    for net in set(final.driver) | {net for net in final.loads if net not in final.driver}:
        if net in clocked or net in CONSTANTS:
            continue
        if net in final.driver:
            name, _ = final.driver[net]
            if name.startswith("spare_") or final.cells[name][0].startswith("TIE"):
                continue
        index[final.value(net)].append(net)

    # Candidates that come through buffers from another candidate follow it; a port's own net
    # comes last, since a port drives its input buffer alone.
    def candidates(value):
        nets = index[value]
        def rank(net):
            if net not in final.driver:
                return 2
            name, _ = final.driver[net]
            master, bits = final.cells[name]
            inputs = {final.resolve(n) for p, n in bits.items() if p not in final.functions.get(master, {"QN": 0, "Q": 0})}
            return 1 if inputs & set(nets) else 0
        return sorted(nets, key=lambda net: (rank(net), net))

    cells = []
    references = {}
    nets = {}
    inverters = []
    new_flops = {changed.resolve(changed.cells[name][1]["QN"]): name for name in flops}

    def reference(net):
        net = changed.resolve(net)
        if net in references:
            return references[net]
        if net in new_flops:
            result = ("net", f"eco_net_{nets.setdefault(net, len(nets))}")
        else:
            value = changed.value(net)
            if value in (0, mask):
                result = ("const", 1 if value else 0)
            elif value in index:
                result = ("base", candidates(value))
            elif net in changed.driver and changed.sources.get(changed.cells[changed.driver[net][0]][0], {}).get(
                    changed.driver[net][1]) == "A":
                result = reference(changed.cells[changed.driver[net][0]][1]["A"])
            elif net not in changed.driver or Logic.kind(changed.cells[changed.driver[net][0]][0]) != "logic":
                if mask ^ value not in index:
                    sys.exit(f"compare_netlists: {net} has no equal or inverted net in the base")
                result = ("net", f"eco_net_{nets.setdefault(net, len(nets))}")
                inverters.append((f"eco_inv_{len(inverters)}", ("base", candidates(mask ^ value)), result))
            else:
                result = ("net", f"eco_net_{nets.setdefault(net, len(nets))}")
                name, _ = changed.driver[net]
                references[net] = result
                master, bits = changed.cells[name]
                pins = {}
                outputs = set(changed.functions[master])
                for pin, other in sorted(bits.items()):
                    if changed.resolve(other) == net:
                        pins[pin] = result
                    elif pin in outputs:
                        pins[pin] = ("open", "-")
                    else:
                        pins[pin] = reference(other)
                cells.append((f"eco_{name.strip(chr(92)).strip('_')}", master, pins))
        references[net] = result
        return result

    flop_records = []
    for name in flops:
        master, bits = changed.cells[name]
        clock = changed.resolve(bits["CLK"])
        if clock in changed.driver and Logic.kind(changed.cells[changed.driver[clock][0]][0]) == "gate":
            source = ("gate", register_name(changed.driver[clock][0]))
        elif clock not in changed.driver:
            source = ("port", clock)
        else:
            sys.exit(f"compare_netlists: the clock of {name} comes from neither a clock gate nor a port")
        flop_records.append((name.lstrip(chr(92)), master, reference(bits["D"]), reference(bits["QN"]), source))

    # A register whose function changes keeps its old data where it can: the new data is sought
    # as one two-input gate of the old data and either a net at hand or one more two-input gate of
    # two nets at hand. Nets at hand are those of the new data's cone that the base or the patch
    # already holds, in either polarity. The synthesis's restructured logic is copied only if no
    # such form exists.
    gates = {"AND2x2_ASAP7_75t_R": lambda a, b: a & b, "OR2x2_ASAP7_75t_R": lambda a, b: a | b,
             "NAND2x1_ASAP7_75t_R": lambda a, b: mask ^ (a & b), "NOR2x1_ASAP7_75t_R": lambda a, b: mask ^ (a | b),
             "XOR2x2_ASAP7_75t_R": lambda a, b: a ^ b, "XNOR2x2_ASAP7_75t_R": lambda a, b: mask ^ a ^ b}
    made = {}
    made_values = {}

    def cone(net, limit=400):
        found, stack = {}, [changed.resolve(net)]
        while stack and len(found) < limit:
            current = stack.pop()
            if current in found:
                continue
            found[current] = True
            if current in changed.driver:
                name, _ = changed.driver[current]
                master, bits = changed.cells[name]
                if Logic.kind(master) == "logic":
                    stack += [changed.resolve(n) for p, n in bits.items() if p not in changed.functions[master]]
        return list(found)

    def at_hand(new):
        """{value: (cost, how)}: nets of the cone that cost no logic, their inversions at one inverter,
        and the gates made for registers before."""
        found = {}

        def offer(value, cost, how):
            if value not in found or cost < found[value][0]:
                found[value] = (cost, how)

        for net in cone(new):
            value = changed.value(net)
            if not (net in new_flops or value in index or (net in references and references[net][0] == "net")):
                continue
            offer(value, 0, ("reference", net))
            inverse = mask ^ value
            offer(inverse, 0 if inverse in index else 1, ("base", inverse) if inverse in index else ("invert", net))
        for how, value in made_values.items():
            offer(value, 0, how)
        return found

    def build(how):
        kind = how[0]
        if kind == "reference":
            return reference(how[1])
        if kind == "base":
            return ("base", candidates(how[1]))
        if kind == "base-net":
            return ("base", [final.resolve(how[1])])
        if how not in made:
            result = ("net", f"eco_net_{nets.setdefault(how, len(nets))}")
            if kind == "invert":
                inverters.append((f"eco_inv_{len(inverters)}", reference(how[1]), result))
            else:
                _, master, first, second = how
                pins = {"A": build(first), "B": build(second), "Y": result}
                cells.append((f"eco_gate_{len(cells)}", master, pins))
            made[how] = result
        return made[how]

    def gated(new, old):
        target, before = changed.value(new), final.value(old)
        hand = at_hand(new)
        quick = (1 << 256) - 1
        best = None
        for outer in gates:
            # The operand that the outer gate needs where the old data binds it: (care, want).
            if outer.startswith(("AND", "NAND")):
                inner = target if outer.startswith("AND") else mask ^ target
                if inner & (mask ^ before):
                    continue
                care, want = before, inner
            elif outer.startswith(("OR", "NOR")):
                inner = target if outer.startswith("OR") else mask ^ target
                if before & (mask ^ inner):
                    continue
                care, want = mask ^ before, inner & (mask ^ before)
            else:
                care, want = mask, (target ^ before) if outer.startswith("XOR") else (mask ^ target ^ before)
            for value, (cost, how) in hand.items():
                if value & care == want and (best is None or cost + 1 < best[0]):
                    best = (cost + 1, outer, how, value)
            # Pairs are screened on the first 256 patterns and confirmed on all of them.
            pairs = [(value & quick, value, cost, how) for value, (cost, how) in hand.items()]
            care_quick, want_quick = care & quick, want & quick
            for first_index, (first_quick, first, first_cost, first_how) in enumerate(pairs):
                for second_quick, second, second_cost, second_how in pairs[first_index + 1:]:
                    cost = first_cost + second_cost + 2
                    if best is not None and cost >= best[0]:
                        continue
                    for master, function in gates.items():
                        if function(first_quick, second_quick) & quick & care_quick == want_quick:
                            value = function(first, second) & mask
                            if value & care == want:
                                best = (cost, outer, ("gate", master, first_how, second_how), value)
                                break
        if best is None:
            return None
        _, outer, how, value = best
        if how[0] == "gate":
            made_values[how] = value
        result = build(("gate", outer, ("base-net", old), how))
        made_values[("gate", outer, ("base-net", old), how)] = gates[outer](before, value) & mask
        return result

    base_registers = final.registers()
    changed_registers = changed.registers()
    rewired = []
    for register in sorted(set(base_registers) & set(changed_registers)):
        new = changed.cells[changed_registers[register]][1]["D"]
        old = final.cells[base_registers[register]][1]["D"]
        if changed.value(new) != final.value(old):
            rewired.append((base_registers[register].lstrip(chr(92)), gated(new, old) or reference(new)))

    def tcl(reference):
        kind, value = reference
        if kind == "base":
            return "{base {" + " ".join("{" + net + "}" for net in value) + "}}"
        return f"{{{kind} {value}}}"

    with open(path, "w") as out:
        out.write("set eco_flops {\n")
        for name, master, data, output, (kind, source) in flop_records:
            out.write(f"  {{{{{name}}} {master} {tcl(data)} {tcl(output)} {{{kind} {{{source}}}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for name, master, pins in cells:
            out.write(f"  {{{name} {master} {{" + " ".join(f"{pin} {tcl(ref)}" for pin, ref in pins.items()) + "}}\n")
        for name, data, result in inverters:
            out.write(f"  {{{name} INVx1_ASAP7_75t_R {{A {tcl(data)} Y {tcl(result)}}}}}\n")
        out.write("}\nset eco_rewired {\n")
        for register, data in rewired:
            out.write(f"  {{{{{register}}} D {tcl(data)}}}\n")
        out.write("}\n")
    return len(cells) + len(inverters), rewired


def output_ports(path):
    text = open(path).read()
    ports = []
    for width, names in re.findall(r"^\s*output\s+(?:\[(\d+):0\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            ports += [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]
    return ports


def compare_ends(changed, final, ports):
    """Ends that the change must leave alone: macro inputs, clock-gate enables and output ports.
    The scan outputs are left out, since the chains drive them in the base alone."""
    differences = [port for port in ports
                   if not port.startswith("scan_out") and changed.value(port) != final.value(port)]
    for name, (master, bits) in final.cells.items():
        kind = Logic.kind(master)
        if kind in ("macro", "gate") and name in changed.cells:
            other = changed.cells[name][1]
            for pin, net in bits.items():
                if pin in other and not pin.startswith("rd_out") and pin not in ("CLK", "clk", "GCLK"):
                    if changed.value(other[pin]) != final.value(net):
                        differences.append(f"{register_name(name)}/{pin}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--altered", nargs="*", default=[], help="registers whose function the change alters")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--patch", help="write the added flops and their own cones here, as Tcl lists")
    parser.add_argument("--final", help="the routed base's netlist, for a patch matched by function")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--eco-patch", help="write the patch onto the routed base here, as Tcl lists")
    arguments = parser.parse_args()

    base = Structure(*read_netlist(arguments.base))
    changed = Structure(*read_netlist(arguments.changed))

    # CELL COUNTS BY TYPE
    base_types = collections.Counter(master for master, _ in base.cells.values())
    changed_types = collections.Counter(master for master, _ in changed.cells.values())
    print(f"cells: base {len(base.cells)}, changed {len(changed.cells)}, "
          f"difference {len(changed.cells) - len(base.cells):+d}")
    for master in sorted(set(base_types) | set(changed_types)):
        delta = changed_types[master] - base_types[master]
        if delta:
            print(f"  {master:28s} {base_types[master]:6d} {changed_types[master]:6d} {delta:+5d}")

    # REGISTERS
    def registers(structure):
        return {register_name(name): name for name, (master, _) in structure.cells.items()
                if SEQUENTIAL.match(master) and not master.startswith(("ICG", "fakeram"))}

    base_registers = registers(base)
    changed_registers = registers(changed)
    same = sorted(set(base_registers) & set(changed_registers))
    added = sorted(set(changed_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(changed_registers))
    rewired = [name for name in same
               if base.register_input(base_registers[name]) != changed.register_input(changed_registers[name])]
    print(f"flops: base {len(base_registers)}, changed {len(changed_registers)}, "
          f"names in both {len(same)}, added {len(added)}, removed {len(removed)}, "
          f"same name with other inputs {len(rewired)}")
    for label, names in (("added", added), ("removed", removed), ("other inputs", rewired)):
        for name in names:
            print(f"  {label}: {name}")

    # NEW LOGIC
    base_signatures = collections.Counter(base.cell_signature(name) for name in base.cells)
    changed_signatures = collections.Counter(changed.cell_signature(name) for name in changed.cells)
    new_cells = []
    available = base_signatures.copy()
    for name in sorted(changed.cells):
        signature = changed.cell_signature(name)
        if available[signature] > 0:
            available[signature] -= 1
        else:
            new_cells.append(name)
    lost = sum(available.values())
    new_types = collections.Counter(changed.cells[name][0] for name in new_cells)
    print(f"cells without a structural twin: {len(new_cells)} in the changed netlist, {lost} in the base")
    for master, count in sorted(new_types.items()):
        print(f"  {master:28s} {count:5d}")

    # PATCH ESTIMATE
    new_flops = [changed_registers[name] for name in added]
    patch = changed.exclusive_cone(new_flops)
    patch_types = collections.Counter(changed.cells[name][0] for name in patch)
    print(f"patch: {len(new_flops)} new flops and {len(patch)} cells that feed only them")
    for master, count in sorted(patch_types.items()):
        print(f"  {master:28s} {count:5d}")
    function_changed = [name for name in same if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.altered)]
    own_base = base.exclusive_cone([base_registers[name] for name in function_changed])
    own_changed = changed.exclusive_cone([changed_registers[name] for name in function_changed])
    print(f"registers whose function changes: {' '.join(function_changed) or 'none'}; cells that feed only them: "
          f"{len(own_base)} in the base, {len(own_changed)} in the changed netlist")

    if arguments.patch:
        write_patch(arguments.patch, base, changed, [changed_registers[name] for name in added])

    eco = {}
    if arguments.eco_patch:
        if not arguments.final:
            sys.exit("compare_netlists: --eco-patch needs --final")
        functions = read_functions(arguments.liberty)
        changed_logic = Logic(changed.cells, changed.aliases, functions)
        final_logic = Logic(*read_netlist(arguments.final), functions)
        differences = compare_ends(changed_logic, final_logic, output_ports(arguments.changed))
        if differences:
            sys.exit(f"compare_netlists: the change reaches {len(differences)} ends it should leave alone: "
                     f"{' '.join(differences[:10])}")
        cells, rewired = write_eco_patch(arguments.eco_patch, changed_logic, final_logic, new_flops)
        eco = {"eco_flops": len(new_flops), "eco_cells": cells, "eco_rewired": [name for name, _ in rewired]}
        print(f"eco patch on the routed base: {len(new_flops)} flops, {cells} cells, "
              f"data pins of {' '.join(name for name, _ in rewired) or 'no register'} moved to new logic")

    if arguments.json:
        record = {
            "cells_base": len(base.cells),
            "cells_changed": len(changed.cells),
            "by_type": {master: changed_types[master] - base_types[master]
                        for master in sorted(set(base_types) | set(changed_types))
                        if changed_types[master] != base_types[master]},
            "flops_base": len(base_registers),
            "flops_changed": len(changed_registers),
            "registers_same_name": len(same),
            "registers_added": added,
            "registers_removed": removed,
            "registers_other_inputs": rewired,
            "cells_unmatched": len(new_cells),
            "base_cells_unmatched": lost,
            "registers_function_changed": function_changed,
            "patch_flops": len(new_flops),
            "patch_cells": {master: patch_types[master] for master in sorted(patch_types)},
            "altered_own_cells_base": len(own_base),
            "altered_own_cells_changed": len(own_changed),
        } | eco
        with open(arguments.json, "w") as out:
            json.dump(record, out, indent=1)


if __name__ == "__main__":
    sys.exit(main())
