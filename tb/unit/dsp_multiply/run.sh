#!/bin/sh
# DSP multiplier wrapper test
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/dsp_multiply}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

# Build the bench on the cell model, from the given nn_multiply source
compile() {
  work=$1
  multiply=$2
  mkdir -p "$work"
  # The cell model picks its CE and RST pins by the digit of a string
  # parameter, which Verilator reports as width changes. They are harmless.
  verilator --binary --timing -j 2 -DSYNTHESIS -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module dsp_multiply_tb \
    --Mdir "$work/obj_dir" -o dsp_multiply_tb \
    "$root/sim/ecp5/MULT18X18D.v" \
    "$multiply" \
    "$rtl/unsigned_multiply.sv" \
    "$root/tb/unit/dsp_multiply/dsp_multiply_tb.sv" > "$work/compile.log" 2>&1 || {
    cat "$work/compile.log"
    exit 1
  }
}

# Print the summary line of a log, or nothing
summary() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" || true
}

echo "dsp_multiply: compiling"
compile "$build/clean" "$rtl/nn_multiply.sv"

echo "dsp_multiply: running"
"$build/clean/obj_dir/dsp_multiply_tb" | tee "$build/clean/dsp_multiply.log"

# A missing summary line or an assertion message is a failure
result=$(summary "$build/clean/dsp_multiply.log")
if [ -z "$result" ]; then
  echo "dsp_multiply: no summary line"
  exit 1
fi
if grep -q '%Error' "$build/clean/dsp_multiply.log"; then
  echo "dsp_multiply: assertion failed"
  exit 1
fi
case "$result" in
  *" 0 failed") ;;
  *) exit 1 ;;
esac

# Shift the product back by one bit too few in a copy of nn_multiply
echo "dsp_multiply: planting a shift fault in a copy of nn_multiply"
mkdir -p "$build/planted"
sed 's/\(localparam int SHIFT = \)36 /\135 /' "$rtl/nn_multiply.sv" > "$build/planted/nn_multiply.sv"
changed=$(diff "$rtl/nn_multiply.sv" "$build/planted/nn_multiply.sv" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "dsp_multiply: planted shift fault changed $changed lines, not one"
  exit 1
fi

echo "dsp_multiply: compiling the planted copy"
compile "$build/planted" "$build/planted/nn_multiply.sv"

# Run a shorter count, since every nonzero network product is wrong
echo "dsp_multiply: running the planted copy, must fail"
"$build/planted/obj_dir/dsp_multiply_tb" +pairs=1048576 > "$build/planted/dsp_multiply.log" 2>&1 || true
grep -E '^FAIL' "$build/planted/dsp_multiply.log" | head -n 8 || true
result=$(summary "$build/planted/dsp_multiply.log")
echo "dsp_multiply: planted copy, ${result:-no summary line}"
case "$result" in
  "" | *" 0 failed")
    echo "dsp_multiply: planted shift fault not caught"
    exit 1
    ;;
esac
echo "dsp_multiply: planted shift fault caught"
