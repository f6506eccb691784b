#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../../build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$work" || exit 1

if ! command -v rumur >/dev/null || ! command -v cc >/dev/null; then
  echo "FAIL model: rumur or cc not found"
  exit 1
fi

# A model passes only when its verifier exits 0 and reports no error. A
# time-out, a crash or a cover that was never hit is a failure.
check() {
  name=$1
  rumur --threads "$threads" --pack-state off --output "$work/$name.c" "$here/$name.m" \
    >"$work/$name.rumur.log" 2>&1 || { echo "FAIL $name: rumur could not generate the verifier"; return 1; }
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
    >"$work/$name.cc.log" 2>&1 || { echo "FAIL $name: the verifier did not compile"; return 1; }

  start=$(date +%s)
  timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -a -o -E '[0-9]+ states, [0-9]+ rules fired' "$work/$name.log")

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -a -q 'No error found' "$work/$name.log" || [ -z "$summary" ]; then
    echo "FAIL $name: exit $status, see $work/$name.log"
    grep -a -m 3 -E 'failed|violated|deadlock|not hit|error' "$work/$name.log"
    return 1
  fi
  echo "PASS $name: $summary, $seconds s with $threads threads"
}

result=0
check line_state || result=1
check bank_pipe || result=1
exit $result
