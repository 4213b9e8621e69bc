import argparse
import gzip
import itertools
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
SHIFT_PERIOD = 10          # ns, shift runs at 100 MHz
MARGIN = 64                # cycles shifted beyond the longest chain
DUMPS = 8                  # flop state readings, DUMP_SPACING cycles apart at the end
DUMP_SPACING = 8
HELD_HIGH = ("scan_en", "scan_mode", "rst_n", "presetn")
CLOCKS = {"clk": "clock", "pclk": "clock_late"}


class ScanError(Exception):
    pass


# NETLIST
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")


def read_netlist(path):
    modules = {}
    module = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                module = modules.setdefault(name, {"ports": {}, "instances": {}})
                continue
            if module is None:
                continue
            port = PORT.match(line)
            if port:
                width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 0
                module["ports"][port.group(4).lstrip("\\")] = (port.group(1), width)
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in KEYWORDS:
                module["instances"][instance.group(2).lstrip("\\")] = instance.group(1)
    if not modules:
        raise ScanError(f"{path} holds no module")
    return modules


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# CHAIN LISTING
def read_listing(path):
    chains = {}
    seen = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            entry = re.fullmatch(r"(\d+) (\S+)", line.rstrip("\n"))
            if not entry:
                raise ScanError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            flop = entry.group(2).replace("\\", "")
            if flop in seen:
                raise ScanError(f"{path}:{number}: {flop} is listed twice")
            seen.add(flop)
            chains.setdefault(int(entry.group(1)), []).append(flop)
    if not chains:
        raise ScanError(f"{path} lists no chain")
    return chains


def is_scan_flop(master):
    return master.startswith("SDF")


def check_block(name, module, chains, source):
    listed = set()
    for flops in chains.values():
        for flop in flops:
            master = module["instances"].get(flop)
            if master is None:
                raise ScanError(f"{source}: {flop} is not an instance of {name}")
            if not is_scan_flop(master):
                raise ScanError(f"{source}: {flop} is a {master}, not a scan flop")
            listed.add(flop)
    unlisted = sorted(i for i, m in module["instances"].items() if is_scan_flop(m) and i not in listed)
    if unlisted:
        raise ScanError(f"{len(unlisted)} scan flops of {name} are on no chain of {source}, such as {unlisted[0]}")


# CHAIN MAP
# Every port chain becomes a list of (instance path, flop). The tile's slice chains take bit
# 16s + j from slice s, with s read from the instance name.
def chain_map(top, modules, listing, block, block_listing):
    ports = modules[top]["ports"]
    if "scan_in" not in ports or "scan_out" not in ports:
        raise ScanError(f"{top} has no scan_in or scan_out")
    width = ports["scan_in"][1]
    chains = {}
    own = read_listing(listing)
    check_block(top, modules[top], own, listing)
    for chain, flops in own.items():
        chains[chain] = [((), flop) for flop in flops]

    if block:
        if block not in modules:
            raise ScanError(f"no netlist defines {block}")
        inner = read_listing(block_listing)
        check_block(block, modules[block], inner, block_listing)
        block_width = modules[block]["ports"]["scan_in"][1]
        copies = sorted(i for i, m in modules[top]["instances"].items() if m == block)
        if not copies:
            raise ScanError(f"{top} holds no {block}")
        for copy in copies:
            index = re.search(r"\[(\d+)\]", copy)
            if not index:
                raise ScanError(f"cannot tell the index of {block} instance {copy}")
            for chain, flops in inner.items():
                chains[block_width * int(index.group(1)) + chain] = [((copy,), flop) for flop in flops]

    missing = sorted(set(range(width)) - set(chains))
    extra = sorted(set(chains) - set(range(width)))
    if missing or extra:
        raise ScanError(f"chains without a listing {missing}, listed chains without a port {extra}")
    return chains


# CELL MODELS
# Functions come from the Liberty files at one corner, since every corner has the same ones.
# A combinational output becomes a primitive with its full table, which Icarus compiles and runs
# in about half the time that it takes for the same function in gates. Rows with unknown inputs are kept where the known
# inputs decide the output. The clock gate and the SRAM have no function in Liberty and use the
# testbench's models.
LIBERTY = re.compile(r'^\s*(cell|pin|pg_pin|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)'
                     r'|^\s*(direction|function|clocked_on|next_state|clear|preset|enable|data_in)\s*:\s*"?([^";]*)"?\s*;',
                     re.M)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as library:
        text = library.read()
    cell = pin = None
    for match in LIBERTY.finditer(text):
        group, name, attribute, value = match.groups()
        if group == "cell":
            cell = cells.setdefault(name, {"inputs": [], "outputs": {}, "state": None}) if name in wanted else None
            pin = None
        elif cell is None:
            continue
        elif group == "pin":
            pin = name
        elif group == "pg_pin":
            pin = None
        elif group in ("ff", "latch", "statetable"):
            cell["state"] = {"kind": group, "names": [n.strip() for n in name.split(",")]}
            pin = None
        elif attribute == "direction" and pin:
            if value == "input" and pin not in cell["inputs"]:
                cell["inputs"].append(pin)
            elif value == "output":
                cell["outputs"].setdefault(pin, None)
        elif attribute == "function" and pin:
            cell["outputs"][pin] = value
        elif attribute != "function" and attribute and cell["state"] is not None:
            cell["state"][attribute] = value


def verilog_expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def primitive(name, output, inputs, function):
    python = re.sub(r"!\s*(\w+)", r"(1 - \1)", function).replace("*", "&").replace("+", "|")
    evaluate = eval("lambda " + ", ".join(inputs) + ": " + python)
    rows = []
    for values in itertools.product("01x" if len(inputs) <= 6 else "01", repeat=len(inputs)):
        choices = [(0, 1) if value == "x" else (int(value),) for value in values]
        results = {evaluate(*combination) for combination in itertools.product(*choices)}
        if len(results) == 1:
            rows.append(f"    {' '.join(values)} : {results.pop()};")
    return (f"primitive {name}_{output} ({output}, {', '.join(inputs)});\n  output {output};\n"
            f"  input {', '.join(inputs)};\n  table\n" + "\n".join(rows) + "\n  endtable\nendprimitive\n")


def cell_model(name, cell):
    inputs = cell["inputs"]
    outputs = cell["outputs"]
    state = cell["state"]
    lines = []
    body = []
    if state:
        if state["kind"] == "ff" and not ("clear" in state or "preset" in state):
            clock = state["clocked_on"]
            edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
            body.append(f"  always @({edge})\n    {state['names'][0]} <= {verilog_expression(state['next_state'])};")
        elif state["kind"] == "latch":
            body.append(f"  always @*\n    if ({verilog_expression(state['enable'])})\n"
                        f"      {state['names'][0]} <= {verilog_expression(state['data_in'])};")
        else:
            return None
        body.insert(0, f"  reg {state['names'][0]};")
        complement = state["names"][-1]
        if len(state["names"]) > 1 and any(re.search(rf"\b{complement}\b", f or "") for f in outputs.values()):
            body.insert(1, f"  wire {complement} = ~{state['names'][0]};")
    for output, function in outputs.items():
        if function is None:
            return None
        if state:
            body.append(f"  assign {output} = {verilog_expression(function)};")
        elif function in ("0", "1"):
            body.append(f"  assign {output} = 1'b{function};")
        else:
            lines.append(primitive(name, output, inputs, function))
            body.append(f"  {name}_{output} {output.lower()}_table ({output}, {', '.join(inputs)});")
    ports = ", ".join(inputs + list(outputs))
    declarations = ([f"  input {', '.join(inputs)};"] if inputs else []) + [f"  output {', '.join(outputs)};"]
    lines.append(f"module {name} ({ports});\n" + "\n".join(declarations + body) + "\nendmodule\n")
    return "\n".join(lines)


def build_models(out, masters):
    testbench_models = [PLATFORM / "verilog/stdcell/empty.v", ROOT / "tb/models/ICGx1_ASAP7_75t_R.v",
                        ROOT / "tb/models/fakeram_256x128.v"]
    defined = set()
    for file in testbench_models:
        defined |= set(re.findall(r"^module\s+(\w+)", Path(file).read_text(), re.M))

    # Other clock gates share the x1 model.
    texts = []
    for master in sorted(m for m in masters if re.fullmatch(r"ICG\w+_ASAP7_75t_\w+", m) and m not in defined):
        texts.append(f"module {master} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                     f"  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
        defined.add(master)

    # Fill, decap and tap cells have no logic, and the kit's empty models name the RVT ones alone.
    for master in sorted(m for m in masters
                         if re.fullmatch(r"(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_\w+", m) and m not in defined):
        texts.append(f"module {master};\nendmodule\n")
        defined.add(master)

    wanted = masters - defined
    cells = {}
    flavours = {m.rsplit("_", 1)[1] for m in wanted if m.rsplit("_", 1)[-1] in FLAVOURS}
    for flavour in sorted(flavours):
        for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
            libraries = sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_2*.lib*"))
            if not libraries:
                raise ScanError(f"no {group} {FLAVOURS[flavour]} Liberty file under {PLATFORM}/lib/NLDM")
            read_liberty(libraries[0], wanted, cells)
    for name in sorted(cells):
        model = cell_model(name, cells[name])
        if model:
            texts.append(model)
            defined.add(name)
    missing = sorted(masters - defined)
    if missing:
        raise ScanError(f"no simulation model for {', '.join(missing)}")
    models = out / "cells.v"
    models.write_text("\n".join(texts))
    return [models] + testbench_models


# TESTBENCH
# Each chain gets its own random stream in runs of 1 to 15 equal bits. Runs keep much of the
# logic still between edges, which halves the simulation time against independent bits, and
# every flop still sees both values.
def stream(generator, cycles):
    bits = []
    value = generator.getrandbits(1)
    while len(bits) < cycles:
        bits += [value] * generator.randint(1, 15)
        value ^= 1
    return bits[:cycles]


def write_bench(out, top, ports, chains, cycles, seed):
    width = ports["scan_in"][1]
    generator = random.Random(seed)
    streams = [stream(generator, cycles) for _ in range(width)]
    with open(out / "stimulus.txt", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(streams[chain][cycle]) for chain in reversed(range(width))) + "\n")

    # pclk rises 2 ns after clk, so a chain that passes from a clk flop to a pclk flop loses a
    # place and fails.
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  reg clock = 1'b0;", "  wire clock_late;",
             "  assign #2 clock_late = clock;",
             f"  reg [{width - 1}:0] scan_in;", f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
             "  integer cycle;", "  integer log;"]
    connections = []
    for port, (direction, bits) in sorted(ports.items()):
        if port == "scan_in" or port in CLOCKS:
            connections.append(f"    .{identifier(port)}({CLOCKS.get(port, port)})")
        elif direction == "input":
            value = f"{max(bits, 1)}'b1" if port in HELD_HIGH else f"{max(bits, 1)}'b0"
            connections.append(f"    .{identifier(port)}({value})")
        else:
            lines.append(f"  wire {f'[{bits - 1}:0] ' if bits else ''}{identifier(port)};")
            connections.append(f"    .{identifier(port)}({identifier(port)})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]

    # FLOP STATES
    lines.append("  task dump_flops;")
    lines.append("    begin")
    for chain in sorted(chains):
        references = [".".join(["dut"] + [identifier(part) for part in path + (flop,)] + ["QN"])
                      for path, flop in chains[chain]]
        lines.append(f'      $fwrite(log, "flops %0d {chain} %b\\n", cycle, {{')
        lines.append(",\n".join(f"        {reference}" for reference in references) + "});")
    lines += ["    end", "  endtask", ""]

    # SHIFT
    # scan_out is sampled after every edge and the flop states after some of the last.
    first_dump = cycles - (DUMPS - 1) * DUMP_SPACING
    lines += ["  initial begin",
              '    $readmemb("stimulus.txt", stimulus);',
              '    log = $fopen("observed.txt", "w");',
              f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
              f"      if (cycle < {cycles})",
              "        scan_in = stimulus[cycle];",
              f"      #{SHIFT_PERIOD // 2};",
              '      $fwrite(log, "out %b\\n", scan_out);',
              f"      if (cycle >= {first_dump} && cycle % {DUMP_SPACING} == {first_dump % DUMP_SPACING})",
              "        dump_flops;",
              f"      if (cycle < {cycles}) begin",
              "        clock = 1'b1;",
              f"        #{SHIFT_PERIOD // 2};",
              "        clock = 1'b0;",
              "      end",
              "    end",
              '    $fwrite(log, "end\\n");',
              "    $fclose(log);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    (out / "scan_tb.v").write_text("\n".join(lines))
    return streams


# SIMULATION
def run(command, log, timeout, cwd=None, environment=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=environment)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise ScanError(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise ScanError(f"{command[0]} failed with status {result.returncode}, see {log}\n" + "\n".join(tail))


def netlist_file(path, out, name):
    path = Path(path)
    if not path.exists():
        raise ScanError(f"netlist {path} does not exist")
    if path.suffix != ".odb":
        return path
    netlist = out / f"{name}.v"
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, SCAN_DB=str(path.resolve()), SCAN_NETLIST=str(netlist.resolve()))
    run(["openroad", "-no_init", "-threads", "2", "-exit", str(ROOT / "tests/scan/write_netlist.tcl")],
        out / f"{name}_netlist.log", 600, environment=environment)
    if not netlist.exists():
        raise ScanError(f"openroad wrote no {netlist}")
    return netlist


# FAULTS
# A cut feeds one flop from the scan input of the flop before it, so the chain loses a flop.
# A swap exchanges the places of two neighbours, which leaves the stream at scan_out as it was.
def break_chain(netlist, out, name, listing, fault):
    kind, _, chain = fault.partition(":")
    if kind not in ("cut", "swap") or not chain.isdigit():
        raise ScanError(f"fault '{fault}' is neither cut:CHAIN nor swap:CHAIN")
    flops = read_listing(listing).get(int(chain))
    if not flops or len(flops) < 4:
        raise ScanError(f"{listing} has no chain {chain} long enough to break")
    middle = len(flops) // 2
    first, second, third = flops[middle - 1:middle + 2]

    text = Path(netlist).read_text()
    inputs = {}
    for flop in (first, second, third):
        start = re.search(r"^ \w+ " + re.escape(identifier(flop)) + r"\s*\(", text, re.M)
        if not start:
            raise ScanError(f"{flop} is not in {netlist}")
        end = text.index(");", start.end())
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
        if not pin:
            raise ScanError(f"{flop} has no SI connection in {netlist}")
        inputs[flop] = (pin.start(1), pin.end(1), pin.group(1))
    if kind == "cut":
        changes = {second: inputs[first][2]}
    else:
        changes = {first: inputs[third][2], second: inputs[first][2], third: inputs[second][2]}
    for flop in sorted(changes, key=lambda f: inputs[f][0], reverse=True):
        begin, finish, _ = inputs[flop]
        text = text[:begin] + changes[flop] + text[finish:]

    broken = out / f"{name}_{kind}.v"
    broken.write_text(text)
    print(f"{kind} in chain {chain}: SI of {', '.join(changes)} reconnected in {broken}")
    return broken, [int(chain)]


# CHECK
# Every flop starts unknown, so scan_out stays unknown for exactly as many edges as the chain
# has flops. From then on it must repeat the stream, plain or inverted.
def measure(observed, bits):
    length = 0
    while length < len(observed) and observed[length] not in "01":
        length += 1
    window = observed[length:]
    if len(window) < 32:
        return None
    for inversion in (0, 1):
        if window == "".join(str(bit ^ inversion) for bit in bits[:len(window)]):
            return length, inversion
    return None


def check(out, chains, streams, cycles):
    text = (out / "observed.txt").read_text().splitlines()
    if not text or text[-1] != "end":
        raise ScanError(f"{out / 'observed.txt'} is incomplete")
    outputs = [line.split()[1] for line in text if line.startswith("out ")]
    states = {}
    for line in text:
        if line.startswith("flops "):
            _, after, chain, bits = line.split()
            states[int(after), int(chain)] = bits
    if len(outputs) != cycles + 1 or len(states) != DUMPS * len(chains):
        raise ScanError(f"{out / 'observed.txt'} holds {len(outputs)} samples and {len(states)} chain states")
    width = len(outputs[0])

    rows = []
    failures = []
    for chain in sorted(chains):
        flops = chains[chain]
        length = len(flops)
        parity = length & 1
        bits = streams[chain]
        observed = "".join(sample[width - 1 - chain] for sample in outputs)
        measured = measure(observed, bits)

        # After T edges, QN of the flop k places from scan_in holds bit T - 1 - k of the stream,
        # inverted k + 1 times.
        wrong = set()
        for after in range(cycles - (DUMPS - 1) * DUMP_SPACING, cycles + 1, DUMP_SPACING):
            state = states[after, chain]
            wrong |= {k for k in range(length) if state[k] != str(bits[after - 1 - k] ^ ((k + 1) & 1))}

        problems = []
        if measured is None:
            problems.append("scan_out does not follow the stream")
        else:
            if measured[0] != length:
                problems.append(f"length {measured[0]}, listed {length}")
            if measured[1] != parity:
                problems.append(f"inversion {measured[1]}, expected {parity}")
        if wrong:
            names = ", ".join(".".join(flops[k][0] + (flops[k][1],)) for k in sorted(wrong)[:2])
            problems.append(f"{len(wrong)} flops out of place ({names})")
        columns = f"{measured[0]:4d} {measured[1]:3d}" if measured else "   -   -"
        rows.append(f"{chain:5d} {length:6d} {columns} {parity:3d} {length - len(wrong):6d}  "
                    f"{'; '.join(problems) if problems else 'pass'}")
        if problems:
            failures.append(chain)

    report = ["chain listed  len inv exp placed  result"] + rows
    (out / "report.txt").write_text("\n".join(report) + "\n")
    return report, failures


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog netlist or OpenROAD database")
    parser.add_argument("--chains", required=True, help="chain listing of the top")
    parser.add_argument("--block", help="module of a hardened block inside the top")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--break", dest="fault", help="cut:CHAIN or swap:CHAIN in a copy of the top's netlist, "
                        "which must then fail in that chain alone")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("observed.txt", "report.txt", "sim.vvp"):
        (out / stale).unlink(missing_ok=True)
    start = time.time()

    for listing in (arguments.chains, arguments.block_chains):
        if listing and not Path(listing).is_file():
            raise ScanError(f"chain listing {listing} does not exist")
    netlists = [netlist_file(arguments.netlist, out, arguments.top)]
    expected = None
    if arguments.fault:
        netlists[0], expected = break_chain(netlists[0], out, arguments.top, arguments.chains, arguments.fault)
    if arguments.block:
        if not arguments.block_netlist or not arguments.block_chains:
            raise ScanError("--block needs --block-netlist and --block-chains")
        netlists.append(netlist_file(arguments.block_netlist, out, arguments.block))
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    if arguments.top not in modules:
        raise ScanError(f"no netlist defines {arguments.top}")

    chains = chain_map(arguments.top, modules, arguments.chains, arguments.block, arguments.block_chains)
    pairs = [(arguments.netlist, arguments.chains), (arguments.block_netlist, arguments.block_chains)]
    for netlist, listing in pairs:
        if netlist and Path(listing).stat().st_mtime > Path(netlist).stat().st_mtime:
            print(f"note: {listing} is newer than {netlist}; a flow run may be under way")
    for name, module in sorted(modules.items()):
        plain = sorted(i for i, m in module["instances"].items() if re.match(r"(DFF|DHL|DLL)", m))
        if plain:
            print(f"note: {len(plain)} flops or latches of {name} are not scan cells, such as {plain[0]}")
    masters = {m for module in modules.values() for m in module["instances"].values()} - set(modules)
    models = build_models(out, masters)
    cycles = max(len(flops) for flops in chains.values()) + MARGIN
    streams = write_bench(out, arguments.top, modules[arguments.top]["ports"], chains, cycles, arguments.seed)
    prepared = time.time()

    sources = [str(Path(p).resolve()) for p in netlists + models]
    run(["iverilog", "-g2012", "-o", "sim.vvp", "-s", "scan_tb", "scan_tb.v"] + sources,
        out / "compile.log", arguments.timeout, cwd=out)
    compiled = time.time()
    run(["vvp", "-n", "sim.vvp"], out / "sim.log", arguments.timeout, cwd=out)
    simulated = time.time()

    report, failures = check(out, chains, streams, cycles)
    flops = sum(len(f) for f in chains.values())
    shown = report if len(chains) <= 20 else report[:1] + [row for row in report[1:] if not row.endswith("pass")]
    print("\n".join(shown))
    print(f"{arguments.top}: {len(chains)} chains, {flops} flops, {cycles} shift cycles, "
          f"lengths {min(len(f) for f in chains.values())} to {max(len(f) for f in chains.values())}; "
          f"prepare {prepared - start:.0f} s, compile {compiled - prepared:.0f} s, "
          f"simulate {simulated - compiled:.0f} s; report in {out / 'report.txt'}")

    if expected is not None:
        if failures != expected:
            print(f"SCAN FAIL: the broken netlist fails chains {failures}, expected {expected}")
            return 1
        print(f"SCAN PASS: the broken netlist fails chain {expected[0]} alone, as it should")
        return 0
    if failures:
        print(f"SCAN FAIL: {arguments.top} chains {failures}")
        return 1
    print(f"SCAN PASS: {arguments.top}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(2)
