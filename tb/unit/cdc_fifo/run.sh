#!/bin/sh
# Dual-clock FIFO unit test, several clock ratios
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tb/cdc_fifo}
mkdir -p "$build"
status=0

for ebr in 0 1; do
  for stage in 0 1; do
    for case in "8000.0 10300.0 1" "10300.0 8000.0 2" "6667.0 30303.0 3" "30303.0 6667.0 4" "8000.0 8000.0 5"; do
      set -- $case
      echo "cdc_fifo: compiling for write period $1 ps, read period $2 ps, write stage $stage, EBR $ebr"
      iverilog -g2012 -Wall -Wno-timescale -o "$build/cdc_fifo_tb.vvp" \
        -Pcdc_fifo_tb.WRITE_PERIOD="$1" -Pcdc_fifo_tb.READ_PERIOD="$2" -Pcdc_fifo_tb.SEED="$3" \
        -Pcdc_fifo_tb.WRITE_STAGE="$stage" -Pcdc_fifo_tb.EBR="$ebr" \
        "$root/tb/unit/cdc_fifo/cdc_fifo_tb.sv" \
        "$root/rtl/cdc_fifo.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv"
      log="$build/cdc_fifo_$3_stage${stage}_ebr$ebr.log"
      vvp -n "$build/cdc_fifo_tb.vvp" | tee "$log"
      summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || true)
      case "$summary" in
        *" 0 failed") ;;
        "") echo "cdc_fifo: no summary line"; status=1 ;;
        *) status=1 ;;
      esac
      # The FIFO's own assertions print an error line without a failed check
      if grep -q '^ERROR' "$log"; then
        echo "cdc_fifo: $(grep -c '^ERROR' "$log") assertion errors"
        status=1
      fi
    done
  done
done

exit $status
