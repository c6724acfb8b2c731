// Unknown control output testbench

`timescale 1ns / 1ps

// Synthesis flattens the wrappers into escaped instance names
`ifdef NETLIST
`define PARTITION_SRAM dut.u_channel0.\u_sram0.u_macro 
`define PRIOR_SRAM dut.\u_prior3.u_macro 
`else
`define PARTITION_SRAM dut.u_channel0.u_sram0.u_macro
`define PRIOR_SRAM dut.u_prior3.u_macro
`endif

module xcheck_tb;
    localparam real PERIOD_NS = 10.0;
    localparam int CHANNELS = 4;
    localparam int SHOT_BINS = 8192;
    localparam int RESET_CYCLES = 8;
    localparam int REPORT_EVERY = 4096;
    localparam int CONTROLS = 6 + 3 * CHANNELS;
    localparam int FIRST_OVERFLOW = 6 + 2 * CHANNELS;

    logic        clk;
    logic        cfg_clk;
    logic        rst_n;
    logic        cfg_rst_n;
    logic [31:0] adc_data[CHANNELS];
    logic [3:0]  adc_start;
    logic        phase_valid;
    logic [47:0] phase_data;
    logic        axi_awvalid;
    logic        axi_awready;
    logic [7:0]  axi_awaddr;
    logic        axi_wvalid;
    logic        axi_wready;
    logic [31:0] axi_wdata;
    logic [3:0]  axi_wstrb;
    logic        axi_bvalid;
    logic        axi_bready;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid;
    logic        axi_arready;
    logic [7:0]  axi_araddr;
    logic        axi_rvalid;
    logic        axi_rready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    wire  [7:0]  scan_out;

    logic [CONTROLS-1:0] controls;
    string               control_names[CONTROLS];
    int                  unknown_count[CONTROLS];
    int                  high_count[CONTROLS];
    bit                  checking;
    longint              cycle;
`ifdef PHASE_DATA_RESET
    bit                  phase_clocked;
    bit                  phase_word_seen;
    longint              phase_word_cycle;
    int                  phase_zero_count;
    int                  phase_nonzero_count;
    int                  phase_unknown_count;
    bit                  phase_failed;
`endif

    combiner dut (
        .*,
        .adc0_data(adc_data[0]),
        .adc1_data(adc_data[1]),
        .adc2_data(adc_data[2]),
        .adc3_data(adc_data[3]),
        .adc0_start(adc_start[0]),
        .adc1_start(adc_start[1]),
        .adc2_start(adc_start[2]),
        .adc3_start(adc_start[3]),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'h00)
    );

    // Collect the control outputs, the partitions' as seen at the top
    assign controls[0] = phase_valid;
    assign controls[1] = axi_awready;
    assign controls[2] = axi_wready;
    assign controls[3] = axi_bvalid;
    assign controls[4] = axi_arready;
    assign controls[5] = axi_rvalid;
    assign controls[6] = dut.u_channel0.link_valid;
    assign controls[7] = dut.u_channel1.link_valid;
    assign controls[8] = dut.u_channel2.link_valid;
    assign controls[9] = dut.u_channel3.link_valid;
    assign controls[10] = dut.u_channel0.status_short_shot;
    assign controls[11] = dut.u_channel1.status_short_shot;
    assign controls[12] = dut.u_channel2.status_short_shot;
    assign controls[13] = dut.u_channel3.status_short_shot;
    assign controls[14] = dut.u_channel0.status_overflow;
    assign controls[15] = dut.u_channel1.status_overflow;
    assign controls[16] = dut.u_channel2.status_overflow;
    assign controls[17] = dut.u_channel3.status_overflow;

    initial begin
        control_names = '{"phase_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
            "u_channel0.link_valid", "u_channel1.link_valid", "u_channel2.link_valid", "u_channel3.link_valid",
            "u_channel0.status_short_shot", "u_channel1.status_short_shot", "u_channel2.status_short_shot",
            "u_channel3.status_short_shot", "u_channel0.status_overflow", "u_channel1.status_overflow",
            "u_channel2.status_overflow", "u_channel3.status_overflow"};
    end

    // Clocks: cfg_clk toggles at every rising clk edge, so the rising edges align
    initial begin
        clk = 1'b0;
        cfg_clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2) clk = 1'b1;
            cfg_clk = ~cfg_clk;
            #(PERIOD_NS / 2) clk = 1'b0;
        end
    end

    // Judge every control output at each falling edge once both resets are released
    always @(negedge clk) begin
        cycle++;
        if (checking) begin
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(controls[index])) begin
                    unknown_count[index]++;
                    if (unknown_count[index] <= 3) begin
                        $display("ERROR cycle %0d: %s is %b", cycle, control_names[index], controls[index]);
                    end
                end else if (controls[index]) begin
                    high_count[index]++;
                end
            end
        end
        if (cycle % REPORT_EVERY == 0) begin
            $display("cycle %0d", cycle);
        end
    end

`ifdef PHASE_DATA_RESET
    // Judge phase_data at each falling edge after the first rising edge: 0
    // until the first word, and known in every cycle. The clock's start at
    // time 0 counts as a falling edge, before any reset has acted.
    always @(posedge clk) begin
        phase_clocked = 1'b1;
    end

    always @(negedge clk) begin
        if (phase_clocked) begin
            if (phase_valid === 1'b1 && !phase_word_seen) begin
                phase_word_seen = 1'b1;
                phase_word_cycle = cycle;
            end
            if ($isunknown(phase_data)) begin
                phase_unknown_count++;
                if (phase_unknown_count <= 3) begin
                    $display("ERROR cycle %0d: phase_data is %h", cycle, phase_data);
                end
            end else if (!phase_word_seen && phase_data != 48'd0) begin
                phase_nonzero_count++;
                if (phase_nonzero_count <= 3) begin
                    $display("ERROR cycle %0d: phase_data is %h before the first word", cycle, phase_data);
                end
            end else if (!phase_word_seen) begin
                phase_zero_count++;
            end
        end
    end
`endif

    // Wait for the write or read ready output at a cfg_clk edge, 32 cycles at most
    task automatic wait_ready(bit read);
        for (int wait_cycles = 0; wait_cycles < 32; wait_cycles++) begin
            @(posedge cfg_clk);
            if ((read ? axi_arready : axi_awready) === 1'b1) begin
                break;
            end
        end
        #1;
    endtask

    // Drive the AXI4-Lite inputs just after a cfg_clk edge, and wait for a handshake
    task automatic axi_write(logic [7:0] address, logic [31:0] data);
        @(posedge cfg_clk);
        #1;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        axi_awaddr = address;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        axi_bready = 1'b1;
        wait_ready(1'b0);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        repeat (2) @(posedge cfg_clk);
    endtask

    task automatic axi_read(logic [7:0] address);
        @(posedge cfg_clk);
        #1;
        axi_arvalid = 1'b1;
        axi_araddr = address;
        axi_rready = 1'b1;
        wait_ready(1'b1);
        axi_arvalid = 1'b0;
        repeat (2) @(posedge cfg_clk);
        $display("read %h: %h", address, axi_rdata);
    endtask

    // Send shots of the given lengths on one channel, bins of random data
    task automatic send_shots(int channel, int offset, int lengths[$]);
        repeat (offset) @(posedge clk);
        foreach (lengths[shot]) begin
            for (int bin = 0; bin < lengths[shot]; bin++) begin
                #1;
                adc_start[channel] = bin == 0;
                adc_data[channel] = $urandom;
                @(posedge clk);
            end
        end
        #1;
        adc_start[channel] = 1'b0;
    endtask

    initial begin
        int lengths[$];
        int failed;

        // Hold both resets with every input known
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        adc_start = '0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            adc_data[channel] = '0;
        end
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_rready = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);

        // See that the SRAMs start unknown, a partition's and a prior one
        if (!$isunknown(`PARTITION_SRAM.i_SRAM_1P_behavioral_bm_bist.memory[0])
            || !$isunknown(`PRIOR_SRAM.i_SRAM_1P_behavioral_bm_bist.memory[1023])) begin
            $display("XCHECK FAIL: the SRAMs do not start unknown");
            $finish;
        end

        #1;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        checking = 1'b1;
        $display("resets released at cycle %0d, SRAM contents still unknown", cycle);

        // Enable every channel with a small averaging shift
        axi_write(8'h08, 32'd2);
        axi_write(8'h04, 32'hF);
        axi_read(8'h00);

        // Priming, first and running shots, then a short shot and part of another
        lengths = '{SHOT_BINS, SHOT_BINS, SHOT_BINS, 500, 1000};
        fork
            send_shots(0, 0, lengths);
            send_shots(1, 37, lengths);
            send_shots(2, 74, lengths);
            send_shots(3, 111, lengths);
        join
        axi_read(8'h0C);
        repeat (64) @(posedge clk);

        failed = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            $display("%s: unknown in %0d cycles, high in %0d", control_names[index], unknown_count[index],
                high_count[index]);
            if (unknown_count[index] > 0) begin
                failed++;
            end else if (high_count[index] == 0 && index < FIRST_OVERFLOW) begin
                // Only the overflow pulses may stay low, since this traffic never fills a link
                $display("ERROR %s was never high, so the run did not exercise it", control_names[index]);
                failed++;
            end
        end
`ifdef PHASE_DATA_RESET
        $display("phase_data: 0 in %0d cycles before the first word at cycle %0d, not 0 in %0d, unknown in %0d",
            phase_zero_count, phase_word_cycle, phase_nonzero_count, phase_unknown_count);
        phase_failed = phase_nonzero_count > 0 || phase_unknown_count > 0 || phase_zero_count == 0;
        if (!phase_word_seen) begin
            $display("ERROR phase_valid was never high, so the run did not reach the first word");
            phase_failed = 1'b1;
        end
`endif
        if (failed > 0) begin
            $display("XCHECK FAIL: %0d of %0d control outputs unknown after reset or never exercised", failed,
                CONTROLS);
`ifdef PHASE_DATA_RESET
        end else if (phase_failed) begin
            $display("XCHECK FAIL: phase_data not 0 from reset to the first word, or unknown after it");
`endif
        end else begin
            $display("XCHECK PASS: %0d control outputs known in all %0d cycles after reset", CONTROLS,
                cycle - RESET_CYCLES);
        end
        $finish;
    end
endmodule
