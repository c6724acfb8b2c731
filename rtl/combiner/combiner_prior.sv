// Prior-vector store schedule and forwarding

module combiner_prior #(
    parameter int STAGES = 8
) (
    input  logic                     clk,
    input  logic                     reset_n,
    input  logic                     test_mode,
    input  logic                     even_slot,
    input  logic                     grant_valid,
    input  logic [1:0]               grant_channel,
    input  logic                     grant_first,
    input  logic [9:0]               grant_gauge,
    input  logic signed [13:0]       normal_re,
    input  logic signed [13:0]       normal_im,
    input  logic [35:0]              phase_next,
    input  logic [3:0][63:0]         read_data,
    output logic [STAGES+7:0]        stage_valid,
    output logic signed [13:0]       prior_re,
    output logic signed [13:0]       prior_im,
    output logic                     unwrap_first,
    output logic [1:0]               unwrap_channel,
    output logic [9:0]               unwrap_gauge,
    output logic [35:0]              unwrap_phase,
    output logic [9:0]               address,
    output logic [3:0]               write_enable,
    output logic [63:0]              write_data
);

    // Offsets in cycles from the read at the SRAM pins
    localparam int UNWRAP_OFFSET = STAGES + 7;
    localparam int MATCH_OFFSET = UNWRAP_OFFSET - 1;
    localparam int WRITE_DISTANCE = (UNWRAP_OFFSET % 2 == 0) ? UNWRAP_OFFSET + 1 : UNWRAP_OFFSET + 2;

    // Words are granted in even slots only, so entry k holds a word at offsets 2k and 2k + 1
    localparam int DEPTH = (WRITE_DISTANCE - 1) / 2;
    localparam int UNWRAP_ENTRY = UNWRAP_OFFSET / 2;
    localparam int MATCH_ENTRY = MATCH_OFFSET / 2;
    localparam int NEW_PHASE_ENTRY = UNWRAP_ENTRY + 1 + (UNWRAP_OFFSET % 2);
    localparam int TAG_LAST = MATCH_ENTRY + DEPTH;
    localparam int LAST_ENTRY = UNWRAP_ENTRY + DEPTH;

    logic [TAG_LAST:0]                          entry_valid;
    logic [TAG_LAST:0]                          entry_load;
    logic [TAG_LAST:0][1:0]                     entry_channel;
    logic [TAG_LAST:0][1:0]                     channel_source;
    logic [TAG_LAST:0][9:0]                     entry_gauge;
    logic [TAG_LAST:0][9:0]                     gauge_source;
    logic [UNWRAP_ENTRY:0]                      entry_first;
    logic [UNWRAP_ENTRY:0]                      first_source;
    logic [DEPTH+1:2][27:0]                     entry_stored;
    logic [DEPTH+1:2][27:0]                     stored_source;
    logic [UNWRAP_ENTRY:2][35:0]                entry_read_phase;
    logic [UNWRAP_ENTRY:2][35:0]                read_phase_source;
    logic [LAST_ENTRY:NEW_PHASE_ENTRY][35:0]    entry_new_phase;
    logic [LAST_ENTRY:NEW_PHASE_ENTRY][35:0]    new_phase_source;
    logic [3:0][63:0]                           sram_word;
    logic [63:0]                                current_word;
    logic [DEPTH:1]                             stored_match;
    logic [DEPTH:1]                             stored_select;
    logic [27:0]                                prior_selected;
    logic [27:0]                                stored_next;
    logic [DEPTH:1]                             phase_match;
    logic [DEPTH:1]                             phase_select;
    logic                                       write_due;
    logic                                       prior_clk;
    logic                                       address_clk;
    logic                                       data_clk;

    // Track the words in flight
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_valid <= '0;
        end else if (even_slot) begin
            entry_valid <= {entry_valid[TAG_LAST-1:0], grant_valid};
        end
    end

    for (genvar offset = 0; offset <= UNWRAP_OFFSET; offset++) begin : g_stage_valid
        if (offset % 2 == 0) begin : g_first_cycle
            assign stage_valid[offset] = entry_valid[offset/2] && !even_slot;
        end else begin : g_second_cycle
            assign stage_valid[offset] = entry_valid[offset/2] && even_slot;
        end
    end

    // Advance each word one entry a slot
    assign entry_load = {entry_valid[TAG_LAST-1:0] & {TAG_LAST{even_slot}}, grant_valid};
    assign channel_source = {entry_channel[TAG_LAST-1:0], grant_channel};
    assign gauge_source = {entry_gauge[TAG_LAST-1:0], grant_gauge};
    assign first_source = {entry_first[UNWRAP_ENTRY-1:0], grant_first};
    assign stored_source = {entry_stored[DEPTH:2], stored_next};
    assign read_phase_source = {entry_read_phase[UNWRAP_ENTRY-1:2], current_word[35:0]};
    assign new_phase_source = {entry_new_phase[LAST_ENTRY-1:NEW_PHASE_ENTRY], write_data[35:0]};

    for (genvar k = 0; k <= LAST_ENTRY; k++) begin : g_entry
        logic entry_clk;

        // Gate each entry by the word moving into it
        if (k <= TAG_LAST) begin : g_gate
            clock_gate u_gate (
                .clk       (clk),
                .enable    (entry_load[k]),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );
        end else begin : g_gate_phase_only
            clock_gate u_gate (
                .clk       (clk),
                .enable    (even_slot && entry_valid[k-1]),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );
        end

        // Hold channel and gauge
        if (k <= TAG_LAST) begin : g_tag
            logic [1:0] channel_q;
            logic [9:0] gauge_q;

            always_ff @(posedge entry_clk) begin
                channel_q <= channel_source[k];
                gauge_q <= gauge_source[k];
            end

            assign entry_channel[k] = channel_q;
            assign entry_gauge[k] = gauge_q;
        end

        if (k <= UNWRAP_ENTRY) begin : g_first
            logic first_q;

            always_ff @(posedge entry_clk) begin
                first_q <= first_source[k];
            end

            assign entry_first[k] = first_q;
        end

        // Hold the vector to store
        if (k >= 2 && k <= DEPTH + 1) begin : g_stored
            logic [27:0] stored_q;

            always_ff @(posedge entry_clk) begin
                stored_q <= stored_source[k];
            end

            assign entry_stored[k] = stored_q;
        end

        // Hold the phase as read
        if (k >= 2 && k <= UNWRAP_ENTRY) begin : g_read_phase
            logic [35:0] read_phase_q;

            always_ff @(posedge entry_clk) begin
                read_phase_q <= read_phase_source[k];
            end

            assign entry_read_phase[k] = read_phase_q;
        end

        // Hold the new phase until no read can miss it
        if (k >= NEW_PHASE_ENTRY) begin : g_new_phase
            logic [35:0] new_phase_q;

            always_ff @(posedge entry_clk) begin
                new_phase_q <= new_phase_source[k];
            end

            assign entry_new_phase[k] = new_phase_q;
        end
    end

    // Register each SRAM output next to its pins
    for (genvar bank = 0; bank < 4; bank++) begin : g_sram_output
        logic        output_clk;
        logic [63:0] word_q;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (stage_valid[1] && entry_channel[0] == 2'(bank)),
            .test_mode (test_mode),
            .gated_clk (output_clk)
        );

        always_ff @(posedge output_clk) begin
            word_q <= read_data[bank];
        end

        assign sram_word[bank] = word_q;
    end

    // Select the current word, whose output register holds until offset 3 because reads of one SRAM are four cycles apart
    assign current_word = sram_word[entry_channel[1]];

    // Find the newest same-gauge word whose write follows this read
    always_comb begin
        stored_match = '0;
        for (int k = DEPTH; k >= 1; k--) begin
            if (entry_valid[k] && entry_channel[k] == entry_channel[0] && entry_gauge[k] == entry_gauge[0]) begin
                stored_match = '0;
                stored_match[k] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        stored_select <= stored_match;
    end

    // Forward its stored vector
    always_comb begin
        prior_selected = current_word[63:36];
        for (int k = 1; k <= DEPTH; k++) begin
            if (stored_select[k]) begin
                prior_selected = entry_stored[k+1];
            end
        end
    end

    clock_gate u_gate_prior (
        .clk       (clk),
        .enable    (stage_valid[2]),
        .test_mode (test_mode),
        .gated_clk (prior_clk)
    );

    always_ff @(posedge prior_clk) begin
        {prior_re, prior_im} <= prior_selected;
    end

    // Keep the prior vector for a zero vector, except in a first shot
    assign stored_next = (entry_first[1] || {normal_re, normal_im} != '0) ? {normal_re, normal_im} : {prior_re, prior_im};

    // Find the newest same-gauge word for the phase
    always_comb begin
        phase_match = '0;
        for (int k = DEPTH; k >= 1; k--) begin
            if (entry_valid[MATCH_ENTRY+k] && entry_channel[MATCH_ENTRY+k] == entry_channel[MATCH_ENTRY] && entry_gauge[MATCH_ENTRY+k] == entry_gauge[MATCH_ENTRY]) begin
                phase_match = '0;
                phase_match[k] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        phase_select <= phase_match;
    end

    // Forward its new phase, which for the previous word is still in the write register
    always_comb begin
        unwrap_phase = entry_read_phase[UNWRAP_ENTRY];
        if (phase_select[1]) begin
            unwrap_phase = write_data[35:0];
        end
        for (int k = 2; k <= DEPTH; k++) begin
            if (phase_select[k]) begin
                unwrap_phase = entry_new_phase[UNWRAP_ENTRY+k];
            end
        end
    end

    assign unwrap_first = entry_first[UNWRAP_ENTRY];
    assign unwrap_channel = entry_channel[UNWRAP_ENTRY];
    assign unwrap_gauge = entry_gauge[UNWRAP_ENTRY];

    // Write back at an odd distance from the read
    assign write_due = entry_valid[DEPTH] && !even_slot;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_enable <= 4'b0000;
        end else if (write_due) begin
            write_enable <= 4'b0001 << entry_channel[DEPTH];
        end else begin
            write_enable <= 4'b0000;
        end
    end

    clock_gate u_gate_address (
        .clk       (clk),
        .enable    (grant_valid || write_due),
        .test_mode (test_mode),
        .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
        address <= grant_valid ? grant_gauge : entry_gauge[DEPTH];
    end

    clock_gate u_gate_data (
        .clk       (clk),
        .enable    (stage_valid[UNWRAP_OFFSET]),
        .test_mode (test_mode),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        write_data <= {entry_stored[UNWRAP_ENTRY], phase_next};
    end

endmodule
