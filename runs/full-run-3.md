# Full-size run 3: first floorplan, stopped in legalisation

The netlist of commit 0b44fd1 (the RTL of runs 1 and 2 apart from two
testbench parameters) was placed with HeAP and the first versions of
`flow/floorplan.py` (five regions, every clock constrained, no allow
option). No attempt got past the first legalisation of HeAP, so this run
has no timing figures. Each attempt took about 4 minutes to fail. The
record keeps the four causes, because each changed the floorplan script.

## Cells of one cluster in two regions

The first attempt assigned cells by name alone. All four seeds stopped with

    ERROR: Unable to find legal placement for cell
    'chain[1].capture.train_request_TRELLIS_FF_Q_DI_LUT4_Z_1' of type
    'TRELLIS_COMB' after 10001 attempts

The LUT is named after block B's capture unit but feeds the training
request flip-flop of block A (`chain[0].capture.train_request`). The packer
keeps a flip-flop and the LUT on its data input in one cluster, so the
cluster had to lie in capture_a and capture_b at once. A trial with wider
capture regions failed on the same cell, and a trial without capture
regions failed on `link.merger.out_valid_TRELLIS_FF_Q` for the same reason
between the link and block regions. The script now joins flip-flops with
their data LUTs, carry cells along their carry chain and LUT RAM with its
write port, and gives every cluster the region of most of its members.

A first version of that rule also joined a flip-flop with a flip-flop that
drives it, which the packer does not do, and left out LUTs with more than
one load. It moved `chain[1].capture.status_TRELLIS_FF_Q_27` to the link
region with the synchronizer that it feeds, while its data LUT stayed in
capture_b, and all four seeds stopped on that LUT. The rule now joins only
LUT, carry and LUT RAM drivers, whatever their fanout.

## Overlapping regions

With consistent clusters, three seeds stopped on

    ERROR: Unable to find legal placement for cell
    'link.receiver.descriptors.write_rst_TRELLIS_FF_Q' of type 'TRELLIS_FF'
    after 10001 attempts

and the fourth was stopped. This flip-flop runs on rx_clk with an
asynchronous set of its own that only three flip-flops share. A slice has
one clock, one set or reset and one clock enable for both its flip-flops, so
such a flip-flop needs a slice with both sites free. The link region
overlapped both block regions, and HeAP legalises the large block clusters
first, so the block cells filled the link rectangle with slices of other
control sets. The capture rectangles were already cut out of the block
regions after an earlier failure of the same kind on a capture cell.

## Regions with holes

The next version gave every logic site to one region only: block A x 2 to
60, block B x 61 to 124, a link region (x 36 to 108, y 11 to 38) and the
capture rectangles cut out of the block regions, with multiplier and EBR
sites shared. All four seeds then stopped on ordinary proc_clk flip-flops
of block B's array, for example

    ERROR: Unable to find legal placement for cell
    'chain[1].network.layer_2.weight_near_TRELLIS_FF_Q_36' of type
    'TRELLIS_FF' after 10001 attempts

HeAP spreads and clamps cells by the bounding box of their region
(`limit_to_reg` in `common/place/placer_heap.cc`), so it put array cells
into the link hole next to the multipliers of rows 10 and 34, where no site
of their region exists, and the strict legaliser ran out of tries before it
searched far enough. A region must therefore be a rectangle of logic sites
that no other region shares.

The version used from run 4 on has four such rectangles: capture A x 2 to
12, capture B x 113 to 124 (both y 11 to 57, beside the ADC pins), block A
x 13 to 60 and block B x 61 to 112, each full height. The block regions
also take the multiplier and EBR sites of the capture columns, which lie in
rows of their own, so that each keeps 78 multiplier sites for its 65. The
link has no region.

## What was not checked

No attempt placed, so no timing, hold or crossing figure came from this run.
The static placer was not tried with regions (doc/floorplan.rst gives the
reason from its source).
