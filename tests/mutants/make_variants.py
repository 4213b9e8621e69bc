#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


# DISPATCHER TAG GATES
# The proofs run without multiclock, where every flop loads on every step, so the two tag
# registers behind clock gates take the gate enables as load enables. With test_enable low an
# integrated gate passes the edge when the enable is high just before it, as the enable does.
DISPATCHER_ENABLES = [
    ("    always_ff @(posedge clk_first) begin", "    always_ff @(posedge clk) if (load_first) begin"),
    ("    always_ff @(posedge clk_second) begin", "    always_ff @(posedge clk) if (load_second) begin"),
]

# VARIANTS
# Each variant is one RTL module under a new name with its edits. The text to replace is a
# whole line of the RTL, so that an edit of that line stops the proof instead of leaving it
# on stale code.
VARIANTS = {
    "fdp_backward_engine_m3": ("fdp_backward_engine", [(
        "  assign busy = armed || token[0].valid || token[1].valid || token[2].valid || token[3].valid;",
        "  assign busy = armed || token[0].valid || token[3].valid || token[2].valid || token[3].valid;",
    )]),
    "fdp_backward_engine_c3": ("fdp_backward_engine", [(
        "  assign busy = armed || token[0].valid || token[1].valid || token[2].valid || token[3].valid;",
        "  assign busy = token[0].valid || token[1].valid || token[2].valid || token[3].valid;",
    )]),
    "fdp_fp_max_m23": ("fdp_fp_max", [(
        "  assign nan = (a[30:23] == 8'hFF && a[22:0] != 23'd0) || (b[30:23] == 8'hFF && b[22:0] != 23'd0);",
        "  assign nan = (a[30:23] == 8'hFF && a[22:0] != 23'd0) || ({b[30:26], 1'b0, b[24:23]} == 8'hFF && b[22:0] != 23'd0);",
    )]),
    "fdp_fp_max_c23": ("fdp_fp_max", [(
        "  assign nan = (a[30:23] == 8'hFF && a[22:0] != 23'd0) || (b[30:23] == 8'hFF && b[22:0] != 23'd0);",
        "  assign nan = ({a[30:26], 1'b0, a[24:23]} == 8'hFF && a[22:0] != 23'd0) || ({b[30:26], 1'b0, b[24:23]} == 8'hFF && b[22:0] != 23'd0);",
    )]),
    "fdp_dispatcher_formal": ("fdp_dispatcher", DISPATCHER_ENABLES),
    "fdp_dispatcher_m108": ("fdp_dispatcher", DISPATCHER_ENABLES + [(
        "    assign alloc_first = alloc & ((batches == 2'd0) | ((batches == 2'd1) & sent));",
        "    assign alloc_first = alloc & ((batches == 2'd0) | ((batches == (g == 1 ? 2'd0 : 2'd1)) & sent));",
    )]),
    "fdp_dispatcher_c108": ("fdp_dispatcher", DISPATCHER_ENABLES + [(
        "      first_q <= alloc ? beat0[15:0] : second_q;",
        "      first_q <= (alloc & !(g == 1 & sent)) ? beat0[15:0] : second_q;",
    )]),
}


class VariantError(Exception):
    pass


def make_variant(rtl, name):
    module, edits = VARIANTS[name]
    source = rtl / f"{module}.sv"
    if not source.is_file():
        raise VariantError(f"{name}: no file {source}")
    text = source.read_text()

    # RENAME
    header = re.compile(rf"^module {re.escape(module)}\b", re.MULTILINE)
    found = len(header.findall(text))
    if found != 1:
        raise VariantError(f"{name}: expected one declaration of module {module} in {source}, found {found}")
    text = header.sub(f"module {name}", text)

    # EDITS
    lines = text.splitlines(keepends=True)
    for old, new in edits:
        matches = [number for number, line in enumerate(lines) if line.rstrip("\n") == old]
        if len(matches) != 1:
            raise VariantError(f"{name}: expected one line {old.strip()!r} in {source}, found {len(matches)}")
        lines[matches[0]] = new + "\n"
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("names", nargs="*", default=sorted(VARIANTS))
    args = parser.parse_args()

    unknown = [name for name in args.names if name not in VARIANTS]
    if unknown:
        print(f"make_variants: unknown variant {' '.join(unknown)}", file=sys.stderr)
        return 2

    # Write every variant or none, so that a stale file is never left to be read.
    try:
        texts = {name: make_variant(args.rtl, name) for name in args.names}
    except VariantError as error:
        print(f"make_variants: {error}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (args.out / f"{name}.sv").write_text(text)
        print(f"make_variants: {args.out / name}.sv from {args.rtl / VARIANTS[name][0]}.sv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
