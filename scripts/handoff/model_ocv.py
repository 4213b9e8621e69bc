#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
OUTPUT_TYPES = {"rising_edge"}
CLOCK_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"no closing brace after offset {start}")


def groups(text, pattern, start=0, end=None):
    """(match, body start, body end) of each group whose header matches pattern."""
    end = len(text) if end is None else end
    found = []
    position = start
    compiled = re.compile(pattern)
    while True:
        match = compiled.search(text, position, end)
        if not match:
            return found
        opening = text.index("{", match.end() - 1)
        closing = matching_brace(text, opening)
        found.append((match, opening + 1, closing))
        position = closing + 1


def read_changes(path):
    """(pin, clock, check, edge, slew) -> change of the setup or hold value"""
    checks = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["kind", "pin", "clock", "check", "edge", "slew", "change"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] != "check":
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            kind, pin, clock, check, edge, slew, change = fields
            checks[(pin, clock, check, edge, float(slew))] = float(change)
    return checks


def read_outputs(path):
    """(pin, clock, edge) -> {load: (late, early, late slew, early slew)}"""
    outputs = defaultdict(dict)
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["pin", "clock", "edge", "load", "late", "early", "late_slew", "early_slew"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise ValueError(f"{path}:{number}: expected 8 fields, got {len(fields)}")
            pin, clock, edge, load = fields[:4]
            outputs[(pin, clock, edge)][float(load)] = tuple(float(field) for field in fields[4:])
    loads = {tuple(sorted(values)) for values in outputs.values()}
    if len(loads) > 1:
        raise ValueError(f"{path}: the outputs were measured at different loads")
    return outputs


def table_text(index, values):
    return f'index_1("{", ".join(f"{value:.5f}" for value in index)}");\n' \
        f'          values("{", ".join(f"{value:.5f}" for value in values)}");'


def load_limit(index, slews, max_slew):
    """The load at which a transition table reaches max_slew, or its last load."""
    for (load0, slew0), (load1, slew1) in zip(zip(index, slews), zip(index[1:], slews[1:])):
        if slew1 >= max_slew:
            return load0 + (load1 - load0) * (max_slew - slew0) / (slew1 - slew0)
    return index[-1]


def shifted(values, changes):
    numbers = [float(value) for value in values.split(",")]
    if len(numbers) != len(changes):
        raise ValueError(f"{len(numbers)} values for {len(changes)} changes")
    return ", ".join(f"{number + change:.5f}" for number, change in zip(numbers, changes))


def apply(text, checks, outputs, max_slew):
    """The late and the early model's text, and the count of tables changed in each."""
    limits = defaultdict(list)
    late_edits = []
    early_edits = []
    used_checks = set()
    used_outputs = set()
    for pin_match, body_start, body_end in groups(text, r'\bpin\("([^"]+)"\)\s*\{'):
        pin = pin_match.group(1)
        direction = re.search(r"direction\s*:\s*(\w+);", text[body_start:body_end])
        if not direction:
            raise ValueError(f"pin {pin} has no direction")
        for timing_match, timing_start, timing_end in groups(text, r"\btiming\(\)\s*\{", body_start, body_end):
            body = text[timing_start:timing_end]
            kind = re.search(r"timing_type\s*:\s*(\w+);", body)
            kind = kind.group(1) if kind else "combinational"
            if kind in CLOCK_TYPES:
                continue
            related = re.search(r'related_pin\s*:\s*"([^"]+)";', body)
            if not related:
                raise ValueError(f"pin {pin}: a {kind} arc has no related pin")
            clock = related.group(1)
            tables = groups(text, r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\(\w+\)\s*\{",
                            timing_start, timing_end)
            if kind in CHECK_TYPES:
                check = CHECK_TYPES[kind]
                if len(tables) != 2:
                    raise ValueError(f"pin {pin}: {kind} to {clock} has {len(tables)} constraint tables")
                for table_match, table_start, table_end in tables:
                    edge = table_match.group(1).split("_")[0]
                    table = text[table_start:table_end]
                    index = re.search(r'index_1\("([^"]+)"\);', table)
                    values = re.search(r'values\("([^"]+)"\);', table)
                    if not index or not values:
                        raise ValueError(f"pin {pin}: {kind} {edge} to {clock} is not a table over slew")
                    slews = [float(slew) for slew in index.group(1).split(",")]
                    keys = [(pin, clock, check, edge, slew) for slew in slews]
                    missing = [key for key in keys if key not in checks]
                    if missing:
                        raise ValueError(f"no measured change for {missing[0]}")
                    used_checks.update(keys)
                    late_edits.append((table_start + values.start(1), table_start + values.end(1),
                                       shifted(values.group(1), [checks[key] for key in keys])))
            elif kind in OUTPUT_TYPES:
                if direction.group(1) != "output":
                    raise ValueError(f"pin {pin}: {kind} arc on a pin that is not an output")
                capacitance = re.search(r"\bcapacitance\s*:\s*([-0-9.e]+);", text[body_start:body_end])
                if not capacitance:
                    raise ValueError(f"pin {pin} has no capacitance")
                if len(tables) != 2:
                    raise ValueError(f"pin {pin}: {kind} from {clock} has {len(tables)} delay tables")
                transitions = groups(text, r"\b(rise_transition|fall_transition)\(\w+\)\s*\{", timing_start, timing_end)
                if len(transitions) != 2:
                    raise ValueError(f"pin {pin}: {kind} from {clock} has {len(transitions)} transition tables")
                for table_match, table_start, table_end in tables + transitions:
                    name = table_match.group(1)
                    edge = name.split("_")[1] if name.startswith("cell_") else name.split("_")[0]
                    key = (pin, clock, edge)
                    if key not in outputs:
                        raise ValueError(f"no measured arrival for {key}")
                    used_outputs.add(key)
                    loads = sorted(outputs[key])
                    index = [float(capacitance.group(1)) + load for load in loads]
                    column = 0 if name.startswith("cell_") else 2
                    contents = re.search(r'index_1\("[^"]+"\);\s*values\("[^"]+"\);', text[table_start:table_end])
                    if not contents:
                        raise ValueError(f"pin {pin}: {name} from {clock} is not a table over load")
                    start, end = table_start + contents.start(), table_start + contents.end()
                    late_edits.append((start, end, table_text(index, [outputs[key][load][column] for load in loads])))
                    early_edits.append((start, end, table_text(index, [outputs[key][load][column + 1] for load in loads])))
                    if column == 2:
                        limits[pin].append(load_limit(index, [outputs[key][load][2] for load in loads], max_slew))
            else:
                raise ValueError(f"pin {pin}: {kind} arcs are not handled")
    unused = set(checks) - used_checks
    if unused:
        raise ValueError(f"{len(unused)} measured check changes have no arc in the model, such as {sorted(unused)[0]}")
    unused = set(outputs) - used_outputs
    if unused:
        raise ValueError(f"{len(unused)} measured output changes have no arc in the model, such as {sorted(unused)[0]}")

    def edited(source, edits):
        for start, end, replacement in sorted(edits, reverse=True):
            source = source[:start] + replacement + source[end:]
        return source

    # Each output's max_capacitance is where its late transition at the pin reaches the limit.
    for pin_match, body_start, body_end in groups(text, r'\bpin\("([^"]+)"\)\s*\{'):
        pin = pin_match.group(1)
        if pin not in limits:
            continue
        limit = re.search(r"max_capacitance\s*:\s*([-0-9.e]+);", text[body_start:body_end])
        if not limit:
            raise ValueError(f"output {pin} has no max_capacitance")
        late_edits.append((body_start + limit.start(1), body_start + limit.end(1), f"{min(limits[pin]):.3f}"))
    output_tables = {(start, end) for start, end, _ in early_edits}
    late = edited(text, late_edits)
    early = edited(text, [edit for edit in late_edits if (edit[0], edit[1]) not in output_tables] + early_edits)
    return late, early, len(late_edits), len(early_edits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="model from write_timing_model")
    parser.add_argument("--changes", required=True, help="check changes from model_ocv.tcl")
    parser.add_argument("--outputs", required=True, help="output arrivals from model_ocv.tcl")
    parser.add_argument("--late", required=True, help="late model to write")
    parser.add_argument("--early", required=True, help="early model to write")
    args = parser.parse_args()

    with open(args.model) as stream:
        text = stream.read()
    checks = read_changes(args.changes)
    outputs = read_outputs(args.outputs)
    if not checks or not outputs:
        sys.exit(f"model_ocv: no check changes in {args.changes} or no outputs in {args.outputs}")
    max_slew = re.search(r"max_transition\s*:\s*([-0-9.e]+);", text)
    if not max_slew:
        sys.exit(f"model_ocv: {args.model} has no max_transition")
    late, early, late_count, early_count = apply(text, checks, outputs, float(max_slew.group(1)))

    library = re.search(r"\blibrary\s*\(\s*\"?(\w+)\"?\s*\)", early)
    if not library:
        sys.exit(f"model_ocv: {args.model} has no library name")
    early = early[:library.start(1)] + library.group(1) + "_min" + early[library.end(1):]
    with open(args.late, "w") as stream:
        stream.write(late)
    with open(args.early, "w") as stream:
        stream.write(early)
    print(f"model_ocv: {late_count} tables and limits changed in the late model, {early_count} output tables "
          f"in the early model take the early arrivals")


if __name__ == "__main__":
    main()
