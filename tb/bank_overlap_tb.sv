// Estimate bank overlap testbench

`timescale 1ns / 1ps

// Take the pins of one estimate SRAM and the estimate register of a channel
`define TAP_SRAM(c, b) \
    assign sram_enable[c][b] = dut.u_channel``c``.u_sram``b``.u_macro.A_MEN; \
    assign sram_read[c][b] = dut.u_channel``c``.u_sram``b``.u_macro.A_REN; \
    assign sram_write[c][b] = dut.u_channel``c``.u_sram``b``.u_macro.A_WEN; \
    assign sram_address[c][b] = dut.u_channel``c``.u_sram``b``.u_macro.A_ADDR; \
    assign sram_data[c][b] = dut.u_channel``c``.u_sram``b``.u_macro.A_DIN;

`define TAP_CHANNEL(c) \
    `TAP_SRAM(c,0) \
    `TAP_SRAM(c,1) \
    `TAP_SRAM(c,2) \
    `TAP_SRAM(c,3) \
    assign estimate[c] = dut.u_channel``c``.u_access.estimate;

module bank_overlap_tb;
    import combiner_model_pkg::*;

    localparam real PERIOD_NS = 10.0;
    localparam int BANKS = 4;
    localparam int FIRST_START = 100;
    localparam int CUT_SHOTS = 4;
    localparam int DRAIN_EDGES = 300;
    localparam int MAX_ERRORS = 20;
    localparam int AXI_TIMEOUT = 64;
    localparam logic [7:0] ADDRESS_ENABLE = 8'h04;
    localparam logic [7:0] ADDRESS_AVERAGE = 8'h08;
    localparam logic [7:0] ADDRESS_PARAMETERS = 8'h10;

    // Every channel runs whole shots, each followed by a gap of 1, 3 or 5
    // cycles, in its own order. Shots cut after 2,050, 2,051 and 6,150 bins
    // cross a bank boundary and end among its writes, and a shot of 3 bins
    // follows a whole one.
    localparam int GAPS[CHANNELS][4] = '{'{1, 3, 5, 1}, '{3, 5, 1, 3}, '{5, 1, 3, 5}, '{1, 1, 1, 1}};
    localparam int CUTS[CUT_SHOTS] = '{2050, 2051, 3, 6150};

    // A whole shot leaves words 4,093 to 4,095 to be written in the shot
    // cycles 8,193, 8,195 and 8,197, so a start 1, 3 or 5 cycles after it
    // reads bank 0 in 3, 2 or 1 of them, and a shot of 3 bins in 2, 2 or 1.
    // The gaps above give 34 such cycles in all.
    localparam int SAME_CYCLE_MINIMUM = 34;

    // Each of the five whole shots writes words 1,021 to 1,023 of a bank in
    // the cycles after reads of the next bank, at three boundaries
    localparam int AFTER_READ_MINIMUM = 5 * 9 * CHANNELS;

    typedef struct {
        longint      due_edge;
        longint      start_edge;
        int          word;
        logic [63:0] data;
    } sram_access_t;

    typedef struct {
        longint      due_edge;
        int          bin;
        bit          known;
        logic [31:0] value;
    } estimate_due_t;

    // Clocks: cfg_clk toggles at every rising clk edge, so the rising edges align
    logic   clk;
    logic   cfg_clk;
    longint edge_number;

    // Ports of the block
    logic                rst_n;
    logic                cfg_rst_n;
    logic [31:0]         adc_data[CHANNELS];
    logic [CHANNELS-1:0] adc_start;
    logic                phase_valid;
    logic [47:0]         phase_data;
    logic                axi_awvalid;
    logic                axi_awready;
    logic [7:0]          axi_awaddr;
    logic                axi_wvalid;
    logic                axi_wready;
    logic [31:0]         axi_wdata;
    logic                axi_bvalid;
    logic                axi_bready;
    logic [1:0]          axi_bresp;
    logic                axi_arvalid;
    logic                axi_arready;
    logic [7:0]          axi_araddr;
    logic                axi_rvalid;
    logic                axi_rready;
    logic [31:0]         axi_rdata;
    logic [1:0]          axi_rresp;
    logic [7:0]          scan_out;

    combiner dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (cfg_rst_n),
        .adc0_data   (adc_data[0]),
        .adc0_start  (adc_start[0]),
        .adc1_data   (adc_data[1]),
        .adc1_start  (adc_start[1]),
        .adc2_data   (adc_data[2]),
        .adc2_start  (adc_start[2]),
        .adc3_data   (adc_data[3]),
        .adc3_start  (adc_start[3]),
        .phase_valid (phase_valid),
        .phase_data  (phase_data),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (4'hF),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // Estimate SRAM pins and estimate registers
    logic [BANKS-1:0] sram_enable[CHANNELS];
    logic [BANKS-1:0] sram_read[CHANNELS];
    logic [BANKS-1:0] sram_write[CHANNELS];
    logic [9:0]       sram_address[CHANNELS][BANKS];
    logic [63:0]      sram_data[CHANNELS][BANKS];
    logic [31:0]      estimate[CHANNELS];

    `TAP_CHANNEL(0)
    `TAP_CHANNEL(1)
    `TAP_CHANNEL(2)
    `TAP_CHANNEL(3)

    // Run state
    combiner_model model;
    bit            model_ready;
    bit            finished;
    int            errors;
    logic [3:0]    register_enable;
    logic [3:0]    register_average;
    longint        shot_starts[CHANNELS][$];
    longint        start_edge[CHANNELS];
    longint        last_start;
    sram_access_t  reads_due[CHANNELS][$];
    sram_access_t  writes_due[CHANNELS][$];
    estimate_due_t estimates_due[CHANNELS][$];
    phase_word_t   words_due[CHANNELS][$];
    int            last_read_bank[CHANNELS];
    longint        same_cycle_count;
    longint        after_read_count;
    longint        reads_checked;
    longint        writes_checked;
    longint        estimates_checked;
    longint        words_checked;

    task automatic fail(string message);
        if (finished)
            return;
        errors++;
        if (errors <= MAX_ERRORS)
            $display("ERROR [edge %0d] %s", edge_number, message);
        if (errors == MAX_ERRORS)
            finish_run();
    endtask

    // Print the figures and the verdict last, then stop
    task automatic finish_run();
        if (finished)
            return;
        finished = 1;
        if (model_ready && model_errors != 0) begin
            $display("ERROR model reported %0d inconsistencies", model_errors);
            errors++;
        end
        $display("FIGURE same_cycle_write_read %0d", same_cycle_count);
        $display("FIGURE write_after_other_read %0d", after_read_count);
        $display("FIGURE checked sram_reads %0d sram_writes %0d estimates %0d phase_words %0d",
                 reads_checked, writes_checked, estimates_checked, words_checked);
        if (errors == 0) begin
            $display("BANK OVERLAP PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BANK OVERLAP FAIL");
        end
        $finish;
    endtask

    function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b);
        logic [31:0] h;
        h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B_3C6D;
        h = h ^ (h >> 13);
        return h;
    endfunction

    // ------------------------------------------------------------------
    // Stimulus at falling edges, for the rising edge after them

    always @(negedge clk) begin
        longint              sample_edge;
        logic [CHANNELS-1:0] start;
        logic [31:0]         data[CHANNELS];

        sample_edge = edge_number + 1;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            start[channel] = shot_starts[channel].size() > 0 && shot_starts[channel][0] == sample_edge;
            if (start[channel])
                void'(shot_starts[channel].pop_front());
            data[channel] = mix(channel + 1, sample_edge[31:0]);
            adc_start[channel] <= start[channel];
            adc_data[channel] <= data[channel];
        end
        if (model_ready && !finished)
            clock_model(sample_edge, start, data);
    end

    // Follow the block in the model, and list the SRAM accesses, estimates
    // and phase words that it gives for this sample edge
    task automatic clock_model(longint sample_edge, logic [CHANNELS-1:0] start, logic [31:0] data[CHANNELS]);
        int            last_bin[CHANNELS];
        estimate_due_t next_estimate[CHANNELS];

        for (int channel = 0; channel < CHANNELS; channel++) begin
            int bin;
            last_bin[channel] = model.channels[channel].last_bin;
            bin = start[channel] ? 0 : last_bin[channel] + 1;
            next_estimate[channel].due_edge = sample_edge + 4;
            next_estimate[channel].bin = bin;
            if (bin < BINS) begin
                next_estimate[channel].known = model.channels[channel].estimate_written[bin];
                next_estimate[channel].value = {model.channels[channel].estimate_re[bin],
                                                model.channels[channel].estimate_im[bin]};
            end
        end

        model.clock(start, data, register_enable, int'(register_average));

        for (int channel = 0; channel < CHANNELS; channel++) begin
            int bin;
            if (start[channel])
                start_edge[channel] = sample_edge;
            if (model.channels[channel].state == OFF)
                continue;
            if (!start[channel] && model.channels[channel].last_bin == last_bin[channel])
                continue;
            bin = model.channels[channel].last_bin;
            estimates_due[channel].push_back(next_estimate[channel]);
            if (bin % 2 == 0)
                list_access(reads_due[channel], channel, bin / 2, 1);
            if (bin % 2 == 1 && bin >= 7)
                list_access(writes_due[channel], channel, (bin - 7) / 2, 8);
            if (bin == BINS - 1)
                for (int word = (BINS - 1 - 7) / 2 + 1; word < WORDS; word++)
                    list_access(writes_due[channel], channel, word, 8);
        end

        while (model.words.size() > 0) begin
            phase_word_t word;
            word = model.words.pop_front();
            words_due[word.channel].push_back(word);
        end
    endtask

    // Word w is read at the edge after bin 2w's sample edge and written
    // seven edges later
    task automatic list_access(ref sram_access_t due[$], input int channel, input int word, input int delay);
        sram_access_t access;
        access.start_edge = start_edge[channel];
        access.due_edge = start_edge[channel] + 2 * word + delay;
        access.word = word;
        access.data = {model.channels[channel].estimate_re[2 * word + 1], model.channels[channel].estimate_im[2 * word + 1],
                       model.channels[channel].estimate_re[2 * word], model.channels[channel].estimate_im[2 * word]};
        due.push_back(access);
    endtask

    // ------------------------------------------------------------------
    // Checks at rising edges, on the values that the edge samples

    always @(posedge clk) begin
        if (model_ready && !finished) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                check_sram(channel);
                check_estimate(channel);
            end
            if ($isunknown(phase_valid))
                fail("phase_valid is unknown");
            else if (phase_valid)
                check_word();
        end
    end

    // Drop the listed accesses that never came
    task automatic drop_missed(ref sram_access_t due[$], input int channel, input string kind);
        while (due.size() > 0 && due[0].due_edge < edge_number) begin
            fail($sformatf("channel %0d: no %s of word %0d at edge %0d (shot cycle %0d)", channel, kind,
                           due[0].word, due[0].due_edge, due[0].due_edge - due[0].start_edge - 1));
            void'(due.pop_front());
        end
    endtask

    task automatic check_sram(int channel);
        int read_bank;
        int write_bank;

        read_bank = -1;
        write_bank = -1;
        if ($isunknown({sram_enable[channel], sram_read[channel], sram_write[channel]}))
            fail($sformatf("channel %0d: SRAM enables unknown: %b %b %b", channel, sram_enable[channel],
                           sram_read[channel], sram_write[channel]));
        for (int bank = 0; bank < BANKS; bank++) begin
            if (sram_enable[channel][bank] && $isunknown(sram_address[channel][bank]))
                fail($sformatf("channel %0d: SRAM %0d address unknown", channel, bank));
            if (sram_enable[channel][bank] && sram_read[channel][bank]) begin
                if (read_bank >= 0)
                    fail($sformatf("channel %0d: SRAMs %0d and %0d read at one edge", channel, read_bank, bank));
                read_bank = bank;
            end
            if (sram_enable[channel][bank] && sram_write[channel][bank]) begin
                if (write_bank >= 0)
                    fail($sformatf("channel %0d: SRAMs %0d and %0d written at one edge", channel, write_bank, bank));
                write_bank = bank;
            end
        end

        // Reads: word and edge
        drop_missed(reads_due[channel], channel, "read");
        if (read_bank >= 0) begin
            int word;
            word = read_bank * SRAM_WORDS + int'(sram_address[channel][read_bank]);
            if (reads_due[channel].size() == 0 || reads_due[channel][0].due_edge != edge_number)
                fail($sformatf("channel %0d: SRAM %0d reads word %0d, no read due", channel, read_bank, word));
            else if (reads_due[channel][0].word != word)
                fail($sformatf("channel %0d: SRAM %0d reads word %0d, expected word %0d (shot cycle %0d)", channel,
                               read_bank, word, reads_due[channel][0].word, edge_number - start_edge[channel] - 1));
            else
                reads_checked++;
        end
        if (reads_due[channel].size() > 0 && reads_due[channel][0].due_edge == edge_number)
            void'(reads_due[channel].pop_front());

        // Writes: word, data at the macro's pins and edge
        drop_missed(writes_due[channel], channel, "write");
        if (write_bank >= 0) begin
            int           word;
            sram_access_t head;
            word = write_bank * SRAM_WORDS + int'(sram_address[channel][write_bank]);
            if (writes_due[channel].size() == 0 || writes_due[channel][0].due_edge != edge_number) begin
                fail($sformatf("channel %0d: SRAM %0d writes word %0d, no write due", channel, write_bank, word));
            end else begin
                head = writes_due[channel][0];
                if (head.word != word)
                    fail($sformatf("channel %0d: SRAM %0d writes word %0d, expected word %0d (shot cycle %0d)",
                                   channel, write_bank, word, head.word, edge_number - head.start_edge - 1));
                else if (sram_data[channel][write_bank] !== head.data)
                    fail($sformatf("channel %0d: SRAM %0d word %0d written %h, expected %h (shot cycle %0d%s)", channel,
                                   write_bank, word, sram_data[channel][write_bank], head.data,
                                   edge_number - head.start_edge - 1,
                                   read_bank >= 0 ? $sformatf(", SRAM %0d read in it", read_bank) : ""));
                else
                    writes_checked++;
            end
        end
        if (writes_due[channel].size() > 0 && writes_due[channel][0].due_edge == edge_number)
            void'(writes_due[channel].pop_front());

        // Count the overlaps that the run is for
        if (write_bank >= 0 && read_bank >= 0) begin
            if (write_bank == read_bank)
                fail($sformatf("channel %0d: SRAM %0d read and written at one edge", channel, read_bank));
            else
                same_cycle_count++;
        end
        if (write_bank >= 0 && last_read_bank[channel] >= 0 && last_read_bank[channel] != write_bank)
            after_read_count++;
        last_read_bank[channel] = read_bank;
    endtask

    // The estimate register holds bin b's estimate at the fourth edge after b's sample edge
    task automatic check_estimate(int channel);
        estimate_due_t head;
        if (estimates_due[channel].size() == 0 || estimates_due[channel][0].due_edge > edge_number)
            return;
        head = estimates_due[channel].pop_front();
        if (head.due_edge < edge_number) begin
            fail($sformatf("channel %0d: bin %0d estimate passed unchecked", channel, head.bin));
            return;
        end
        if (!head.known)
            return;
        if (estimate[channel] !== head.value)
            fail($sformatf("channel %0d: bin %0d read back estimate %h, expected %h", channel, head.bin,
                           estimate[channel], head.value));
        else
            estimates_checked++;
    endtask

    task automatic check_word();
        int          channel;
        phase_word_t head;
        channel = int'(phase_data[47:46]);
        if (words_due[channel].size() == 0) begin
            fail($sformatf("unexpected phase word: channel %0d gauge %0d phase %h", channel, phase_data[45:36],
                           phase_data[35:0]));
            return;
        end
        head = words_due[channel].pop_front();
        if (phase_data[45:36] !== head.gauge[9:0] || phase_data[35:0] !== head.phase)
            fail($sformatf("channel %0d: phase word gauge %0d phase %h, expected gauge %0d phase %h", channel,
                           phase_data[45:36], phase_data[35:0], head.gauge, head.phase));
        else
            words_checked++;
    endtask

    // ------------------------------------------------------------------
    // AXI4-Lite master, one request at a time

    task automatic axi_write(logic [7:0] address, logic [31:0] data);
        int edges;
        @(negedge clk);
        axi_awvalid <= 1;
        axi_awaddr <= address;
        axi_wvalid <= 1;
        axi_wdata <= data;
        edges = 0;
        do begin
            @(posedge cfg_clk);
            edges++;
        end while (!(axi_awready && axi_wready) && edges < AXI_TIMEOUT);
        if (address == ADDRESS_ENABLE)
            register_enable = data[3:0];
        if (address == ADDRESS_AVERAGE)
            register_average = data[3:0];
        @(negedge clk);
        axi_awvalid <= 0;
        axi_wvalid <= 0;
        axi_bready <= 1;
        do begin
            @(posedge cfg_clk);
            edges++;
        end while (!axi_bvalid && edges < AXI_TIMEOUT);
        @(negedge clk);
        axi_bready <= 0;
        if (edges >= AXI_TIMEOUT)
            fail($sformatf("write to %h not completed", address));
    endtask

    task automatic axi_read(logic [7:0] address, output logic [31:0] data);
        int edges;
        @(negedge clk);
        axi_arvalid <= 1;
        axi_araddr <= address;
        edges = 0;
        do begin
            @(posedge cfg_clk);
            edges++;
        end while (!axi_arready && edges < AXI_TIMEOUT);
        @(negedge clk);
        axi_arvalid <= 0;
        axi_rready <= 1;
        do begin
            @(posedge cfg_clk);
            edges++;
        end while (!axi_rvalid && edges < AXI_TIMEOUT);
        data = axi_rdata;
        @(negedge clk);
        axi_rready <= 0;
        if (edges >= AXI_TIMEOUT)
            fail($sformatf("read of %h not completed", address));
    endtask

    // ------------------------------------------------------------------
    // Clocks, schedule and end

    initial begin
        clk = 0;
        cfg_clk = 0;
        edge_number = 0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk = 1;
            cfg_clk = ~cfg_clk;
            edge_number++;
            #(PERIOD_NS / 2.0);
            clk = 0;
        end
    end

    initial begin
        logic [31:0] parameters;
        longint      start;

        errors = 0;
        finished = 0;
        model_ready = 0;
        register_enable = 4'h0;
        register_average = 4'd8;
        same_cycle_count = 0;
        after_read_count = 0;
        reads_checked = 0;
        writes_checked = 0;
        estimates_checked = 0;
        words_checked = 0;
        foreach (last_read_bank[channel])
            last_read_bank[channel] = -1;

        // Drop both resets 1 ps after the start, so that the asynchronous
        // resets see an edge whatever value a random start gave them
        rst_n = 1;
        cfg_rst_n = 1;
        #1ps;
        rst_n = 0;
        cfg_rst_n = 0;
        adc_start = '0;
        foreach (adc_data[channel])
            adc_data[channel] = 32'd0;
        axi_awvalid = 0;
        axi_awaddr = 8'd0;
        axi_wvalid = 0;
        axi_wdata = 32'd0;
        axi_bready = 0;
        axi_arvalid = 0;
        axi_araddr = 8'd0;
        axi_rready = 0;
        repeat (10)
            @(negedge clk);
        rst_n = 1;
        cfg_rst_n = 1;
        repeat (6)
            @(negedge clk);

        // Build the model for the block's iteration count
        axi_read(ADDRESS_PARAMETERS, parameters);
        model = new(int'(parameters[4:0]));
        model_ready = 1;
        $display("[edge %0d] CORDIC_ITERATIONS = %0d, model built", edge_number, parameters[4:0]);
        axi_write(ADDRESS_AVERAGE, 0);
        axi_write(ADDRESS_ENABLE, 32'hF);

        // Plan every channel's shots, one edge apart between channels
        for (int channel = 0; channel < CHANNELS; channel++) begin
            start = FIRST_START + channel;
            for (int shot = 0; shot < 3; shot++) begin
                shot_starts[channel].push_back(start);
                start += BINS + GAPS[channel][shot];
            end
            foreach (CUTS[index]) begin
                shot_starts[channel].push_back(start);
                start += CUTS[index];
                if (index == 1) begin
                    shot_starts[channel].push_back(start);
                    start += BINS + GAPS[channel][3];
                end
            end
            shot_starts[channel].push_back(start);
            last_start = start;
        end
        $display("[edge %0d] priming shot, then whole shots followed by gaps of 1, 3 and 5 cycles, k = 0",
                 edge_number);

        // Change the averaging shift in the middle of the third shot
        while (edge_number < FIRST_START + 2 * BINS + BINS / 2)
            @(negedge clk);
        axi_write(ADDRESS_AVERAGE, 4);
        $display("[edge %0d] averaging shift 4 from the fourth shot", edge_number);
        while (edge_number < FIRST_START + 3 * BINS + 20)
            @(negedge clk);
        $display("[edge %0d] shots cut after 2050 and 2051 bins, a whole shot, shots of 3 and 6150 bins",
                 edge_number);
        while (edge_number < last_start)
            @(negedge clk);
        $display("[edge %0d] last whole shot", edge_number);
        while (edge_number < last_start + BINS + DRAIN_EDGES)
            @(negedge clk);

        // Everything listed must have come
        for (int channel = 0; channel < CHANNELS; channel++)
            if (reads_due[channel].size() + writes_due[channel].size() + estimates_due[channel].size()
                + words_due[channel].size() != 0)
                fail($sformatf("channel %0d: %0d reads, %0d writes, %0d estimates and %0d phase words still due",
                               channel, reads_due[channel].size(), writes_due[channel].size(),
                               estimates_due[channel].size(), words_due[channel].size()));
        if (same_cycle_count < SAME_CYCLE_MINIMUM)
            fail($sformatf("an SRAM written while another is read at %0d edges, expected at least %0d",
                           same_cycle_count, SAME_CYCLE_MINIMUM));
        if (after_read_count < AFTER_READ_MINIMUM)
            fail($sformatf("an SRAM written right after another was read at %0d edges, expected at least %0d",
                           after_read_count, AFTER_READ_MINIMUM));
        if (words_checked == 0 || writes_checked == 0 || estimates_checked == 0)
            fail("nothing compared");
        finish_run();
    end

endmodule
