// Shot control and bin tags

module channel_control (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic             enable,
    input  logic [3:0]       average_shift,
    output logic [6:1]       processed,
    output logic [6:1]       shot_first,
    output logic [6:1]       priming,
    output logic [4:1][3:0]  shift,
    output logic [7:1][12:0] bin_index,
    output logic             cancel,
    output logic             short_shot
);

    typedef enum logic [1:0] {
        OFF      = 2'd0,
        PRIMING  = 2'd1,
        UPDATING = 2'd2
    } estimate_state_t;

    estimate_state_t state;
    estimate_state_t start_state;
    estimate_state_t bin_state;
    logic [13:0]     next_bin;
    logic [3:0]      shot_shift;
    logic            in_shot;
    logic            bin_processed;
    logic [12:0]     bin_number;
    logic [3:0]      bin_shift;
    logic [6:2]      processed_tag;
    logic [6:2]      shot_first_tag;
    logic [6:2]      priming_tag;
    logic [4:2][3:0] shift_tag;
    logic [7:2][12:0] index_tag;

    // Choose the state of a new shot
    always_comb begin
        if (!enable)
            start_state = OFF;
        else if (state == OFF)
            start_state = PRIMING;
        else if (state == PRIMING && !next_bin[13])
            start_state = PRIMING;
        else
            start_state = UPDATING;
    end

    // Tag the bin in the port register
    assign bin_state = start ? start_state : state;
    assign in_shot = start || !next_bin[13];
    assign bin_processed = in_shot && bin_state != OFF;
    assign bin_number = start ? 13'd0 : next_bin[12:0];

    // Take the shift as 0 while priming, so that the estimate is replaced by P
    always_comb begin
        if (!start)
            bin_shift = shot_shift;
        else if (start_state == PRIMING)
            bin_shift = 4'd0;
        else
            bin_shift = average_shift;
    end

    // Cancel the pending writes of a shot that a start ends early
    assign cancel = start && state != OFF && !next_bin[13];

    // Count bins and hold the shot state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= OFF;
            next_bin <= 14'h2000;
            short_shot <= 1'b0;
        end else begin
            if (start)
                state <= start_state;
            if (in_shot)
                next_bin <= {1'b0, bin_number} + 14'd1;
            short_shot <= cancel;
        end
    end

    always_ff @(posedge clk) begin
        if (start)
            shot_shift <= bin_shift;
    end

    // Carry the tags down the pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            processed_tag <= '0;
            shot_first_tag <= '0;
        end else begin
            processed_tag <= processed[5:1];
            shot_first_tag <= shot_first[5:1];
        end
    end

    always_ff @(posedge clk) begin
        priming_tag <= priming[5:1];
        shift_tag <= shift[3:1];
        index_tag <= bin_index[6:1];
    end

    assign processed = {processed_tag, bin_processed};
    assign shot_first = {shot_first_tag, start && start_state != OFF};
    assign priming = {priming_tag, bin_state == PRIMING};
    assign shift = {shift_tag, bin_shift};
    assign bin_index = {index_tag, bin_number};

    // A bin 0 is always a processed bin
    first_is_processed: assert property (@(posedge clk) disable iff (!rst_n) (shot_first & ~processed) == '0);
    state_legal: assert property (@(posedge clk) disable iff (!rst_n) state != 2'd3);

endmodule
