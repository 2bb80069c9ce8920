#!/bin/sh
cd "$(dirname "$0")/.." || exit 1

python3 model/check_trace.py tests/cases/trace_clean.log || exit 1

if python3 model/check_trace.py tests/cases/trace_corrupt_data.log; then
  echo "the corrupted trace was accepted"
  exit 1
fi
echo "the corrupted trace was refused"
