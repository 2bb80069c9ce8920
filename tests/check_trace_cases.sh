#!/bin/sh
cd "$(dirname "$0")/.." || exit 1

python3 model/check_trace.py tests/cases/trace_clean.log || exit 1
python3 model/check_trace.py tests/cases/trace_demand_merge.log || exit 1
python3 model/check_trace.py tests/cases/trace_demand_first.log || exit 1

for case in corrupt_data expired_hint demand_held suspended_waiter; do
  if python3 model/check_trace.py tests/cases/trace_$case.log; then
    echo "trace_$case.log was accepted"
    exit 1
  fi
  echo "trace_$case.log was refused"
done
