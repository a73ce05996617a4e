#!/bin/sh
# Sync check and sync register unit tests
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tb/sync}
python=${PYTHON:-python3}
mkdir -p "$build"

# Pass when the summary line shows no failure, fail on a missing summary
summary_ok() {
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" || true)
  case "$summary" in
    *" 0 failed") return 0 ;;
    "") echo "sync: no summary line in $1"; return 2 ;;
    *) return 1 ;;
  esac
}

echo "sync: compiling the check bench"
rm -f "$build/sync_check_tb.vvp"
iverilog -g2012 -Wall -Wno-timescale -o "$build/sync_check_tb.vvp" \
  "$root/tb/unit/sync/sync_check_tb.sv" \
  "$root/rtl/timebase.sv" "$root/rtl/sync_check.sv" \
  "$root/sim/ecp5/IDDRX1F.v"

echo "sync: check against the committed model vectors"
vvp -n "$build/sync_check_tb.vvp" +vectors="$root/tests/cases/sync" | tee "$build/sync_check.log"
summary_ok "$build/sync_check.log"

# Each planted fault must make the bench fail
for fault in marker missing resync; do
  echo "sync: planted fault $fault"
  (cd "$root" && $python -m model.sync --out "$build/fault_$fault" --corrupt "$fault") > /dev/null
  vvp -n "$build/sync_check_tb.vvp" +vectors="$build/fault_$fault" > "$build/fault_$fault.log"
  status=0
  summary_ok "$build/fault_$fault.log" || status=$?
  if [ "$status" -ne 1 ]; then
    echo "sync: planted fault $fault was not reported"
    exit 1
  fi
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/fault_$fault.log" | sed "s/^/sync: fault $fault: /"
done

# Module B released with A must fail the check of the split marker
echo "sync: planted fault arming"
vvp -n "$build/sync_check_tb.vvp" +vectors="$root/tests/cases/sync" +fault=arming > "$build/fault_arming.log"
if ! grep -q "^FAIL module B missed the marker" "$build/fault_arming.log"; then
  echo "sync: planted fault arming was not reported"
  exit 1
fi
echo "sync: fault arming: $(grep -c '^FAIL' "$build/fault_arming.log") failures"

# Icarus reports every constant select in cdc_fifo, so only other lines are shown
echo "sync: compiling the register bench"
rm -f "$build/sync_registers_tb.vvp"
iverilog -g2012 -Wall -Wno-timescale -o "$build/sync_registers_tb.vvp" \
  "$root/tb/unit/sync/sync_registers_tb.sv" \
  "$root/rtl/timebase.sv" "$root/rtl/sync_check.sv" "$root/rtl/sync_registers.sv" \
  "$root/rtl/cdc_fifo.sv" "$root/rtl/sync_bit.sv" \
  "$root/sim/ecp5/IDDRX1F.v" > "$build/sync_registers_compile.log" 2>&1 || {
  grep -v "sorry: constant selects" "$build/sync_registers_compile.log"
  echo "sync: register bench compile failed"
  exit 1
}
grep -v "sorry: constant selects" "$build/sync_registers_compile.log" || true

echo "sync: register cases"
vvp -n "$build/sync_registers_tb.vvp" | tee "$build/sync_registers.log"
summary_ok "$build/sync_registers.log"

# Each bad input must fail the check named beside it
for pair in number:resync_accepted straddle:resync_stale lost:resync_lost; do
  fault=${pair%%:*}
  name=${pair#*:}
  echo "sync: planted fault $fault"
  vvp -n "$build/sync_registers_tb.vvp" +fault="$fault" > "$build/registers_$fault.log"
  if ! grep -q "^FAIL $name " "$build/registers_$fault.log"; then
    echo "sync: planted fault $fault did not fail $name"
    exit 1
  fi
  echo "sync: fault $fault: $(grep -c '^FAIL' "$build/registers_$fault.log") failures, $name among them"
done
echo "sync: all cases and planted faults as expected"
