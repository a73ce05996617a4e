#!/bin/sh
# Tag base and latency handover unit test
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tb/tag}
mkdir -p "$build"

# Run one build of adc_tag and keep its log
run_build() {
  name=$1
  source=$2
  echo "tag: compiling $name"
  iverilog -g2012 -Wall -Wno-timescale -o "$build/$name.vvp" \
    "$root/tb/unit/tag/tag_tb.sv" "$source" "$root/rtl/sync_bit.sv"
  echo "tag: running $name"
  vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || true
}

status=0

# The design must pass every check and never trip the handover assertion
run_build design "$root/rtl/adc_tag.sv"
cat "$build/design.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/design.log" || true)
if [ -z "$summary" ]; then
  echo "tag: design FAILED, no summary line"
  status=1
elif ! echo "$summary" | grep -q ' 0 failed$'; then
  echo "tag: design FAILED"
  status=1
fi
if grep -q 'adc_tag: latency setting changed' "$build/design.log"; then
  echo "tag: design FAILED, the handover assertion fired"
  status=1
fi

# Plant a fault: let proc_clk change the held value without waiting for the
# acknowledge. The assertion must fire.
sed 's/if (handover_idle \&\& latency_ticks != latency_held) begin/if (latency_ticks != latency_held) begin/' \
  "$root/rtl/adc_tag.sv" > "$build/adc_tag_planted.sv"
if cmp -s "$root/rtl/adc_tag.sv" "$build/adc_tag_planted.sv"; then
  echo "tag: planted FAILED, the fault could not be planted"
  status=1
else
  run_build planted "$build/adc_tag_planted.sv"
  if grep -q 'adc_tag: latency setting changed' "$build/planted.log"; then
    echo "tag: planted passes, the handover assertion fired as it must"
  else
    echo "tag: planted FAILED, the handover assertion did not fire"
    status=1
  fi
fi

if [ "$status" -eq 0 ]; then
  echo "tag: 2 passed, 0 failed"
else
  echo "tag: failed"
fi
exit "$status"
