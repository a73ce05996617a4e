#!/bin/sh
# Link engine smoke bench
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tb/link}
mkdir -p "$build"

sources="$root/rtl/courante_pkg.sv $root/rtl/sync_bit.sv $root/rtl/reset_sync.sv
  $root/rtl/cdc_fifo.sv $root/rtl/crc32.sv $root/rtl/link_count_source.sv $root/rtl/link_counters.sv
  $root/rtl/link_accounting.sv $root/rtl/outbound_parse.sv $root/rtl/outbound_ring.sv
  $root/rtl/ring_registers.sv $root/rtl/ring_slot_reader.sv $root/rtl/ring_slots.sv $root/rtl/sdram_controller.sv
  $root/rtl/sdram_ring.sv $root/rtl/sdram_ring_port.sv
  $root/rtl/link_config_copy.sv $root/rtl/link_status_fetch.sv $root/rtl/merge.sv
  $root/rtl/frame_assembler.sv $root/rtl/link_arbiter.sv $root/rtl/mac_tx.sv $root/rtl/mac_rx.sv
  $root/rtl/register_file.sv $root/rtl/register_extension.sv $root/rtl/link_engine.sv
  $root/rtl/sdram_io.sv $root/sim/ecp5/ODDRX1F.v $root/sim/ecp5/IDDRX1F.v $root/sim/ecp5/BB.v
  $root/tb/common/sdram_model.sv
  $root/tb/unit/link/register_engine_standin.sv $root/tb/unit/link/link_tb.sv"

# Elaborate the units as synthesis reads them
echo "link: slang elaboration"
TMPDIR=/tmp yosys -p "read_slang $(echo $sources | sed 's| [^ ]*tb/unit/link/link_tb.sv||') --top link_engine" \
  > "$build/slang.log" 2>&1 || {
  cat "$build/slang.log"
  exit 1
}

echo "link: compiling"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module link_tb \
  -Mdir "$build/obj" $sources > "$build/compile.log" 2>&1 || {
  cat "$build/compile.log"
  exit 1
}

# Run one bench; a missing summary line counts as a failure
run() {
  name=$1
  shift
  "$build/obj/Vlink_tb" "$@" > "$build/$name.log" 2>&1 || true
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log" || true)
  echo "link: $name: ${summary:-no summary line}"
  case "$summary" in
    *" 0 failed") return 0 ;;
    *) return 1 ;;
  esac
}

if [ "${1:-}" = faults ]; then
  # Each planted fault must be reported by its own check
  status=0
  for fault in 1 2 3 4 5 6; do
    case $fault in
      1) check="frame check sequence" ;;
      2) check="record 5 in time order" ;;
      3) check="read back the written value" ;;
      4) check="pause holds" ;;
      5) check="frame closes FLUSH_TIME" ;;
      6) check="records sent plus drops" ;;
    esac
    run "fault$fault" "+fault=$fault" || true
    if grep -q "^FAIL: $check" "$build/fault$fault.log"; then
      echo "link: fault $fault caught by \"$check\""
    else
      echo "link: fault $fault was not caught by \"$check\""
      status=1
    fi
  done
  exit $status
fi

echo "link: running"
run smoke || {
  grep '^FAIL' "$build/smoke.log" | head -n 20
  exit 1
}
