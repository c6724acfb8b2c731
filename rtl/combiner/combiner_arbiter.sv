// Link arbiter

module combiner_arbiter (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [3:0]       link_valid,
    input  logic [3:0]       link_first,
    input  logic [3:0][9:0]  link_gauge,
    input  logic [3:0][35:0] link_re,
    input  logic [3:0][35:0] link_im,
    output logic [3:0]       link_ready,
    output logic             even_slot,
    output logic             grant_valid,
    output logic [1:0]       grant_channel,
    output logic             grant_first,
    output logic [9:0]       grant_gauge,
    output logic [35:0]      grant_re,
    output logic [35:0]      grant_im
);

    logic [3:0] valid_q;
    logic [1:0] last_channel;
    logic       previous_granted;
    logic       blocked_first;
    logic [3:0] eligible;
    logic       found;
    logic [1:0] chosen;

    // Register the head-valid flags
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_q <= 4'b0000;
        end else begin
            valid_q <= link_valid;
        end
    end

    // Alternate grant slots
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            even_slot <= 1'b0;
        end else begin
            even_slot <= !even_slot;
        end
    end

    // Hold back the link granted in the previous slot, because its pop is not yet visible
    always_comb begin
        for (int link = 0; link < 4; link++) begin
            eligible[link] = valid_q[link] && !(previous_granted && last_channel == 2'(link));
        end
    end

    // Serve the blocked link first, else round robin
    always_comb begin
        found = 1'b0;
        chosen = last_channel;
        if (blocked_first && valid_q[last_channel]) begin
            found = 1'b1;
        end else begin
            for (int offset = 4; offset >= 1; offset--) begin
                if (eligible[2'(last_channel + 2'(offset))]) begin
                    found = 1'b1;
                    chosen = 2'(last_channel + 2'(offset));
                end
            end
        end
    end

    assign grant_valid = even_slot && found;
    assign grant_channel = chosen;

    // Update the state once a slot
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            last_channel <= 2'd3;
            previous_granted <= 1'b0;
            blocked_first <= 1'b0;
        end else if (even_slot) begin
            previous_granted <= grant_valid;
            blocked_first <= !grant_valid && previous_granted && valid_q[last_channel];
            if (grant_valid) begin
                last_channel <= chosen;
            end
        end
    end

    // Pop the granted link
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            link_ready <= 4'b0000;
        end else if (grant_valid) begin
            link_ready <= 4'b0001 << chosen;
        end else begin
            link_ready <= 4'b0000;
        end
    end

    // Take the head entry straight from the link
    assign grant_first = link_first[chosen];
    assign grant_gauge = link_gauge[chosen];
    assign grant_re = link_re[chosen];
    assign grant_im = link_im[chosen];

    grant_in_even_slot: assert property (@(posedge clk) disable iff (!reset_n)
        grant_valid |-> even_slot);

    no_grant_after_own_grant: assert property (@(posedge clk) disable iff (!reset_n)
        grant_valid && $past(grant_valid, 2) |-> grant_channel != $past(grant_channel, 2));

    one_pop_at_a_time: assert property (@(posedge clk) disable iff (!reset_n)
        $onehot0(link_ready));

endmodule
