// Reference bin product

module channel_reference (
    input  logic               clk,
    input  logic               test_mode,
    input  logic [31:0]        sample,
    input  logic               load_reference,
    output logic [31:0]        sample_delayed,
    output logic signed [15:0] product_real,
    output logic signed [15:0] product_imag
);

    logic               reference_clk;
    logic [31:0]        reference;
    logic signed [32:0] full_real;
    logic signed [32:0] full_imag;
    logic signed [33:0] rounded_real;
    logic signed [33:0] rounded_imag;

    // Hold the first bin of the gauge window
    clock_gate u_reference_gate (
        .clk       (clk),
        .enable    (load_reference),
        .test_mode (test_mode),
        .gated_clk (reference_clk)
    );

    always_ff @(posedge reference_clk) begin
        reference <= sample;
    end

    always_ff @(posedge clk) begin
        sample_delayed <= sample;
    end

    // Multiply the bin by the conjugate of the reference
    channel_conjugate_multiply u_multiply (
        .clk          (clk),
        .sample       (sample_delayed),
        .other        (reference),
        .product_real (full_real),
        .product_imag (full_imag)
    );

    // Round, scale by 2^-15 and saturate
    assign rounded_real = 34'(full_real) + 34'sd16384;
    assign rounded_imag = 34'(full_imag) + 34'sd16384;

    always_ff @(posedge clk) begin
        product_real <= saturate(rounded_real[33:15]);
        product_imag <= saturate(rounded_imag[33:15]);
    end

    function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
        if (value > 19'sd32767)
            return 16'sd32767;
        else if (value < -19'sd32768)
            return -16'sd32768;
        else
            return value[15:0];
    endfunction

endmodule
