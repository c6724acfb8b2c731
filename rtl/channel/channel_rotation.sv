// Rotation by the conjugate estimate

module channel_rotation (
    input  logic               clk,
    input  logic [31:0]        sample,
    input  logic [31:0]        estimate,
    output logic signed [32:0] rotated_real,
    output logic signed [32:0] rotated_imag
);

    logic [31:0]        sample_stage3;
    logic [31:0]        sample_stage4;
    logic signed [32:0] product_real;
    logic signed [32:0] product_imag;

    // Align the bin with its estimate
    always_ff @(posedge clk) begin
        sample_stage3 <= sample;
        sample_stage4 <= sample_stage3;
    end

    // Multiply at full precision
    channel_conjugate_multiply u_multiply (
        .clk          (clk),
        .sample       (sample_stage4),
        .other        (estimate),
        .product_real (product_real),
        .product_imag (product_imag)
    );

    always_ff @(posedge clk) begin
        rotated_real <= product_real;
        rotated_imag <= product_imag;
    end

endmodule
