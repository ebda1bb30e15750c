# Whole-design synthesis
yosys -import

set top davit_top
if {[info exists ::env(TOP)]} { set top $::env(TOP) }

# Keep the hierarchy where HIER=1 asks for cell counts per unit. The
# netlist for place and route is always flattened.
set keep {}
set flatten {}
if {[info exists ::env(HIER)] && $::env(HIER) == 1} {
    set keep --keep-hierarchy
    set flatten -noflatten
}

# read the RTL
read_slang -D SYNTHESIS {*}$keep --top $top flow/ecp5_cells.sv {*}[split [string trim $::env(RTL_SRCS)]]

# map to the ECP5 up to the LUT mapping
synth_ecp5 -top $top -nowidelut {*}$flatten -run :map_luts

# Map LUTs with the default ABC9 script less its final &mfs, which aborts on
# some netlists of this design with an assertion inside ABC.
check -latchonly -assert
techmap -map +/lattice/latches_map.v
abc9 -W 300 -script {+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v}
clean

# map cells and write the netlist
synth_ecp5 -top $top -nowidelut {*}$flatten -run map_cells: -json $::env(OUT)
tee -q -o $::env(STAT) stat
