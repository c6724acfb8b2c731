// Round to nearest, ties to even

module combiner_round #(
    parameter int IN_WIDTH = 29,
    parameter int SHIFT = 7,
    parameter int OUT_WIDTH = 22
) (
    input  logic signed [IN_WIDTH-1:0]  value,
    output logic signed [IN_WIDTH-1:0]  quotient,
    output logic                        round_up,
    output logic signed [OUT_WIDTH-1:0] rounded
);

    if (SHIFT == 0) begin : g_exact
        assign quotient = value;
        assign round_up = 1'b0;
    end else begin : g_round
        logic sticky;

        // Split off the quotient and the bits below the half
        assign quotient = value >>> SHIFT;
        if (SHIFT == 1) begin : g_no_sticky
            assign sticky = 1'b0;
        end else begin : g_sticky
            assign sticky = |value[SHIFT-2:0];
        end

        // Round up above the half, and at the half only to an even quotient
        assign round_up = value[SHIFT-1] & (sticky | quotient[0]);
    end

    assign rounded = OUT_WIDTH'(quotient + IN_WIDTH'(round_up));

endmodule
