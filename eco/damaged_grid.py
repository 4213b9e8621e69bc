#!/usr/bin/env python3
import re
import sys

# A copy of a DEF with the first point of the power grid's wiring one unit off, for the test of
# eco_limits.py.
source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nSPECIALNETS ")
point = re.compile(r"\( (\d+) (\d+) \)").search(text, start)
if not point:
    sys.exit(f"damaged_grid: no wire point in the SPECIALNETS of {source}")
moved = f"( {int(point.group(1)) + 1} {point.group(2)} )"
open(target, "w").write(text[:point.start()] + moved + text[point.end():])
