#!/bin/bash
# One bench run of the lockstep simulation, with its verdict on one line
set -u -o pipefail

binary=$1
build=$2
run=$3
timeout_seconds=$4
shift 4

root=$(pwd)
case $build in /*) ;; *) build=$root/$build ;; esac
case $binary in /*) ;; *) binary=$root/$binary ;; esac
name=$(echo "$run" | tr '=,' '_.')
folder=$build/runs/$name
log=$folder/run.log
rm -rf "$folder"
mkdir -p "$folder/build/eco1/src/tests"

# The bench reads its cases from the ECO copy's path, relative to where it runs
ln -s "$root/tests/cases" "$folder/build/eco1/src/tests/cases"

plusargs="+$(echo "$run" | sed 's/,/ +/g')"
duty=()
if [ "$run" = "test=workload" ]; then
  duty=("+lockstep_duty=$build/duty.tsv")
fi

start=$(date +%s.%N)
status=0
(cd "$folder" && timeout "$timeout_seconds" "$binary" $plusargs "$@" "${duty[@]}") > "$log" 2>&1 || status=$?
seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")

summary=$(grep -m1 '^LOCKSTEP bits compared' "$log" || true)
registers=$(grep -m1 '^LOCKSTEP registers' "$log" | sed 's/^LOCKSTEP //' || true)
first=$(grep -m1 '^LOCKSTEP MISMATCH' "$log" | sed 's/^LOCKSTEP MISMATCH //' || true)
compared=$(echo "$summary" | awk '{ print $4 }' | tr -d ,)

if [ "$status" -eq 124 ]; then
  reason="timed out after $timeout_seconds s"
elif [ -z "$summary" ]; then
  reason="did not finish (exit status $status): $(grep -m1 -e '%Error' -e '%Fatal' -e ERROR "$log" || tail -1 "$log")"
elif [ -n "$first" ]; then
  reason="mismatch $first"
elif ! grep -q '^LOCKSTEP PASS$' "$log"; then
  reason="$(grep -m1 '^LOCKSTEP FAIL' "$log")"
elif [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
  reason="the bench failed: $(grep -m1 -e ERROR -e '%Error' "$log" || echo "exit status $status")"
else
  reason=""
fi

if [ -z "$reason" ]; then
  printf '%-26s PASS %6s s  %s, %s bit comparisons\n' "$run" "$seconds" "$registers" "$compared"
else
  printf '%-26s FAIL %6s s  %s\n' "$run" "$seconds" "$reason"
  exit 1
fi
