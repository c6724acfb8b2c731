// Gauge vector normalizer

module combiner_normalizer (
    input  logic               clk,
    input  logic               test_mode,
    input  logic               load,
    input  logic               shift_load,
    input  logic               result_load,
    input  logic signed [35:0] vector_re,
    input  logic signed [35:0] vector_im,
    output logic signed [13:0] normal_re,
    output logic signed [13:0] normal_im
);

    logic signed [35:0] held_re;
    logic signed [35:0] held_im;
    logic [35:0]        magnitude;
    logic [4:0]         shift;
    logic [4:0]         shift_q;
    logic signed [35:0] shifted_re;
    logic signed [35:0] shifted_im;
    logic               vector_clk;
    logic               shift_clk;
    logic               result_clk;

    clock_gate u_gate_vector (
        .clk       (clk),
        .enable    (load),
        .test_mode (test_mode),
        .gated_clk (vector_clk)
    );

    clock_gate u_gate_shift (
        .clk       (clk),
        .enable    (shift_load),
        .test_mode (test_mode),
        .gated_clk (shift_clk)
    );

    clock_gate u_gate_result (
        .clk       (clk),
        .enable    (result_load),
        .test_mode (test_mode),
        .gated_clk (result_clk)
    );

    // Hold the granted vector
    always_ff @(posedge vector_clk) begin
        held_re <= vector_re;
        held_im <= vector_im;
    end

    // Mark bits that differ from the sign
    assign magnitude = (held_re ^ {36{held_re[35]}}) | (held_im ^ {36{held_im[35]}});

    // Find the smallest shift to 14 bits
    always_comb begin
        shift = 5'd0;
        for (int position = 13; position <= 34; position++) begin
            if (magnitude[position]) begin
                shift = 5'(position - 12);
            end
        end
    end

    always_ff @(posedge shift_clk) begin
        shift_q <= shift;
    end

    // Apply the common shift
    assign shifted_re = held_re >>> shift_q;
    assign shifted_im = held_im >>> shift_q;

    always_ff @(posedge result_clk) begin
        normal_re <= shifted_re[13:0];
        normal_im <= shifted_im[13:0];
    end

endmodule
