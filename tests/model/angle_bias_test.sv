// CORDIC angle bias test

module angle_bias_test;
    import combiner_model_pkg::*;
    import model_test_pkg::*;

    localparam int PAIRS = 1000000;
    localparam real BIAS_LIMIT = 0.003;

    logic [31:0] random_state;

    // Draw a vector as the normalizer leaves it: 14 bits, not within 13
    function automatic void normalized_vector(output longint re, output longint im);
        do begin
            re = longint'(xorshift(random_state) >> 18) - 8192;
            im = longint'(xorshift(random_state) >> 18) - 8192;
        end while (re >= -4096 && re <= 4095 && im >= -4096 && im <= 4095);
    endfunction

    initial begin
        top_model top;
        longint new_re;
        longint new_im;
        longint old_re;
        longint old_im;
        real exact;
        real error;
        real error_sum;
        real error_max;
        real mean;
        real pi;

        pi = 3.14159265358979323846;
        top = new(16);
        random_state = 32'h2545_F491;
        error_sum = 0.0;
        error_max = 0.0;
        $display("angle bias test: %0d vector pairs, %0d iterations", PAIRS, top.iterations);

        for (int pair = 0; pair < PAIRS; pair++) begin
            normalized_vector(new_re, new_im);
            normalized_vector(old_re, old_im);

            // Compare with the exact angle of the product, in units of 2^-16 turn
            exact = $atan2(real'(new_im * old_re - new_re * old_im), real'(new_re * old_re + new_im * old_im))
                    / (2.0 * pi) * 65536.0;
            error = real'(top.vector_angle(new_re, new_im, old_re, old_im)) - exact;
            if (error > 32768.0)
                error -= 65536.0;
            if (error < -32768.0)
                error += 65536.0;
            error_sum += error;
            if (error > error_max)
                error_max = error;
            if (-error > error_max)
                error_max = -error;
            if ((pair + 1) % 250000 == 0)
                $display("  %0d pairs, mean error %.5f LSB, largest %.3f LSB", pair + 1, error_sum / (pair + 1), error_max);
        end

        mean = error_sum / PAIRS;
        verdict("angle bias", (mean <= BIAS_LIMIT && mean >= -BIAS_LIMIT) ? 0 : 1,
                $sformatf(" %.5f LSB (limit +-%.3f)", mean, BIAS_LIMIT));
    end

endmodule
