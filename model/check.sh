#!/bin/sh
# Model check runner
set -u

model=$1
shift
name=$model
for define in "$@"; do
  name=$name-$(echo "${define#-D}" | tr 'A-Z' 'a-z')
done

# Stop if the checker is missing
if ! command -v rumur >/dev/null 2>&1; then
  echo "$name: FAIL, rumur not found (apt-get install rumur)"
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
build=$here/build
limit=${LIMIT:-300}
threads=${THREADS:-4}
mkdir -p "$build"

echo "$name: generating the verifier"
cpp -P -undef -nostdinc -x c "$@" "$here/$model.m" -o "$build/$name.m" || exit 2
rumur --deadlock-detection stuck --threads "$threads" "$build/$name.m" -o "$build/$name.c" || exit 2

echo "$name: compiling"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 2

echo "$name: exploring, at most $limit s on $threads threads"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9][0-9]* rules fired.*/\1/p' "$build/$name.log" | tail -n 1)

# Report the verdict
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no verdict within $limit s"
  exit 2
fi
if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log" && [ -n "$states" ]; then
  echo "$name: PASS, $states states in $seconds s"
  exit 0
fi
if grep -q 'error(s) found' "$build/$name.log"; then
  echo "$name: FAIL, counterexample after $states states in $seconds s:"
  sed -n '/error trace for the error/{n;n;p;}' "$build/$name.log"
  grep '^Rule\|^Startstate' "$build/$name.log" | sed 's/^/    /'
  echo "$name: full trace in $build/$name.log"
  exit 1
fi
echo "$name: FAIL, no verdict in $build/$name.log (exit status $status)"
exit 2
