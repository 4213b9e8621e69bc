#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

FIELDS = ["port", "direction", "slew", "check", "edge", "slack"]


def read_table(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != FIELDS:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FIELDS):
                raise ValueError(f"{path}:{number}: expected {len(FIELDS)} fields: {line!r}")
            port, direction, slew, check, edge, slack = fields
            if direction not in ("input", "output") or check not in ("setup", "hold") or edge not in ("rise", "fall"):
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            rows[(port, slew, check, edge)] = (direction, None if slack == "none" else float(slack))
    if not rows:
        raise ValueError(f"{path} has no rows")
    return rows


def group_of(port):
    return port.split("_")[0].split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--run", required=True, help="label of the lines, such as 'fdp_tile SS'")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ps by which the model may read kinder")
    args = parser.parse_args()

    try:
        flat = read_table(args.flat)
        model = read_table(args.model)
    except (OSError, ValueError) as error:
        print(f"{args.run}: cannot run: {error}")
        sys.exit(1)
    if set(flat) != set(model):
        print(f"{args.run}: cannot run: the two sides timed other ports, such as {sorted(set(flat) ^ set(model))[0]}")
        sys.exit(1)

    # worst: (group, direction, check) -> [largest kinder figure, port, slew, edge, pins, missing]
    worst = {}
    pins = defaultdict(set)
    missing = defaultdict(list)
    for key, (direction, flat_slack) in flat.items():
        port, slew, check, edge = key
        model_slack = model[key][1]
        group = (group_of(port), direction, check)
        pins[group].add(port)
        if flat_slack is None:
            continue
        if model_slack is None:
            missing[group].append(f"{port} {edge} at {slew} ps")
            continue
        kinder = model_slack - flat_slack
        if group not in worst or kinder > worst[group][0]:
            worst[group] = (kinder, port, slew, edge, flat_slack, model_slack)

    failures = 0
    for group in sorted(pins):
        name, direction, check = group
        label = f"{args.run} {name} {direction}s {check}"
        if group in missing:
            failures += 1
            print(f"{label:<44} the model has no check where the flat netlist has one "
                  f"({len(missing[group])}, such as {missing[group][0]})  FAIL")
            continue
        if group not in worst:
            print(f"{label:<44} untimed on both sides over {len(pins[group])} pins  PASS")
            continue
        kinder, port, slew, edge, flat_slack, model_slack = worst[group]
        ok = kinder <= args.tolerance
        failures += not ok
        print(f"{label:<44} model kinder by at most {kinder:+.3f} ps over {len(pins[group])} pins "
              f"(at most {args.tolerance:.2f}) {'PASS' if ok else 'FAIL'}")
        print(f"    {port} {edge} at {slew} ps: flat {flat_slack:+.3f} ps, model {model_slack:+.3f} ps")
    print(f"{args.run}: {'FAIL, ' + str(failures) + ' groups' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
