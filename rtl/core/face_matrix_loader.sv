// Face matrix loader

module face_matrix_loader (
    input  logic          clk,
    input  logic          rst,
    input  logic          job_start,
    input  logic [971:0]  cfg_face_m,
    output logic          matrix_write,
    output logic [2:0]    matrix_face,
    output logic [161:0]  matrix_data
);

    // The lanes keep the six matrices in distributed RAM, so one copy taken
    // at job_start is written to all of them, a face per cycle. Face f is
    // written f + 1 cycles after job_start, long before a lane reaches it.
    logic [971:0] job_face_m;
    logic [2:0]   face;
    logic         loading;

    always_ff @(posedge clk) begin
        if (job_start) begin
            job_face_m <= cfg_face_m;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            loading <= 1'b0;
            face <= '0;
        end else if (job_start) begin
            loading <= 1'b1;
            face <= '0;
        end else if (loading) begin
            loading <= face != 3'd5;
            face <= face + 3'd1;
        end
    end

    // select the face being written
    always_comb begin
        matrix_data = '0;
        for (int f = 0; f < 6; f++) begin
            if (face == 3'(f)) begin
                matrix_data = job_face_m[f * 162 +: 162];
            end
        end
    end

    assign matrix_write = loading;
    assign matrix_face = face;

endmodule
