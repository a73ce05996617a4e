# Synthesis of the whole design
read_verilog -lib +/ecp5/cells_sim.v
read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v -F flow/rtl_files.f --top courante_top
synth_ecp5 -top courante_top -nowidelut -run begin:map_ffs
# Flip-flops whose synchronous reset drives fewer than 256 flip-flops take
# the reset as logic, so that each logic tile is not held by its own LSR
# signal (doc/floorplan.rst, "Control sets"). scripts/srst_unmap.py writes
# the selection and fails on anything it cannot read.
tee -q -o build/synth/srst_cells.il dump t:$_SDFF_* t:$_SDFFE_* t:$_SDFFCE_*
!python3 scripts/srst_unmap.py build/synth/srst_cells.il build/synth/srst_unmap.ys build/synth/srst_unmap.sel --module courante_top --keep-at-least 256 --report build/synth/srst_groups.txt
script build/synth/srst_unmap.ys
synth_ecp5 -top courante_top -nowidelut -run map_ffs: -json build/synth/courante.json
tee -q -o build/synth/utilization.txt stat
