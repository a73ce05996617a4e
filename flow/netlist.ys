# Netlist for the smoke test
read_verilog -lib +/ecp5/cells_sim.v
read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v -F flow/rtl_files.f --top courante_top -G PHY_RESET_CYCLES=4096 -G CAPTURE_TRAIN_WORDS=16 -G CAPTURE_SETTLE_WORDS=64 -G OUTBOUND_BUFFER_LOG2=9 -G RING_FRAME_LIMIT=8
synth_ecp5 -top courante_top -nowidelut
tee -q -o build/netlist/utilization.txt stat
write_verilog -noattr build/netlist/courante.v
