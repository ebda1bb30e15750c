// ECP5 pad declaration for synthesis

`ifdef SYNTHESIS
// The cell libraries that yosys reads with -lib lose their parameters on the
// way into read_slang, so the pad is declared here with DIR in its header.
// synth_ecp5 keeps this black box and nextpnr places it as a PIO.
(* blackbox *)
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
endmodule
`endif
