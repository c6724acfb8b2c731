// Reset synchronizer wrapper

module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic stage1_n;
    logic stage2_n;

    // Assert at once, release on the second clock edge
    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    // Bypass in test mode so that scan controls the reset pin directly
    assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
