#!/bin/sh
# Register engine unit bench
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tb/unit/register_engine
build=${BUILD:-$root/build/tb/register_engine}
mkdir -p "$build"

echo "register_engine: lint"
verilator --lint-only -Wall "$root/flow/lint.vlt" "$root/rtl/register_engine.sv" --top-module register_engine \
  > "$build/lint.log" 2>&1 || {
  cat "$build/lint.log"
  exit 1
}

echo "register_engine: writing stimulus from the reference and the protocol cases"
corrupt=
if [ "${1:-}" = faults ]; then
  corrupt=--corrupt
fi
python3 "$bench/make_stimulus.py" --output "$build/stimulus.txt" $corrupt || generate=failed

echo "register_engine: compiling"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module register_engine_tb \
  -Mdir "$build/obj" "$root/rtl/register_engine.sv" "$bench/register_standin.sv" \
  "$bench/register_engine_tb.sv" > "$build/compile.log" 2>&1 || {
  cat "$build/compile.log"
  exit 1
}

echo "register_engine: running"
"$build/obj/Vregister_engine_tb" +stimulus="$build/stimulus.txt" > "$build/run.log" 2>&1 || true
grep -E '^(test |FAIL)' "$build/run.log" | grep -v ': note' || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" || true)
echo "register_engine: ${summary:-no summary line}"

if [ "${1:-}" = faults ]; then
  # The corrupted expectation must make exactly its test fail
  case "$summary" in
    *" 0 failed"|"") echo "register_engine: the wrong expected byte was not caught"; exit 1 ;;
    *) echo "register_engine: the wrong expected byte was caught"; exit 0 ;;
  esac
fi

if [ -n "${generate:-}" ]; then
  echo "register_engine: some cases or tests could not be built"
  exit 1
fi
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
