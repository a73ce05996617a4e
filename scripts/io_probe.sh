#!/bin/sh
# I/O cell probe: what nextpnr times at the pins
set -eu
work=${1:-build/io_probe}
mkdir -p "$work"

echo "io_probe: synthesis"
TMPDIR=/tmp yosys -q -p "read_verilog -sv tests/cases/timing/io_probe.sv; \
  synth_ecp5 -top io_probe -json $work/io_probe.json"

# The probe uses the port names of the top level, so the pin plan serves
# as its LPF. nextpnr ignores the constraints of the ports that the probe
# does not have.
echo "io_probe: place and route"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$work/io_probe.json" \
  --lpf constraints/courante.lpf --seed 1 --post-route scripts/clock_route_delays.py \
  --report "$work/report.json" --log "$work/nextpnr.log" -q > "$work/hook.out"

# Show the routed result only, which follows "Routing complete"
echo "io_probe: paths that nextpnr reports after routing"
sed -n '/Routing complete/,$p' "$work/nextpnr.log" \
  | grep -E "Critical path report|Max frequency|Max delay|no interior paths|clk-to-q|setup " \
  | sed 's/^Info: *//'
echo "io_probe: clock route delays"
grep -v "TRELLIS_FF" "$work/hook.out"
if ! grep -q "clock_route_delays: [0-9]* clock sinks" "$work/hook.out"; then
  echo "io_probe: FAILED, no clock route delays from the hook"
  exit 1
fi
echo "io_probe: done, log in $work/nextpnr.log"
