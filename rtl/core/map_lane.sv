// Mapping lane

module map_lane #(
    parameter int LANE = 0,
    parameter int W = 1920,
    parameter int H = 960,
    parameter int F = 480,
    parameter int P = 8,
    parameter int CORDIC_PER_STAGE = 2
) (
    input  logic          clk,
    input  logic          rst,
    input  logic          job_start,
    input  logic          job_abort,
    input  logic          matrix_write,
    input  logic [2:0]    matrix_face,
    input  logic [161:0]  matrix_data,
    input  logic [17:0]   cfg_cq,
    input  logic          cfg_spacing,
    input  logic          cfg_block_order,
    input  logic          block_go,
    output logic          block_taken,
    output logic          block_pending,

    output logic          pix_valid,
    input  logic          pix_ready,
    output logic [2:0]    pix_face,
    output logic [8:0]    pix_i,
    output logic [8:0]    pix_j,
    output logic signed [19:0] pix_u,
    output logic signed [19:0] pix_v,
    output logic [15:0]   pix_step,
    output logic [1:0]    pix_ntap_log2,
    output logic          pix_last
);

    localparam int CORDIC_STAGES = 18 / CORDIC_PER_STAGE;

    // stage numbers, counted in enabled cycles after the sequencer output
    localparam int AT_DIRECTION = 1;
    localparam int AT_WORLD = AT_DIRECTION + 4;
    localparam int AT_LON_START = AT_WORLD + 1;
    localparam int AT_RHO = AT_LON_START + CORDIC_STAGES + 2;
    localparam int AT_U = AT_LON_START + CORDIC_STAGES + 5;
    localparam int AT_N = AT_RHO + CORDIC_STAGES + 2;
    localparam int AT_V = AT_RHO + CORDIC_STAGES + 5;
    localparam int AT_OUT = AT_N + 6;
    localparam int AT_SCALE_READ = AT_N + 2;

    // Equi-angular spacing is built for the face sizes and bands that the
    // tangent table covers, |na| up to 511 for F 480 and 79 for F 64.
    localparam bit EQUI_ANGULAR = (F == 480 && P <= 16) || (F == 64 && P <= 8);
    localparam int ACC_W = 28;

    // capture the job registers
    logic [17:0]  cq;
    logic         spacing;

    always_ff @(posedge clk) begin
        if (job_start) begin
            cq <= cfg_cq;
            spacing <= cfg_spacing && EQUI_ANGULAR;
        end
    end

    // stall every stage together
    logic en;
    logic flush;
    assign flush = job_start || job_abort;

    // generate this lane's pixels
    logic        seq_valid;
    logic [2:0]  seq_face;
    logic [8:0]  seq_i;
    logic [8:0]  seq_j;
    logic signed [17:0] seq_a;
    logic signed [17:0] seq_b;
    logic        seq_last;

    logic        take_allowed;
    logic        row_allowed;
    logic        cursor_settled;
    logic [4:0]  cursor_bcol;
    logic [4:0]  cursor_brow;
    logic        block_active;
    logic        emit;
    logic [3:0]  emit_x;

    lane_block_sequencer #(.LANE(LANE), .F(F), .P(P), .ACC_W(ACC_W)) u_sequencer (
        .clk, .rst, .job_start, .job_abort,
        .block_order(cfg_block_order),
        .en,
        .block_go, .block_taken, .block_pending,
        .take_allowed, .row_allowed, .cursor_settled, .cursor_bcol, .cursor_brow,
        .block_active, .emit, .emit_x,
        .seq_valid, .seq_face, .seq_i, .seq_j, .seq_a, .seq_b, .seq_last
    );

    // track valid pixels through the pipeline
    logic [AT_OUT:1] valid;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            valid <= '0;
        end else if (flush) begin
            valid <= '0;
        end else if (en) begin
            valid <= {valid[AT_OUT-1:1], seq_valid};
        end
    end

    // form the direction
    logic signed [17:0] dir_s;
    logic signed [17:0] dir_t;
    logic        footprint_row_end;
    logic [17:0] scale;

    lane_direction #(.F(F), .P(P)) u_direction (
        .clk, .rst, .flush, .en, .spacing,
        .cq_half(cq[17:1]),
        .cursor_settled, .cursor_column(cursor_bcol), .cursor_row(cursor_brow),
        .take_block(block_taken), .block_active, .emit, .emit_x,
        .take_allowed, .row_allowed,
        .a(seq_a), .b(seq_b), .s(dir_s), .t(dir_t),
        .footprint_row_end, .scale
    );

    logic [2:0] face_at_rotate;

    always_ff @(posedge clk) begin
        if (en) begin
            face_at_rotate <= seq_face;
        end
    end

    // Read the face matrix into the multiplier input registers. The matrices
    // of the job arrive from the loader a face per cycle after job_start.
    logic [161:0] matrix;

    cell_sram_1r1w #(.DEPTH(8), .WIDTH(162), .OLD_DATA_ON_COLLISION(1'b0)) u_matrices (
        .clk,
        .write_enable(matrix_write),
        .write_address(matrix_face),
        .write_data(matrix_data),
        .read_enable(en),
        .read_address(face_at_rotate),
        .read_data(matrix)
    );

    // rotate by the face matrix
    logic signed [19:0] world_x;
    logic signed [19:0] world_y;
    logic signed [19:0] world_z;

    lane_rotate u_rotate (
        .clk, .en, .matrix,
        .s(dir_s), .t(dir_t),
        .world_x, .world_y, .world_z
    );

    // Turn the vector by half a turn where Z < 0. Both start angles
    // (+2^23 and -2^23) are the same 24-bit value.
    logic signed [23:0] lon_x0;
    logic signed [23:0] lon_y0;
    logic               lon_half;

    always_ff @(posedge clk) begin
        if (en) begin
            if (world_z < 0) begin
                lon_x0 <= -{{2{world_z[19]}}, world_z, 2'b00};
                lon_y0 <= -{{2{world_x[19]}}, world_x, 2'b00};
            end else begin
                lon_x0 <= {{2{world_z[19]}}, world_z, 2'b00};
                lon_y0 <= {{2{world_x[19]}}, world_x, 2'b00};
            end
            lon_half <= world_z < 0;
        end
    end

    // find the longitude
    logic signed [23:0] lon_x;
    logic [23:0] lon;

    cordic_vector #(.PER_STAGE(CORDIC_PER_STAGE)) u_cordic_lon (
        .clk, .en, .x_in(lon_x0), .y_in(lon_y0), .half_turn(lon_half),
        .x_out(lon_x), .z_out(lon)
    );

    logic signed [23:0] rho;

    cordic_gain u_gain_rho (
        .clk, .en, .x(lon_x), .magnitude(rho)
    );

    logic signed [19:0] source_u;

    lane_source_u #(.W(W)) u_source_u (
        .clk, .en, .lon(lon), .u(source_u)
    );

    // find the latitude
    logic signed [19:0] world_y_at_rho;

    lane_delay #(.WIDTH(20), .DEPTH(AT_RHO - AT_WORLD)) u_y_delay (
        .clk, .en, .d(world_y), .q(world_y_at_rho)
    );

    logic signed [23:0] lat_x;
    logic [23:0] lat;

    cordic_vector #(.PER_STAGE(CORDIC_PER_STAGE)) u_cordic_lat (
        .clk, .en, .x_in(rho), .y_in({{2{world_y_at_rho[19]}}, world_y_at_rho, 2'b00}),
        .half_turn(1'b0), .x_out(lat_x), .z_out(lat)
    );

    logic signed [23:0] n;

    cordic_gain u_gain_n (
        .clk, .en, .x(lat_x), .magnitude(n)
    );

    logic signed [19:0] source_v;

    lane_source_v #(.H(H)) u_source_v (
        .clk, .en, .lat(signed'(lat)), .v(source_v)
    );

    // derive the tap count and spacing
    logic signed [23:0] rho_at_n;

    lane_delay #(.WIDTH(24), .DEPTH(AT_N - AT_RHO)) u_rho_delay (
        .clk, .en, .d(rho), .q(rho_at_n)
    );

    logic [15:0] step;
    logic [1:0]  ntap_log2;

    lane_footprint u_footprint (
        .clk, .en, .spacing, .cq, .scale, .rho(rho_at_n), .n, .step, .ntap_log2
    );

    // align the side data with the footprint
    logic signed [19:0] u_at_out;
    logic signed [19:0] v_at_out;
    logic [21:0] side_at_out;

    lane_delay #(.WIDTH(20), .DEPTH(AT_OUT - AT_U)) u_u_delay (
        .clk, .en, .d(source_u), .q(u_at_out)
    );

    lane_delay #(.WIDTH(20), .DEPTH(AT_OUT - AT_V)) u_v_delay (
        .clk, .en, .d(source_v), .q(v_at_out)
    );

    // The footprint stage ends each row's scale at its last pixel, so the
    // side data is tapped where the scale is read.
    logic [21:0] side_at_scale;

    lane_delay #(.WIDTH(22), .DEPTH(AT_SCALE_READ)) u_side_delay (
        .clk, .en, .d({seq_face, seq_i, seq_j, seq_last}), .q(side_at_scale)
    );

    lane_delay #(.WIDTH(22), .DEPTH(AT_OUT - AT_SCALE_READ)) u_side_delay_out (
        .clk, .en, .d(side_at_scale), .q(side_at_out)
    );

    assign footprint_row_end = valid[AT_SCALE_READ] && side_at_scale[13:10] == 4'd15;

    // buffer the output
    logic [79:0] out_word;

    lane_skid #(.WIDTH(80)) u_skid (
        .clk, .rst, .flush,
        .room(en),
        .push(en && valid[AT_OUT]),
        .push_data({side_at_out, u_at_out, v_at_out, step, ntap_log2}),
        .out_valid(pix_valid),
        .out_ready(pix_ready),
        .out_data(out_word)
    );

    assign {pix_face, pix_i, pix_j, pix_last, pix_u, pix_v, pix_step, pix_ntap_log2} = out_word;

endmodule
