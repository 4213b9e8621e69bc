#!/usr/bin/env bash
set -u

# compare.sh COMMITTED FRESH: a committed generated file against a fresh query of its database.
committed=$1
fresh=$2
for file in "$committed" "$fresh"; do
  if [[ ! -s $file ]]; then
    echo "FAIL: $file is missing or empty"
    exit 1
  fi
done
if [[ $(grep -c -v '^#' "$fresh") -lt 2 ]]; then
  echo "FAIL: $fresh holds no rows"
  exit 1
fi

if ! diff -u "$committed" "$fresh" > "$fresh.diff"; then
  head -n 20 "$fresh.diff"
  echo "FAIL: $committed differs from a fresh query ($(grep -c '^[-+][^-+]' "$fresh.diff") lines), diff in $fresh.diff"
  exit 1
fi
echo "PASS: $committed matches a fresh query ($(grep -c -v '^#' "$fresh") lines)"
