# Short-frame netlist for simulation
yosys -import

# read the RTL at short-frame size
read_slang -D SYNTHESIS --top davit_top \
  -G W=128 -G H=64 -G F=32 -G P=8 -G VACT=72 \
  -G H_ACTIVE=160 -G H_FRONT=8 -G H_SYNC=8 -G H_BACK=16 \
  -G V_ACTIVE=104 -G V_FRONT=2 -G V_SYNC=2 -G V_BACK=4 \
  flow/ecp5_cells.sv {*}[split [string trim $::env(RTL_SRCS)]]

# map to the ECP5 as the release flow does
synth_ecp5 -top davit_top -nowidelut
tee -q -o $::env(STAT) stat

# write a netlist that simulators can read
write_verilog -noattr $::env(OUT)
