// Conjugate multiplier

module combiner_multiplier #(
    parameter int WIDTH = 22
) (
    input  logic                    clk,
    input  logic                    test_mode,
    input  logic [2:0]              load,
    input  logic signed [13:0]      normal_re,
    input  logic signed [13:0]      normal_im,
    input  logic signed [13:0]      prior_re,
    input  logic signed [13:0]      prior_im,
    output logic signed [WIDTH-1:0] x,
    output logic signed [WIDTH-1:0] y,
    output logic                    zero_angle
);

    localparam int CUT = 29 - WIDTH;

    logic signed [6:0]       prior_re_high;
    logic signed [6:0]       prior_im_high;
    logic signed [7:0]       prior_re_low;
    logic signed [7:0]       prior_im_low;
    logic signed [20:0]      high_rr;
    logic signed [20:0]      high_ii;
    logic signed [20:0]      high_ir;
    logic signed [20:0]      high_ri;
    logic signed [20:0]      low_rr;
    logic signed [20:0]      low_ii;
    logic signed [20:0]      low_ir;
    logic signed [20:0]      low_ri;
    logic signed [28:0]      sum_re;
    logic signed [28:0]      sum_im;
    logic signed [WIDTH-1:0] x_rounded;
    logic signed [WIDTH-1:0] y_rounded;
    logic                    product_clk;
    logic                    sum_clk;
    logic                    cut_clk;

    clock_gate u_gate_product (
        .clk       (clk),
        .enable    (load[0]),
        .test_mode (test_mode),
        .gated_clk (product_clk)
    );

    clock_gate u_gate_sum (
        .clk       (clk),
        .enable    (load[1]),
        .test_mode (test_mode),
        .gated_clk (sum_clk)
    );

    clock_gate u_gate_cut (
        .clk       (clk),
        .enable    (load[2]),
        .test_mode (test_mode),
        .gated_clk (cut_clk)
    );

    // Split each prior component at bit 7 to spread the multiplier tree over two cycles
    assign prior_re_high = prior_re[13:7];
    assign prior_im_high = prior_im[13:7];
    assign prior_re_low = {1'b0, prior_re[6:0]};
    assign prior_im_low = {1'b0, prior_im[6:0]};

    always_ff @(posedge product_clk) begin
        high_rr <= normal_re * prior_re_high;
        high_ii <= normal_im * prior_im_high;
        high_ir <= normal_im * prior_re_high;
        high_ri <= normal_re * prior_im_high;
        low_rr <= normal_re * prior_re_low;
        low_ii <= normal_im * prior_im_low;
        low_ir <= normal_im * prior_re_low;
        low_ri <= normal_re * prior_im_low;
    end

    // Add the partial products at full precision
    always_ff @(posedge sum_clk) begin
        sum_re <= (29'(high_rr) <<< 7) + 29'(low_rr) + (29'(high_ii) <<< 7) + 29'(low_ii);
        sum_im <= (29'(high_ir) <<< 7) + 29'(low_ir) - (29'(high_ri) <<< 7) - 29'(low_ri);
    end

    // Cut to the CORDIC width
    combiner_round #(
        .IN_WIDTH  (29),
        .SHIFT     (CUT),
        .OUT_WIDTH (WIDTH)
    ) u_round_re (
        .value    (sum_re),
        .quotient (),
        .round_up (),
        .rounded  (x_rounded)
    );

    combiner_round #(
        .IN_WIDTH  (29),
        .SHIFT     (CUT),
        .OUT_WIDTH (WIDTH)
    ) u_round_im (
        .value    (sum_im),
        .quotient (),
        .round_up (),
        .rounded  (y_rounded)
    );

    always_ff @(posedge cut_clk) begin
        x <= x_rounded;
        y <= y_rounded;
        zero_angle <= (y_rounded == '0) && !x_rounded[WIDTH-1];
    end

endmodule
