// Estimate SRAM access and bank select

module channel_estimate_access (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             read_bin,
    input  logic [12:0]      read_index,
    input  logic [12:0]      select_index,
    input  logic [12:0]      write_index,
    input  logic [6:2]       shot_first,
    input  logic             cancel,
    input  logic [31:0]      write_odd,
    input  logic [31:0]      write_even,
    input  logic [3:0][63:0] read_data,
    output logic [3:0]       read_enable,
    output logic [3:0]       write_enable,
    output logic [3:0][9:0]  address,
    output logic [63:0]      write_data,
    output logic [31:0]      estimate
);

    logic [3:0]       read_delayed;
    logic [3:0]       bank_clk;
    logic [3:0][63:0] bank_word;
    logic [7:2]       write_due;
    logic [7:2]       ends_now;
    logic             write_now;
    logic [63:0]      selected_word;

    // Read each word at its even bin
    always_comb begin
        for (int bank = 0; bank < 4; bank++)
            read_enable[bank] = read_bin && !read_index[0] && read_index[12:11] == 2'(bank);
    end

    // Find the stages that hold bins of the shot that a start now ends
    assign ends_now[2] = cancel;

    for (genvar stage = 3; stage <= 7; stage++) begin : gen_ends_now
        assign ends_now[stage] = ends_now[stage - 1] && !shot_first[stage - 1];
    end

    // Carry each odd bin's write to stage 7 and drop it if its shot ends first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_due <= '0;
        end else begin
            write_due[2] <= read_bin && read_index[0];
            write_due[7:3] <= write_due[6:2] & ~ends_now[6:2];
        end
    end

    // Write each word seven cycles after its read
    assign write_now = write_due[7] && !ends_now[7];

    always_comb begin
        for (int bank = 0; bank < 4; bank++)
            write_enable[bank] = write_now && write_index[12:11] == 2'(bank);
    end

    // Give every SRAM the address of its own access in this cycle
    always_comb begin
        for (int bank = 0; bank < 4; bank++)
            address[bank] = write_enable[bank] ? write_index[10:1] : read_index[10:1];
    end

    assign write_data = {write_odd, write_even};

    // Register each SRAM output next to its pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_delayed <= '0;
        else
            read_delayed <= read_enable;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
        clock_gate u_gate (
            .clk       (clk),
            .enable    (read_delayed[bank]),
            .test_mode (test_mode),
            .gated_clk (bank_clk[bank])
        );

        logic [63:0] word;

        always_ff @(posedge bank_clk[bank]) begin
            word <= read_data[bank];
        end

        assign bank_word[bank] = word;
    end

    // Select the bank and the half of the bin in stage 3
    assign selected_word = bank_word[select_index[12:11]];

    always_ff @(posedge clk) begin
        estimate <= select_index[0] ? selected_word[63:32] : selected_word[31:0];
    end

    // One read and at most one write a cycle, on different SRAMs
    read_single: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(read_enable));
    write_odd_bin: assert property (@(posedge clk) disable iff (!rst_n) write_now |-> write_index[0]);
    access_apart: assert property (@(posedge clk) disable iff (!rst_n) (read_enable & write_enable) == '0);

endmodule
