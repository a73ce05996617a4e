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

After 74 minutes every seed was still in HeAP's first strict legalisation
(the log's last line `Running main analytical placer`), and no seed has a
placement to report yet. Run 16's seed 3 had finished the whole placement
in 34 minutes; run 15's seed 4 took 159.
