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
    // written f + 2 cycles after job_start, long before a lane reaches it.
    logic [971:0] job_face_m;
    logic [5:0]   face_hot;
    logic [2:0]   face;

    always_ff @(posedge clk) begin
        if (job_start) begin
            job_face_m <= cfg_face_m;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            face_hot <= '0;
            face <= '0;
        end else if (job_start) begin
            face_hot <= 6'b000001;
            face <= '0;
        end else begin
            face_hot <= face_hot << 1;
            face <= face + 3'(face_hot != '0);
        end
    end

    // Select the face with its one-hot code and register it for the long
    // routes to the four lanes.
    logic [161:0] selected;

    always_comb begin
        selected = '0;
        for (int f = 0; f < 6; f++) begin
            selected = selected | (job_face_m[f * 162 +: 162] & {162{face_hot[f]}});
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            matrix_write <= 1'b0;
        end else begin
            matrix_write <= face_hot != '0;
        end
    end

    always_ff @(posedge clk) begin
        matrix_data <= selected;
        matrix_face <= face;
    end

endmodule
