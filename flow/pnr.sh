#!/bin/sh
# Place and route, timing check and bitstream
set -eu
netlist=${1:?netlist JSON}
out=${2:?output folder}
seed=${3:-1}
mkdir -p "$out"

# Further nextpnr options and another floorplan for a trial, recorded in
# the run record
# FLOORPLAN=none places without regions. PLACER chooses nextpnr's placer
# (heap or static); the static placer is only run without regions.
floorplan=${FLOORPLAN:-flow/floorplan.py}
placer=${PLACER:-heap}
echo "pnr: floorplan $floorplan, placer $placer"
if [ "$placer" = static ] && [ "$floorplan" != none ]; then
  echo "pnr: the static placer is run without regions (FLOORPLAN=none)"
  exit 1
fi
placer_options="--placer $placer"
if [ "$placer" = heap ]; then
  placer_options="$placer_options --placer-heap-cell-placement-timeout 0"
fi
floorplan_options=""
picture_options=""
if [ "$floorplan" != none ]; then
  floorplan_options="--pre-place $floorplan"
  picture_options="--regions $floorplan"
fi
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
if [ "${ROUTE_TIMING_DRIVEN:-1}" = 1 ]; then
  PLACEMENT_DUMP="$out/placement.json" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" --lpf constraints/courante.lpf \
    $placer_options --router router2 --seed "$seed" \
    ${PNR_OPTIONS:-} \
    $floorplan_options --pre-route scripts/placement_dump.py \
    --textcfg "$out/courante.config" --report "$out/report.json" \
    --log "$out/nextpnr.log" -q || status=$?
else
  # Route for congestion alone (ROUTE_TIMING_DRIVEN=0). router2 scales the
  # congestion cost of an arc by one less its squared criticality, so on a
  # placement far from its clocks the critical arcs stop yielding wires and
  # the overuse grows again. Placement stays timing-driven. nextpnr takes the
  # settings stored in a placed netlist over its command line, so they are
  # set in the netlist between the two steps. On the whole design nextpnr
  # 0.11 stopped on an assertion in its packer when it read the placed
  # netlist back, so this mode has not routed anything yet.
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" --lpf constraints/courante.lpf \
    $placer_options --seed "$seed" ${PNR_OPTIONS:-} $floorplan_options \
    --no-route --write "$out/placed.json" --log "$out/place.log" -q || status=$?
  if [ "$status" -eq 0 ]; then
    python3 scripts/route_settings.py "$out/placed.json" "$out/placed_route.json" \
      --router router2 --timing-driven 0 || status=1
  fi
  if [ "$status" -eq 0 ]; then
    PLACEMENT_DUMP="$out/placement.json" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
      --json "$out/placed_route.json" --lpf constraints/courante.lpf --no-place \
      --pre-route scripts/placement_dump.py \
      --textcfg "$out/courante.config" --report "$out/report.json" \
      --log "$out/nextpnr.log" -q || status=$?
  fi
fi

echo "pnr: placement picture"
python3 scripts/placement_png.py "$out/placement.json" "$out/placement.png" $picture_options || status=1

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
