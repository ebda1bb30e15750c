# Short-frame netlist for simulation
yosys -import

# Read the RTL at short-frame size: F 32, or with NETLIST_SIZE=f64 the F 64
# face and output raster of the equi-angular short-frame test.
if {[info exists ::env(NETLIST_SIZE)] && $::env(NETLIST_SIZE) eq "f64"} {
  set size {-G F=64 -G H_ACTIVE=256 -G H_BACK=80 -G V_ACTIVE=168}
} elseif {![info exists ::env(NETLIST_SIZE)] || $::env(NETLIST_SIZE) eq "f32"} {
  set size {-G F=32 -G H_ACTIVE=160 -G H_BACK=16 -G V_ACTIVE=104}
} else {
  error "NETLIST_SIZE must be f32 or f64, not $::env(NETLIST_SIZE)"
}
read_slang -D SYNTHESIS --top davit_top \
  -G W=128 -G H=64 -G P=8 -G VACT=72 -G H_FRONT=8 -G H_SYNC=8 \
  -G V_FRONT=2 -G V_SYNC=2 -G V_BACK=4 {*}$size \
  flow/ecp5_cells.sv {*}[split [string trim $::env(RTL_SRCS)]]

# map to the ECP5 up to the LUT mapping
synth_ecp5 -top davit_top -nowidelut -run :map_luts

# Map LUTs as the release flow does, with the ABC9 script less its final
# &mfs, which aborts inside ABC on some netlists of this design.
check -latchonly -assert
techmap -map +/lattice/latches_map.v
abc9 -W 300 -script {+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v}
clean

# map cells
synth_ecp5 -top davit_top -nowidelut -run map_cells:
tee -q -o $::env(STAT) stat

# write a netlist that simulators can read, and its JSON for the flip-flop check
write_verilog -noattr $::env(OUT)
write_json $::env(JSON)
