# Full-size run 17: the MAC start register and the time stage

This run places the netlist of commit fa68fb2, which registers the two
paths that limited run 16 (runs/full-run-16.md): the MAC judges a cycle
ahead whether it is idle and not paused, and the time FIFO's flags and
word pass a stage register before the time copies. Synthesis gives 27,432
LUT4, 8,256 CCU2C, 60,359 flip-flops, 763 LUT RAMs, 119 DP16KD and 130
MULT18X18D; the crossing check names all 2,897 endpoint bits in 148
groups. The flow is that of run 16, on seeds 1 to 6 side by side, started
at 02:01 UTC.

## Result

At 04:40 UTC, after 2 h 39 min, every one of the six seeds was still in
HeAP's first strict legalisation (the log's last line `Running main
analytical placer`), and no seed had a placement to report. Run 16's seed
3 had finished its whole placement in 34 minutes, run 16's seed 2 in 100
and run 15's seed 4 in 159. The runs were left going when the session
ended, so this record has no routed figure and no placement picture.

## Trial: multipliers bound before placement

HeAP's strict legalisation decided the time of runs 15 and 16. To test
whether the multipliers near the crowded multiplier rows cause it, two more
seeds of the same netlist were placed with `FLOORPLAN_PIN_MULT=1`
(doc/floorplan.rst), started at 03:41 UTC: `flow/floorplan.py` bound all
130 multipliers to legal sites before HeAP.

| Seed | First strict legalisation | Later passes | State at 04:40 |
|---|---|---|---|
| 1 | 2,977 s | not reached | second pass |
| 2 | 807 s | 666 s, 739 s | fourth pass |

Both passed the first legalisation, which none of the six seeds without
the binding had done after 2 h 39 min, but the passes still take 11 to 50
minutes each against about a minute in the fast seed 3 of run 16. Binding
the multipliers is therefore not the whole cause. Which cell types take
the time is still not measured; nextpnr's `--verbose` gives it per cell
type at the end of placement. The failure branch of the binding (no legal
site left in a region) was not exercised.

## Next

- Measure the legaliser time per cell type with `--verbose` on one seed.
- The frame start `start_open && frame_offer` still has inputs and loads in
  both the MAC and the arbiter. If the placer keeps them at the two ends of
  the link band, as in run 16, the start crosses it twice in one cycle. A
  region for the MAC, the arbiter and the outbound ring's output side, or a
  start that the MAC takes a cycle after the arbiter's pick, would remove
  that.
