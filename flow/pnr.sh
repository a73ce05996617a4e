#!/bin/sh
# Place and route, timing check and bitstream
set -eu
netlist=${1:?netlist JSON}
out=${2:?output folder}
seed=${3:-1}
mkdir -p "$out"

# Further nextpnr options and another floorplan for a trial, recorded in
# the run record
floorplan=${FLOORPLAN:-flow/floorplan.py}
echo "pnr: floorplan $floorplan"
if [ -n "${PNR_OPTIONS:-}" ]; then
  echo "pnr: extra options $PNR_OPTIONS"
fi

echo "pnr: pin plan"
python3 scripts/check_pins.py --lpf constraints/courante.lpf --netlist "$netlist"

echo "pnr: crossings of the netlist"
python3 scripts/crossings.py "$netlist" --table flow/crossings.csv

# Place with HeAP inside the floorplan regions. The static placer ignores
# regions until legalisation (doc/floorplan.rst). HeAP's legaliser gives up
# on a cell after 10,000 tries, too few next to the crowded multiplier rows
# of a region, and nextpnr 0.11 keeps that limit for any other positive
# value because its cap overflows an int above 46,340 cells. The limit is
# therefore lifted (0), and floorplan.py fails first on a carry chain wider
# than its region, which would otherwise be searched for ever. Dump the
# placement before routing, so that a run that misses timing, and therefore
# writes no netlist, still has its picture.
echo "pnr: nextpnr, seed $seed"
status=0
PLACEMENT_DUMP="$out/placement.json" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$netlist" --lpf constraints/courante.lpf \
  --placer heap --placer-heap-cell-placement-timeout 0 --router router2 --seed "$seed" \
  ${PNR_OPTIONS:-} \
  --pre-place "$floorplan" --pre-route scripts/placement_dump.py \
  --textcfg "$out/courante.config" --report "$out/report.json" \
  --log "$out/nextpnr.log" -q || status=$?

echo "pnr: placement picture"
python3 scripts/placement_png.py "$out/placement.json" "$out/placement.png" --regions "$floorplan" || status=1

echo "pnr: clocks and crossings"
python3 scripts/clock_report.py "$out/report.json" "$out/nextpnr.log" \
  --expect ref_clk_p ref_clk proc_clk sdram_clk link_clk link_txc osc_clk \
           phy_clk rgmii_rxc adc_a_bit_clk_p adc_b_bit_clk_p \
  --crossings flow/crossings.csv --alias rgmii_rxc=rx_clk \
  > "$out/clocks.txt" || status=1
cat "$out/clocks.txt"

if [ "$status" -ne 0 ]; then
  echo "pnr: FAILED, seed $seed (see $out/nextpnr.log)"
  exit 1
fi

echo "pnr: bitstream"
ecppack --compress "$out/courante.config" "$out/courante.bit"
echo "pnr: passed, seed $seed"
