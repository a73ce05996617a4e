#!/bin/sh
# Weight set switch bench: register file and network array together
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tb/weight_sets}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

echo "weight_sets: vectors"
python3 "$root/tb/unit/weight_sets/cases.py" "$build/vectors"

compile() {
  name=$1
  file_rtl=$2
  echo "weight_sets: compiling $name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module weight_sets_tb -DVECTORS="\"$build/vectors\"" --Mdir "$build/$name" \
    "$rtl/courante_pkg.sv" "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/link_count_source.sv" \
    "$rtl/link_counters.sv" "$rtl/link_config_copy.sv" "$rtl/link_status_fetch.sv" \
    "$file_rtl" "$rtl/nn_multiply.sv" "$rtl/nn_buffer.sv" "$rtl/nn_layer.sv" "$rtl/nn_array.sv" \
    "$root/tb/unit/weight_sets/weight_sets_tb.sv" > "$build/$name.compile.log" 2>&1 || {
    cat "$build/$name.compile.log"
    exit 1
  }
}

# The bench as written, and two faults planted in the status guard: no guard
# at all, and the guard counter alone without the cycle of the switch
compile bench "$rtl/register_file.sv"

plant() {
  name=$1
  shift
  sed "$@" "$rtl/register_file.sv" > "$build/register_file_$name.sv"
  if cmp -s "$rtl/register_file.sv" "$build/register_file_$name.sv"; then
    echo "weight_sets: fault $name could not be planted in register_file.sv"
    exit 1
  fi
  compile "$name" "$build/register_file_$name.sv"
}

plant no_guard -e 's/localparam int GUARD = ACTIVE_STAGES + 1;/localparam int GUARD = 0;/' \
  -e 's/if (guard\[b\] != 0 || active_previous\[b\] != settings_proc.active_sets\[b\])/if (1'"'"'b0)/'
plant no_switch_cycle \
  -e 's/if (guard\[b\] != 0 || active_previous\[b\] != settings_proc.active_sets\[b\])/if (guard[b] != 0)/'

echo "weight_sets: running"
"$build/bench/Vweight_sets_tb" | tee "$build/bench.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/bench.log" || true)
if [ -z "$summary" ] || grep -q '%Error' "$build/bench.log"; then
  echo "weight_sets: no summary line or an assertion failed"
  exit 1
fi
case "$summary" in
  *" 0 failed") ;;
  *) exit 1 ;;
esac

# Each planted fault must let a status word show the old set free under an
# event, or let a write land in a set that an event carries
for name in no_guard no_switch_cycle; do
  echo "weight_sets: running with fault $name, must be flagged"
  "$build/$name/Vweight_sets_tb" > "$build/$name.log" 2>&1 || true
  if grep -qE 'shows free while an event carries it|write to set [01] while an event uses it' \
      "$build/$name.log"; then
    echo "weight_sets: fault $name flagged: $(grep -m1 -oE 'register_file: .*|nn_array: .*' "$build/$name.log")"
  else
    tail -5 "$build/$name.log"
    echo "weight_sets: fault $name not flagged"
    exit 1
  fi
done
