# Netlist of place and route as Verilog
read_json build/synth/courante.json
tee -q -o build/netlist/utilization.txt stat
write_verilog -noattr build/netlist/courante.v
