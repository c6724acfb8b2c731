// Phase unwrap and output register

module combiner_unwrap #(
    parameter int WIDTH = 22
) (
    input  logic                    clk,
    input  logic                    reset_n,
    input  logic                    test_mode,
    input  logic                    valid,
    input  logic                    first,
    input  logic [1:0]              channel,
    input  logic [9:0]              gauge,
    input  logic signed [WIDTH-1:0] angle,
    input  logic                    angle_zero,
    input  logic [35:0]             phase,
    output logic [35:0]             phase_next,
    output logic                    phase_valid,
    output logic [47:0]             phase_data
);

    logic signed [15:0] delta_rounded;
    logic signed [15:0] delta;
    logic               emit;
    logic               output_clk;

    // Cut the angle to 2^-16 turn
    combiner_round #(
        .IN_WIDTH  (WIDTH),
        .SHIFT     (WIDTH - 16),
        .OUT_WIDTH (16)
    ) u_round (
        .value    (angle),
        .quotient (),
        .round_up (),
        .rounded  (delta_rounded)
    );

    // Force an exact zero product, or an unchanged vector, to no step
    assign delta = angle_zero ? 16'sd0 : delta_rounded;

    // Accumulate the running phase; a first-shot vector starts it at zero
    assign phase_next = first ? 36'd0 : phase + 36'(delta);

    // Send every word but a first-shot one
    assign emit = valid && !first;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase_valid <= 1'b0;
        end else begin
            phase_valid <= emit;
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (emit),
        .test_mode (test_mode),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
        phase_data <= {channel, gauge, phase_next};
    end

endmodule
