#!/bin/sh
set -u
cd "$(dirname "$0")/.."

# With --base, the ECO revision's own runs are built on the unpatched RTL (BASE_RTL, rtl/ unless
# given), with the copy's benches and cases. Each must fail there on a result, except a run that
# holds N = 1 alone.
base=false
if [ "${1:-}" = --base ]; then
  base=true
  shift
fi
copy=${1:-build/eco/tree}
out=$(pwd)/${2:-build/eco/bench}
jobs=${THREADS:-4}
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $jobs"
test -d "$copy/rtl" || { echo "no patched copy in $copy"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# RUNS
# The frozen runs of both benches, then the ECO revision's own, each with the result it must
# have on the unpatched RTL.
python3 - "$out/runs.txt" "$base" <<'EOF'
import json
import sys
import tomllib

own = [("tile", "fail", "+test=eco_monitor"),
       ("tile", "pass", "+test=workload +cases=tests/cases/period_one"),
       ("slice", "fail", "+run=monitor"),
       ("slice", "fail", "+run=period16")]
runs = [("tile", "pass", plusargs) for plusargs in json.load(open("design.json"))["bench"]["plusargs"]]
for bench in tomllib.load(open("signoff/fdp_slice.toml", "rb"))["extra_bench"]:
    runs += [("slice", "pass", plusargs) for plusargs in bench["plusargs"]]
runs = own if sys.argv[2] == "true" else runs + [(level, "pass", plusargs) for level, _, plusargs in own]
with open(sys.argv[1], "w") as out:
    for level, outcome, plusargs in runs:
        out.write(f"{level} {outcome} {plusargs}\n")
EOF
test -s "$out/runs.txt" || { echo "no runs found"; exit 1; }

# BUILD
# The stencil-read assertions are bound into both benches.
rtl=rtl
if $base; then
  rtl=$(cd "${BASE_RTL:-rtl}" && pwd) || exit 1
fi
slice_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fdp_slice.json"))["files"]))' |
  sed "s#rtl/#$rtl/#g")
cd "$copy"
verilator $flags --Mdir "$out/tile" --prefix Vbench --top-module fdp_tile_tb -o bench \
  "$rtl"/*.sv tb/models/*.v tb/fdp_tile_tb.sv tb/fdp_slice_asserts.sv > "$out/tile_build.log" 2>&1 ||
  { echo "tile bench build failed, see $out/tile_build.log"; exit 1; }
verilator $flags --Mdir "$out/slice" --prefix Vbench --top-module fdp_slice_tb -o bench \
  $slice_files tb/models/*.v tb/fdp_slice_tb.sv tb/fdp_slice_asserts.sv > "$out/slice_build.log" 2>&1 ||
  { echo "slice bench build failed, see $out/slice_build.log"; exit 1; }

# Each run starts in the copy, so the benches read the copy's cases.
export out base
xargs -P "$jobs" -L 1 sh -c '
  level=$0
  outcome=$1
  shift
  name=$(echo "$*" | tr -d "+" | tr " =/" ",__")
  log="$out/${level}_$name.log"
  "$out/$level/bench" "$@" > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
    verb=passes
  elif grep -q "BENCH FAIL" "$log" && grep -q -E "expected [0-9a-f_]+ seen" "$log"; then
    result=fail
    verb=fails
  else
    result=broken
    verb="ends without a result mismatch"
  fi
  if ! $base; then
    [ $result = pass ] && echo "$level $*: pass" || echo "$level $*: FAIL, see $log"
  elif [ $result = "$outcome" ]; then
    echo "$level $*: $verb on the base RTL, as it must: pass"
  else
    echo "$level $*: $verb on the base RTL: FAIL, see $log"
  fi
' < "$out/runs.txt" | tee "$out/summary.txt"
test "$(grep -c ": pass$" "$out/summary.txt")" -eq "$(wc -l < "$out/runs.txt")"
