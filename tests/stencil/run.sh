#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

# run.sh OUT [below|above]: both benches with tb/fdp_slice_asserts.sv bound in, every run of the
# tile bench in design.json and of the slice bench. With below or above, the slice bench alone on
# a damaged copy of the RTL, whose run call_put must stop on the stencil-read assertion.
out=${1:?usage: run.sh OUT [below|above]}
wrap=${2:-}
jobs=${THREADS:-4}
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $jobs"
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# DAMAGED COPY
# A call's node address is taken one below or above its sweep count, while the boundary flags
# still follow the count. Node 0 then reads its lower neighbour from address 255, or node 255
# its upper one from address 0, as an 8-bit counter wraps.
rtl=rtl
case "$wrap" in
  "") ;;
  below) change="sweep - 8'd1" ;;
  above) change="sweep + 8'd1" ;;
  *) echo "unknown damage $wrap"; exit 2 ;;
esac
if [ -n "$wrap" ]; then
  rtl=$out/rtl
  cp -R rtl "$rtl"
  line="assign fresh.addr = run_direction ? ~sweep : sweep;"
  if [ "$(grep -c -F "$line" "$rtl/fdp_forward_engine.sv")" -ne 1 ]; then
    echo "the address line is not in rtl/fdp_forward_engine.sv exactly once"
    exit 2
  fi
  sed -i "s/assign fresh\.addr = run_direction ? ~sweep : sweep;/assign fresh.addr = run_direction ? ~sweep : $change;/" \
    "$rtl/fdp_forward_engine.sv"
  if [ "$(diff rtl/fdp_forward_engine.sv "$rtl/fdp_forward_engine.sv" | grep -c '^>')" -ne 1 ]; then
    echo "the damaged copy differs in other than one line"
    exit 2
  fi
  echo "damaged copy in $rtl:"
  diff rtl/fdp_forward_engine.sv "$rtl/fdp_forward_engine.sv"
fi

# RUNS
if [ -z "$wrap" ]; then
  python3 - "$out/runs.txt" <<'EOF'
import json
import sys
import tomllib

runs = [("tile", plusargs) for plusargs in json.load(open("design.json"))["bench"]["plusargs"]]
for bench in tomllib.load(open("signoff/fdp_slice.toml", "rb"))["extra_bench"]:
    runs += [("slice", plusargs) for plusargs in bench["plusargs"]]
with open(sys.argv[1], "w") as out:
    for level, plusargs in runs:
        out.write(f"{level} {plusargs}\n")
EOF
else
  echo "slice +run=call_put" > "$out/runs.txt"
fi
test -s "$out/runs.txt" || { echo "no runs found"; exit 2; }

# BUILD
slice_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fdp_slice.json"))["files"]))' |
  sed "s#rtl/#$rtl/#g")
if grep -q "^tile " "$out/runs.txt"; then
  verilator $flags --Mdir "$out/tile" --prefix Vbench --top-module fdp_tile_tb -o bench \
    "$rtl"/*.sv tb/models/*.v tb/fdp_tile_tb.sv tb/fdp_slice_asserts.sv > "$out/tile_build.log" 2>&1 ||
    { echo "tile bench build failed, see $out/tile_build.log"; exit 2; }
fi
verilator $flags --Mdir "$out/slice" --prefix Vbench --top-module fdp_slice_tb -o bench \
  $slice_files tb/models/*.v tb/fdp_slice_tb.sv tb/fdp_slice_asserts.sv > "$out/slice_build.log" 2>&1 ||
  { echo "slice bench build failed, see $out/slice_build.log"; exit 2; }

# A run passes with BENCH PASS and no error. The count of checked reads is summed over the
# forward engines of the run.
export out
xargs -P "$jobs" -L 1 sh -c '
  level=$0
  name=$(echo "$*" | tr -d "+" | tr " =" ",_")
  log="$out/${level}_$name.log"
  "$out/$level/bench" "$@" > "$log" 2>&1
  code=$?
  reads=$(sed -n "s/.*: \([0-9]*\) stencil neighbour reads checked.*/\1/p" "$log" | awk "{ s += \$1 } END { print s + 0 }")
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    echo "$level $*: pass, $reads stencil reads checked"
  else
    echo "$level $*: FAIL, $reads stencil reads checked, see $log"
    grep -m 3 "Assertion failed" "$log"
  fi
' < "$out/runs.txt" | tee "$out/summary.txt"

test "$(grep -c ": pass," "$out/summary.txt")" -eq "$(wc -l < "$out/runs.txt")" || exit 1
for level in tile slice; do
  if grep -q "^$level " "$out/runs.txt" && ! grep "^$level " "$out/summary.txt" | grep -q -v ", 0 stencil reads"; then
    echo "no $level run checked a stencil read"
    exit 1
  fi
done
echo "STENCIL READS PASS"
