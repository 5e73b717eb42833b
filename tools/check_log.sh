#!/bin/sh
# Fails a layout step whose log shows a constraint that names nothing or does nothing
log="$1"
if grep -E '^\[(WARNING|ERROR) STA-0(3[4-6][0-9]|47[0-9])\] .*(not found|does nothing)' "$log"; then
  echo "$log: a constraint matches nothing" >&2
  exit 1
fi
exit 0
