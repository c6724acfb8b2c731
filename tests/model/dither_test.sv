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
                // Each bin sees the LFSR state of its own place in the stream, after the shot's start step
                state = lfsr_states[(longint'(shot) * (BINS + 1) + 1 + bin) % 65535];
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

    // Draw uniform noise in -amplitude to amplitude
    function automatic longint wide_noise(int amplitude);
        return longint'(xorshift(noise_state) % (2 * amplitude + 1)) - amplitude;
    endfunction

    // Root mean square over the gauges of each gauge's mean offset
    function automatic real gauge_rms(real offsets[]);
        real sum;
        sum = 0.0;
        foreach (offsets[gauge])
            sum += offsets[gauge] * offsets[gauge];
        return $sqrt(sum / offsets.size());
    endfunction

    // Run whole shots of a noisy constant P through the channel model, and
    // beside it the same P with an ideal random dither and with 8,192 steps a
    // shot. Each gauge's offset is the mean of E - mean(P) over its seven
    // non-reference bins and over the last 4 x 2^k shots.
    task automatic run_channel_case(int k, longint mean_re, longint mean_im, int amplitude, real limit);
        channel_model channel;
        logic [31:0] ideal_state;
        longint ideal_re[BINS];
        longint ideal_im[BINS];
        longint plain_re[BINS];
        longint plain_im[BINS];
        longint sums[3][2][GAUGES];
        real offsets[3][2][];
        real rms[3][2];
        string names[3];
        longint product_re;
        longint product_im;
        logic [15:0] ideal_dither;
        logic [15:0] plain_state;
        int shots;
        int averaged;

        shots = 8 << k;
        averaged = 4 << k;
        channel = new(0);
        ideal_state = 32'h9E37_79B9;
        foreach (sums[rule, part, gauge])
            sums[rule][part][gauge] = 0;
        $display("  noisy constant P (%0d, %0d) +-%0d, k=%0d, %0d shots after priming, offsets over the last %0d",
                 mean_re, mean_im, amplitude, k, shots, averaged);

        for (int shot = 0; shot <= shots; shot++) begin
            for (int bin = 0; bin < BINS; bin++) begin
                // Put the reference bin at (-32768, 0), so that P of every other bin is minus that bin
                if (bin % 8 == 0) begin
                    channel.clock(bin == 0, {16'h8000, 16'h0000}, 1, k);
                    continue;
                end
                product_re = mean_re + wide_noise(amplitude);
                product_im = mean_im + wide_noise(amplitude);
                channel.clock(0, {16'(-product_re), 16'(-product_im)}, 1, k);

                // Follow the same bin with the two other dithers; priming replaces E by P
                plain_state = lfsr_states[(longint'(shot) * BINS + bin) % 65535];
                ideal_dither = 16'(xorshift(ideal_state) >> 16);
                if (shot == 0) begin
                    ideal_re[bin] = product_re;
                    ideal_im[bin] = product_im;
                    plain_re[bin] = product_re;
                    plain_im[bin] = product_im;
                end else begin
                    ideal_re[bin] = estimate_update(ideal_re[bin], product_re, dither_re(ideal_dither, k), k);
                    ideal_im[bin] = estimate_update(ideal_im[bin], product_im, dither_im(ideal_dither, k), k);
                    plain_re[bin] = estimate_update(plain_re[bin], product_re, dither_re(plain_state, k), k);
                    plain_im[bin] = estimate_update(plain_im[bin], product_im, dither_im(plain_state, k), k);
                end
            end

            // Sum the offsets once every write of the shot is done
            if (shot > shots - averaged)
                for (int bin = 0; bin < BINS; bin++)
                    if (bin % 8 != 0) begin
                        sums[0][0][bin / 8] += channel.estimate_re[bin] - mean_re;
                        sums[0][1][bin / 8] += channel.estimate_im[bin] - mean_im;
                        sums[1][0][bin / 8] += ideal_re[bin] - mean_re;
                        sums[1][1][bin / 8] += ideal_im[bin] - mean_im;
                        sums[2][0][bin / 8] += plain_re[bin] - mean_re;
                        sums[2][1][bin / 8] += plain_im[bin] - mean_im;
                    end
            if (shot % 512 == 0)
                $display("    shot %0d of %0d", shot, shots);
        end

        names = '{"model:              ", "ideal random dither:", "8,192 steps a shot: "};
        foreach (rms[rule, part]) begin
            offsets[rule][part] = new[GAUGES];
            for (int gauge = 0; gauge < GAUGES; gauge++)
                offsets[rule][part][gauge] = real'(sums[rule][part][gauge]) / (7.0 * averaged);
            rms[rule][part] = gauge_rms(offsets[rule][part]);
        end
        foreach (names[rule])
            $display("    %s gauge offset rms (%.3f, %.3f) LSB", names[rule], rms[rule][0], rms[rule][1]);

        // The model and the ideal dither must meet the limit, and the old rule must miss it
        for (int part = 0; part < 2; part++) begin
            if (rms[0][part] > limit) begin
                failures++;
                $display("  model: gauge offset rms above %.2f LSB", limit);
            end
            if (rms[1][part] > limit) begin
                failures++;
                $display("  ideal dither: gauge offset rms above %.2f LSB, so the limit is too tight", limit);
            end
            if (rms[2][part] <= limit) begin
                failures++;
                $display("  8,192 steps a shot: gauge offset rms within %.2f LSB, so the case cannot tell the rules apart",
                         limit);
            end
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
            // After 4 x 2^k shots, 128 e^-4 = 2.3 LSB of the step is still left on average, and even an
            // ideal random dither leaves one bin of 16 more than 7 LSB off in about 6% of runs
            run_case("E from (128, 0), P at (0, 128)", k_values[index], 0, 128, 0, 8, 4);
            run_case("noisy constant P", k_values[index], 1000, -700, 1, 8, 3);
            run_case("noisy constant P near the axis", k_values[index], -20000, -3, 1, 8, 3);
        end

        $display("dither test: whole shots through the channel model");
        run_channel_case(8, 1000, -700, 128, 2.5);

        verdict("dither", failures, "");
    end

endmodule
