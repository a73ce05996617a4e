# Netlist for the smoke test
read_verilog -lib +/ecp5/cells_sim.v
read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v -F flow/rtl_files.f --top courante_top -G PHY_RESET_CYCLES=4096 -G CAPTURE_TRAIN_WORDS=16 -G CAPTURE_SETTLE_WORDS=64 -G OUTBOUND_BUFFER_LOG2=9 -G RING_FRAME_LIMIT=8
synth_ecp5 -top courante_top -nowidelut -run begin:map_ffs
# The synchronous resets of small groups become logic, as in flow/synth.ys
tee -q -o build/netlist/srst_cells.il dump t:$_SDFF_* t:$_SDFFE_* t:$_SDFFCE_*
!python3 scripts/srst_unmap.py build/netlist/srst_cells.il build/netlist/srst_unmap.ys build/netlist/srst_unmap.sel --module courante_top --keep-at-least 256 --report build/netlist/srst_groups.txt
script build/netlist/srst_unmap.ys
synth_ecp5 -top courante_top -nowidelut -run map_ffs:
tee -q -o build/netlist/utilization.txt stat
write_verilog -noattr build/netlist/courante.v
