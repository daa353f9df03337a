#!/bin/bash
# Probe test runs

set -u
file_list=$1
out_dir=$2
shift 2
if [ -z "${PROBE_SIM:-}" ] || [ ! -f "$file_list" ] || [ $# -eq 0 ]; then
  echo "run_probes: needs PROBE_SIM, a file list and at least one run"
  echo "PROBES FAIL"
  exit 1
fi
mkdir -p "$out_dir"

failed=0
for run in "$@"; do
  log=$out_dir/$run.log
  echo "probes: run $run"
  start=$(date +%s.%N)

  # Run the bench with the probes; a hung run ends at the time-out and fails
  timeout 300 $PROBE_SIM -f "$file_list" +test="$run" > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  grep '^PROBE ' "$log" | sed 's/^PROBE /probes:   /'

  # Pass on exit 0, BENCH PASS as the bench's last word, no mismatch and all six summaries
  summaries=$(grep -c '^PROBE ' "$log")
  verdict=$(grep '^BENCH ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^MISMATCH' "$log" && [ "$summaries" -eq 6 ]; then
    printf 'probes: %s passed in %.1f s\n' "$run" "$seconds"
  else
    grep -m 3 '^MISMATCH' "$log"
    [ "$summaries" -eq 6 ] || echo "probes: $summaries of 6 probe summaries in $log"
    printf 'probes: %s failed (exit %d) in %.1f s, see %s\n' "$run" "$status" "$seconds" "$log"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "PROBES PASS"
else
  echo "PROBES FAIL, $failed of $# runs failed"
  exit 1
fi
