#!/bin/bash
# The floorplan check must reject a small layout that breaks each of its targets.
cd "$(dirname "$0")/../.."
case_def=tests/cases/floorplan_bad.def
output=$(python3 scripts/check_floorplan.py --def "$case_def" --floorplan "$case_def")
status=$?
echo "$output"

expected="outline utilization bank.row bank.orientation bank.channels north-west macro.halos channel bus.corridor pin.sides south.pin.order M8.and.M9 scan.chains"
missing=0
for item in $expected; do
  if ! grep -q "^MISS  ${item}" <<<"$output"; then
    echo "not reported as a miss: $item"
    missing=1
  fi
done

if [ $status -eq 1 ] && [ $missing -eq 0 ]; then
  echo "check_floorplan rejected the bad case as expected"
  exit 0
fi
echo "check_floorplan did not reject the bad case (exit $status)"
exit 1
