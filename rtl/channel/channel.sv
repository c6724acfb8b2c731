// Channel partition

module channel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] adc_data,
    input  logic        adc_start,
    input  logic        cfg_enable,
    input  logic [3:0]  cfg_avg_shift,
    output logic        link_valid,
    input  logic        link_ready,
    output logic        link_first,
    output logic [9:0]  link_gauge,
    output logic [35:0] link_re,
    output logic [35:0] link_im,
    output logic        status_short_shot,
    output logic        status_overflow,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic [31:0]        sample;
    logic               start;
    logic               enable;
    logic [3:0]         average_shift;
    logic               pop_request;
    logic [6:1]         processed;
    logic [6:1]         shot_first;
    logic [6:1]         priming;
    logic [4:1][3:0]    shift;
    logic [7:1][12:0]   bin_index;
    logic               cancel;
    logic [31:0]        sample_stage2;
    logic signed [15:0] product_real;
    logic signed [15:0] product_imag;
    logic [31:0]        estimate;
    logic [31:0]        write_odd;
    logic [31:0]        write_even;
    logic [3:0]         read_enable;
    logic [3:0]         write_enable;
    logic [3:0][9:0]    address;
    logic [63:0]        write_data;
    logic [3:0][63:0]   read_data;
    logic signed [32:0] rotated_real;
    logic signed [32:0] rotated_imag;
    logic               push;
    logic               push_first;
    logic [9:0]         push_gauge;
    logic signed [35:0] push_real;
    logic signed [35:0] push_imag;
    logic               dropping;

    // Register the input ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
            enable <= 1'b0;
            pop_request <= 1'b0;
        end else begin
            start <= adc_start;
            enable <= cfg_enable;
            pop_request <= link_ready;
        end
    end

    always_ff @(posedge clk) begin
        sample <= adc_data;
        average_shift <= cfg_avg_shift;
    end

    channel_control u_control (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .enable        (enable),
        .average_shift (average_shift),
        .processed     (processed),
        .shot_first    (shot_first),
        .priming       (priming),
        .shift         (shift),
        .bin_index     (bin_index),
        .cancel        (cancel),
        .short_shot    (status_short_shot)
    );

    channel_reference u_reference (
        .clk            (clk),
        .test_mode      (test_mode),
        .sample         (sample),
        .load_reference (processed[1] && bin_index[1][2:0] == 3'd0),
        .sample_delayed (sample_stage2),
        .product_real   (product_real),
        .product_imag   (product_imag)
    );

    channel_estimate_access u_access (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .read_bin     (processed[1]),
        .read_index   (bin_index[1]),
        .select_index (bin_index[3]),
        .write_index  (bin_index[7]),
        .shot_first   (shot_first[6:2]),
        .cancel       (cancel),
        .write_odd    (write_odd),
        .write_even   (write_even),
        .read_data    (read_data),
        .read_enable  (read_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .estimate     (estimate)
    );

    // Estimate SRAMs, words 0 to 1023 in u_sram0 up to 3072 to 4095 in u_sram3
    sram_1024x64 u_sram0 (
        .clk          (clk),
        .reset_n      (rst_n),
        .read_enable  (read_enable[0]),
        .write_enable (write_enable[0]),
        .address      (address[0]),
        .write_data   (write_data),
        .read_data    (read_data[0])
    );

    sram_1024x64 u_sram1 (
        .clk          (clk),
        .reset_n      (rst_n),
        .read_enable  (read_enable[1]),
        .write_enable (write_enable[1]),
        .address      (address[1]),
        .write_data   (write_data),
        .read_data    (read_data[1])
    );

    sram_1024x64 u_sram2 (
        .clk          (clk),
        .reset_n      (rst_n),
        .read_enable  (read_enable[2]),
        .write_enable (write_enable[2]),
        .address      (address[2]),
        .write_data   (write_data),
        .read_data    (read_data[2])
    );

    sram_1024x64 u_sram3 (
        .clk          (clk),
        .reset_n      (rst_n),
        .read_enable  (read_enable[3]),
        .write_enable (write_enable[3]),
        .address      (address[3]),
        .write_data   (write_data),
        .read_data    (read_data[3])
    );

    channel_estimate_update u_update (
        .clk              (clk),
        .rst_n            (rst_n),
        .processed        (processed[4]),
        .shot_first_ahead (shot_first[3]),
        .shift            (shift[4]),
        .product_real     (product_real),
        .product_imag     (product_imag),
        .estimate         (estimate),
        .write_odd        (write_odd),
        .write_even       (write_even)
    );

    channel_rotation u_rotation (
        .clk          (clk),
        .sample       (sample_stage2),
        .estimate     (estimate),
        .rotated_real (rotated_real),
        .rotated_imag (rotated_imag)
    );

    channel_accumulator u_accumulator (
        .clk          (clk),
        .rst_n        (rst_n),
        .processed    (processed[6]),
        .shot_first   (shot_first[6]),
        .priming      (priming[6]),
        .bin_index    (bin_index[6]),
        .rotated_real (rotated_real),
        .rotated_imag (rotated_imag),
        .dropping     (dropping),
        .push         (push),
        .push_first   (push_first),
        .push_gauge   (push_gauge),
        .push_real    (push_real),
        .push_imag    (push_imag)
    );

    channel_link u_link (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .pop_request     (pop_request),
        .push            (push),
        .push_first      (push_first),
        .push_gauge      (push_gauge),
        .push_real       (push_real),
        .push_imag       (push_imag),
        .dropping        (dropping),
        .link_valid      (link_valid),
        .link_first      (link_first),
        .link_gauge      (link_gauge),
        .link_re         (link_re),
        .link_im         (link_im),
        .status_overflow (status_overflow)
    );

    // The layout flow stitches the scan chains and rewires scan_out
    assign scan_out = 8'd0;

endmodule
