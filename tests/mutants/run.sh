#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [ $# -lt 1 ]; then
  echo "usage: run.sh OUT_DIR [NAME ...]" >&2
  exit 2
fi
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
shift
if [ $# -gt 0 ]; then
  names=("$@")
else
  names=(check3 control3 check23 control23 check108 control108)
fi

# TOOLS
for tool in python3 sby yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "MUTANT PROOFS FAIL: $tool not found"
    exit 1
  fi
done

# VARIANTS
rm -rf "$out/variants"
if ! python3 "$here/make_variants.py" --rtl "$root/rtl" --out "$out/variants" > "$out/variants.log" 2>&1; then
  cat "$out/variants.log"
  echo "MUTANT PROOFS FAIL: the variants were not written"
  exit 1
fi

# PROOFS
# A proof passes only on status PASS. A control is the same check on a variant that a port
# can see, and it passes only on status FAIL with a counterexample trace.
failed=0
for name in "${names[@]}"; do
  sby_file=$here/$name.sby
  work=$out/$name
  log=$out/$name.log
  if [ ! -f "$sby_file" ]; then
    echo "FAIL $name: no file $sby_file"
    failed=1
    continue
  fi

  (cd "$root" && MUTANT_VARIANTS=$out/variants sby -f -d "$work" "$sby_file") > "$log" 2>&1
  code=$?
  status=MISSING
  if [ -f "$work/status" ]; then
    read -r status _ < "$work/status"
  fi

  case $name in
    control*)
      trace=$(ls "$work"/engine_*/trace.vcd 2> /dev/null | head -n 1)
      if [ "$code" -eq 2 ] && [ "$status" = FAIL ] && [ -n "$trace" ]; then
        echo "PASS $name: counterexample as expected, trace in $trace"
      else
        echo "FAIL $name: expected a counterexample, got status $status (sby exit $code), log in $log"
        failed=1
      fi
      ;;
    *)
      if [ "$code" -eq 0 ] && [ "$status" = PASS ]; then
        echo "PASS $name: proved"
      else
        echo "FAIL $name: status $status (sby exit $code), log in $log"
        failed=1
      fi
      ;;
  esac
done

if [ "$failed" -ne 0 ]; then
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "MUTANT PROOFS PASS"
