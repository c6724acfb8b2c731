// Window accumulator and vector state

module channel_accumulator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               processed,
    input  logic               shot_first,
    input  logic               priming,
    input  logic [12:0]        bin_index,
    input  logic signed [32:0] rotated_real,
    input  logic signed [32:0] rotated_imag,
    input  logic               dropping,
    output logic               push,
    output logic               push_first,
    output logic [9:0]         push_gauge,
    output logic signed [35:0] push_real,
    output logic signed [35:0] push_imag
);

    typedef enum logic [1:0] {
        SILENT  = 2'd0,
        FIRST   = 2'd1,
        RUNNING = 2'd2
    } vector_state_t;

    vector_state_t      state;
    logic               reached_end;
    logic               dropped;
    logic               complete;
    logic signed [35:0] sum_real;
    logic signed [35:0] sum_imag;

    // Add the rotated bin, restarting at each reference bin
    assign push_real = (bin_index[2:0] == 3'd0 ? 36'sd0 : sum_real) + 36'(rotated_real);
    assign push_imag = (bin_index[2:0] == 3'd0 ? 36'sd0 : sum_imag) + 36'(rotated_imag);

    always_ff @(posedge clk) begin
        sum_real <= push_real;
        sum_imag <= push_imag;
    end

    // Send the gauge vector with bin 8g + 7 of a first or running shot
    assign push = processed && bin_index[2:0] == 3'd7 && state != SILENT;
    assign push_first = state == FIRST;
    assign push_gauge = bin_index[12:3];

    // Decide first or running once the previous shot's last vector has met the link
    assign complete = reached_end && !dropped;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SILENT;
            reached_end <= 1'b0;
            dropped <= 1'b0;
        end else if (shot_first) begin
            reached_end <= 1'b0;
            dropped <= 1'b0;
            if (priming)
                state <= SILENT;
            else if (state == SILENT)
                state <= FIRST;
            else if (state == FIRST && complete)
                state <= RUNNING;
        end else begin
            if (processed && bin_index == 13'd8191)
                reached_end <= 1'b1;
            if (dropping)
                dropped <= 1'b1;
        end
    end

    state_legal: assert property (@(posedge clk) disable iff (!rst_n) state != 2'd3);

endmodule
