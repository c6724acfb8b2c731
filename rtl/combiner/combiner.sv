// Maupiti-SC phase combiner top level

module combiner #(
    parameter int CORDIC_ITERATIONS = 18
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic [31:0] adc0_data,
    input  logic [31:0] adc1_data,
    input  logic [31:0] adc2_data,
    input  logic [31:0] adc3_data,
    input  logic        adc0_start,
    input  logic        adc1_start,
    input  logic        adc2_start,
    input  logic        adc3_start,
    output logic        phase_valid,
    output logic [47:0] phase_data,
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [7:0]  axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [7:0]  axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Size the CORDIC
    localparam int WIDTH = CORDIC_ITERATIONS + $clog2(CORDIC_ITERATIONS) + 2;
    localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;
    localparam int UNWRAP_OFFSET = STAGES + 7;

    logic                    core_reset_n;
    logic                    config_reset_n;
    logic [3:0]              channel_enable;
    logic [3:0]              average_shift;
    logic [3:0]              link_valid;
    logic [3:0]              link_ready;
    logic [3:0]              link_first;
    logic [3:0][9:0]         link_gauge;
    logic [3:0][35:0]        link_re;
    logic [3:0][35:0]        link_im;
    logic [3:0]              short_shot;
    logic [3:0]              overflow;
    logic [3:0][7:0]         channel_scan;
    logic [7:0]              status;
    logic [7:0]              status_clear;
    logic                    even_slot;
    logic                    grant_valid;
    logic [1:0]              grant_channel;
    logic                    grant_first;
    logic [9:0]              grant_gauge;
    logic [35:0]             grant_re;
    logic [35:0]             grant_im;
    logic [UNWRAP_OFFSET:0]  stage_valid;
    logic signed [13:0]      normal_re;
    logic signed [13:0]      normal_im;
    logic signed [13:0]      prior_re;
    logic signed [13:0]      prior_im;
    logic signed [WIDTH-1:0] cordic_x;
    logic signed [WIDTH-1:0] cordic_y;
    logic                    zero_angle;
    logic signed [WIDTH-1:0] angle;
    logic                    angle_zero;
    logic                    unwrap_first;
    logic [1:0]              unwrap_channel;
    logic [9:0]              unwrap_gauge;
    logic [35:0]             unwrap_phase;
    logic [35:0]             phase_next;
    logic [9:0]              prior_address;
    logic [3:0]              prior_write_enable;
    logic [63:0]             prior_write_data;
    logic [3:0][63:0]        prior_read_data;

    // Synchronize both resets
    reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    reset_sync u_config_reset (
        .clk         (cfg_clk),
        .reset_in_n  (cfg_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (config_reset_n)
    );

    // Thread the scan chains through channels 0 to 3. The layout flow adds the top's segment and drives scan_out.
    channel u_channel0 (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .adc_data          (adc0_data),
        .adc_start         (adc0_start),
        .cfg_enable        (channel_enable[0]),
        .cfg_avg_shift     (average_shift),
        .link_valid        (link_valid[0]),
        .link_ready        (link_ready[0]),
        .link_first        (link_first[0]),
        .link_gauge        (link_gauge[0]),
        .link_re           (link_re[0]),
        .link_im           (link_im[0]),
        .status_short_shot (short_shot[0]),
        .status_overflow   (overflow[0]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (channel_scan[0])
    );

    channel u_channel1 (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .adc_data          (adc1_data),
        .adc_start         (adc1_start),
        .cfg_enable        (channel_enable[1]),
        .cfg_avg_shift     (average_shift),
        .link_valid        (link_valid[1]),
        .link_ready        (link_ready[1]),
        .link_first        (link_first[1]),
        .link_gauge        (link_gauge[1]),
        .link_re           (link_re[1]),
        .link_im           (link_im[1]),
        .status_short_shot (short_shot[1]),
        .status_overflow   (overflow[1]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (channel_scan[0]),
        .scan_out          (channel_scan[1])
    );

    channel u_channel2 (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .adc_data          (adc2_data),
        .adc_start         (adc2_start),
        .cfg_enable        (channel_enable[2]),
        .cfg_avg_shift     (average_shift),
        .link_valid        (link_valid[2]),
        .link_ready        (link_ready[2]),
        .link_first        (link_first[2]),
        .link_gauge        (link_gauge[2]),
        .link_re           (link_re[2]),
        .link_im           (link_im[2]),
        .status_short_shot (short_shot[2]),
        .status_overflow   (overflow[2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (channel_scan[1]),
        .scan_out          (channel_scan[2])
    );

    channel u_channel3 (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .adc_data          (adc3_data),
        .adc_start         (adc3_start),
        .cfg_enable        (channel_enable[3]),
        .cfg_avg_shift     (average_shift),
        .link_valid        (link_valid[3]),
        .link_ready        (link_ready[3]),
        .link_first        (link_first[3]),
        .link_gauge        (link_gauge[3]),
        .link_re           (link_re[3]),
        .link_im           (link_im[3]),
        .status_short_shot (short_shot[3]),
        .status_overflow   (overflow[3]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (channel_scan[2]),
        .scan_out          (channel_scan[3])
    );

    assign scan_out = 8'h00;

    // Arbitrate the links
    combiner_arbiter u_arbiter (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .link_valid    (link_valid),
        .link_first    (link_first),
        .link_gauge    (link_gauge),
        .link_re       (link_re),
        .link_im       (link_im),
        .link_ready    (link_ready),
        .even_slot     (even_slot),
        .grant_valid   (grant_valid),
        .grant_channel (grant_channel),
        .grant_first   (grant_first),
        .grant_gauge   (grant_gauge),
        .grant_re      (grant_re),
        .grant_im      (grant_im)
    );

    // Read each prior SRAM with the pop of its link
    sram_1024x64 u_prior0 (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .read_enable  (link_ready[0]),
        .write_enable (prior_write_enable[0]),
        .address      (prior_address),
        .write_data   (prior_write_data),
        .read_data    (prior_read_data[0])
    );

    sram_1024x64 u_prior1 (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .read_enable  (link_ready[1]),
        .write_enable (prior_write_enable[1]),
        .address      (prior_address),
        .write_data   (prior_write_data),
        .read_data    (prior_read_data[1])
    );

    sram_1024x64 u_prior2 (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .read_enable  (link_ready[2]),
        .write_enable (prior_write_enable[2]),
        .address      (prior_address),
        .write_data   (prior_write_data),
        .read_data    (prior_read_data[2])
    );

    sram_1024x64 u_prior3 (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .read_enable  (link_ready[3]),
        .write_enable (prior_write_enable[3]),
        .address      (prior_address),
        .write_data   (prior_write_data),
        .read_data    (prior_read_data[3])
    );

    // Track words in flight
    combiner_prior #(
        .STAGES (STAGES)
    ) u_prior (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .test_mode      (test_mode),
        .even_slot      (even_slot),
        .grant_valid    (grant_valid),
        .grant_channel  (grant_channel),
        .grant_first    (grant_first),
        .grant_gauge    (grant_gauge),
        .normal_re      (normal_re),
        .normal_im      (normal_im),
        .phase_next     (phase_next),
        .read_data      (prior_read_data),
        .stage_valid    (stage_valid),
        .prior_re       (prior_re),
        .prior_im       (prior_im),
        .unwrap_first   (unwrap_first),
        .unwrap_channel (unwrap_channel),
        .unwrap_gauge   (unwrap_gauge),
        .unwrap_phase   (unwrap_phase),
        .address        (prior_address),
        .write_enable   (prior_write_enable),
        .write_data     (prior_write_data)
    );

    // Normalize beside the SRAM read
    combiner_normalizer u_normalizer (
        .clk         (clk),
        .test_mode   (test_mode),
        .load        (grant_valid),
        .shift_load  (stage_valid[0]),
        .result_load (stage_valid[1]),
        .vector_re   (grant_re),
        .vector_im   (grant_im),
        .normal_re   (normal_re),
        .normal_im   (normal_im)
    );

    // Multiply by the prior conjugate
    combiner_multiplier #(
        .WIDTH (WIDTH)
    ) u_multiplier (
        .clk        (clk),
        .test_mode  (test_mode),
        .load       (stage_valid[5:3]),
        .normal_re  (normal_re),
        .normal_im  (normal_im),
        .prior_re   (prior_re),
        .prior_im   (prior_im),
        .x          (cordic_x),
        .y          (cordic_y),
        .zero_angle (zero_angle)
    );

    // Take the angle
    combiner_cordic #(
        .ITERATIONS (CORDIC_ITERATIONS),
        .WIDTH      (WIDTH),
        .STAGES     (STAGES)
    ) u_cordic (
        .clk        (clk),
        .test_mode  (test_mode),
        .load       (stage_valid[STAGES+6:6]),
        .x          (cordic_x),
        .y          (cordic_y),
        .zero_angle (zero_angle),
        .angle      (angle),
        .angle_zero (angle_zero)
    );

    // Unwrap and send
    combiner_unwrap #(
        .WIDTH (WIDTH)
    ) u_unwrap (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_mode   (test_mode),
        .valid       (stage_valid[UNWRAP_OFFSET]),
        .first       (unwrap_first),
        .channel     (unwrap_channel),
        .gauge       (unwrap_gauge),
        .angle       (angle),
        .angle_zero  (angle_zero),
        .phase       (unwrap_phase),
        .phase_next  (phase_next),
        .phase_valid (phase_valid),
        .phase_data  (phase_data)
    );

    // Configuration registers
    combiner_registers #(
        .ITERATIONS (CORDIC_ITERATIONS)
    ) u_registers (
        .clk            (cfg_clk),
        .reset_n        (config_reset_n),
        .test_mode      (test_mode),
        .awvalid        (axi_awvalid),
        .awready        (axi_awready),
        .awaddr         (axi_awaddr),
        .wvalid         (axi_wvalid),
        .wready         (axi_wready),
        .wdata          (axi_wdata),
        .wstrb          (axi_wstrb),
        .bvalid         (axi_bvalid),
        .bready         (axi_bready),
        .bresp          (axi_bresp),
        .arvalid        (axi_arvalid),
        .arready        (axi_arready),
        .araddr         (axi_araddr),
        .rvalid         (axi_rvalid),
        .rready         (axi_rready),
        .rdata          (axi_rdata),
        .rresp          (axi_rresp),
        .status         (status),
        .channel_enable (channel_enable),
        .average_shift  (average_shift),
        .status_clear   (status_clear)
    );

    // Sticky flags
    combiner_flags u_flags (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .config_reset_n (config_reset_n),
        .short_shot     (short_shot),
        .overflow       (overflow),
        .status_clear   (status_clear),
        .status         (status)
    );

    // Check the invariants
    phase_word_spacing: assert property (@(posedge clk) disable iff (!core_reset_n)
        phase_valid |=> !phase_valid);

    for (genvar bank = 0; bank < 4; bank++) begin : g_read_spacing
        prior_read_spacing: assert property (@(posedge clk) disable iff (!core_reset_n)
            link_ready[bank] |-> !$past(link_ready[bank], 1) && !$past(link_ready[bank], 2) && !$past(link_ready[bank], 3));
    end

endmodule
