#!/bin/bash
# Scanout restart runs

set -u
file_list=$1
out_dir=$2
shift 2
if [ -z "${RESTART_SIM:-}" ] || [ ! -f "$file_list" ] || [ $# -eq 0 ]; then
  echo "restart: needs RESTART_SIM, a file list and at least one run"
  echo "RESTART FAIL"
  exit 1
fi
mkdir -p "$out_dir"

failed=0
for run in "$@"; do
  log=$out_dir/$run.log
  echo "restart: run $run"

  # Run the bench; a hung run ends at the time-out and fails
  timeout 300 $RESTART_SIM -f "$file_list" +timing="$run" > "$log" 2>&1
  status=$?
  grep -E '^\[.*\] (case|[0-9]+ restarts)' "$log" | tail -n 3 | sed 's/^/restart:   /'

  # Pass on exit 0 with BENCH PASS as the bench's last word and no mismatch
  verdict=$(grep '^BENCH ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^MISMATCH' "$log"; then
    echo "restart: $run passed"
  else
    grep -m 3 '^MISMATCH' "$log" | sed 's/^/restart:   /'
    echo "restart: $run failed (exit $status), see $log"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "RESTART PASS"
  exit 0
fi
echo "RESTART FAIL, $failed of $# runs"
exit 1
