#!/bin/sh
# Router log check
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "log check: FAIL, no log at $log"
    status=1
    continue
  fi
  if grep -E "\[WARNING STA-[0-9]+\] .* not found\.|\[ERROR " "$log"; then
    echo "log check: FAIL in $log"
    status=1
  fi
  if grep -E "\[WARNING DPL-[0-9]+\]" "$log"; then
    echo "log check: FAIL, detailed placement warnings in $log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "log check: pass, no unmatched constraint in $*"
exit $status
