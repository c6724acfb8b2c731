// Phase combiner testbench

`timescale 1ns / 1ps

module combiner_tb;
    import combiner_model_pkg::*;

    localparam int MISSING_LIMIT = 200;
    localparam int CONTENDED_LIMIT = 38;
    localparam int LATENCY_LIMIT = 32;
    localparam int QUIET = 32;
    localparam int CONFIG_GUARD = 8;
    localparam int MAX_ERRORS = 20;
    localparam int AXI_TIMEOUT = 64;

    localparam int PATTERN_RANDOM = 0;
    localparam int PATTERN_STATIC = 1;
    localparam int PATTERN_DAS = 2;
    localparam int PATTERN_CONSTANT = 3;
    localparam int PATTERN_FIBER_END = 4;
    localparam int PATTERN_FLIP = 5;
    localparam int FIBER_END_BIN = 600;

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_ENABLE = 8'h04;
    localparam logic [7:0] ADDRESS_AVERAGE = 8'h08;
    localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
    localparam logic [7:0] ADDRESS_PARAMETERS = 8'h10;
    localparam logic [31:0] ID_VALUE = 32'h4D50_5343;
    localparam logic [3:0] AVERAGE_RESET = 4'd8;

    typedef struct {
        longint      start_edge;
        int          pattern;
        logic [31:0] seed;
    } shot_plan_t;

    typedef struct {
        phase_word_t word;
        longint      ready_edge;
    } expected_word_t;

    typedef struct {
        int     channel;
        longint clock_edge;
    } flag_event_t;

    typedef struct {
        logic [3:0] mask;
        longint     clock_edge;
        bit         reset;
    } flag_clear_t;

    typedef struct {
        longint     clock_edge;
        logic [3:0] enable;
        logic [3:0] average;
    } register_state_t;

    // Clocks: cfg_clk toggles on every rising clk edge, so the rising edges align
    real    period_ns;
    logic   clk;
    logic   cfg_clk;
    longint edge_number;
    longint watchdog_edge;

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
    logic [3:0]          axi_wstrb;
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
    logic                scan_en;
    logic                test_mode;
    logic [7:0]          scan_in;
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
        .axi_wstrb   (axi_wstrb),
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
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Run state
    string          test_name;
    bit             finished;
    combiner_model  model;
    bit             model_ready;
    int             iterations;
    int             errors;
    int             model_errors_reported;
    shot_plan_t     plans[CHANNELS][$];
    shot_plan_t     current_shot[CHANNELS];
    bit             shot_open[CHANNELS];
    int             bin_counter[CHANNELS];
    expected_word_t expected[CHANNELS][$];
    longint         words_seen;
    longint         last_valid_edge;
    int             worst_latency;
    longint         window_from;
    longint         window_to;
    longint         window_words;

    // Reset schedule: each reset is low for sample edges from..to-1
    longint core_reset_from;
    longint core_reset_to;
    longint cfg_reset_from;
    longint cfg_reset_to;
    int     cfg_settle_edges;

    // Register shadow, with its history for reads that meet writes
    logic [3:0]      register_enable;
    logic [3:0]      register_average;
    register_state_t register_history[$];
    longint     last_config_edge;
    longint     last_start_edge[CHANNELS];

    // Sticky flag history
    flag_event_t flag_events[$];
    flag_clear_t flag_clears[$];
    int          flag_delay;

    // Per-gauge history for the step checks
    longint last_phase[CHANNELS][GAUGES];
    bit     last_phase_valid[CHANNELS][GAUGES];
    int     step_limit[CHANNELS];
    bit     zero_phase_required[CHANNELS];
    int     zero_phase_from_gauge[CHANNELS];

    // Report an error; stop after too many
    task automatic fail(string message);
        if (finished)
            return;
        errors++;
        if (errors <= MAX_ERRORS)
            $display("ERROR [edge %0d] %s", edge_number, message);
        if (errors == MAX_ERRORS)
            finish_run();
    endtask

    // A test that asks for something the checks cannot judge is itself wrong
    task automatic scenario_error(string message);
        if (finished)
            return;
        $display("ERROR [edge %0d] test scenario: %s", edge_number, message);
        errors++;
        finish_run();
    endtask

    task automatic note(string message);
        if (!finished)
            $display("%s", message);
    endtask

    task automatic progress(string message);
        if (!finished)
            $display("[edge %0d] %s: %s", edge_number, test_name, message);
    endtask

    // Print the verdict as the last line and stop every process
    task automatic finish_run();
        if (finished)
            return;
        finished = 1;
        if (model_ready && model_errors != 0)
            $display("ERROR model reported %0d inconsistencies", model_errors);
        if (errors == 0 && (!model_ready || model_errors == 0)) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ------------------------------------------------------------------
    // Stimulus data

    function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b, logic [31:0] c);
        logic [31:0] h;
        h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B_3C6D;
        h = h ^ (h >> 12);
        h = h * 32'h297A_2D39;
        h = h ^ (h >> 15);
        return h;
    endfunction

    // A fiber-like bin: fixed amplitude and phase, and a gauge phase that moves each shot
    function automatic logic [31:0] fiber_bin(int channel, logic [31:0] seed, int bin);
        real pi;
        real amplitude;
        real angle;
        int  i;
        int  q;
        pi = 3.14159265358979323846;
        amplitude = 3000.0 + real'(mix(channel, 7, bin) % 20000);
        angle = real'(mix(channel, 11, bin) % 65536) / 65536.0
                + real'(seed) * (real'(int'(mix(channel, 13, bin / 8) % 2001) - 1000) / 65536.0);
        i = int'($rtoi(amplitude * $cos(2.0 * pi * angle))) + int'(mix(channel, seed, bin) % 101) - 50;
        q = int'($rtoi(amplitude * $sin(2.0 * pi * angle))) + int'(mix(seed, channel, bin) % 101) - 50;
        return {i[15:0], q[15:0]};
    endfunction

    function automatic logic [31:0] bin_data(int channel, shot_plan_t plan, int bin);
        case (plan.pattern)
            PATTERN_RANDOM:    return mix(channel + 1, plan.seed, bin);
            PATTERN_STATIC:    return mix(channel + 1, 32'h5747_1C00, bin);
            PATTERN_CONSTANT:  return plan.seed;
            PATTERN_FIBER_END: return (bin >= FIBER_END_BIN) ? 32'd0 : fiber_bin(channel, plan.seed, bin);
            PATTERN_FLIP:      return (plan.seed % 3 == 1 && (bin / 8) % 2 == 0) ? 32'd0 : fiber_bin(channel, plan.seed, bin);
            default:           return fiber_bin(channel, plan.seed, bin);
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Schedule helpers

    task automatic plan_shot(int channel, longint start_edge, int pattern, logic [31:0] seed);
        shot_plan_t plan;
        if (start_edge <= edge_number + 2)
            scenario_error($sformatf("shot of channel %0d planned at edge %0d, too late", channel, start_edge));
        if (plans[channel].size() > 0 && plans[channel][$].start_edge >= start_edge)
            scenario_error($sformatf("shots of channel %0d planned out of order", channel));
        plan.start_edge = start_edge;
        plan.pattern = pattern;
        plan.seed = seed;
        plans[channel].push_back(plan);
    endtask

    // Return at the falling edge after rising edge target
    task automatic wait_edge(longint target);
        while (edge_number < target)
            @(negedge clk);
    endtask

    // Return at the falling edge after a cfg_clk edge, at or after edge target
    task automatic wait_after_cfg_edge(longint target);
        do
            @(negedge clk);
        while (!(is_cfg_edge(edge_number) && edge_number >= target));
    endtask

    function automatic bit core_in_reset(longint sample_edge);
        return sample_edge >= core_reset_from && sample_edge < core_reset_to;
    endfunction

    // The core takes inputs again two edges after its reset rises
    function automatic bit core_ignores(longint sample_edge);
        return sample_edge >= core_reset_from && sample_edge < core_reset_to + 2;
    endfunction

    // The configuration logic answers from the third cfg_clk edge after its
    // reset rises, or from the first in test mode
    function automatic bit cfg_held(longint sample_edge);
        return sample_edge >= cfg_reset_from && sample_edge < cfg_reset_to + cfg_settle_edges;
    endfunction

    function automatic bit is_cfg_edge(longint clock_edge);
        return clock_edge % 2 == 1;
    endfunction

    // ------------------------------------------------------------------
    // Sticky flags as the specification orders sets and clears

    function automatic logic [7:0] expected_status(longint read_edge);
        logic [7:0] status;
        status = 8'h00;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            longint last_set;
            longint last_clear;
            bit     clear_is_reset;
            last_set = -1;
            last_clear = -1;
            clear_is_reset = 0;
            foreach (flag_events[index])
                if (flag_events[index].channel == channel && flag_events[index].clock_edge + flag_delay <= read_edge - 1
                    && flag_events[index].clock_edge + flag_delay > last_set)
                    last_set = flag_events[index].clock_edge + flag_delay;
            foreach (flag_clears[index])
                if (flag_clears[index].mask[channel] && flag_clears[index].clock_edge <= read_edge - 1
                    && flag_clears[index].clock_edge >= last_clear) begin
                    last_clear = flag_clears[index].clock_edge;
                    clear_is_reset = flag_clears[index].reset;
                end
            if (last_set >= 0 && (last_set > last_clear || (last_set == last_clear && !clear_is_reset)))
                status[channel] = 1;
        end
        return status;
    endfunction

    // Reject a read or clear whose outcome depends on the unknown flag delay
    function automatic bit flags_quiet(longint clock_edge);
        foreach (flag_events[index])
            if (flag_events[index].clock_edge > clock_edge - QUIET && flag_events[index].clock_edge <= clock_edge)
                return 0;
        return 1;
    endfunction

    // ------------------------------------------------------------------
    // Core side: the bench drives at falling edges and samples at rising
    // edges, so that no input changes at an edge the design samples

    always @(posedge clk) begin
        if (!finished && edge_number > 2) begin
            if ($isunknown(phase_valid))
                fail("phase_valid is unknown");
            if (core_in_reset(edge_number) && phase_valid === 1'b1)
                fail("phase_valid high during core reset");
            if (phase_valid === 1'b1)
                check_word();
            check_deadlines();
        end
    end

    always @(negedge clk) begin
        longint              sample_edge;
        logic [CHANNELS-1:0] start;
        logic [31:0]         data[CHANNELS];

        sample_edge = edge_number + 1;
        rst_n <= !core_in_reset(sample_edge);
        cfg_rst_n <= !(sample_edge >= cfg_reset_from && sample_edge < cfg_reset_to);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            start[channel] = 0;
            if (plans[channel].size() > 0 && plans[channel][0].start_edge == sample_edge) begin
                current_shot[channel] = plans[channel].pop_front();
                shot_open[channel] = 1;
                bin_counter[channel] = 0;
                start[channel] = 1;
            end else begin
                bin_counter[channel]++;
            end
            if (shot_open[channel] && bin_counter[channel] < BINS)
                data[channel] = bin_data(channel, current_shot[channel], bin_counter[channel]);
            else
                data[channel] = mix(channel, 32'h0000_DEAD, sample_edge[31:0]);
            adc_start[channel] <= start[channel];
            adc_data[channel] <= data[channel];
        end

        // Follow the block in the model
        if (sample_edge == cfg_reset_from)
            configuration_reset_effect(sample_edge);
        if (sample_edge == core_reset_from && model_ready)
            core_reset_effect(sample_edge);
        if (model_ready && !core_ignores(sample_edge))
            clock_model(sample_edge, start, data);
    end

    task automatic check_word();
        int             channel;
        expected_word_t head;
        int             latency;
        longint         step;

        words_seen++;
        if (edge_number - last_valid_edge < 2)
            fail("phase_valid high in two cycles in a row");
        last_valid_edge = edge_number;
        if (edge_number >= window_from && edge_number < window_to)
            window_words++;
        if ($isunknown(phase_data)) begin
            fail($sformatf("phase_data unknown: %h", phase_data));
            return;
        end

        channel = int'(phase_data[47:46]);
        if (expected[channel].size() == 0) begin
            fail($sformatf("unexpected phase word: channel %0d gauge %0d phase %h",
                           channel, phase_data[45:36], phase_data[35:0]));
            return;
        end
        head = expected[channel].pop_front();
        if (phase_data[45:36] != head.word.gauge[9:0] || phase_data[35:0] != head.word.phase) begin
            fail($sformatf("channel %0d: seen gauge %0d phase %h, expected gauge %0d phase %h",
                           channel, phase_data[45:36], phase_data[35:0], head.word.gauge, head.word.phase));
            return;
        end

        latency = int'(edge_number - head.ready_edge);
        if (latency > worst_latency)
            worst_latency = latency;

        // Special-vector runs also bound the phase step and hold zero angles
        if (step_limit[channel] > 0 && last_phase_valid[channel][head.word.gauge]) begin
            step = (longint'(head.word.phase) - last_phase[channel][head.word.gauge]) & ((64'sd1 <<< 36) - 1);
            if (step >= (64'sd1 <<< 35))
                step -= (64'sd1 <<< 36);
            if (step > step_limit[channel] || step < -step_limit[channel])
                fail($sformatf("channel %0d gauge %0d: phase moved by %0d LSB in one shot",
                               channel, head.word.gauge, step));
        end
        if (zero_phase_required[channel] && head.word.gauge >= zero_phase_from_gauge[channel] && head.word.phase != 0)
            fail($sformatf("channel %0d gauge %0d: running phase %h, expected 0", channel, head.word.gauge, head.word.phase));
        last_phase[channel][head.word.gauge] = longint'(head.word.phase);
        last_phase_valid[channel][head.word.gauge] = 1;
    endtask

    task automatic check_deadlines();
        for (int channel = 0; channel < CHANNELS; channel++)
            if (expected[channel].size() > 0 && edge_number - expected[channel][0].ready_edge > MISSING_LIMIT) begin
                fail($sformatf("missing phase word: channel %0d gauge %0d phase %h, due since edge %0d",
                               channel, expected[channel][0].word.gauge, expected[channel][0].word.phase,
                               expected[channel][0].ready_edge));
                void'(expected[channel].pop_front());
            end
    endtask

    task automatic clock_model(longint sample_edge, logic [CHANNELS-1:0] start, logic [31:0] data[CHANNELS]);
        int events_before[CHANNELS];

        for (int channel = 0; channel < CHANNELS; channel++) begin
            events_before[channel] = model.channels[channel].short_shot_events;
            if (start[channel]) begin
                if (sample_edge - last_config_edge <= CONFIG_GUARD)
                    scenario_error($sformatf("start of channel %0d within %0d edges of a configuration reset",
                                             channel, CONFIG_GUARD));
                last_start_edge[channel] = sample_edge;
            end
        end

        model.clock(start, data, register_enable, int'(register_average));

        for (int channel = 0; channel < CHANNELS; channel++)
            if (model.channels[channel].short_shot_events != events_before[channel]) begin
                flag_event_t flag_event;
                flag_event.channel = channel;
                flag_event.clock_edge = sample_edge;
                flag_events.push_back(flag_event);
            end
        while (model.words.size() > 0) begin
            expected_word_t entry;
            entry.word = model.words.pop_front();
            entry.ready_edge = sample_edge;
            expected[entry.word.channel].push_back(entry);
        end
    endtask

    // Words in flight when the core reset falls are lost
    task automatic core_reset_effect(longint sample_edge);
        flag_clear_t clear;
        model.core_reset();
        for (int channel = 0; channel < CHANNELS; channel++)
            expected[channel].delete();
        clear.mask = 4'hF;
        clear.clock_edge = sample_edge - 1;
        clear.reset = 1;
        flag_clears.push_back(clear);
    endtask

    task automatic configuration_reset_effect(longint sample_edge);
        flag_clear_t clear;
        register_enable = 4'h0;
        register_average = AVERAGE_RESET;
        config_changed(sample_edge - 1, 1);
        clear.mask = 4'hF;
        clear.clock_edge = sample_edge - 1;
        clear.reset = 1;
        flag_clears.push_back(clear);
    endtask

    // A write applies to every start sampled after its handshake edge. A
    // configuration reset has no such rule, so starts are kept away from it.
    task automatic config_changed(longint change_edge, bit guarded);
        register_state_t state;
        state.clock_edge = change_edge;
        state.enable = register_enable;
        state.average = register_average;
        register_history.push_back(state);
        if (!guarded)
            return;
        last_config_edge = change_edge;
        for (int channel = 0; channel < CHANNELS; channel++)
            if (change_edge - last_start_edge[channel] <= CONFIG_GUARD)
                scenario_error($sformatf("configuration reset within %0d edges after a start of channel %0d",
                                         CONFIG_GUARD, channel));
    endtask

    // ------------------------------------------------------------------
    // AXI4-Lite handshake rules, checked at every cfg_clk edge, and the
    // handshakes that the master tasks wait for

    int          write_handshakes;
    int          response_handshakes;
    int          read_handshakes;
    int          data_handshakes;
    longint      write_handshake_edge;
    longint      response_edge;
    longint      read_handshake_edge;
    longint      data_edge;
    logic [31:0] data_captured;
    logic        previous_rvalid;
    logic        previous_rready;
    logic [31:0] previous_rdata;
    bit          previous_held;
    bit          write_pending;
    bit          read_pending;

    // A response is pending from the cycle after its request's handshake
    // until its own handshake, and each ready output follows from that
    always @(posedge cfg_clk) begin
        bit held;
        held = cfg_held(edge_number);
        if (!finished && edge_number > 2) begin
            if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
                fail("AXI ready or valid output unknown");
            if (held) begin
                if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
                    fail("AXI ready or valid output high during configuration reset");
            end else begin
                if (axi_awready !== (axi_awvalid && axi_wvalid && !write_pending))
                    fail($sformatf("awready %b with awvalid %b, wvalid %b, write response pending %b",
                                   axi_awready, axi_awvalid, axi_wvalid, write_pending));
                if (axi_wready !== axi_awready)
                    fail("awready and wready differ");
                if (axi_bvalid !== write_pending)
                    fail($sformatf("bvalid %b, write response pending %b", axi_bvalid, write_pending));
                if (axi_arready !== !read_pending)
                    fail($sformatf("arready %b, read response pending %b", axi_arready, read_pending));
                if (axi_rvalid !== read_pending)
                    fail($sformatf("rvalid %b, read response pending %b", axi_rvalid, read_pending));
                if (axi_bvalid && axi_bresp !== 2'b00)
                    fail($sformatf("bresp %0d, expected OKAY", axi_bresp));
                if (axi_rvalid && axi_rresp !== 2'b00)
                    fail($sformatf("rresp %0d, expected OKAY", axi_rresp));
                if (!previous_held && previous_rvalid && !previous_rready && axi_rdata !== previous_rdata)
                    fail("rdata changed while waiting for rready");

                // Record the handshakes of this edge, and the register written at it
                if (axi_awvalid && axi_awready && axi_wvalid && axi_wready) begin
                    write_handshakes++;
                    write_handshake_edge = edge_number;
                    write_pending = 1;
                    register_written(axi_awaddr, axi_wdata, axi_wstrb, edge_number);
                end
                if (axi_bvalid && axi_bready) begin
                    response_handshakes++;
                    response_edge = edge_number;
                    write_pending = 0;
                end
                if (axi_arvalid && axi_arready) begin
                    read_handshakes++;
                    read_handshake_edge = edge_number;
                    read_pending = 1;
                end
                if (axi_rvalid && axi_rready) begin
                    data_handshakes++;
                    data_edge = edge_number;
                    data_captured = axi_rdata;
                    read_pending = 0;
                end
            end
        end

        // Responses in progress are lost in a configuration reset
        if (held) begin
            write_pending = 0;
            read_pending = 0;
        end
        previous_rvalid = axi_rvalid;
        previous_rready = axi_rready;
        previous_rdata = axi_rdata;
        previous_held = held;
    end

    // ------------------------------------------------------------------
    // AXI4-Lite master

    // Update the shadow at the handshake edge of a write
    task automatic register_written(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint handshake);
        if (!strobe[0])
            return;
        case (address[7:2])
            6'h01: begin
                register_enable = data[3:0];
                config_changed(handshake, 0);
            end
            6'h02: begin
                register_average = data[3:0];
                config_changed(handshake, 0);
            end
            6'h03: begin
                flag_clear_t clear;
                clear.mask = data[3:0];
                clear.clock_edge = handshake + 1;
                clear.reset = 0;
                flag_clears.push_back(clear);
            end
            default: ;
        endcase
    endtask

    // Value as it stood before the handshake edge
    function automatic logic [31:0] expected_register(logic [7:0] address, longint handshake);
        register_state_t state;
        state.enable = 4'h0;
        state.average = AVERAGE_RESET;
        foreach (register_history[index])
            if (register_history[index].clock_edge < handshake)
                state = register_history[index];
        case (address[7:2])
            6'h00:   return ID_VALUE;
            6'h01:   return {28'd0, state.enable};
            6'h02:   return {28'd0, state.average};
            6'h03:   return {24'd0, expected_status(handshake)};
            6'h04:   return iterations;
            default: return 32'd0;
        endcase
    endfunction

    // Wait at falling edges until a handshake count moves on
    task automatic wait_count(ref int counter, input int from, output bit timed_out);
        int edges;
        edges = 0;
        while (counter == from && edges < 2 * AXI_TIMEOUT) begin
            @(negedge clk);
            edges++;
        end
        timed_out = (counter == from);
    endtask

    // Write; with at_edge set the handshake must fall on that cfg_clk edge
    task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                             longint at_edge = 0, int response_wait = 0);
        longint handshake;
        int     count;
        bit     timed_out;

        if (at_edge > 0) begin
            if (!is_cfg_edge(at_edge) || at_edge < edge_number + 3)
                scenario_error($sformatf("write planned at edge %0d", at_edge));
            wait_after_cfg_edge(at_edge - 2);
        end else begin
            wait_after_cfg_edge(0);
            if (address[7:2] == 6'h03 && !flags_quiet(edge_number + 2))
                scenario_error("STATUS cleared near a flag event");
        end
        count = write_handshakes;
        axi_awvalid <= 1;
        axi_awaddr <= address;
        axi_wvalid <= 1;
        axi_wdata <= data;
        axi_wstrb <= strobe;
        wait_count(write_handshakes, count, timed_out);
        axi_awvalid <= 0;
        axi_wvalid <= 0;
        if (timed_out) begin
            fail($sformatf("write to %h not accepted", address));
            return;
        end
        handshake = write_handshake_edge;
        if (at_edge > 0 && handshake != at_edge)
            fail($sformatf("write to %h accepted at edge %0d, expected %0d", address, handshake, at_edge));

        // Hold bready low for a while to see the response wait
        repeat (response_wait)
            wait_after_cfg_edge(0);
        count = response_handshakes;
        axi_bready <= 1;
        wait_count(response_handshakes, count, timed_out);
        axi_bready <= 0;
        if (timed_out)
            fail($sformatf("no write response from %h", address));
    endtask

    // Read; the value is checked against the shadow unless check is 0
    task automatic axi_read(logic [7:0] address, output logic [31:0] data, input bit check = 1,
                            input longint at_edge = 0, input int response_wait = 0);
        longint      handshake;
        logic [31:0] wanted;
        int          count;
        bit          timed_out;

        data = 32'hxxxx_xxxx;
        if (at_edge > 0) begin
            if (!is_cfg_edge(at_edge) || at_edge < edge_number + 3)
                scenario_error($sformatf("read planned at edge %0d", at_edge));
            wait_after_cfg_edge(at_edge - 2);
        end else begin
            wait_after_cfg_edge(0);
        end
        count = read_handshakes;
        axi_arvalid <= 1;
        axi_araddr <= address;
        wait_count(read_handshakes, count, timed_out);
        axi_arvalid <= 0;
        if (timed_out) begin
            fail($sformatf("read of %h not accepted", address));
            return;
        end
        handshake = read_handshake_edge;
        if (at_edge > 0 && handshake != at_edge)
            fail($sformatf("read of %h accepted at edge %0d, expected %0d", address, handshake, at_edge));
        if (check && address[7:2] == 6'h03 && at_edge == 0 && !flags_quiet(handshake))
            scenario_error("STATUS read near a flag event");
        wanted = expected_register(address, handshake);

        repeat (response_wait)
            wait_after_cfg_edge(0);
        count = data_handshakes;
        axi_rready <= 1;
        wait_count(data_handshakes, count, timed_out);
        axi_rready <= 0;
        if (timed_out) begin
            fail($sformatf("no read response from %h", address));
            return;
        end
        data = data_captured;
        if (check && data !== wanted)
            fail($sformatf("read of %h gave %h, expected %h", address, data, wanted));
    endtask

    task automatic check_register(logic [7:0] address);
        logic [31:0] data;
        axi_read(address, data);
    endtask

    // ------------------------------------------------------------------
    // Run setup and end

    initial begin
        string text;

        period_ns = 10.0;
        if ($value$plusargs("period_ns=%s", text))
            period_ns = text.atoreal();
        clk = 0;
        cfg_clk = 0;
        edge_number = 0;
        watchdog_edge = 60000;
        void'($value$plusargs("watchdog=%d", watchdog_edge));
        forever begin
            #(period_ns / 2.0);
            clk = 1;
            cfg_clk = ~cfg_clk;
            edge_number++;
            #(period_ns / 2.0);
            clk = 0;
            if (edge_number > watchdog_edge) begin
                $display("ERROR watchdog: run still going at edge %0d", edge_number);
                errors++;
                finish_run();
            end
        end
    end

    initial begin
        logic [31:0] parameters;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        errors = 0;
        finished = 0;
        model_ready = 0;
        write_handshakes = 0;
        response_handshakes = 0;
        read_handshakes = 0;
        data_handshakes = 0;
        write_pending = 0;
        read_pending = 0;
        write_handshake_edge = -10;
        response_edge = -10;
        read_handshake_edge = -10;
        data_edge = -10;
        words_seen = 0;
        last_valid_edge = -10;
        worst_latency = 0;
        window_from = 0;
        window_to = 0;
        window_words = 0;
        flag_delay = 4;
        last_config_edge = -1000;
        register_enable = 4'h0;
        register_average = AVERAGE_RESET;
        foreach (last_start_edge[channel])
            last_start_edge[channel] = -1000;
        foreach (shot_open[channel]) begin
            shot_open[channel] = 0;
            bin_counter[channel] = 0;
            step_limit[channel] = 0;
            zero_phase_required[channel] = 0;
            zero_phase_from_gauge[channel] = 0;
        end

        // Both resets at power-up; the core accepts a start from edge 12, AXI from edge 15
        core_reset_from = 0;
        core_reset_to = 10;
        cfg_reset_from = 0;
        cfg_reset_to = 11;
        cfg_settle_edges = 4;
        // Drop both resets 1 ps after the start, so that the asynchronous resets
        // see an edge whatever value a random start gave them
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
        axi_wstrb = 4'd0;
        axi_bready = 0;
        axi_arvalid = 0;
        axi_araddr = 8'd0;
        axi_rready = 0;
        scan_en = 0;
        test_mode = 0;
        scan_in = 8'd0;

        note($sformatf("%s: period %.3f ns", test_name, period_ns));
        wait_edge(14);

        // Take the iteration count from the block and build the model for it
        axi_read(ADDRESS_PARAMETERS, parameters, 0);
        iterations = int'(parameters[4:0]);
        if (parameters[31:5] != 0 || iterations < 12 || iterations > 18) begin
            fail($sformatf("PARAMETERS reads %h", parameters));
            finish_run();
        end
        model = new(iterations);
        model_ready = 1;
        progress($sformatf("CORDIC_ITERATIONS = %0d, model built", iterations));

        case (test_name)
            "workload":    run_workload();
            "latency":     run_latency();
            "resets":      run_resets();
            "short_shots": run_short_shots();
            "registers":   run_registers();
            "special":     run_special();
            "arbitration": run_arbitration();
            default:       scenario_error($sformatf("unknown test %s", test_name));
        endcase

        // Every flag must read as the model has it
        wait_quiet();
        check_register(ADDRESS_STATUS);
        progress($sformatf("%0d phase words checked", words_seen));
        finish_run();
    end

    task automatic wait_quiet();
        while (!flags_quiet(edge_number + 2))
            @(negedge clk);
    endtask

    // Wait for every expected word of the run, up to the missing-word limit
    task automatic drain(longint until_edge);
        wait_edge(until_edge);
        for (int count = 0; count < MISSING_LIMIT + 2; count++) begin
            bit empty;
            empty = 1;
            foreach (expected[channel])
                if (expected[channel].size() > 0 && expected[channel][0].ready_edge <= until_edge)
                    empty = 0;
            if (empty)
                break;
            @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------
    // Runs

    // Four channels with aligned back-to-back shots of random data, k = 0
    task automatic run_workload();
        longint base;
        base = 100;
        axi_write(ADDRESS_AVERAGE, 0);
        axi_write(ADDRESS_ENABLE, 32'hF);
        for (int shot = 0; shot < 4; shot++)
            for (int channel = 0; channel < CHANNELS; channel++)
                plan_shot(channel, base + shot * BINS, PATTERN_RANDOM, 32'h100 + shot);
        window_from = base + 2 * BINS + BINS / 2;
        window_to = window_from + BINS;
        progress("priming and first shots");
        wait_edge(base + 2 * BINS);
        progress("running shots");
        drain(base + 4 * BINS - 1);
        note($sformatf("worst latency with four aligned channels: %0d cycles", worst_latency));
        if (worst_latency > CONTENDED_LIMIT)
            fail($sformatf("latency %0d cycles with contention, limit %0d", worst_latency, CONTENDED_LIMIT));
        if (window_words != BINS / 2)
            fail($sformatf("%0d phase words in one shot period, expected %0d", window_words, BINS / 2));
        note($sformatf("FIGURE words_per_shot %0d", window_words));
    endtask

    // One channel at a time; each running shot is ended by a start that disables it
    task automatic run_latency();
        longint base;
        longint running;
        logic [3:0] enable;
        base = 100;
        axi_write(ADDRESS_AVERAGE, 4);
        axi_write(ADDRESS_ENABLE, 32'hF);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            plan_shot(channel, base, PATTERN_DAS, 1);
            plan_shot(channel, base + BINS, PATTERN_DAS, 2);
        end
        progress("priming and first shots, four channels");
        running = base + 2 * BINS + 40;
        enable = 4'hF;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            plan_shot(channel, running, PATTERN_DAS, 3);
            plan_shot(channel, running + 1024, PATTERN_DAS, 4);
            wait_edge(running + 500);
            enable[channel] = 0;
            axi_write(ADDRESS_ENABLE, {28'd0, enable});
            progress($sformatf("channel %0d alone, running shot from edge %0d", channel, running));
            running = running + 1024 + 64 + 1;
        end
        drain(running);
        note($sformatf("FIGURE latency_cycles %0d", worst_latency));
        if (worst_latency > LATENCY_LIMIT)
            fail($sformatf("uncontended latency %0d cycles, limit %0d", worst_latency, LATENCY_LIMIT));
    endtask

    // Priming and first shots cut, a core reset in mid-traffic, then a configuration reset
    task automatic run_resets();
        longint      base;
        longint      reset_edge;
        longint      release_edge;
        longint      running;
        longint      cfg_release;
        logic [31:0] data;
        int          count;
        bit          timed_out;

        base = 100;
        axi_write(ADDRESS_AVERAGE, 2);
        axi_write(ADDRESS_ENABLE, 32'hF);
        for (int channel = 0; channel < CHANNELS; channel++)
            plan_startup(channel, base + channel);
        progress("priming shot cut after 1000 bins, priming, first shot cut, first, running");
        running = base + 2 * 1000 + 2 * BINS;
        wait_edge(running + 100);
        wait_quiet();
        check_register(ADDRESS_STATUS);

        // Core reset alone, with words in flight
        reset_edge = running + 3000;
        release_edge = reset_edge + 6;
        core_reset_from = reset_edge;
        core_reset_to = release_edge;

        // The first start that counts is sampled at the third edge after the release
        base = release_edge + 2;
        for (int channel = 0; channel < CHANNELS; channel++)
            plan_startup(channel, base + 3 * channel);
        wait_edge(reset_edge + 2);
        progress("core reset in mid-traffic");
        check_register(ADDRESS_ENABLE);
        check_register(ADDRESS_AVERAGE);
        check_register(ADDRESS_STATUS);
        wait_edge(base + 1);
        progress("start at the first accepted edge; priming and first shots cut and redone");
        running = base + 2 * 1000 + 2 * BINS;
        wait_edge(running + 1000);
        progress("running after the core reset");

        // Configuration reset alone, with a read response held back
        cfg_reset_from = running + 1100;
        cfg_release = cfg_reset_from + 9;
        if (!is_cfg_edge(cfg_release))
            cfg_release++;
        cfg_reset_to = cfg_release;
        wait_after_cfg_edge(0);
        count = read_handshakes;
        axi_arvalid <= 1;
        axi_araddr <= ADDRESS_ID;
        wait_count(read_handshakes, count, timed_out);
        axi_arvalid <= 0;
        if (timed_out)
            fail("read before the configuration reset not accepted");
        wait_edge(cfg_reset_from + 1);
        progress("configuration reset in mid-traffic, read response lost");

        // An access in the first cycle that can complete one
        fork
            axi_read(ADDRESS_ENABLE, data, 1, cfg_release + 4);
            axi_write(ADDRESS_AVERAGE, 5, 4'hF, cfg_release + 4);
        join
        progress("read and write at the first edge after the configuration reset");
        check_register(ADDRESS_AVERAGE);
        wait_quiet();
        check_register(ADDRESS_STATUS);

        // Every channel stops at its next start
        for (int channel = 0; channel < CHANNELS; channel++)
            plan_shot(channel, running + 2000 + channel, PATTERN_DAS, 20);
        progress("channels stop at their next start");
        drain(running + 2600);

        // Configuration reset in test mode, which bypasses the synchronizer
        wait_after_cfg_edge(0);
        test_mode <= 1;
        cfg_settle_edges = 0;
        cfg_reset_from = edge_number + 7;
        cfg_reset_to = cfg_reset_from + 6;
        if (!is_cfg_edge(cfg_reset_to))
            cfg_reset_to++;
        progress("configuration reset in test mode");
        fork
            axi_read(ADDRESS_AVERAGE, data, 1, cfg_reset_to);
            axi_write(ADDRESS_ENABLE, 32'h6, 4'hF, cfg_reset_to);
        join
        progress("read and write at the first edge after the reset in test mode");
        check_register(ADDRESS_ENABLE);
        wait_after_cfg_edge(0);
        test_mode <= 0;
        cfg_settle_edges = 4;
    endtask

    task automatic plan_startup(int channel, longint start);
        plan_shot(channel, start, PATTERN_DAS, 10);
        plan_shot(channel, start + 1000, PATTERN_DAS, 11);
        plan_shot(channel, start + 1000 + BINS, PATTERN_DAS, 12);
        plan_shot(channel, start + 2000 + BINS, PATTERN_DAS, 13);
        plan_shot(channel, start + 2000 + 2 * BINS, PATTERN_DAS, 14);
    endtask

    // Shots cut within the write distance after whole shots, cuts after 5 and
    // 1001 bins, shots of 8 to 24 bins, then whole shots
    task automatic run_short_shots();
        longint base;
        longint offsets[CHANNELS];
        longint start;
        longint running;
        int     cuts[$];
        base = 100;
        offsets = '{0, 0, 3, 5};
        axi_write(ADDRESS_AVERAGE, 0);
        axi_write(ADDRESS_ENABLE, 32'hF);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            int seed;
            start = base + offsets[channel];
            seed = 1;

            // Priming and first shots, each also cut before the last writes of the shot before are due
            cuts = '{2, BINS, 3, 6, BINS, 1, 2, 4, 7, 5, 1001};
            foreach (cuts[index]) begin
                plan_shot(channel, start, PATTERN_RANDOM, seed++);
                start += cuts[index];
            end
            for (int length = 8; length <= 24; length++) begin
                plan_shot(channel, start, PATTERN_RANDOM, seed++);
                start += length;
            end
            plan_shot(channel, start, PATTERN_RANDOM, seed++);
            start += BINS;
            plan_shot(channel, start, PATTERN_RANDOM, seed++);
        end
        running = base + 2 + 2 * BINS + 9;
        progress("priming cut after 2 bins, priming, first cut after 3 and 6 bins, first; k = 0");
        wait_edge(base + BINS + 4000);
        axi_write(ADDRESS_AVERAGE, 3);
        progress("averaging shift set to 3 in mid-shot");
        wait_edge(running);
        progress("running shots cut after 1, 2, 4, 7, 5 and 1001 bins, then shots of 8 to 24 bins");
        running += 1 + 2 + 4 + 7 + 5 + 1001 + 272;
        wait_edge(running + 300);
        progress("whole running shot");
        wait_edge(running + 3000);
        axi_write(ADDRESS_AVERAGE, 0);
        progress("averaging shift set to 0 in mid-shot");
        drain(running + BINS + 2048);
    endtask

    // Zero gauge vectors, constant vectors and clipped bins, k = 0
    task automatic run_special();
        longint base;
        longint start;
        base = 100;
        axi_write(ADDRESS_AVERAGE, 0);
        axi_write(ADDRESS_ENABLE, 32'hF);
        step_limit[2] = 4;
        zero_phase_required[1] = 1;
        zero_phase_required[0] = 1;
        zero_phase_from_gauge[0] = FIBER_END_BIN / 8;
        for (int shot = 0; shot < 7; shot++) begin
            start = (shot < 2) ? base + shot * BINS : base + 2 * BINS + (shot - 2) * 1024;
            plan_shot(0, start, PATTERN_FIBER_END, shot);
            plan_shot(1, start, PATTERN_STATIC, shot);
            plan_shot(2, start + 1, PATTERN_CONSTANT, (shot == 4) ? 32'h8000_8000 : 32'h8001_8001);
            plan_shot(3, start + 2, PATTERN_FLIP, shot);
        end
        progress("priming and first shots");
        wait_edge(base + 2 * BINS);
        progress("fiber end, constant vector, clipped shot, alternating zero gauges");
        drain(base + 2 * BINS + 5 * 1024);
    endtask

    // Arrivals 0, 0, 5, 5 cycles apart; channels 0 to 2 every 8,194 cycles, channel 3 every 8,192
    task automatic run_arbitration();
        longint base;
        base = 100;
        axi_write(ADDRESS_AVERAGE, 4);
        axi_write(ADDRESS_ENABLE, 32'hF);
        for (int shot = 0; shot < 5; shot++) begin
            plan_shot(0, base + shot * (BINS + 2), PATTERN_RANDOM, 50 + shot);
            plan_shot(1, base + shot * (BINS + 2), PATTERN_RANDOM, 60 + shot);
            plan_shot(2, base + 5 + shot * (BINS + 2), PATTERN_RANDOM, 70 + shot);
            plan_shot(3, base + 5 + shot * BINS, PATTERN_RANDOM, 80 + shot);
        end
        progress("priming shot, arrivals 0, 0, 5, 5");
        wait_edge(base + 2 * BINS);
        progress("running shots with unequal periods");
        drain(base + 5 + 4 * (BINS + 2) + BINS);
        note($sformatf("worst latency: %0d cycles", worst_latency));
    endtask

    // Register map, requests that meet, and the sticky flags edge by edge
    task automatic run_registers();
        logic [31:0] data;
        longint      read_edge;
        longint      clear_edge;
        longint      start;
        int          first_seen;
        bit          seen;

        progress("reset values");
        check_register(ADDRESS_ID);
        check_register(ADDRESS_ENABLE);
        check_register(ADDRESS_AVERAGE);
        check_register(ADDRESS_STATUS);
        check_register(ADDRESS_PARAMETERS);
        check_register(8'h14);
        check_register(8'h40);
        check_register(8'hFC);

        progress("writes, unlisted bits, strobes, read-only and unmapped addresses");
        axi_write(ADDRESS_ENABLE, 32'hFFFF_FFFA);
        check_register(ADDRESS_ENABLE);
        axi_write(ADDRESS_AVERAGE, 32'h0000_0035);
        check_register(ADDRESS_AVERAGE);
        axi_write(ADDRESS_ENABLE, 32'h0000_0005, 4'b1110);
        check_register(ADDRESS_ENABLE);
        axi_write(ADDRESS_AVERAGE, 32'h0000_000C, 4'b0001);
        check_register(ADDRESS_AVERAGE);
        axi_write(ADDRESS_ID, 32'h0);
        axi_write(ADDRESS_PARAMETERS, 32'h0);
        axi_write(8'h14, 32'hFFFF_FFFF);
        axi_write(8'hFC, 32'hFFFF_FFFF);
        check_register(ADDRESS_ID);
        check_register(ADDRESS_PARAMETERS);
        check_register(8'h14);
        check_register(ADDRESS_ENABLE);
        check_register(ADDRESS_AVERAGE);
        axi_write(8'h06, 32'h0000_0003);
        check_register(8'h07);
        check_register(ADDRESS_ENABLE);
        check_register(8'h09);

        progress("responses held back, with a second request waiting");
        fork
            axi_write(ADDRESS_AVERAGE, 32'h0000_0007, 4'hF, 0, 5);
            begin
                repeat (3)
                    wait_after_cfg_edge(0);
                axi_write(ADDRESS_ENABLE, 32'h0000_0003);
            end
        join
        fork
            axi_read(ADDRESS_AVERAGE, data, 1, 0, 5);
            begin
                logic [31:0] second;
                repeat (3)
                    wait_after_cfg_edge(0);
                axi_read(ADDRESS_ENABLE, second);
            end
        join

        progress("write and read of one register at the same edge");
        read_edge = edge_number + 9;
        if (!is_cfg_edge(read_edge))
            read_edge++;
        fork
            axi_write(ADDRESS_ENABLE, 32'h0000_000F, 4'hF, read_edge);
            axi_read(ADDRESS_ENABLE, data, 1, read_edge);
        join
        if (data !== 32'h0000_0003)
            fail($sformatf("read meeting a write gave %h, expected the old value 3", data));
        check_register(ADDRESS_ENABLE);
        read_edge = edge_number + 9;
        if (!is_cfg_edge(read_edge))
            read_edge++;
        fork
            axi_write(ADDRESS_AVERAGE, 32'h0000_0002, 4'hF, read_edge);
            axi_read(ADDRESS_AVERAGE, data, 1, read_edge);
        join
        check_register(ADDRESS_AVERAGE);

        // Keep every channel priming with short shots; each start after the first flags one
        progress("short shots: first starts");
        start = edge_number + 40;
        for (int channel = 0; channel < CHANNELS; channel++)
            plan_shot(channel, start + channel, PATTERN_RANDOM, 1);
        wait_edge(start + 60);

        // Find the flag delay from the read that first sees an event
        progress("flag delay, events on even and odd edges against a read");
        first_seen = -1;
        for (int distance = 0; distance <= 20; distance++) begin
            axi_write(ADDRESS_STATUS, 32'h0000_000F);
            wait_quiet();
            read_edge = edge_number + 40;
            if (!is_cfg_edge(read_edge))
                read_edge++;
            plan_shot(0, read_edge - distance, PATTERN_RANDOM, 100 + distance);
            axi_read(ADDRESS_STATUS, data, 0, read_edge);
            seen = data[0];
            if (seen && first_seen < 0)
                first_seen = distance;
            if (!seen && first_seen >= 0)
                fail($sformatf("flag seen at distance %0d but not at %0d", first_seen, distance));
            wait_quiet();
            check_register(ADDRESS_STATUS);
        end
        if (first_seen < 1) begin
            fail($sformatf("a read never saw, or saw at once, a short-shot event (first seen at distance %0d)", first_seen));
            return;
        end
        flag_delay = first_seen - 1;
        note($sformatf("flag delay: set %0d edges after the start at the ADC port", flag_delay));

        // A clearing write against events on the edges around its handshake
        progress("clearing write meeting events at edges H-1 to H+2");
        for (int offset = -1; offset <= 2; offset++)
            for (int preset = 0; preset <= 1; preset++)
                for (int channel = 0; channel < CHANNELS; channel++) begin
                    axi_write(ADDRESS_STATUS, 32'h0000_000F);
                    wait_quiet();
                    if (preset) begin
                        plan_shot(channel, edge_number + 10, PATTERN_RANDOM, 200);
                        wait_edge(edge_number + 12);
                        wait_quiet();
                    end
                    clear_edge = edge_number + 40;
                    if (!is_cfg_edge(clear_edge))
                        clear_edge++;
                    plan_shot(channel, clear_edge + offset - flag_delay, PATTERN_RANDOM, 300 + offset);
                    axi_write(ADDRESS_STATUS, 32'h0000_000F, 4'hF, clear_edge);
                    wait_quiet();
                    axi_read(ADDRESS_STATUS, data);
                    if (data[channel] !== (offset >= 1))
                        fail($sformatf("channel %0d event at H + (%0d), flag set before: %0d, flag after the clear: %0d",
                                       channel, offset, preset, data[channel]));
                end

        progress("one event on each channel at the same edge, read back and cleared");
        start = edge_number + 20;
        for (int channel = 0; channel < CHANNELS; channel++)
            plan_shot(channel, start, PATTERN_RANDOM, 400);
        wait_edge(start + 2);
        wait_quiet();
        check_register(ADDRESS_STATUS);
        axi_write(ADDRESS_STATUS, 32'h0000_0005);
        check_register(ADDRESS_STATUS);
        axi_write(ADDRESS_STATUS, 32'h0000_000A, 4'b1110);
        check_register(ADDRESS_STATUS);
        axi_write(ADDRESS_STATUS, 32'h0000_00FA);
        check_register(ADDRESS_STATUS);

        run_configuration_boundary();
    endtask

    // Channels 1 and 3 start at a cfg_clk edge and channels 0 and 2 one edge
    // later, so that a write at that cfg_clk edge comes before the starts of
    // 0 and 2 and at the starts of 1 and 3
    task automatic run_configuration_boundary();
        int     lengths[7];
        longint boundaries[8];

        progress("configuration writes at a start's own edge and at the edge before it");
        axi_write(ADDRESS_ENABLE, 32'h0);
        axi_write(ADDRESS_AVERAGE, 3);
        boundaries[0] = edge_number + 20;
        for (int channel = 0; channel < CHANNELS; channel++)
            plan_shot(channel, boundaries[0] + channel, PATTERN_RANDOM, 500);

        lengths = '{BINS, BINS, BINS, 512, 512, 512, 512};
        boundaries[1] = boundaries[0] + 60;
        if (!is_cfg_edge(boundaries[1]))
            boundaries[1]++;
        for (int index = 1; index < 8; index++) begin
            if (index < 7)
                boundaries[index + 1] = boundaries[index] + lengths[index - 1];
            for (int channel = 0; channel < CHANNELS; channel++)
                plan_shot(channel, boundaries[index] + ((channel % 2 == 0) ? 1 : 0), PATTERN_RANDOM, 510 + index);
        end

        // Enable: 0 and 2 prime from this start, 1 and 3 from the next
        axi_write(ADDRESS_ENABLE, 32'hF, 4'hF, boundaries[1]);
        progress("enable written at the boundary");

        // Averaging shift: 0 and 2 take it in their running shot, 1 and 3 after their first shot
        axi_write(ADDRESS_AVERAGE, 6, 4'hF, boundaries[3]);
        progress("averaging shift written at the boundary");

        // Disable: 0 and 2 stop at this start, 1 and 3 send one more shot
        axi_write(ADDRESS_ENABLE, 32'h0, 4'hF, boundaries[5]);
        progress("disable written at the boundary");

        // Enable again after a running shot; the priming shot must send nothing
        wait_edge(boundaries[6] + 2);
        axi_write(ADDRESS_ENABLE, 32'hF);
        progress("enabled again after running shots");
        drain(boundaries[7] + 100);
    endtask

endmodule
