// MDIO management master

module mdio_master #(
  parameter int DIVIDER = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [4:0]  cmd_phy,
  input  logic [4:0]  cmd_reg,
  input  logic [15:0] cmd_data,

  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int PHASE_W = $clog2(DIVIDER);
  localparam int RISE    = DIVIDER / 2;

  // A bit period starts at the falling edge of MDC. A read bit is taken one
  // cycle before the rising edge of its period, which is 600 ns after the
  // previous rising edge at 25 MHz, because the PHY drives it after that edge.
  localparam int SAMPLE  = RISE - 1;

  localparam int FRAME_BITS    = 64;
  localparam int PREAMBLE_BITS = 32;
  localparam int TURNAROUND    = 46;
  localparam int DATA_FIRST    = 48;

  // The preamble is driven from the bit count, so the frame register holds
  // only the 32 bits after it.
  logic [PHASE_W-1:0] phase;
  logic [5:0]         bit_index;
  logic [31:0]        frame;
  logic               reading;
  logic               running;
  logic               mdio_sync;

  assign cmd_ready = running && !busy;

  // Synchronize the pin
  cdc_sync input_sync (
    .clk (clk),
    .rst (rst),
    .d   (mdio_in),
    .q   (mdio_sync)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running   <= 1'b0;
      busy      <= 1'b0;
      phase     <= '0;
      bit_index <= '0;
      reading   <= 1'b0;
      frame     <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      read_data <= '0;
    end else if (!busy) begin
      running <= 1'b1;
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;

      // Load preamble, start, opcode, addresses and turnaround
      if (cmd_valid && cmd_ready) begin
        busy      <= 1'b1;
        phase     <= '0;
        bit_index <= '0;
        reading   <= !cmd_write;
        frame     <= {2'b01, cmd_write ? 2'b01 : 2'b10, cmd_phy, cmd_reg,
                      2'b10, cmd_write ? cmd_data : 16'h0000};
      end
    end else begin
      phase <= phase == PHASE_W'(DIVIDER - 1) ? '0 : phase + 1'b1;

      // Drive the next bit after the falling edge
      if (phase == '0) begin
        mdc      <= 1'b0;
        mdio_out <= bit_index < 6'(PREAMBLE_BITS) || frame[31];
        mdio_oe  <= !(reading && bit_index >= 6'(TURNAROUND));
        if (bit_index >= 6'(PREAMBLE_BITS)) frame <= {frame[30:0], 1'b0};
      end

      if (phase == PHASE_W'(RISE)) mdc <= 1'b1;

      // Take the read bit before the rising edge
      if (phase == PHASE_W'(SAMPLE) && reading && bit_index >= 6'(DATA_FIRST))
        frame[0] <= mdio_sync;

      // Finish after the last period
      if (phase == PHASE_W'(DIVIDER - 1)) begin
        bit_index <= bit_index + 6'd1;
        if (bit_index == 6'(FRAME_BITS - 1)) begin
          if (reading) read_data <= frame[15:0];
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
        end
      end
    end

endmodule
