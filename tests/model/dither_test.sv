// Estimate update bias test

module dither_test;
    import combiner_model_pkg::*;
    import model_test_pkg::*;

    localparam int BIN_COUNT = 16;

    logic [15:0] lfsr_states[65535];
    int failures = 0;
    logic [31:0] noise_state;

    // Draw uniform noise in -8 to 8
    function automatic int noise();
        return int'(xorshift(noise_state) % 17) - 8;
    endfunction

    // Update bins 0 to 15 for 4 x 2^k shots after their priming shot
    task automatic run_case(string name, int k, longint mean_re, longint mean_im, bit noisy,
                            int bin_tolerance, int mean_tolerance);
        longint estimate_re;
        longint estimate_im;
        longint sum_re;
        longint sum_im;
        longint worst;
        logic [15:0] state;
        real offset_re;
        real offset_im;
        int shots;

        shots = 4 << k;
        sum_re = 0;
        sum_im = 0;
        worst = 0;
        for (int bin = 0; bin < BIN_COUNT; bin++) begin
            estimate_re = noisy ? mean_re + noise() : 128;
            estimate_im = noisy ? mean_im + noise() : 0;
            for (int shot = 1; shot <= shots; shot++) begin
                // Each bin sees the LFSR state of its own place in the stream of bins
                state = lfsr_states[(longint'(shot) * BINS + bin) % 65535];
                estimate_re = estimate_update(estimate_re, mean_re + (noisy ? noise() : 0), dither_re(state, k), k);
                estimate_im = estimate_update(estimate_im, mean_im + (noisy ? noise() : 0), dither_im(state, k), k);
            end
            sum_re += estimate_re - mean_re;
            sum_im += estimate_im - mean_im;
            if (estimate_re - mean_re > worst || mean_re - estimate_re > worst)
                worst = (estimate_re > mean_re) ? estimate_re - mean_re : mean_re - estimate_re;
            if (estimate_im - mean_im > worst || mean_im - estimate_im > worst)
                worst = (estimate_im > mean_im) ? estimate_im - mean_im : mean_im - estimate_im;
        end

        offset_re = real'(sum_re) / BIN_COUNT;
        offset_im = real'(sum_im) / BIN_COUNT;
        $display("  %s k=%0d, %0d shots, %0d bins: mean offset (%.2f, %.2f) LSB, largest %0d LSB",
                 name, k, shots, BIN_COUNT, offset_re, offset_im, worst);
        if (worst > bin_tolerance || offset_re > mean_tolerance || offset_re < -mean_tolerance ||
            offset_im > mean_tolerance || offset_im < -mean_tolerance) begin
            failures++;
            $display("  %s k=%0d: outside %0d LSB a bin or %0d LSB on the mean", name, k, bin_tolerance, mean_tolerance);
        end
    endtask

    initial begin
        int k_values[2];
        k_values = '{8, 15};
        noise_state = 32'h1234_5678;

        // Tabulate one period of the LFSR from its reset value
        lfsr_states[0] = LFSR_SEED;
        for (int step = 1; step < 65535; step++)
            lfsr_states[step] = lfsr_step(lfsr_states[step - 1]);

        foreach (k_values[index]) begin
            $display("dither test: k = %0d", k_values[index]);
            run_case("E from (128, 0), P at (0, 128)", k_values[index], 0, 128, 0, 4, 4);
            run_case("noisy constant P", k_values[index], 1000, -700, 1, 8, 3);
            run_case("noisy constant P near the axis", k_values[index], -20000, -3, 1, 8, 3);
        end

        verdict("dither", failures, "");
    end

endmodule
