#!/bin/sh
# Front end and preparation smoke test
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/fe_smoke}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

echo "frontend: compiling"
verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --top-module frontend_tb -DVECTORS="\"$build/vectors\"" \
  --Mdir "$build/obj_dir" -o frontend_tb \
  "$rtl/courante_pkg.sv" \
  "$rtl/fe_channel.sv" \
  "$rtl/fe_leading_edge.sv" \
  "$rtl/block_frontend.sv" \
  "$rtl/prep_watermark.sv" \
  "$rtl/prep_queue.sv" \
  "$rtl/prep_normalize.sv" \
  "$rtl/unsigned_multiply.sv" \
  "$rtl/block_prepare.sv" \
  "$root/tb/unit/frontend/frontend_tb.sv" > "$build/compile.log" 2>&1 || {
  cat "$build/compile.log"
  exit 1
}

# Run each case on its own vectors. A missing summary line or an assertion
# message is a failure.
status=0
for case in mixed tight; do
  echo "frontend: case $case"
  python3 "$root/tb/unit/frontend/smoke_cases.py" "$build/vectors" --case "$case"
  "$build/obj_dir/frontend_tb" > "$build/$case.log" 2>&1 || true
  cat "$build/$case.log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$case.log" || true)
  if [ -z "$summary" ]; then
    echo "frontend: $case: no summary line"
    status=1
  elif grep -q '%Error' "$build/$case.log"; then
    echo "frontend: $case: assertion failed"
    status=1
  else
    case "$summary" in
      *" 0 failed") ;;
      *) status=1 ;;
    esac
  fi
done
exit $status
