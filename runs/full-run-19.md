# Full-size run 19: proc_clk met, link_clk limited by the frame start

This run places the netlist of commit 04be47f: the RTL of fa68fb2 (the MAC
start judged a cycle ahead, a stage register after the time FIFO) with the
synchronous resets of small flip-flop groups turned into logic
(doc/floorplan.rst, section "Control sets"). Synthesis gives 30,029 LUT4,
8,339 CCU2C, 60,345 flip-flops, 763 LUT RAMs, 119 DP16KD and 130
MULT18X18D; the crossing check names all 2,897 endpoint bits in 149 groups
by 104 table rows. The flow is that of run 16 (regions, HeAP, router1),
seeds 1 to 4 side by side from 05:58 UTC, with runs 18 and 20, the
top-level cases, the netlist smoke test and a CI run sharing the 15 cores.

## Result

| Clock | Target MHz | Seed 4 routed | Seed 4 estimate after placement | Run 16 seed 3 routed |
|---|---|---|---|---|
| proc_clk | 125 | **137.1** | 97.2 | 124.1 |
| link_clk | 125 | **117.4** | 90.1 | 123.4 |
| ref_clk | 100 | 132.8 | 106.8 | 121.0 |
| rgmii_rxc | 125 | 188.5 | 119.2 | 187.6 |
| osc_clk | 62 | 112.3 | 78.7 | 118.0 |
| ADC A gearing | 150 | 174.4 | 175.2 | 203.5 |
| ADC B gearing | 150 | 181.4 | 189.8 | 188.8 |

The ADC bit clocks reach 741.3 MHz or more against 300. Seed 4 printed no
hold violation line (`clock_report: ... 0 hold violation lines`), and every
routed crossing is named by the table. It placed in 1,805 s of HeAP (1,511 s
strict legalisation, 126.6 s for the first pass) and routed in 4,286 s.

| Seed | HeAP | of which strict legalisation | State |
|---|---|---|---|
| 1 | 2,172 s | 1,809 s | routing, 26 arcs left after 11,614 s of router1, stopped |
| 2 | 2,073 s | 1,683 s | **routed, every clock met**, bitstream packed |
| 3 | 1,505 s | 1,208 s | routing, 48,408 arcs left after 13,928 s, stopped |
| 4 | 1,805 s | 1,511 s | routed, link_clk 117.4 MHz |

## What limits it

    8.52 ns  link_clk  link.transmitter.start_open (66, 78) -> frame start LUT
                       (27, 78), 2.22 ns -> MAC state logic -> (114, 77),
                       3.63 ns -> MAC step register

The proc_clk path of run 16, the time FIFO's read flag, is gone: proc_clk
is limited at 7.29 ns by the merge's comparison of a head time with the
limit. The link_clk path is the one that run 16's record foresaw for
fa68fb2: the frame start `start_open && frame_offer` sat beside the arbiter
at the west end of the link band, so it took the MAC's `start_open` across
the band and the start came back across it into the MAC's state. Commit
9c1a262 registers the start in the arbiter, so that the start is formed
from the arbiter's registers and crosses the band once; run 20 places it.

## Placement

`full-run-19-placement.png` is seed 4 (legend of runs/full-run-14.md).

## Seed 2: every clock met

Seed 2 routed in 10,432 s and met every clock: link_clk 128.1, proc_clk
138.5, ref_clk 135.8, rgmii_rxc 189.7, osc_clk 114.9, gearing 181.7 and
181.6 MHz, ADC bit clocks 730.5 MHz or more. It printed no hold violation
line, every routed crossing is named by the table, and `flow/pnr.sh`
packed its bitstream (`pnr: passed, seed 2`). Its worst link_clk path
(7.81 ns) starts at the MAC's `start_open`, the same frame start path as
seed 4, which this placement kept short. `full-run-19-seed2-placement.png`
is its placement. The bitstream stays in the build folder; it is a build
result and is not committed.

## Not done

The release rule is not met on this netlist: the committed seed 1 did not
finish routing (stopped at the end of the session with 26 arcs left), seed
3 was stopped while routing, and seed 4 missed link_clk (117.4 MHz). The
bitstream of seed 2 was not loaded into a device.
