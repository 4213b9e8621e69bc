#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", re.S)


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {name: net.strip() for name, net in PIN.findall(match.group(4))}
        yield match, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("faulty", type=Path)
    parser.add_argument("--register", default="u_result_collector.header_valid[0]")
    parser.add_argument("--pin", help="input of the driving gate, the first one if not given")
    args = parser.parse_args()

    text = args.netlist.read_text()
    cells = list(instances(text))

    # FLOP OF THE REGISTER
    flop = [(match, pins) for match, pins in cells
            if match.group(3).lstrip("\\").split("$")[0] == args.register and "D" in pins]
    if len(flop) != 1:
        print(f"FAIL: {args.netlist} has {len(flop)} flops named {args.register}")
        sys.exit(1)
    data_net = flop[0][1]["D"]

    # GATE DRIVING ITS D
    drivers = [(match, pins) for match, pins in cells
               if any(pin in OUTPUT_PINS and net == data_net for pin, net in pins.items())]
    if len(drivers) != 1:
        print(f"FAIL: {len(drivers)} drivers of net {data_net}")
        sys.exit(1)
    match, pins = drivers[0]
    inputs = sorted(pin for pin in pins if pin not in OUTPUT_PINS)
    if not inputs:
        print(f"FAIL: {match.group(3)} has no input")
        sys.exit(1)
    pin = args.pin or inputs[0]
    if pin not in inputs:
        print(f"FAIL: {match.group(3)} has no input {pin}")
        sys.exit(1)

    # INVERTED INPUT
    connections = PIN.sub(lambda p: f".{p.group(1)}(lockstep_fault_net)" if p.group(1) == pin else p.group(0),
                          match.group(4))
    indent = match.group(1).lstrip("\n")
    replacement = (f"{match.group(1)}{match.group(2)} {match.group(3)} ({connections});\n"
                   f"{indent}INVx1_ASAP7_75t_R lockstep_fault_inverter (.A({pins[pin]} ), .Y(lockstep_fault_net));")
    faulty = text[:match.start()] + replacement + text[match.end():]
    header = re.search(r"^\s*module\s+\S+?\s*\(.*?\);", faulty, re.M | re.S)
    faulty = faulty[:header.end()] + "\n  wire lockstep_fault_net;" + faulty[header.end():]

    args.faulty.parent.mkdir(parents=True, exist_ok=True)
    args.faulty.write_text(faulty)
    print(f"fault: input {pin} of {match.group(3).strip()} ({match.group(2)}), which drives D of "
          f"{args.register}, inverted in {args.faulty}")


if __name__ == "__main__":
    main()
