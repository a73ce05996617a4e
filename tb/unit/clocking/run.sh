#!/bin/sh
# Clock and reset unit test
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tb/clocking}
mkdir -p "$build"

echo "clocking: compiling"
iverilog -g2012 -Wall -Wno-timescale -o "$build/clocking_tb.vvp" \
  "$root/tb/unit/clocking/clocking_tb.sv" \
  "$root/rtl/clocking.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv" \
  "$root/sim/ecp5/EHXPLLL.v" "$root/sim/ecp5/OSCG.v"

echo "clocking: running"
vvp -n "$build/clocking_tb.vvp" | tee "$build/clocking.log"

# A missing summary line is a failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/clocking.log" || true)
case "$summary" in
  *" 0 failed") ;;
  "") echo "clocking: no summary line"; exit 1 ;;
  *) exit 1 ;;
esac

echo "clocking: compiling the clock monitor bench"
rm -f "$build/clock_monitor_tb.vvp"
iverilog -g2012 -Wall -Wno-timescale -o "$build/clock_monitor_tb.vvp" \
  "$root/tb/unit/clocking/clock_monitor_tb.sv" \
  "$root/rtl/clocking.sv" "$root/rtl/clock_monitor.sv" "$root/rtl/monitor_registers.sv" \
  "$root/rtl/link_status_fetch.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv" \
  "$root/sim/ecp5/EHXPLLL.v" "$root/sim/ecp5/OSCG.v"

echo "clocking: clock monitor"
vvp -n "$build/clock_monitor_tb.vvp" | tee "$build/clock_monitor.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/clock_monitor.log" || true)
case "$summary" in
  *" 0 failed") ;;
  "") echo "clocking: no summary line from the clock monitor"; exit 1 ;;
  *) exit 1 ;;
esac

# Each bad input must fail the check named beside it
for pair in frequency:reference_count short:reference_lost; do
  fault=${pair%%:*}
  name=${pair#*:}
  echo "clocking: planted fault $fault"
  vvp -n "$build/clock_monitor_tb.vvp" +fault="$fault" > "$build/monitor_$fault.log"
  if ! grep -q "^FAIL $name " "$build/monitor_$fault.log"; then
    echo "clocking: planted fault $fault did not fail $name"
    exit 1
  fi
  echo "clocking: fault $fault: $(grep -c '^FAIL' "$build/monitor_$fault.log") failures, $name among them"
done
