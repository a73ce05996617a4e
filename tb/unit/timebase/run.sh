#!/bin/sh
# Time base unit test
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tb/timebase}
mkdir -p "$build"

echo "timebase: compiling"
iverilog -g2012 -Wall -Wno-timescale -o "$build/timebase_tb.vvp" \
  "$root/tb/unit/timebase/timebase_tb.sv" \
  "$root/rtl/timebase.sv" \
  "$root/rtl/sync_check.sv" \
  "$root/sim/ecp5/IDDRX1F.v" \
  "$root/sim/ecp5/ODDRX1F.v"

echo "timebase: running"
vvp -n "$build/timebase_tb.vvp" | tee "$build/timebase.log"

# A missing summary line is a failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/timebase.log" || true)
if [ -z "$summary" ]; then
  echo "timebase: no summary line"
  exit 1
fi
case "$summary" in
  *" 0 failed") ;;
  *) exit 1 ;;
esac
