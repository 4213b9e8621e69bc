#!/usr/bin/env bash
set -u

# run_lockstep.sh NETLIST BUILD: the tile's RTL against NETLIST in one Verilator testbench, for
# every style in LOCKSTEP_STYLES and seed in LOCKSTEP_SEEDS.
if [[ $# -ne 2 ]]; then
  echo "FAIL: cannot run: run_lockstep.sh NETLIST BUILD"
  exit 1
fi
netlist=$(realpath -m -s "$1")
build=$(realpath -m -s "$2")
here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../../.."
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cycles=${LOCKSTEP_CYCLES:-1000000}
seeds=${LOCKSTEP_SEEDS:-1}
styles=${LOCKSTEP_STYLES:-packets random}
threads=${LOCKSTEP_THREADS:-1}
models=tb/models/ICGx1_ASAP7_75t_R.v

if [[ ! -f $netlist ]]; then
  echo "FAIL: cannot run: missing netlist $netlist"
  exit 1
fi
if (( threads < 1 || threads > 4 )); then
  echo "FAIL: cannot run: LOCKSTEP_THREADS is $threads, and 1 to 4 are allowed"
  exit 1
fi
mkdir -p "$build"

# NETLIST AND CELL MODELS
python3 "$here/prepare.py" --netlist "$netlist" --out "$build/gen" \
  --liberty-dir "$flow_home/platforms/asap7/lib/NLDM" --models $models || exit 1

# BUILD
# The executable is kept while its sources and options are unchanged.
rtl=$(ls rtl/*.sv | grep -v '^rtl/fdp_slice\.sv$')
sources="$here/lockstep_tb.sv $here/fdp_slice_stub.sv $rtl $models $build/gen/cells.v $build/gen/gate.v"
options="--binary --timing --top-module lockstep_tb --threads $threads -j 4 --x-initial 0 --x-assign 0
  --timescale 1ps/100fs --no-sched-zero-delay --output-split 20000 --output-split-cfuncs 2000 -Wno-fatal -Wno-LATCH
  -CFLAGS -O1 +incdir+$build/gen"
key=$( (verilator --version; echo $options; cat $sources $build/gen/registers.svh) | sha256sum | cut -d' ' -f1)
binary=$build/obj/Vlockstep_tb
if [[ -x $binary && -f $build/obj/key && $(cat "$build/obj/key") == "$key" ]]; then
  echo "build: reused $binary"
else
  rm -rf "$build/obj"
  start=$SECONDS
  if ! verilator $options --Mdir "$build/obj" -o Vlockstep_tb $sources > "$build/build.log" 2>&1; then
    grep -E '^%Error' "$build/build.log" | head -20
    echo "FAIL: cannot run: the testbench did not build, log in $build/build.log"
    exit 1
  fi
  echo "$key" > "$build/obj/key"
  echo "build: $((SECONDS - start)) s, $(grep -c '^%Warning' "$build/build.log") warnings in $build/build.log"
fi

# RUNS
plusargs=+cases=${LOCKSTEP_CASES:-tests/cases/mixed.hex}
if [[ ${LOCKSTEP_SCAN_OUT:-1} == 0 ]]; then
  plusargs+=" +no_scan_out"
fi
if [[ ${LOCKSTEP_REGISTERS:-1} == 0 ]]; then
  plusargs+=" +no_registers"
fi
status=0
runs=0
for style in $styles; do
  case $style in
    packets) stub="+stub_words=1025 +stub_spontaneous=0 +stub_skip=5" ;;
    random)  stub="+stub_words=0 +stub_spontaneous=10 +stub_skip=25" ;;
    *) echo "FAIL: cannot run: unknown style $style"; exit 1 ;;
  esac
  for seed in $seeds; do
    log=$build/${style}_$seed.log
    start=$SECONDS
    "$binary" +cycles="$cycles" +seed="$seed" +style="$style" $stub $plusargs > "$log" 2>&1
    code=$?
    grep -E '^FAIL cycle' "$log"
    if [[ $code -eq 0 ]] && grep -q "^lockstep $style seed $seed: PASS" "$log"; then
      echo "$(grep "^lockstep $style seed $seed: PASS" "$log") ($((SECONDS - start)) s)"
    elif grep -q "^lockstep $style seed $seed: FAIL" "$log"; then
      echo "$(grep "^lockstep $style seed $seed: FAIL" "$log") ($((SECONDS - start)) s)"
      status=1
    else
      grep -E '^FAIL' "$log"
      echo "lockstep $style seed $seed: FAIL, the simulation ended without a verdict (exit status $code), log in $log"
      status=1
    fi
    runs=$((runs + 1))
  done
done

if (( runs == 0 )); then
  echo "FAIL: cannot run: no style or seed given"
  exit 1
fi
if (( status != 0 )); then
  echo "rtl lockstep on $netlist: FAIL"
  exit 1
fi
echo "rtl lockstep on $netlist: PASS, $runs runs of $cycles cycles"
