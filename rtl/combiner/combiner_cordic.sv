// Vectoring CORDIC

module combiner_cordic #(
    parameter int ITERATIONS = 16,
    parameter int WIDTH = 22,
    parameter int STAGES = 8
) (
    input  logic                    clk,
    input  logic                    test_mode,
    input  logic [STAGES:0]         load,
    input  logic signed [WIDTH-1:0] x,
    input  logic signed [WIDTH-1:0] y,
    input  logic                    zero_angle,
    output logic signed [WIDTH-1:0] angle,
    output logic                    angle_zero
);

    logic signed [WIDTH-1:0] x_stage [STAGES+1];
    logic signed [WIDTH-1:0] y_stage [STAGES+1];
    logic signed [WIDTH-1:0] z_stage [STAGES+1];
    logic                    zero_stage [STAGES+1];
    logic signed [WIDTH-1:0] x_rotated;
    logic signed [WIDTH-1:0] y_rotated;
    logic [1:0]              quadrant;
    logic [1:0]              quadrant_q;
    logic                    rotation_clk;

    // Pre-rotate by a quarter turn into the right half plane
    always_comb begin
        if (!x[WIDTH-1]) begin
            x_rotated = x;
            y_rotated = y;
            quadrant = 2'b00;
        end else if (!y[WIDTH-1]) begin
            x_rotated = y;
            y_rotated = -x;
            quadrant = 2'b01;
        end else begin
            x_rotated = -y;
            y_rotated = x;
            quadrant = 2'b11;
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (load[0]),
        .test_mode (test_mode),
        .gated_clk (rotation_clk)
    );

    always_ff @(posedge rotation_clk) begin
        x_stage[0] <= x_rotated;
        y_stage[0] <= y_rotated;
        quadrant_q <= quadrant;
        zero_stage[0] <= zero_angle;
    end

    // Store only the quadrant of the start angle
    assign z_stage[0] = {quadrant_q, {(WIDTH - 2){1'b0}}};

    // Run two iterations a stage, and one in the last for an odd count
    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
        localparam int FIRST = 2 * (stage - 1);
        localparam int COUNT = (ITERATIONS - FIRST >= 2) ? 2 : 1;

        combiner_cordic_stage #(
            .WIDTH (WIDTH),
            .FIRST (FIRST),
            .COUNT (COUNT),
            .LAST  (stage == STAGES)
        ) u_stage (
            .clk       (clk),
            .test_mode (test_mode),
            .load      (load[stage]),
            .x_in      (x_stage[stage-1]),
            .y_in      (y_stage[stage-1]),
            .z_in      (z_stage[stage-1]),
            .zero_in   (zero_stage[stage-1]),
            .x_out     (x_stage[stage]),
            .y_out     (y_stage[stage]),
            .z_out     (z_stage[stage]),
            .zero_out  (zero_stage[stage])
        );
    end

    assign angle = z_stage[STAGES];
    assign angle_zero = zero_stage[STAGES];

endmodule
