// Complex multiply by a conjugate

module channel_conjugate_multiply (
    input  logic               clk,
    input  logic [31:0]        sample,
    input  logic [31:0]        other,
    output logic signed [32:0] product_real,
    output logic signed [32:0] product_imag
);

    logic signed [15:0] sample_real;
    logic signed [15:0] sample_imag;
    logic signed [15:0] other_real;
    logic signed [15:0] other_imag;
    logic signed [31:0] real_real;
    logic signed [31:0] imag_imag;
    logic signed [31:0] imag_real;
    logic signed [31:0] real_imag;

    assign sample_real = sample[31:16];
    assign sample_imag = sample[15:0];
    assign other_real = other[31:16];
    assign other_imag = other[15:0];

    // Register the four products, then add them in the next cycle
    always_ff @(posedge clk) begin
        real_real <= sample_real * other_real;
        imag_imag <= sample_imag * other_imag;
        imag_real <= sample_imag * other_real;
        real_imag <= sample_real * other_imag;
    end

    assign product_real = 33'(real_real) + 33'(imag_imag);
    assign product_imag = 33'(imag_real) - 33'(real_imag);

endmodule
