// Gray event counter crossing

module cdc_count #(
  parameter int WIDTH         = 4,
  parameter int SETTLE_CYCLES = 24,
  parameter int DRAIN_CYCLES  = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_pulse,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count,

  // isolation, requests from clk_ref, tie the requests low where no reset
  // controller sequences the two domains
  input  logic             iso_src_req,
  output logic             iso_src_ack,
  input  logic             iso_dst_req,
  output logic             iso_dst_ack
);

  function automatic logic [WIDTH-1:0] to_gray(input logic [WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [WIDTH-1:0] from_gray(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result[WIDTH-1] = value[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Cross the requests inverted, so that a side leaving its own reset stays
  // closed until the synchronizer has filled. The far request is also crossed
  // as it is, because the acknowledge must not rise from that reset value.
  // Bit 1 of allow is the source domain, bit 0 the destination domain.
  logic [1:0] src_allow, dst_allow;
  logic       src_far_req, dst_far_req;
  logic       src_open, dst_open, dst_open_sync;

  cdc_sync #(.WIDTH(3)) src_request_crossing (
    .clk (src_clk),
    .rst (src_rst),
    .d   ({~iso_src_req, ~iso_dst_req, iso_dst_req}),
    .q   ({src_allow, src_far_req})
  );

  cdc_sync #(.WIDTH(3)) dst_request_crossing (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   ({~iso_src_req, ~iso_dst_req, iso_src_req}),
    .q   ({dst_allow, dst_far_req})
  );

  // The source counts only while the destination is open, because a closed
  // destination follows the count without taking events.
  cdc_sync #(.WIDTH(1)) open_crossing (
    .clk (src_clk),
    .rst (src_rst),
    .d   (dst_open),
    .q   (dst_open_sync)
  );

  // count the events, at most one per cycle, in binary and in Gray code
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic [WIDTH-1:0]       count, count_gray;
  logic [SETTLE_BITS-1:0] frozen;
  logic                   held;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      src_open    <= 1'b0;
      count       <= '0;
      count_gray  <= '0;
      iso_dst_ack <= 1'b0;
    end else begin
      src_open <= &src_allow && dst_open_sync;
      if (src_open && src_pulse) begin
        count      <= count + WIDTH'(1);
        count_gray <= to_gray(count + WIDTH'(1));
      end
      iso_dst_ack <= src_far_req && !src_open;
    end

  // held tells the destination to close. It rises SETTLE_CYCLES after the
  // count froze for a request, when the last count has long passed the
  // destination's pipeline, and at once with a reset, which reaches the
  // destination ahead of the reset count. It falls when the source sees no
  // request, so it is never left over from an earlier request.
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      frozen <= SETTLE_BITS'(SETTLE_CYCLES);
      held   <= 1'b1;
    end else begin
      if (src_open)                                     frozen <= '0;
      else if (frozen != SETTLE_BITS'(SETTLE_CYCLES)) frozen <= frozen + 1'b1;
      held <= !(&src_allow) && frozen == SETTLE_BITS'(SETTLE_CYCLES);
    end

  // The count steps by one Gray code at a time, so a sample is either the
  // old or the new value as long as the bits differ in delay by less than a
  // source period. It takes two stages more than held, so a count reset
  // with the source is never taken.
  logic [WIDTH-1:0] gray_sync, gray_late, gray_taken, binary, seen;
  logic             held_sync;

  cdc_sync #(.WIDTH(WIDTH)) count_crossing (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (count_gray),
    .q   (gray_sync)
  );

  cdc_sync #(.WIDTH(1)) held_crossing (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (held),
    .q   (held_sync)
  );

  assign binary = from_gray(gray_taken);

  // Close on held, on the own request at once, or DRAIN_CYCLES after a
  // source request, because a stopped source clock never raises held. Open
  // when no request is seen and held is low, and after the own reset only
  // once the count has filled the pipeline up to the last sample.
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  logic [DRAIN_BITS-1:0] waited;
  logic [3:0]            filled;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      dst_open    <= 1'b0;
      filled      <= '0;
      waited      <= '0;
      gray_late   <= '0;
      gray_taken  <= '0;
      seen        <= '0;
      dst_count   <= '0;
      iso_src_ack <= 1'b0;
    end else begin
      if (&dst_allow)                               waited <= '0;
      else if (waited != DRAIN_BITS'(DRAIN_CYCLES)) waited <= waited + 1'b1;

      filled <= {filled[2:0], 1'b1};
      dst_open <= !held_sync && dst_allow[0] && filled[3]
               && (dst_allow[1] || (dst_open && waited != DRAIN_BITS'(DRAIN_CYCLES)));

      // Take the difference from the last sample as the events of this
      // cycle. A closed destination only follows, so a count that is reset
      // or frozen never turns into events.
      gray_late   <= gray_sync;
      gray_taken  <= gray_late;
      seen        <= binary;
      dst_count   <= dst_open ? binary - seen : '0;
      iso_src_ack <= dst_far_req && !dst_open;
    end

endmodule
