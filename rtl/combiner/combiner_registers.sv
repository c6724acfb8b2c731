// AXI4-Lite register slave

module combiner_registers #(
    parameter int ITERATIONS = 16
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        awvalid,
    output logic        awready,
    input  logic [7:0]  awaddr,
    input  logic        wvalid,
    output logic        wready,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
    output logic        bvalid,
    input  logic        bready,
    output logic [1:0]  bresp,
    input  logic        arvalid,
    output logic        arready,
    input  logic [7:0]  araddr,
    output logic        rvalid,
    input  logic        rready,
    output logic [31:0] rdata,
    output logic [1:0]  rresp,
    input  logic [7:0]  status,
    output logic [3:0]  channel_enable,
    output logic [3:0]  average_shift,
    output logic [7:0]  status_clear
);

    localparam logic [5:0] ID_WORD = 6'h00;
    localparam logic [5:0] ENABLE_WORD = 6'h01;
    localparam logic [5:0] AVERAGE_WORD = 6'h02;
    localparam logic [5:0] STATUS_WORD = 6'h03;
    localparam logic [5:0] PARAMETERS_WORD = 6'h04;

    logic        write_fire;
    logic        write_lane;
    logic        read_fire;
    logic [31:0] read_value;
    logic        read_clk;

    // Take address and data together
    assign awready = awvalid && wvalid && !bvalid && reset_n;
    assign wready = awready;
    assign write_fire = awready;
    assign write_lane = write_fire && wstrb[0];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bvalid <= 1'b0;
        end else if (write_fire) begin
            bvalid <= 1'b1;
        end else if (bready) begin
            bvalid <= 1'b0;
        end
    end

    assign bresp = 2'b00;

    // Write the configuration registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            channel_enable <= 4'h0;
            average_shift <= 4'h8;
        end else if (write_lane) begin
            if (awaddr[7:2] == ENABLE_WORD) begin
                channel_enable <= wdata[3:0];
            end
            if (awaddr[7:2] == AVERAGE_WORD) begin
                average_shift <= wdata[3:0];
            end
        end
    end

    // Present a STATUS write for one cycle
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            status_clear <= 8'h00;
        end else if (write_lane && awaddr[7:2] == STATUS_WORD) begin
            status_clear <= wdata[7:0];
        end else begin
            status_clear <= 8'h00;
        end
    end

    // Accept one read at a time
    assign arready = !rvalid && reset_n;
    assign read_fire = arvalid && arready;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            rvalid <= 1'b0;
        end else if (read_fire) begin
            rvalid <= 1'b1;
        end else if (rready) begin
            rvalid <= 1'b0;
        end
    end

    always_comb begin
        case (araddr[7:2])
            ID_WORD:         read_value = 32'h4D50_5343;
            ENABLE_WORD:     read_value = {28'd0, channel_enable};
            AVERAGE_WORD:    read_value = {28'd0, average_shift};
            STATUS_WORD:     read_value = {24'd0, status};
            PARAMETERS_WORD: read_value = 32'(ITERATIONS);
            default:         read_value = 32'd0;
        endcase
    end

    clock_gate u_gate_read (
        .clk       (clk),
        .enable    (read_fire),
        .test_mode (test_mode),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        rdata <= read_value;
    end

    assign rresp = 2'b00;

endmodule
