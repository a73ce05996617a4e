#!/bin/sh
# SDRAM model, controller and ring benches
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tb/sdram}
mkdir -p "$build"
status=0

# Read window of the part model, in Icarus for both figure sets and in
# Verilator. A missing summary line counts as a failure.
window_sources="$root/tb/unit/sdram/window_tb.sv $root/tb/common/sdram_model.sv"

window_summary() {
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$1.log" || true)
  echo "sdram: $1: ${summary:-no summary line}"
  case "$summary" in
    *" 0 failed") return 0 ;;
    *) return 1 ;;
  esac
}

window() {
  name=$1
  shift
  iverilog -g2012 -Wall -Wno-timescale "$@" -o "$build/$name.vvp" $window_sources \
    > "$build/$name.compile.log" 2>&1 || {
    cat "$build/$name.compile.log"
    return 1
  }
  vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || true
  window_summary "$name"
}

window_verilator() {
  name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --timescale 1ps/1ps --top-module window_tb "$@" -Mdir "$build/${name}_obj" $window_sources \
    > "$build/${name}_compile.log" 2>&1 || {
    grep -E '%Error' "$build/${name}_compile.log" | head -n 20
    return 1
  }
  "$build/${name}_obj/Vwindow_tb" > "$build/$name.log" 2>&1 || true
  window_summary "$name"
}

echo "sdram: read window of the part model"
for figures in 0 1; do
  window "window$figures" -Pwindow_tb.FIGURES=$figures || {
    grep -E '^FAIL' "$build/window$figures.log" | head -n 20
    status=1
  }
  window_verilator "window${figures}_verilator" -GFIGURES=$figures || {
    grep -E '^FAIL' "$build/window${figures}_verilator.log" | head -n 20
    status=1
  }
done

# Each planted fault moves the model alone and must fail its own check.
# Fault 1 is a window one clock late.
for fault in 1 2 3; do
  case $fault in
    1|2) check="read window" ;;
    3) check="bus release" ;;
  esac
  window "window_fault$fault" -Pwindow_tb.FAULT=$fault || true
  if grep -q "^FAIL: $check" "$build/window_fault$fault.log"; then
    echo "sdram: window fault $fault caught by \"$check\""
  else
    echo "sdram: window fault $fault was not caught by \"$check\""
    status=1
  fi
done

controller_sources="$root/tb/unit/sdram/sdram_tb.sv $root/tb/common/sdram_model.sv
  $root/rtl/sdram_controller.sv $root/rtl/sdram_io.sv
  $root/sim/ecp5/ODDRX1F.v $root/sim/ecp5/IDDRX1F.v $root/sim/ecp5/BB.v"

# Run one controller bench; a missing summary line counts as a failure
controller() {
  name=$1
  fault=$2
  iverilog -g2012 -Wall -Wno-timescale -Psdram_tb.FAULT="$fault" -o "$build/$name.vvp" \
    $controller_sources > "$build/$name.compile.log" 2>&1 || {
    cat "$build/$name.compile.log"
    return 1
  }
  vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || true
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log" || true)
  echo "sdram: $name: ${summary:-no summary line}"
  case "$summary" in
    *" 0 failed") return 0 ;;
    *) return 1 ;;
  esac
}

echo "sdram: controller bench"
controller controller 0 || {
  grep -E '^FAIL|VIOLATION' "$build/controller.log" | head -n 20
  status=1
}

# Each planted fault must fail the timing check with its own violation.
# Two run side by side.
judge() {
  fault=$1
  case $fault in
    1) violation="tRCD" ;;
    2) violation="tRP" ;;
    3) violation="tRAS" ;;
    4) violation="tRFC" ;;
    5) violation="refresh_interval" ;;
    6) violation="mode_register" ;;
    7) violation="init_wait" ;;
    8) violation="tWR" ;;
    9) violation="hold" ;;
  esac
  if controller "fault$fault" "$fault"; then
    echo "sdram: planted fault $fault passed the bench"
    return 1
  elif grep -q "^FAIL: sdram timing" "$build/fault$fault.log" &&
       grep -q "VIOLATION $violation " "$build/fault$fault.log"; then
    echo "sdram: planted fault $fault caught as $violation"
  else
    echo "sdram: planted fault $fault was not caught as $violation"
    return 1
  fi
}

for pair in "1 2" "3 4" "5 6" "7 8" "9"; do
  for fault in $pair; do
    judge "$fault" > "$build/judge$fault.txt" 2>&1 &
  done
  wait
  for fault in $pair; do
    cat "$build/judge$fault.txt"
    tail -n 1 "$build/judge$fault.txt" | grep -q "caught as" || status=1
  done
done

# Ring bench: pause and drain, the outbound cases of the protocol model
# and random traffic, in Verilator
ring_sources="$root/rtl/courante_pkg.sv $root/rtl/cdc_fifo.sv $root/rtl/sync_bit.sv $root/rtl/crc32.sv
  $root/rtl/outbound_parse.sv $root/rtl/ring_slot_reader.sv $root/rtl/ring_slots.sv
  $root/rtl/outbound_ring.sv $root/rtl/sdram_ring_port.sv $root/rtl/sdram_controller.sv
  $root/rtl/sdram_ring.sv $root/rtl/sdram_io.sv $root/rtl/link_arbiter.sv $root/rtl/mac_tx.sv
  $root/sim/ecp5/ODDRX1F.v $root/sim/ecp5/IDDRX1F.v $root/sim/ecp5/BB.v
  $root/tb/common/sdram_model.sv $root/tb/unit/sdram/ring_tb.sv"
cases=$(ls "$root"/tests/cases/protocol/outbound_*.txt | tr '\n' ',' | sed 's/,$//')

echo "sdram: compiling the ring bench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ps/1ps --top-module ring_tb -Mdir "$build/ring_obj" -I"$root/tb/unit/sdram" \
  $ring_sources > "$build/ring_compile.log" 2>&1 || {
  grep -E '%Error' "$build/ring_compile.log" | head -n 20
  exit 1
}

ring() {
  name=$1
  shift
  "$build/ring_obj/Vring_tb" "$@" > "$build/$name.log" 2>&1 || true
  grep -E '^ring: case' "$build/$name.log" | sed 's|/.*/||; s|^|sdram: |' || true
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log" || true)
  echo "sdram: $name: ${summary:-no summary line}"
  case "$summary" in
    *" 0 failed") return 0 ;;
    *) return 1 ;;
  esac
}

ring ring "+cases=$cases" || {
  grep -E '^FAIL|VIOLATION' "$build/ring.log" | head -n 20
  status=1
}

# Planted faults in the bench's expectations, each caught by its check
for fault in 1 2; do
  case $fault in
    1) check="running count" ;;
    2) check="balance" ;;
  esac
  ring "ring_fault$fault" "+fault=$fault" || true
  if grep -q "^FAIL: $check" "$build/ring_fault$fault.log"; then
    echo "sdram: ring fault $fault caught by \"$check\""
  else
    echo "sdram: ring fault $fault was not caught by \"$check\""
    status=1
  fi
done

exit $status
