#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [ $# -lt 1 ]; then
  echo "usage: run.sh OUT_DIR [TASK ...]" >&2
  exit 2
fi
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
shift
if [ $# -gt 0 ]; then
  tasks=("$@")
else
  tasks=(m29 m29_control m91 m91_two_cycles m91_control)
fi

# TOOLS
for tool in sby yosys yosys-abc; do
  if ! command -v "$tool" > /dev/null; then
    echo "SLICE MUTANT PROOFS FAIL: $tool not found"
    exit 1
  fi
done

# PROOFS
# A proof passes only on status PASS, and a control only on status FAIL with a counterexample.
failed=0
for task in "${tasks[@]}"; do
  work=$out/forward_mutants_$task
  log=$out/$task.log
  (cd "$root" && sby -f --prefix "$out/forward_mutants" tests/slice_mutants/forward_mutants.sby "$task") > "$log" 2>&1
  code=$?
  status=MISSING
  if [ -f "$work/status" ]; then
    read -r status _ < "$work/status"
  fi

  case $task in
    *_control)
      trace=$(ls "$work"/engine_*/trace.vcd 2> /dev/null | head -n 1)
      if [ "$code" -eq 2 ] && [ "$status" = FAIL ] && [ -n "$trace" ]; then
        echo "PASS $task: counterexample as expected, trace in $trace"
      else
        echo "FAIL $task: expected a counterexample, got status $status (sby exit $code), log in $log"
        failed=1
      fi
      ;;
    *)
      if [ "$code" -eq 0 ] && [ "$status" = PASS ]; then
        echo "PASS $task: proved"
      else
        echo "FAIL $task: status $status (sby exit $code), log in $log"
        failed=1
      fi
      ;;
  esac
done

if [ "$failed" -ne 0 ]; then
  echo "SLICE MUTANT PROOFS FAIL"
  exit 1
fi
echo "SLICE MUTANT PROOFS PASS"
