# Whole-design synthesis
yosys -import

set top davit_top
if {[info exists ::env(TOP)]} { set top $::env(TOP) }

# read the RTL
read_slang -D SYNTHESIS --top $top flow/ecp5_cells.sv {*}[split [string trim $::env(RTL_SRCS)]]

# map to the ECP5
synth_ecp5 -top $top -nowidelut -json $::env(OUT)
tee -q -o $::env(STAT) stat
