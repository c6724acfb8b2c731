// Two-entry link queue

module channel_link (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               pop_request,
    input  logic               push,
    input  logic               push_first,
    input  logic [9:0]         push_gauge,
    input  logic signed [35:0] push_real,
    input  logic signed [35:0] push_imag,
    output logic               dropping,
    output logic               link_valid,
    output logic               link_first,
    output logic [9:0]         link_gauge,
    output logic [35:0]        link_re,
    output logic [35:0]        link_im,
    output logic               status_overflow
);

    logic        tail_valid;
    logic        tail_first;
    logic [9:0]  tail_gauge;
    logic [35:0] tail_re;
    logic [35:0] tail_im;
    logic        pop;
    logic        head_load;
    logic        head_from_tail;
    logic        tail_load;
    logic        head_clk;
    logic        tail_clk;

    // Pop first, so that a push meeting a pop on a full queue is kept
    assign pop = pop_request && link_valid;
    assign head_from_tail = pop && tail_valid;
    assign head_load = head_from_tail || (push && !tail_valid && (pop || !link_valid));
    assign tail_load = push && (head_from_tail || (!pop && link_valid && !tail_valid));
    assign dropping = push && !pop && tail_valid;

    // Count valid entries
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
            tail_valid <= 1'b0;
            status_overflow <= 1'b0;
        end else begin
            link_valid <= push || tail_valid || (link_valid && !pop);
            tail_valid <= tail_load || (tail_valid && !pop);
            status_overflow <= dropping;
        end
    end

    // Load the entries through their own clock gates
    clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .test_mode (test_mode),
        .gated_clk (head_clk)
    );

    clock_gate u_tail_gate (
        .clk       (clk),
        .enable    (tail_load),
        .test_mode (test_mode),
        .gated_clk (tail_clk)
    );

    always_ff @(posedge head_clk) begin
        if (head_from_tail) begin
            link_first <= tail_first;
            link_gauge <= tail_gauge;
            link_re <= tail_re;
            link_im <= tail_im;
        end else begin
            link_first <= push_first;
            link_gauge <= push_gauge;
            link_re <= push_real;
            link_im <= push_imag;
        end
    end

    always_ff @(posedge tail_clk) begin
        tail_first <= push_first;
        tail_gauge <= push_gauge;
        tail_re <= push_real;
        tail_im <= push_imag;
    end

    tail_behind_head: assert property (@(posedge clk) disable iff (!rst_n) tail_valid |-> link_valid);

endmodule
