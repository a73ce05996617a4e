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

# Plant a fault: the ADC clocks ignore the sample phase. The phase checks
# must fail.
sed "s/(tick_parity ^ {2{sample_phase}})/tick_parity/" "$root/rtl/timebase.sv" \
  > "$build/timebase_planted.sv"
if cmp -s "$root/rtl/timebase.sv" "$build/timebase_planted.sv"; then
  echo "timebase: planted FAILED, the fault could not be planted"
  exit 1
fi
echo "timebase: running with the sample phase ignored"
iverilog -g2012 -Wall -Wno-timescale -o "$build/timebase_planted.vvp" \
  "$root/tb/unit/timebase/timebase_tb.sv" \
  "$build/timebase_planted.sv" \
  "$root/rtl/sync_check.sv" \
  "$root/sim/ecp5/IDDRX1F.v" \
  "$root/sim/ecp5/ODDRX1F.v"
vvp -n "$build/timebase_planted.vvp" > "$build/timebase_planted.log"
if grep -q '^FAIL sample clock rises on even timestamps only' "$build/timebase_planted.log" &&
   grep -q '^FAIL one low time of 20 ns' "$build/timebase_planted.log"; then
  echo "timebase: planted passes, both phase checks failed as they must"
else
  echo "timebase: planted FAILED, a phase check passed with the phase ignored"
  exit 1
fi
