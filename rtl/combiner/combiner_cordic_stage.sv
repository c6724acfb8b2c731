// CORDIC pipeline stage

module combiner_cordic_stage #(
    parameter int WIDTH = 22,
    parameter int FIRST = 0,
    parameter int COUNT = 2,
    parameter bit LAST = 1'b0
) (
    input  logic                    clk,
    input  logic                    test_mode,
    input  logic                    load,
    input  logic signed [WIDTH-1:0] x_in,
    input  logic signed [WIDTH-1:0] y_in,
    input  logic signed [WIDTH-1:0] z_in,
    input  logic                    zero_in,
    output logic signed [WIDTH-1:0] x_out,
    output logic signed [WIDTH-1:0] y_out,
    output logic signed [WIDTH-1:0] z_out,
    output logic                    zero_out
);

    localparam int FRACTION = 96;

    // Return atan(1/m) scaled by 2^96, from its Taylor series (m >= 2)
    function automatic logic [127:0] arctangent_inverse(input logic [127:0] m);
        logic [127:0] power;
        logic [127:0] sum;
        logic [127:0] term;
        int           k;
        power = (128'd1 << FRACTION) / m;
        sum = '0;
        k = 0;
        while (power != 0) begin
            term = power / 128'(2 * k + 1);
            if (k % 2 == 0) begin
                sum = sum + term;
            end else begin
                sum = sum - term;
            end
            power = power / (m * m);
            k = k + 1;
        end
        return sum;
    endfunction

    // Return atan(2^-i) in units of 2^-WIDTH turn, rounded to nearest
    function automatic logic [WIDTH-1:0] angle_constant(input int i);
        logic [127:0] pi;
        logic [127:0] angle;
        pi = 16 * arctangent_inverse(128'd5) - 4 * arctangent_inverse(128'd239);
        if (i == 0) begin
            angle = pi / 4;
        end else begin
            angle = arctangent_inverse(128'd1 << i);
        end
        return WIDTH'(((angle << WIDTH) + pi) / (2 * pi));
    endfunction

    logic signed [WIDTH-1:0] x_step [COUNT+1];
    logic signed [WIDTH-1:0] y_step [COUNT+1];
    logic signed [WIDTH-1:0] z_step [COUNT+1];
    logic signed [WIDTH-1:0] angle_term [COUNT];
    logic [COUNT-1:0]        negative;
    logic [COUNT-1:0]        active;
    logic                    gated_clk;

    assign x_step[0] = x_in;
    assign y_step[0] = y_in;
    assign z_step[0] = z_in;

    // Rotate toward the x axis, and leave a vector on the axis where it is
    for (genvar k = 0; k < COUNT; k++) begin : g_iteration
        localparam logic signed [WIDTH-1:0] ANGLE = angle_constant(FIRST + k);

        logic signed [WIDTH-1:0] x_shifted;
        logic signed [WIDTH-1:0] y_shifted;
        logic                    x_round;
        logic                    y_round;
        logic signed [WIDTH-1:0] x_term;
        logic                    x_carry;
        logic signed [WIDTH-1:0] y_term;
        logic                    y_carry;

        combiner_round #(
            .IN_WIDTH  (WIDTH),
            .SHIFT     (FIRST + k),
            .OUT_WIDTH (WIDTH)
        ) u_round_x (
            .value    (x_step[k]),
            .quotient (x_shifted),
            .round_up (x_round),
            .rounded  ()
        );

        combiner_round #(
            .IN_WIDTH  (WIDTH),
            .SHIFT     (FIRST + k),
            .OUT_WIDTH (WIDTH)
        ) u_round_y (
            .value    (y_step[k]),
            .quotient (y_shifted),
            .round_up (y_round),
            .rounded  ()
        );

        // Take each round bit as the adder's carry in. A subtraction adds the complement
        // with the round bit inverted, because -(a + r) = ~a + !r.
        assign negative[k] = y_step[k][WIDTH-1];
        assign active[k] = y_step[k] != '0;
        assign x_term = active[k] ? x_shifted ^ {WIDTH{!negative[k]}} : '0;
        assign x_carry = active[k] && (x_round ^ !negative[k]);
        assign y_step[k+1] = y_step[k] + x_term + WIDTH'(x_carry);

        // Need no test of y = 0 for x, because y and its quotient are then 0 and the direction is positive
        assign y_term = y_shifted ^ {WIDTH{negative[k]}};
        assign y_carry = y_round ^ negative[k];
        assign x_step[k+1] = x_step[k] + y_term + WIDTH'(y_carry);

        assign angle_term[k] = !active[k] ? '0 : negative[k] ? -ANGLE : ANGLE;
        assign z_step[k+1] = z_step[k] + angle_term[k];
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        zero_out <= zero_in;
    end

    if (FIRST == 0) begin : g_angle_code
        logic [1:0]              quadrant_q;
        logic [COUNT-1:0]        negative_q;
        logic [COUNT-1:0]        active_q;
        logic signed [WIDTH-1:0] code_step [COUNT+1];

        // Store the first stage's angle as its quadrant and the iterations' directions, because nothing else moves it
        always_ff @(posedge gated_clk) begin
            quadrant_q <= z_in[WIDTH-1:WIDTH-2];
            negative_q <= negative;
            active_q <= active;
        end

        assign code_step[0] = {quadrant_q, {(WIDTH - 2){1'b0}}};
        for (genvar k = 0; k < COUNT; k++) begin : g_code_step
            localparam logic signed [WIDTH-1:0] ANGLE = angle_constant(FIRST + k);

            assign code_step[k+1] = code_step[k] + (!active_q[k] ? '0 : negative_q[k] ? -ANGLE : ANGLE);
        end

        assign z_out = code_step[COUNT];
    end else begin : g_angle
        always_ff @(posedge gated_clk) begin
            z_out <= z_step[COUNT];
        end
    end

    // Register x and y except in the last stage, whose only result is the angle
    if (LAST) begin : g_last
        assign x_out = x_step[COUNT];
        assign y_out = y_step[COUNT];
    end else begin : g_vector
        always_ff @(posedge gated_clk) begin
            x_out <= x_step[COUNT];
            y_out <= y_step[COUNT];
        end
    end

endmodule
