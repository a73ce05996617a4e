#!/bin/sh
# Energy correction and record smoke test
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/energy_smoke}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

echo "energy: vectors"
python3 "$root/tb/unit/energy/smoke_cases.py" "$build/vectors"

echo "energy: compiling"
verilator --binary --timing -j 2 -Wno-fatal -Werror-USERFATAL -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --top-module energy_tb -DVECTORS="\"$build/vectors\"" \
  --Mdir "$build/obj_dir" -o energy_tb \
  "$rtl/courante_pkg.sv" \
  "$rtl/sync_bit.sv" \
  "$rtl/nn_multiply.sv" \
  "$rtl/energy_record.sv" \
  "$root/tb/unit/energy/energy_tb.sv" > "$build/compile.log" 2>&1 || {
  cat "$build/compile.log"
  exit 1
}

echo "energy: running"
"$build/obj_dir/energy_tb" | tee "$build/energy.log"

# A missing summary line or an assertion message is a failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/energy.log" || true)
if [ -z "$summary" ]; then
  echo "energy: no summary line"
  exit 1
fi
if grep -q '%Error' "$build/energy.log"; then
  echo "energy: assertion failed"
  exit 1
fi
case "$summary" in
  *" 0 failed") ;;
  *) exit 1 ;;
esac

# A map write that the crossing refuses must stop the run
echo "energy: map writes beyond the crossing depth, must be flagged"
"$build/obj_dir/energy_tb" +bad_map > "$build/energy_bad.log" 2>&1 || true
if grep -q 'energy_record: map write to cell [0-9]* refused' "$build/energy_bad.log"; then
  echo "energy: refused write flagged"
else
  cat "$build/energy_bad.log"
  echo "energy: refused write not flagged"
  exit 1
fi
