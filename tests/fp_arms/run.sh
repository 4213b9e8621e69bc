#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [ $# -lt 1 ]; then
  echo "usage: run.sh OUT_DIR [RTL_DIR]" >&2
  exit 2
fi
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
rtl=$(cd "${2:-$root/rtl}" && pwd) || exit 1

# The arms were taken out after the RTL freeze, so the reach proofs read the frozen units.
frozen=${FP_ARMS_FROZEN:-4549a49}

# TOOLS
for tool in git yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "FP ARMS FAIL: $tool not found"
    exit 1
  fi
done

# SOURCES
rm -rf "$out/old" "$out/new"
mkdir -p "$out/old" "$out/new"
for name in add mul fms rcp prefix_add lzc booth_tree carry_tree; do
  if ! git -C "$root" show "$frozen:rtl/fdp_fp_$name.sv" > "$out/old/fdp_fp_$name.sv"; then
    echo "FP ARMS FAIL: no fdp_fp_$name.sv at $frozen"
    exit 1
  fi
  if ! cp "$rtl/fdp_fp_$name.sv" "$out/new/"; then
    echo "FP ARMS FAIL: no fdp_fp_$name.sv in $rtl"
    exit 1
  fi
done

# PROOFS
# Every pipeline register is loaded from the inputs on each cycle, so a property checked
# once the pipeline has filled holds for every input sequence. Steps are SAT time steps, the
# first with a free state, and only the last step is proved.
#   name  unit  script labels  steps  property  value  expected
checks=(
  "add_plus_two         add reach:equiv 2 pick_plus_two  0 proof"
  "add_plus_two_control add reach:equiv 2 pick_plus      0 counterexample"
  "mul_plus_two         mul reach:equiv 2 pick_plus_two  0 proof"
  "mul_plus_two_control mul reach:equiv 2 pick_plus      0 counterexample"
  "fms_wrap             fms reach:equiv 2 wrap           0 proof"
  "fms_wrap_control     fms reach:equiv 2 row_out        0 counterexample"
  "fms_bit_74           fms reach:equiv 3 normalized[74] 0 proof"
  "fms_bit_74_control   fms reach:equiv 3 normalized[73] 0 counterexample"
  "rcp_seed_top         rcp reach:end   2 seed_1[11]     1 proof"
  "rcp_seed_top_control rcp reach:end   2 seed_1[10]     1 counterexample"
  "add_equal            add equiv:end   3 trigger        0 proof"
  "add_equal_control    add equiv:end   2 trigger        0 counterexample"
  "mul_equal            mul equiv:end   3 trigger        0 proof"
  "mul_equal_control    mul equiv:end   2 trigger        0 counterexample"
  "fms_equal            fms equiv:end   4 trigger        0 proof"
  "fms_equal_control    fms equiv:end   3 trigger        0 counterexample"
)

# A reach control asks the same of a select or bit that inputs do move. An equal control
# compares the outputs one cycle early, from a free last pipeline stage, where the removed
# arms show. The reciprocal has no equal proof, because on its ten steps the solver reached
# the 600 s limit undecided. Its check is that every seed of the frozen table has bit 11 set,
# the bit that the unit no longer stores.
failed=0
for check in "${checks[@]}"; do
  read -r name unit labels steps property value expected <<< "$check"
  log=$out/$name.log
  start=$(date +%s)
  (cd "$out" && yosys -l "$log" -p "script $here/$unit.ys $labels; \
      sat -seq $steps -prove-skip $((steps - 1)) -prove $property $value -verify -show-ports -timeout 600") \
    > /dev/null 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  if grep -q "no model found: SUCCESS" "$log" 2> /dev/null; then
    result=proof
  elif grep -q "model found: FAIL" "$log" 2> /dev/null; then
    result=counterexample
  else
    result=undecided
  fi

  if [ "$result" = "$expected" ] && { [ "$result" = counterexample ] || [ "$code" -eq 0 ]; }; then
    echo "PASS $name: $result as expected (${seconds} s)"
  else
    echo "FAIL $name: expected $expected, got $result (yosys exit $code), log in $log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FP ARMS FAIL"
  exit 1
fi
echo "FP ARMS PASS"
