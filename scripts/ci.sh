#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step sign-off-bench make bench
step marker-bench make marker-bench
step marker-released-rtl make marker-released
step address-map make check-address-map
step synthesis make synth
step placement make place
step equivalence make equivalence
step early-sign-off make early
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-bad
step compact-synthesis make compact-synth
step compact-placement make compact-place
step compact-early-sign-off make compact-early
step compact-floorplan make compact-check-floorplan
step compact-floorplan-bad-input make check-floorplan-bad-compact

if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
