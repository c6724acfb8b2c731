// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
    localparam int CHAINS = 8;
    localparam real PERIOD_NS = 40.0;
    localparam int EXTRA_CYCLES = 64;
    localparam int REPORT_EVERY = 100;

    logic               clk;
    logic               rst_n;
    logic               scan_en;
    logic               test_mode;
    logic [CHAINS-1:0]  scan_in;
    wire  [CHAINS-1:0]  scan_out;

    int                 length[CHAINS];
    bit                 inverted[CHAINS];
    bit                 sent[CHAINS][$];
    int                 checked[CHAINS];
    int                 errors[CHAINS];
    int                 unknown[CHAINS];
    logic [31:0]        random_state[CHAINS];

`ifdef COMBINER
    logic cfg_rst_n;

    combiner dut (
        .clk(clk),
        .cfg_clk(clk),
        .rst_n(rst_n),
        .cfg_rst_n(cfg_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`else
    channel dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`endif

    // Both clocks run at the shift period with rising edges aligned, so one
    // signal drives them
    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2) clk = ~clk;
    end

    // Read the traced chain lengths, one line a chain: index, flops, inversion
    task automatic read_chains(string path);
        int file;
        int index;
        int flops;
        int flip;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL: cannot open the chain file %s", path);
            $finish;
        end
        for (int k = 0; k < CHAINS; k++) begin
            length[k] = -1;
        end
        while ($fscanf(file, "%d %d %d", index, flops, flip) == 3) begin
            if (index >= 0 && index < CHAINS) begin
                length[index] = flops;
                inverted[index] = flip != 0;
            end
        end
        $fclose(file);
        for (int k = 0; k < CHAINS; k++) begin
            if (length[k] < 1) begin
                $display("SCAN SHIFT FAIL: chain %0d has no length in %s", k, path);
                $finish;
            end
        end
    endtask

    initial begin
        string chain_file;
        int    longest;
        int    cycles;
        int    seed;
        int    failed;

        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("SCAN SHIFT FAIL: no +chains=FILE given");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        read_chains(chain_file);
        for (int k = 0; k < CHAINS; k++) begin
            random_state[k] = 32'h9E37_79B9 * (seed + k + 1);
        end
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            longest = length[k] > longest ? length[k] : longest;
        end
        cycles = 2 * longest + EXTRA_CYCLES;
        $display("shifting %0d cycles at %0.1f ns through eight chains, the longest %0d flops", cycles, PERIOD_NS,
            longest);

        // Hold shift mode with both resets released
        scan_en = 1'b1;
        test_mode = 1'b1;
        rst_n = 1'b1;
`ifdef COMBINER
        cfg_rst_n = 1'b1;
`endif
        scan_in = '0;

        // Sample each output and drive each input at the falling edge, so that
        // the bit driven at falling edge n leaves its chain at falling edge
        // n + length
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                if (cycle >= length[k]) begin
                    logic expected;
                    expected = sent[k][cycle - length[k]] ^ inverted[k];
                    if ($isunknown(scan_out[k])) begin
                        unknown[k]++;
                        errors[k]++;
                    end else if (scan_out[k] !== expected) begin
                        errors[k]++;
                    end
                    if (errors[k] > 0 && errors[k] <= 3 && (scan_out[k] !== expected)) begin
                        $display("ERROR chain %0d: cycle %0d, scan_out %b, expected %b (bit %0d)", k, cycle,
                            scan_out[k], expected, cycle - length[k]);
                    end
                    checked[k]++;
                end
                random_state[k] ^= random_state[k] << 13;
                random_state[k] ^= random_state[k] >> 17;
                random_state[k] ^= random_state[k] << 5;
                sent[k].push_back(random_state[k][0]);
                scan_in[k] = sent[k][cycle];
            end
            if (cycle > 0 && cycle % REPORT_EVERY == 0) begin
                $display("cycle %0d of %0d", cycle, cycles);
            end
        end

        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown", k, length[k], checked[k],
                errors[k] - unknown[k], unknown[k]);
            if (errors[k] > 0 || checked[k] < length[k]) begin
                failed++;
            end
        end
        if (failed > 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end
endmodule
