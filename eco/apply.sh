#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

copy=${1:-build/eco/tree}
source=${2:-.}
part=${3:-all}

# RTL
# The layout needs the patched RTL alone, so it does not wait for the benches' patch.
if [ "$part" != benches ]; then
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -R "$source/rtl" "$copy"/
  echo "applying eco/monitor_rtl.patch"
  patch -d "$copy" -p1 --batch --forward --no-backup-if-mismatch < eco/monitor_rtl.patch
fi
[ "$part" != rtl ] || exit 0

# BENCHES
rm -rf "$copy/tb" "$copy/tests" "$copy/model"
for folder in tb tests model; do
  cp -R "$source/$folder" "$copy"/
done
echo "applying eco/monitor_bench.patch"
patch -d "$copy" -p1 --batch --forward --no-backup-if-mismatch < eco/monitor_bench.patch

# CASES
# The copy's cases hold the ECO revision's results. Batches with a monitoring field of zero keep
# the frozen results, so only the files with other fields and knock-outs change.
(cd "$copy" && python3 tests/gen_cases.py --eco > gen_cases.log && python3 tests/gen_slice_cases.py > gen_slice_cases.log)
for file in "$source"/tests/cases/*.hex; do
  cmp -s "$file" "$copy/tests/cases/$(basename "$file")" || echo "changed by the ECO revision: tests/cases/$(basename "$file")"
done
for file in "$copy"/tests/cases/*.hex; do
  test -f "$source/tests/cases/$(basename "$file")" || echo "added for the ECO revision: tests/cases/$(basename "$file")"
done
