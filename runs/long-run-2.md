# Long run 2: 10 ms of stream per block on the complete RTL

The long top-level cases were run on commit 9efac77, whose RTL is that of
commit 88bfa95. It holds every unit that run 1 lacked: the SDRAM record
and snapshot rings, synchronization, the clock monitors, the calibration
and snapshot modes and the per-channel trigger settings. The command was

    make long LONG_RUNS=6 LONG_US=1667

which is `tb/top/run.py --long --runs 6 --duration-us 1667`. Six cases ran
side by side, `long1` to `long6` with seeds 7 to 12, each streaming
1,667 us per block (10.002 ms in all) at 1.15 x 10^6 interactions per
second per block. The build kept the RTL defaults: full lane training
(STATUS showed both ADCs aligned 3.24 to 3.25 ms after power-up), the
16 KiB outbound buffer and the record ring at its full size. Each case
takes the normal steps, with the register traffic at 30 % of the stream
and the link reset after the counters.

## First attempt: records flagged unsynchronized

The same command on commit c84820b failed every case on `record_match`,
`records_complete` and `output_drops`. About 992 us into each stream the
records started to differ from the model's in byte 11 alone, the flags,
which read 0x07 where the model has 0x03 (0x06 for 0x02 in block A):

    long1: FAIL record_match at 4263.096 us: record 718 of block B has no match:
      00000000060ed7b80116ee07f806f66201ce0000000114ec
      (next expected 00000000060ed7b80116ee03f806f66201ce0000000114ec)
    long1: FAIL records_complete at 5053.260 us: 271 + 263 records missing

Bit 2 is the unsynchronized flag. The long cases sent the zeroing pulse but
no markers, so the module saw the first marker missing SYNC_PERIOD + 2
ticks (100,002) after the zeroing and flagged every later record, as the
interface specification requires. The first flagged records have
timestamps of 99,072 to 99,673 ticks, inside the 100 us in which either
state is allowed. Run 1 predates synchronization and could not show this,
and the short cases end long before one period. The bench prints the first
five mismatches of each case, and all 30 differ from the expected record in
that bit alone. Later mismatches are only counted, and 1,559 records of
block A and 1,503 of block B were left unmatched in all. Every counter
still equalled the model's, and the latency figures were those of the
passing run below.

The fix is in the bench. The long cases now send markers every 100,000
ticks, the reset value of SYNC_PERIOD, as the unit cases already do
(`+marker_period=100000`). The RTL was not changed.

## Result

All six cases passed all 37 of their checks, and the run ended with
`long: PASS` and `6 passed, 0 failed`. The build was reused from the
first attempt because no Verilog source had changed (340 s there), and the whole
target took 18 min 39 s on the shared machine, whose load average was 16
to 19 on 15 cores.

| Case | Seed | Records (A + B) | Record frames | Maximum latency | Wall time |
|---|---|---|---|---|---|
| long1 | 7 | 632 + 620 | 267 | 22.68 us | 1,116 s |
| long2 | 8 | 617 + 603 | 264 | 22.38 us | 1,083 s |
| long3 | 9 | 589 + 669 | 265 | 22.50 us | 1,074 s |
| long4 | 10 | 639 + 610 | 265 | 21.60 us | 1,082 s |
| long5 | 11 | 646 + 621 | 273 | 25.12 us | 1,076 s |
| long6 | 12 | 617 + 580 | 262 | 21.52 us | 1,094 s |

Every one of the 7,443 records equalled the model's record, none was
missing and none was unchecked. The latency from the timestamp to the end
of the record's frame on the wire, over all records:

    long: 7443 records, latency median 14.14 us, 90 % 16.94 us, 99 % 19.86 us,
    99.9 % 22.36 us, max 25.12 us, 0 over 100 us

The counters of the six cases, read before each case's link reset and
summed per block, each equal to the model's:

| Counter | Block A | Block B |
|---|---|---|
| TRIGGERS | 10,074 | 9,920 |
| RECORDS | 3,740 | 3,703 |
| PILEUPS | 4,991 | 4,825 |
| DROPS_COARSE | 1,128 | 1,133 |
| DROPS_QUEUE | 0 | 0 |
| DROPS_FINE | 215 | 259 |
| DROPS_RESET | 0 | 0 |
| DROPS_OUTPUT | 0 | 0 |

The identity holds in both blocks (10,074 = 3,740 + 4,991 + 1,128 + 215
and 9,920 = 3,703 + 4,825 + 1,133 + 259), and no clean event was lost.

## Against the rate model

| Quantity, per second and block | Testbench, block A | Testbench, block B | Rate model |
|---|---|---|---|
| Triggers | 1,007,199 | 991,802 | 941,127 (analytic 940,434) |
| Pile-up counts | 499,000 | 482,404 | 512,678 |
| Events through the network (RECORDS + DROPS_FINE) | 395,421 | 396,121 | 400,215 admitted |
| Events refused by admission | 0 | 0 | 0 |

The rate model is unchanged since run 1 (seed 7, one second of one block),
and its latency to the record is again median 8.69 us, 99.9 % 17.38 us and
maximum 25.61 us, without the flush timer and the frame on the wire. The
differences in the trigger rate come from the stimulus, as described in
run 1.

## Against run 1

| Figure | Run 1 | Run 2 |
|---|---|---|
| Commit (RTL) | b562888 (4c8ed80) | 9efac77 (88bfa95) |
| Units in the RTL | no SDRAM rings, synchronization, clock monitors or modes | all |
| Cases x stream per block | 8 x 1,250 us, seeds 7 to 14 | 6 x 1,667 us, seeds 7 to 12 |
| Checks per case | 36 | 37 (`sdram_timing` added) |
| Records, all exact | 7,358 | 7,443 |
| Latency median, 99.9 %, maximum | 14.07, 23.15, 25.64 us | 14.14, 22.36, 25.12 us |
| Records over 100 us | 0 | 0 |
| DROPS_QUEUE, DROPS_RESET, DROPS_OUTPUT | 0 | 0 |
| Wall time per case | 1,608 to 1,651 s | 1,074 to 1,116 s |

The stimulus of the two runs differs, so the records are not the same
events. The latency figures stay close to run 1's. The link is never
paused, so by design every record takes the bypass and the ring stays
empty (RING_PEAK was not read).

## What this run did not check

* 10 ms per block is about 10,000 triggers per block, so the queue tail of
  the rate model (waits above 40 us at 7.9 x 10^-9 of events) cannot show.
* The link was never paused and no domain was reset during the stream, so
  the record ring was not used. Calibration and snapshot modes were off.
* Synchronization was judged through the record flags only. SYNC_STATUS
  and SYNC_ERRORS were not read, and each stream saw exactly one marker.
* The wall time reflects a loaded machine and is not a measure of the
  simulation speed.
