// Register file under test

module regfile_harness (
    input  logic          clk,
    input  logic          rst,
    output logic          ctrl_en,

    input  logic          reg_valid,
    output logic          reg_ready,
    input  logic          reg_write,
    input  logic [15:0]   reg_addr,
    input  logic [31:0]   reg_wdata,
    output logic          reg_rvalid,
    output logic [31:0]   reg_rdata,
    output logic          reg_error,

    output logic          job_enable,
    output logic          capture_freeze,
    output logic          block_order,
    output logic          spacing,
    output logic          trace_enable,
    output logic [17:0]   cq,
    output logic [971:0]  face_m,
    output logic          readout_start_face,
    output logic          readout_start_source,
    output logic          readout_stop,

    input  logic [10:0]   status,
    input  logic [31:0]   job_count,
    input  logic [31:0]   job_aborts,
    input  logic [31:0]   trigger_drops,
    input  logic [31:0]   frames_captured,
    input  logic [31:0]   frames_incomplete,
    input  logic [31:0]   job_cycles,
    input  logic [15:0]   vout_underflows,
    input  logic [15:0]   vin_overflows,
    input  logic          job_end,
    input  logic [127:0]  lane_misses,
    input  logic [31:0]   l2_hits,
    input  logic [31:0]   tile_reads,
    input  logic [31:0]   l2_merges,
    input  logic [31:0]   packer_stalls,
    input  logic [31:0]   scan_wait,
    input  logic [15:0]   readout_status,
    input  logic [31:0]   readout_words,
    input  logic [31:0]   readout_aborts,
    input  logic [31:0]   readout_tag
);

    logic clk_ctrl;

    cell_clock_div2 u_divider (.clk_in(clk), .rst, .clk_ctrl, .ctrl_en);

    regfile u_regfile (
        .clk_ctrl, .ctrl_en, .rst,
        .reg_valid, .reg_ready, .reg_write, .reg_addr, .reg_wdata,
        .reg_rvalid, .reg_rdata, .reg_error,
        .job_enable, .capture_freeze, .block_order, .spacing, .trace_enable, .cq, .face_m,
        .readout_start_face, .readout_start_source, .readout_stop,
        .status, .job_count, .job_aborts, .trigger_drops, .frames_captured, .frames_incomplete,
        .job_cycles, .vout_underflows, .vin_overflows,
        .job_end, .lane_misses, .l2_hits, .tile_reads, .l2_merges, .packer_stalls, .scan_wait,
        .readout_status, .readout_words, .readout_aborts, .readout_tag
    );

endmodule
