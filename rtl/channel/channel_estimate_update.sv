// Estimate update with dithered rounding

module channel_estimate_update (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               processed,
    input  logic               shot_first_ahead,
    input  logic [3:0]         shift,
    input  logic signed [15:0] product_real,
    input  logic signed [15:0] product_imag,
    input  logic [31:0]        estimate,
    output logic [31:0]        write_odd,
    output logic [31:0]        write_even
);

    logic [15:0]        lfsr;
    logic [15:0]        lfsr_stepped;
    logic [14:0]        dither_real;
    logic [14:0]        dither_imag;
    logic signed [15:0] updated_real;
    logic signed [15:0] updated_imag;
    logic [31:0]        updated;
    logic [31:0]        updated_stage5;
    logic [31:0]        updated_stage6;

    function automatic logic [15:0] lfsr_step(input logic [15:0] state);
        return {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    endfunction

    // Step once for every processed bin and once at the start of every processed
    // shot. The start step is taken while bin 0 is one stage ahead, so that the
    // register already holds the state of bin 0 and the dither needs no extra step.
    assign lfsr_stepped = processed ? lfsr_step(lfsr) : lfsr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lfsr <= 16'hACE1;
        else if (shot_first_ahead)
            lfsr <= lfsr_step(lfsr_stepped);
        else
            lfsr <= lfsr_stepped;
    end

    // Take the low k bits for the real part and the high k bits for the imaginary part
    assign dither_real = lfsr[14:0] & ~(15'h7FFF << shift);
    assign dither_imag = 15'(lfsr >> (5'd16 - 5'(shift)));

    assign updated_real = step(product_real, estimate[31:16], dither_real, shift);
    assign updated_imag = step(product_imag, estimate[15:0], dither_imag, shift);
    assign updated = {updated_real, updated_imag};

    // Hold each new estimate until the write of its word
    always_ff @(posedge clk) begin
        updated_stage5 <= updated;
        updated_stage6 <= updated_stage5;
        write_odd <= updated_stage6;
        write_even <= write_odd;
    end

    // Move the estimate by (P - E + u) >>> k. Take P outright at k = 0, so that
    // priming never passes an unwritten word through the arithmetic.
    function automatic logic signed [15:0] step(
        input logic signed [15:0] target,
        input logic signed [15:0] current,
        input logic [14:0]        dither,
        input logic [3:0]         amount
    );
        logic signed [17:0] difference;
        logic signed [18:0] sum;
        difference = 18'(target) - 18'(current) + 18'(signed'({1'b0, dither}));
        sum = 19'(current) + 19'(difference >>> amount);
        if (amount == 4'd0)
            return target;
        else if (sum > 19'sd32767)
            return 16'sd32767;
        else if (sum < -19'sd32768)
            return -16'sd32768;
        else
            return sum[15:0];
    endfunction

endmodule
