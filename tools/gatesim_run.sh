#!/usr/bin/env bash
# One bench run on a netlist in poppy

# Arguments: netlist label start (x, ones or random:N), then the run's plusargs
netlist=$1
label=$2
start=$3
shift 3
plusargs=("$@")
name=$(printf '%s' "${plusargs[*]}" | sed 's/^+//; s/ +/,/g')
log=$GATESIM_DIR/$label/${start/:/}/$name.log
mkdir -p "$(dirname "$log")"

# Pick the start state: X everywhere, or two states in the block from ones or a seed
case $start in
  x) start_options=() ;;
  ones) start_options=(--two-state=1 --two-state-module "$DESIGN") ;;
  random:*) start_options=("--two-state=$start" --two-state-module "$DESIGN") ;;
  *) echo "gatesim: unknown start $start"; exit 2 ;;
esac

# Run, then pass only on exit 0 with BENCH PASS as the last line
began=$(date +%s)
poppy sim -DFUNCTIONAL -nospecify --seed 1 --threads 1 "${start_options[@]}" \
  --top psr_engine_tb "$netlist" -f "$GATESIM_DIR/files.f" "${plusargs[@]}" +period_ns="$PERIOD_NS" \
  > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - began ))
last=$(grep -v '^\s*$' "$log" | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
  verdict=pass
else
  verdict=FAIL
fi
printf 'gatesim: %-4s %-9s %-9s %-14s %5d s  exit %d  %s\n' "$verdict" "$label" "$start" "$name" \
  "$seconds" "$status" "$(grep -m 1 -E 'MISMATCH|ERROR|rror:' "$log" | cut -c 1-100)"
test $verdict = pass
