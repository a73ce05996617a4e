#!/bin/sh
# Network array smoke test
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/nn_smoke}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

for outputs in 3 4; do
  work="$build/outputs$outputs"
  mkdir -p "$work"

  echo "nn_array: vectors, $outputs outputs"
  python3 "$root/tb/unit/nn_array/smoke_cases.py" --outputs "$outputs" "$work/vectors"

  echo "nn_array: compiling, $outputs outputs"
  verilator --binary --timing -j 2 -Wno-fatal -Werror-USERFATAL -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
    --top-module nn_array_tb -GOUTPUTS="$outputs" -DVECTORS="\"$work/vectors\"" \
    --Mdir "$work/obj_dir" -o nn_array_tb \
    "$rtl/courante_pkg.sv" \
    "$rtl/nn_multiply.sv" \
    "$rtl/nn_buffer.sv" \
    "$rtl/nn_layer.sv" \
    "$rtl/nn_array.sv" \
    "$root/tb/unit/nn_array/nn_array_tb.sv" > "$work/compile.log" 2>&1 || {
    cat "$work/compile.log"
    exit 1
  }

  echo "nn_array: running, $outputs outputs"
  "$work/obj_dir/nn_array_tb" | tee "$work/nn_array.log"

  # A missing summary line or an assertion message is a failure
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/nn_array.log" || true)
  if [ -z "$summary" ]; then
    echo "nn_array: no summary line"
    exit 1
  fi
  if grep -q '^%Error' "$work/nn_array.log"; then
    echo "nn_array: assertion failed"
    exit 1
  fi
  case "$summary" in
    *" 0 failed") ;;
    *) exit 1 ;;
  esac
done

# A write into a set in use must stop the run
echo "nn_array: bad write into a set in use, must be flagged"
"$build/outputs3/obj_dir/nn_array_tb" +bad_write > "$build/nn_array_bad.log" 2>&1 || true
if grep -qE 'weight write to set 0 while an event uses it|took set 0 while a write to it was on its way' \
    "$build/nn_array_bad.log"; then
  echo "nn_array: bad write flagged"
else
  cat "$build/nn_array_bad.log"
  echo "nn_array: bad write not flagged"
  exit 1
fi
