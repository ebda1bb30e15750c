// Footprint and tap spacing

module lane_footprint (
    input  logic        clk,
    input  logic        en,
    input  logic        spacing,
    input  logic [17:0] cq,
    input  logic [17:0] scale,
    input  logic signed [23:0] rho,
    input  logic signed [23:0] n,
    output logic [15:0] step,
    output logic [1:0]  ntap_log2
);

    localparam int LATENCY = 6;

    function automatic logic [11:0] reciprocal(input logic [5:0] k);
        case (k)
             0: return 12'd4064;   1: return 12'd4002;   2: return 12'd3942;   3: return 12'd3884;
             4: return 12'd3827;   5: return 12'd3772;   6: return 12'd3718;   7: return 12'd3666;
             8: return 12'd3616;   9: return 12'd3567;  10: return 12'd3519;  11: return 12'd3472;
            12: return 12'd3427;  13: return 12'd3383;  14: return 12'd3339;  15: return 12'd3297;
            16: return 12'd3256;  17: return 12'd3216;  18: return 12'd3178;  19: return 12'd3139;
            20: return 12'd3102;  21: return 12'd3066;  22: return 12'd3031;  23: return 12'd2996;
            24: return 12'd2962;  25: return 12'd2929;  26: return 12'd2897;  27: return 12'd2865;
            28: return 12'd2834;  29: return 12'd2804;  30: return 12'd2774;  31: return 12'd2745;
            32: return 12'd2717;  33: return 12'd2689;  34: return 12'd2661;  35: return 12'd2635;
            36: return 12'd2608;  37: return 12'd2583;  38: return 12'd2558;  39: return 12'd2533;
            40: return 12'd2509;  41: return 12'd2485;  42: return 12'd2461;  43: return 12'd2439;
            44: return 12'd2416;  45: return 12'd2394;  46: return 12'd2372;  47: return 12'd2351;
            48: return 12'd2330;  49: return 12'd2310;  50: return 12'd2289;  51: return 12'd2270;
            52: return 12'd2250;  53: return 12'd2231;  54: return 12'd2212;  55: return 12'd2194;
            56: return 12'd2175;  57: return 12'd2158;  58: return 12'd2140;  59: return 12'd2123;
            60: return 12'd2106;  61: return 12'd2089;  62: return 12'd2072;  63: return 12'd2056;
            default: return 12'd0;
        endcase
    endfunction

    // pick the tap count from n against N*rho
    logic signed [26:0] rho_wide;
    logic signed [26:0] n_wide;
    logic [1:0]  count_log2;
    logic        clamped;

    assign rho_wide = 27'(rho);
    assign n_wide = 27'(n);

    always_comb begin
        clamped = 1'b0;
        if (n_wide <= rho_wide) begin
            count_log2 = 2'd0;
        end else if (n_wide <= rho_wide <<< 1) begin
            count_log2 = 2'd1;
        end else if (n_wide <= rho_wide <<< 2) begin
            count_log2 = 2'd2;
        end else begin
            count_log2 = 2'd3;
            clamped = n_wide > rho_wide <<< 3;
        end
    end

    // D = N*rho has the bits of rho below its leading one, so the leading
    // one of rho is found and moved up by log2(N) afterwards.
    logic [23:0] d;
    logic [1:0]  d_shift;
    logic [1:0]  log2_q [LATENCY];

    always_ff @(posedge clk) begin
        if (en) begin
            d <= clamped ? 24'(n) : 24'(rho);
            d_shift <= clamped ? 2'd0 : count_log2;
            log2_q[0] <= count_log2;
            for (int k = 1; k < LATENCY; k++) begin
                log2_q[k] <= log2_q[k - 1];
            end
        end
    end

    // Find the leading one. D = 0 gives e = 0 and k = 0, the same as the
    // 1 LSB floor.
    logic [4:0] lead;

    always_comb begin
        lead = 5'd0;
        for (int b = 0; b < 24; b++) begin
            if (d[b]) begin
                lead = 5'(b);
            end
        end
    end

    logic [23:0] d_e;
    logic [4:0]  lead_q;
    logic [1:0]  d_shift_q;

    always_ff @(posedge clk) begin
        if (en) begin
            d_e <= d;
            lead_q <= lead;
            d_shift_q <= d_shift;
        end
    end

    // normalize and look up the reciprocal
    /* verilator lint_off UNUSEDSIGNAL */
    // only the six bits below the leading one are looked up
    logic [23:0] normal;
    /* verilator lint_on UNUSEDSIGNAL */
    assign normal = d_e << (5'd23 - lead_q);

    logic [11:0] recip;
    logic [4:0]  e_t;

    always_ff @(posedge clk) begin
        if (en) begin
            recip <= reciprocal(normal[22:17]);
            e_t <= lead_q + 5'(d_shift_q);
        end
    end

    // Multiply by CQ, or in equi-angular spacing by the row's scale, which
    // has three fraction bits fewer and so takes the reciprocal times eight.
    logic [17:0] constant;
    logic [14:0] factor;
    logic [32:0] product;
    logic [4:0]  e_p;

    assign constant = spacing ? scale : cq;
    assign factor = spacing ? {recip, 3'b000} : {3'b000, recip};

    always_ff @(posedge clk) begin
        if (en) begin
            product <= constant * factor;
            e_p <= e_t;
        end
    end

    // Shift by e+1 first and round the last bit after, which equals
    // (product + 2^(e+1)) >> (e+2) with a narrower adder.
    logic [31:0] half;

    always_ff @(posedge clk) begin
        if (en) begin
            half <= 32'(product >> (e_p + 5'd1));
        end
    end

    logic [30:0] rounded;
    assign rounded = 31'((half + 32'd1) >> 1);

    always_ff @(posedge clk) begin
        if (en) begin
            step <= rounded[30:16] != 15'd0 ? 16'hffff : rounded[15:0];
        end
    end

    assign ntap_log2 = log2_q[LATENCY - 1];

endmodule
