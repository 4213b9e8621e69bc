import argparse
import csv
import os
import re
import sys

import odb

# Buffers, delay cells and inverters that hold repair and the tree may leave on a scan path.
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_block(path):
    if not os.path.isfile(path):
        raise ChainError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ChainError(f"{path} holds no block")
    return chip.getBlock()


def output_iterm(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        raise ChainError(f"{inst.getName()} has {len(outputs)} signal outputs")
    return outputs[0]


# SCAN PATH
# The scan inputs that a net reaches through buffers and inverters: a flop's SI, a hardened
# block's scan_in pin or a scan_out port, each with the inversion on the way.
def scan_loads(net, inverted=0, seen=None):
    seen = set() if seen is None else seen
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    loads = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            loads.append(("port", bterm, inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock():
            if pin.startswith("scan_in["):
                loads.append(("block", iterm, inverted))
        elif master.isSequential():
            if pin == "SI":
                loads.append(("flop", inst, inverted))
        elif PASS_CELLS.match(master.getName()):
            flip = 1 if INVERTERS.match(master.getName()) else 0
            loads += scan_loads(output_iterm(inst).getNet(), inverted ^ flip, seen)
    return loads


def bit(name):
    match = re.fullmatch(r"\w+\[(\d+)\]", plain(name))
    if not match:
        raise ChainError(f"cannot read the bit of {name}")
    return int(match.group(1))


# CLOCK
# The port that a clock pin reaches back through the tree's buffers and clock gates.
def clock_port(iterm):
    for _ in range(200):
        net = iterm.getNet()
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return plain(bterm.getName())
        drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
        if len(drivers) != 1:
            return ""
        inst = drivers[0].getInst()
        inputs = [inst.findITerm(pin) for pin in ("CLK", "A")]
        inputs = [pin for pin in inputs if pin is not None]
        if not inputs:
            return ""
        iterm = inputs[0]
    return ""


# CHAINS
# Each chain is walked from its scan_in to its scan_out. A slice on the way adds its own chain,
# read from the slice's database.
def walk(block, chain, inner=None):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None:
        raise ChainError(f"{block.getName()} has no scan_in[{chain}]")
    net = port.getNet()
    flops = []
    clocks = []
    inverted = 0
    placed = set()
    while True:
        loads = scan_loads(net)
        where = f"after {flops[-1]}" if flops else "at its scan_in"
        if len(loads) != 1:
            names = ", ".join(sorted(describe(load) for load in loads)) or "nothing"
            raise ChainError(f"{block.getName()} chain {chain} {where} reaches {names}")
        kind, target, flip = loads[0]
        inverted ^= flip
        if kind == "port":
            if bit(target.getName()) != chain:
                raise ChainError(f"{block.getName()} chain {chain} ends on {target.getName()}")
            break
        if kind == "flop":
            name = plain(target.getName())
            if name in placed:
                raise ChainError(f"{block.getName()} chain {chain} meets {name} twice")
            placed.add(name)
            flops.append(name)
            clocks.append(clock_port(target.findITerm("CLK")))
            output = output_iterm(target)
            inverted ^= 1 if output.getMTerm().getName() == "QN" else 0
            net = output.getNet()
            continue
        if inner is None:
            raise ChainError(f"{block.getName()} chain {chain} enters {target.getInst().getName()}, and no block database was given")
        instance = target.getInst()
        prefix = plain(instance.getName()) + "/"
        inner_chain = bit(target.getMTerm().getName())
        inside = inner[inner_chain]
        flops += [prefix + flop for flop in inside["flops"]]
        block_clock = clock_port(instance.findITerm("clk"))
        clocks += [block_clock if clock == "clk" else clock for clock in inside["clocks"]]
        inverted ^= inside["inverted"]
        net = instance.findITerm(f"scan_out[{inner_chain}]").getNet()
    if not flops:
        raise ChainError(f"{block.getName()} chain {chain} holds no flop")
    return {"flops": flops, "clocks": clocks, "inverted": inverted}


def describe(load):
    kind, target, _ = load
    if kind == "block":
        return f"{target.getInst().getName()}/{target.getMTerm().getName()}"
    return target.getName()


def chain_count(block):
    return len([b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", plain(b.getName()))])


def block_of(flops):
    blocks = {flop.split("/")[0] for flop in flops if "/" in flop}
    if len(blocks) == 1 and all("/" in flop for flop in flops):
        return blocks.pop()
    if not blocks:
        return "spine"
    return "mixed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile database")
    parser.add_argument("--slice", required=True, help="slice database")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    slice_block = read_block(arguments.slice)
    inner = {chain: walk(slice_block, chain) for chain in range(chain_count(slice_block))}
    tile_block = read_block(arguments.tile)
    rows = []
    for chain in range(chain_count(tile_block)):
        found = walk(tile_block, chain, inner)
        clocks = sorted(set(found["clocks"]))
        if len(clocks) != 1 or not clocks[0]:
            raise ChainError(f"chain {chain} is clocked from {clocks}")
        rows.append([chain, block_of(found["flops"]), clocks[0], len(found["flops"]), found["inverted"],
                     found["flops"][0], found["flops"][-1]])
    if not rows:
        raise ChainError(f"{arguments.tile} has no scan_in port")

    with open(arguments.out, "w", newline="") as file:
        file.write(f"# Generated by scripts/handoff/scan_chains.py from {arguments.tile} and {arguments.slice}; "
                   "do not edit.\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["chain", "block", "clock", "length", "inversion", "first_flop", "last_flop"])
        writer.writerows(rows)
    lengths = [row[3] for row in rows]
    print(f"scan chains: {len(rows)}, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(row[4] for row in rows)} inverting; written to {arguments.out}")


try:
    main()
except ChainError as error:
    print(f"scan chains: {error}")
    sys.exit(1)
