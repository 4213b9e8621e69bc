#!/bin/sh
# signoff_step.sh STATUS_DIR NAME COMMAND...   runs a step and keeps its exit status
# signoff_step.sh --summary STATUS_DIR         lists the steps with their wall-clock minutes and
#                                              fails if any failed or none ran
set -u

if [ "$1" = "--summary" ]; then
  status_dir=$2
  ls "$status_dir"/*.rc >/dev/null 2>&1 || { echo "SIGNOFF STEPS: none ran" >&2; exit 1; }
  failed=0
  for file in "$status_dir"/*.rc; do
    rc=$(cat "$file")
    name=$(basename "$file" .rc)
    minutes=$(cat "$status_dir/$name.time" 2>/dev/null || echo "?")
    case $rc in
      0) echo "pass  $name ($minutes min)" ;;
      *) echo "FAIL  $name ($minutes min, exit $rc, log $status_dir/$name.log)"; failed=1 ;;
    esac
  done
  test -f "$status_dir/start" && echo "whole target: $(( ($(date +%s) - $(cat "$status_dir/start") + 30) / 60 )) min"
  [ $failed -eq 0 ] && echo "SIGNOFF STEPS PASS" || echo "SIGNOFF STEPS FAIL"
  exit $failed
fi

status_dir=$1
name=$2
shift 2
mkdir -p "$status_dir"
rm -f "$status_dir/$name.rc" "$status_dir/$name.time"
start=$(date +%s)
( "$@"; echo $? > "$status_dir/$name.rc" ) 2>&1 | tee "$status_dir/$name.log"
test -f "$status_dir/$name.rc" || echo 1 > "$status_dir/$name.rc"
echo $(( ($(date +%s) - start + 30) / 60 )) > "$status_dir/$name.time"
