#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class CannotRun(Exception):
    pass


def read_components(path):
    """{instance: (master, place)} of a DEF's logic cells; fillers, decaps and taps are left out."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    components = {}
    for name, master, rest in COMPONENT.findall(section.group(2)):
        if PHYSICAL.match(master):
            continue
        place = PLACE.search(rest)
        components[name.replace("\\", "")] = (master, place.groups()[1:] if place else None)
    if not components:
        raise CannotRun(f"{path} lists no logic cell")
    return components


def read_supply_wiring(path):
    """The DEF's SPECIALNETS section, which holds the power grid's wires and vias."""
    text = open(path).read()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no SPECIALNETS section")
    return section.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's final DEF")
    parser.add_argument("eco", help="the ECO's final DEF")
    parser.add_argument("--max-added", type=int, default=150)
    parser.add_argument("--max-moved-pct", type=float, default=1.0)
    arguments = parser.parse_args()

    try:
        base = read_components(arguments.base)
        eco = read_components(arguments.eco)
        grid_kept = read_supply_wiring(arguments.base) == read_supply_wiring(arguments.eco)
    except CannotRun as error:
        print(f"eco limits: cannot run: {error}")
        return 2

    both = base.keys() & eco.keys()
    added = sorted(eco.keys() - base.keys())
    removed = sorted(base.keys() - eco.keys())
    resized = sorted(name for name in both if base[name][0] != eco[name][0])
    moved = sorted(name for name in both if base[name][1] != eco[name][1])
    moved_limit = arguments.max_moved_pct / 100 * len(base)

    print(f"base instances {len(base)}, ECO instances {len(eco)}")
    print(f"cells removed {len(removed)}, resized {len(resized)}")
    for label, names in (("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:20]:
            print(f"  {label}: {name} {base[name][0]} -> {eco[name][0] if name in eco else '-'}")
    checks = [
        (f"cells added {len(added)}, limit {arguments.max_added}", len(added) <= arguments.max_added),
        ("power grid wiring the same as the base's", grid_kept),
        (f"cells moved {len(moved)} ({100 * len(moved) / len(base):.3f}% of {len(base)}), limit "
         f"{arguments.max_moved_pct:g}% ({moved_limit:.0f})", len(moved) <= moved_limit),
    ]
    for line, passed in checks:
        print(f"{line}: {'PASS' if passed else 'FAIL'}")
    return 0 if all(passed for _, passed in checks) else 1


if __name__ == "__main__":
    sys.exit(main())
