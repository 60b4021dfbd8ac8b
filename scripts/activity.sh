#!/bin/bash
# Workload run of the netlists, then its activity in each window
set -euo pipefail

simulation=$1
out=$2
mkdir -p "$out"

# Whole run first: the bench must pass on the netlists and name its windows
timeout "${ACTIVITY_TIMEOUT:-3600}" "$simulation" +test=workload +period_ns=0.8888 > "$out/workload.log" 2>&1 || true
if [ "$(grep -c '^BENCH PASS' "$out/workload.log")" != 1 ] || grep -q 'BENCH FAIL' "$out/workload.log"; then
  echo "the workload run on the netlists failed, see $out/workload.log"
  tail -n 20 "$out/workload.log"
  exit 1
fi

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/workload.log"
}

# The bench is deterministic, so each window run repeats the same traffic
for window in full idle; do
  from=$(figure "${window}_start_ns")
  to=$(figure "${window}_end_ns")
  if [ -z "$from" ] || [ -z "$to" ]; then
    echo "the workload run printed no $window window"
    exit 1
  fi
  timeout "${ACTIVITY_TIMEOUT:-3600}" "$simulation" +test=workload +activity_file="$out/$window.raw.saif" \
    +activity_from_ns="$from" +activity_to_ns="$to" +period_ns=0.8888 > "$out/$window.log" 2>&1
  python3 scripts/saif_window.py "$out/$window.raw.saif" "$out/$window.saif" "$from" "$to"
  rm "$out/$window.raw.saif"
done
grep '^FIGURE' "$out/workload.log"
