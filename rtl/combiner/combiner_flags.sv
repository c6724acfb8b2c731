// Sticky status flags

module combiner_flags (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       config_reset_n,
    input  logic [3:0] short_shot,
    input  logic [3:0] overflow,
    input  logic [7:0] status_clear,
    output logic [7:0] status
);

    logic       clear_seen;
    logic [7:0] clear_now;
    logic [7:0] set_now;

    // Act on a clear at the first core edge after the write only; it is held for two
    assign clear_now = clear_seen ? 8'h00 : status_clear;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clear_seen <= 1'b0;
        end else begin
            clear_seen <= |status_clear;
        end
    end

    // Let a set win over a clear, and hold the flags clear while the registers are in reset
    assign set_now = {overflow, short_shot};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            status <= 8'h00;
        end else if (!config_reset_n) begin
            status <= 8'h00;
        end else begin
            status <= (status & ~clear_now) | set_now;
        end
    end

endmodule
