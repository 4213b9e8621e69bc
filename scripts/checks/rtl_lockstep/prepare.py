#!/usr/bin/env python3

import argparse
import glob
import gzip
import re
import sys
from pathlib import Path

TOP = "fdp_tile"
GATE_TOP = "fdp_tile_gate"
SLICE = "fdp_slice"

# Ports of fdp_tile as the testbench connects them, with direction and width.
PORTS = {
    "clk": ("input", 1), "rst_n": ("input", 1),
    "noc_in_valid": ("input", 1), "noc_in_ready": ("output", 1), "noc_in_data": ("input", 256),
    "noc_out_valid": ("output", 1), "noc_out_ready": ("input", 1), "noc_out_data": ("output", 256),
    "pclk": ("input", 1), "presetn": ("input", 1), "apb_psel": ("input", 1), "apb_penable": ("input", 1),
    "apb_pwrite": ("input", 1), "apb_paddr": ("input", 12), "apb_pwdata": ("input", 32),
    "apb_prdata": ("output", 32), "apb_pready": ("output", 1), "apb_pslverr": ("output", 1),
    "irq": ("output", 1), "scan_en": ("input", 1), "scan_mode": ("input", 1),
    "scan_in": ("input", 110), "scan_out": ("output", 110),
}

# Registers compared inside the tile, by the netlist's flop names. A netlist synthesized before
# the flow kept every register merged res_ready[s] into g_slice[s].history[0] (same D, same
# reset), and that flop then stands for both.
REGISTERS = [
    r"u_result_collector\.header_valid\[\d\]",
    r"u_result_collector\.res_ready\[\d\]",
    r"u_result_collector\.stream_valid\[\d\]",
    r"u_result_collector\.g_slice\[\d\]\.ready",
    r"u_result_collector\.g_slice\[\d\]\.history\[\d\]",
    r"u_dispatcher\.(loading|prices_done|factors_done|wait_low)\[\d+\]",
    r"u_dispatcher\.(start_ready|start_take|price_take|candidate_valid)",
]
ALIASES = [
    (r"u_result_collector\.g_slice\[(\d)\]\.history\[0\]", "u_result_collector.res_ready[{}]"),
]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"FAIL: cannot run: {message}")
    sys.exit(1)


# NETLIST
def read_netlist(path):
    if not path.is_file():
        fail(f"missing netlist {path}")
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if modules != [TOP]:
        fail(f"{path} must hold exactly one module, {TOP}, and holds {', '.join(modules) or 'none'}")
    header = re.search(r"^\s*module\s+" + TOP + r"\s*\(", text, re.M)
    body = text[header.end():]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if ports != PORTS:
        wrong = sorted(set(ports.items()) ^ set(PORTS.items()))
        fail(f"ports of {path} differ from {TOP}: {wrong}")
    cells = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                                 body, re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells.setdefault(cell, []).append(name)
    if len(cells.get(SLICE, [])) != 6:
        fail(f"{path} instantiates {SLICE} {len(cells.get(SLICE, []))} times, not 6")
    gate = text[:header.start()] + re.sub(TOP, GATE_TOP, text[header.start():header.end()], count=1) + body
    return gate, cells


# LIBERTY EXPRESSIONS
def tokens(expression):
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression):
        yield token


class Parser:
    def __init__(self, expression):
        self.items = list(tokens(expression))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.or_expression()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()}")
        return tree

    def or_expression(self):
        tree = self.and_expression()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.and_expression())
        return tree

    def and_expression(self):
        tree = self.xor_expression()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.xor_expression())
        return tree

    def xor_expression(self):
        tree = self.unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.unary())
        return tree

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.unary())
        tree = self.primary()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def primary(self):
        token = self.take()
        if token == "(":
            tree = self.or_expression()
            if self.take() != ")":
                raise ValueError("missing )")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token}")
        return ("pin", token)


def verilog(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values.get(tree[1], 0)
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def expression(text, cell):
    try:
        return Parser(text).parse()
    except ValueError as error:
        fail(f"function '{text}' of {cell}: {error}")


# LIBERTY CELLS
def liberty_cells(files, wanted):
    found = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in found:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                found[name] = (text[start:end], path)
    return found


def groups(text):
    """Top-level groups of one cell as (kind, arguments, body)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    opening = text.index("{")
    depth = 0
    result = []
    start = None
    head = None
    for match in re.finditer(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{|\{|\}", text[opening + 1:]):
        token = match.group(0)
        if token.endswith("{"):
            if depth == 0 and match.group(1):
                head = (match.group(1), match.group(2).replace('"', "").strip())
                start = match.end()
            depth += 1
        else:
            depth -= 1
            if depth == 0 and head:
                result.append((head[0], head[1], text[opening + 1 + start:opening + 1 + match.start()]))
                head = None
            if depth < 0:
                break
    return result


def attribute(body, name):
    match = re.search(r"(?:^|[;\s{])" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def cell_model(name, text):
    inputs, outputs, functions = [], [], {}
    flops = []
    for kind, arguments, body in groups(text):
        if kind == "pin":
            direction = attribute(body, "direction")
            if direction == "input":
                inputs.append(arguments)
            elif direction == "output":
                outputs.append(arguments)
                function = attribute(body, "function")
                if function is None:
                    fail(f"output {arguments} of {name} has no function")
                functions[arguments] = function
        elif kind == "ff":
            flops.append((arguments, body))
        elif kind in ("latch", "statetable", "ff_bank", "latch_bank"):
            fail(f"{name} holds a {kind} group, which has no model here")
    if len(flops) > 1:
        fail(f"{name} holds more than one ff group")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    sequential = None
    if flops:
        arguments, body = flops[0]
        state, *inverse = [part.strip() for part in arguments.split(",")]
        for unsupported in ("clear", "preset"):
            if attribute(body, unsupported):
                fail(f"{name} has an asynchronous {unsupported}, which has no model here")
        clock = attribute(body, "clocked_on")
        next_state = expression(attribute(body, "next_state"), name)
        clock_tree = expression(clock, name)
        if clock_tree[0] == "pin":
            edge = f"posedge {clock_tree[1]}"
        elif clock_tree[0] == "not" and clock_tree[1][0] == "pin":
            edge = f"negedge {clock_tree[1][1]}"
        else:
            fail(f"clock '{clock}' of {name}")
        # Every flop starts in the state that it would load from all-zero inputs, so a flop
        # that holds its register's value starts at 0 like the RTL's own.
        start = evaluate(next_state, {})
        lines.append(f"  reg {state} = 1'b{start};")
        used = " ".join(functions.values())
        if inverse and inverse[0] and re.search(r"\b" + inverse[0] + r"\b", used):
            lines.append(f"  wire {inverse[0]} = ~{state};")
        lines.append(f"  always @({edge}) {state} <= {verilog(next_state)};")
        if "D" in inputs and outputs:
            loaded = evaluate(next_state, {"D": 1})
            values = {state: loaded, inverse[0] if inverse else "": 1 - loaded}
            first = outputs[0]
            sequential = (first, evaluate(expression(functions[first], name), values) == 0)
    for output in outputs:
        lines.append(f"  assign {output} = {verilog(expression(functions[output], name))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", sequential


def library_files(liberty_dir, vt):
    files = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
    if not files:
        fail(f"no {vt} TT Liberty files in {liberty_dir}")
    return files


# REGISTERS
def registers(cells, sequential):
    flops = {}
    for cell, names in cells.items():
        if cell not in sequential or sequential[cell] is None:
            continue
        for name in names:
            base = name.lstrip("\\")
            base = base.rsplit("$", 1)[0] if "$" in base else base
            flops[base] = (cell, name)
    checks = []
    for base in sorted(flops):
        cell, name = flops[base]
        output, inverted = sequential[cell]
        value = f"{'!' if inverted else ''}gate.{name} .{output}"
        if any(re.fullmatch(pattern, base) for pattern in REGISTERS):
            checks.append((base, base, value))
        for pattern, alias in ALIASES:
            match = re.fullmatch(pattern, base)
            if match and alias.format(*match.groups()) not in flops:
                checks.append((alias.format(*match.groups()), base, value))
    lines = [f"localparam int REGISTER_COUNT = {len(checks)};", "", "task automatic compare_registers();"]
    for rtl_name, gate_name, value in checks:
        label = rtl_name if rtl_name == gate_name else f"{rtl_name} (netlist {gate_name})"
        lines.append(f"  check_register(\"{label}\", rtl.{rtl_name}, {value});")
    lines.append("endtask")
    return "\n".join(lines) + "\n", len(checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--models", nargs="*", default=[], type=Path)
    args = parser.parse_args()

    gate, cells = read_netlist(args.netlist)
    supplied = set()
    for model in args.models:
        if not model.is_file():
            fail(f"missing model {model}")
        supplied.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))

    wanted = sorted(cell for cell in cells if cell != SLICE and cell not in supplied)
    by_vt = {}
    for cell in wanted:
        suffix = cell.rsplit("_", 1)[-1]
        if suffix not in VT_NAMES:
            fail(f"cell {cell} has no known threshold suffix")
        by_vt.setdefault(VT_NAMES[suffix], set()).add(cell)
    found = {}
    for vt, names in by_vt.items():
        found.update(liberty_cells(library_files(args.liberty_dir, vt), names))

    models = []
    sequential = {}
    for cell in wanted:
        if cell in found:
            text, sequential[cell] = cell_model(cell, found[cell][0])
            models.append(text)
        elif PHYSICAL.match(cell):
            models.append(f"module {cell};\nendmodule\n")
        else:
            fail(f"cell {cell} is in no Liberty file of {args.liberty_dir}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "gate.v").write_text(gate)
    (args.out / "cells.v").write_text("".join(models))
    text, count = registers(cells, sequential)
    (args.out / "registers.svh").write_text(text)
    flops = sum(len(cells[cell]) for cell in sequential if sequential[cell] is not None)
    instances = sum(len(names) for names in cells.values())
    print(f"netlist {args.netlist}: {instances} instances, {flops} flops, {len(wanted)} cell types modelled, "
          f"{count} registers compared by name")


if __name__ == "__main__":
    main()
