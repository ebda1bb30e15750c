// Vectoring CORDIC

module cordic_vector #(
    parameter int PER_STAGE = 2
) (
    input  logic        clk,
    input  logic        en,
    input  logic signed [23:0] x_in,
    input  logic signed [23:0] y_in,
    input  logic        half_turn,
    output logic signed [23:0] x_out,
    output logic [23:0] z_out
);

    localparam int ITERATIONS = 18;
    localparam int STAGES = ITERATIONS / PER_STAGE;

    // Signed width of y after iteration i. The residual angle after
    // iteration i is below 2^-i rad and the radius below 23, so these widths
    // hold twice that bound plus 64 LSB of truncation error.
    function automatic int y_bits(input int i);
        case (i)
            0 : return 24;
            1 : return 24;
            2 : return 23;
            3 : return 22;
            4 : return 21;
            5 : return 20;
            6 : return 19;
            7 : return 18;
            8 : return 17;
            9 : return 16;
            10: return 15;
            11: return 14;
            12: return 13;
            13: return 12;
            14: return 11;
            15: return 10;
            16: return 10;
            17: return 9;
            default: return 24;
        endcase
    endfunction

    // Carry y as its sign and its ones' complement magnitude (y ^ sign).
    // Then x + sign(y) * (y >>> i) is x + (mag >> i) + neg, and the new y
    // is (mag - (x >> i)) ^ neg, so neither adder needs an inverted operand.
    logic [23:0] x_q [STAGES + 1];
    logic [23:0] mag_q [STAGES + 1];
    logic        neg_q [STAGES + 1];
    logic [ITERATIONS-1:0] dir_q [STAGES + 1];
    logic half_q [STAGES + 1];

    always_comb begin
        x_q[0] = x_in;
        mag_q[0] = y_in ^ {24{y_in[23]}};
        neg_q[0] = y_in[23];
        dir_q[0] = '0;
        half_q[0] = half_turn;
    end

    for (genvar st = 0; st < STAGES; st++) begin : g_stage
        logic [23:0] x_c;
        logic [23:0] mag_c;
        logic        neg_c;
        logic [ITERATIONS-1:0] dir_c;
        logic [23:0] diff;
        logic        flip;

        // rotate toward the x axis, both updates from the old values
        always_comb begin
            x_c = x_q[st];
            mag_c = mag_q[st];
            neg_c = neg_q[st];
            dir_c = dir_q[st];
            for (int k = 0; k < PER_STAGE; k++) begin
                dir_c[st * PER_STAGE + k] = !neg_c;
                diff = mag_c - (x_c >> (st * PER_STAGE + k));
                // x stays below 2^23 (radius under 23), so its top bit is tied low
                x_c = {1'b0, 23'(x_c + (mag_c >> (st * PER_STAGE + k)) + 24'(neg_c))};
                flip = diff[y_bits(st * PER_STAGE + k) - 1];
                neg_c = neg_c ^ flip;
                mag_c = (diff ^ {24{flip}}) & (24'hffffff >> (25 - y_bits(st * PER_STAGE + k)));
            end
        end

        always_ff @(posedge clk) begin
            if (en) begin
                x_q[st + 1] <= x_c;
                mag_q[st + 1] <= mag_c;
                neg_q[st + 1] <= neg_c;
                dir_q[st + 1] <= dir_c;
                half_q[st + 1] <= half_q[st];
            end
        end
    end

    assign x_out = x_q[STAGES];

    // Sum the angle from the direction bits after the last iteration,
    // z = sum(+-atan_i) = 2 * sum(up_i * atan_i) - sum(atan_i), with
    // atan_i = round(atan(2^-i) / 2pi * 2^24). Each group of four bits is a
    // 16-entry table of 2 * sum(up_i * atan_i) (entry 1 of angle_1 is
    // 2 * atan_4), and angle_0 also holds -sum(atan_i) mod 2^24.
    function automatic logic [23:0] angle_0(input logic [3:0] bits);
        case (bits)
            4'd0: return 24'd12122354;
            4'd1: return 24'd16316658;
            4'd2: return 24'd14598396;
            4'd3: return 24'd2015484;
            4'd4: return 24'd13430626;
            4'd5: return 24'd847714;
            4'd6: return 24'd15906668;
            4'd7: return 24'd3323756;
            4'd8: return 24'd12786454;
            4'd9: return 24'd203542;
            4'd10: return 24'd15262496;
            4'd11: return 24'd2679584;
            4'd12: return 24'd14094726;
            4'd13: return 24'd1511814;
            4'd14: return 24'd16570768;
            4'd15: return 24'd3987856;
            default: return '0;
        endcase
    endfunction

    function automatic logic [19:0] angle_1(input logic [3:0] bits);
        case (bits)
            4'd0: return 20'd0;
            4'd1: return 20'd333338;
            4'd2: return 20'd166832;
            4'd3: return 20'd500170;
            4'd4: return 20'd83436;
            4'd5: return 20'd416774;
            4'd6: return 20'd250268;
            4'd7: return 20'd583606;
            4'd8: return 20'd41720;
            4'd9: return 20'd375058;
            4'd10: return 20'd208552;
            4'd11: return 20'd541890;
            4'd12: return 20'd125156;
            4'd13: return 20'd458494;
            4'd14: return 20'd291988;
            4'd15: return 20'd625326;
            default: return '0;
        endcase
    endfunction

    function automatic logic [15:0] angle_2(input logic [3:0] bits);
        case (bits)
            4'd0: return 16'd0;
            4'd1: return 16'd20860;
            4'd2: return 16'd10430;
            4'd3: return 16'd31290;
            4'd4: return 16'd5216;
            4'd5: return 16'd26076;
            4'd6: return 16'd15646;
            4'd7: return 16'd36506;
            4'd8: return 16'd2608;
            4'd9: return 16'd23468;
            4'd10: return 16'd13038;
            4'd11: return 16'd33898;
            4'd12: return 16'd7824;
            4'd13: return 16'd28684;
            4'd14: return 16'd18254;
            4'd15: return 16'd39114;
            default: return '0;
        endcase
    endfunction

    function automatic logic [11:0] angle_3(input logic [3:0] bits);
        case (bits)
            4'd0: return 12'd0;
            4'd1: return 12'd1304;
            4'd2: return 12'd652;
            4'd3: return 12'd1956;
            4'd4: return 12'd326;
            4'd5: return 12'd1630;
            4'd6: return 12'd978;
            4'd7: return 12'd2282;
            4'd8: return 12'd162;
            4'd9: return 12'd1466;
            4'd10: return 12'd814;
            4'd11: return 12'd2118;
            4'd12: return 12'd488;
            4'd13: return 12'd1792;
            4'd14: return 12'd1140;
            4'd15: return 12'd2444;
            default: return '0;
        endcase
    endfunction

    function automatic logic [6:0] angle_4(input logic [1:0] bits);
        case (bits)
            2'd0: return 7'd0;
            2'd1: return 7'd82;
            2'd2: return 7'd40;
            2'd3: return 7'd122;
            default: return '0;
        endcase
    endfunction

    logic [ITERATIONS-1:0] dir;
    assign dir = dir_q[STAGES];

    logic [23:0] part_0;
    logic [19:0] part_1;
    logic [15:0] part_2;
    logic [11:0] part_3;
    logic [6:0] part_4;
    logic half_g;

    always_ff @(posedge clk) begin
        if (en) begin
            part_0 <= angle_0(dir[3:0]);
            part_1 <= angle_1(dir[7:4]);
            part_2 <= angle_2(dir[11:8]);
            part_3 <= angle_3(dir[15:12]);
            part_4 <= angle_4(dir[17:16]);
            half_g <= half_q[STAGES];
        end
    end

    logic [23:0] upper;
    logic [16:0] lower;
    logic half_s;

    always_ff @(posedge clk) begin
        if (en) begin
            upper <= part_0 + 24'(part_1);
            lower <= 17'(part_2) + 17'(part_3) + 17'(part_4);
            half_s <= half_g;
        end
    end

    // The start angle is 0 or half a turn, which only flips the top bit.
    always_ff @(posedge clk) begin
        if (en) begin
            z_out <= (upper + 24'(lower)) ^ {half_s, 23'd0};
        end
    end

endmodule
