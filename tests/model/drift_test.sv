// Running phase drift test

module drift_test;
    import combiner_model_pkg::*;
    import model_test_pkg::*;

    localparam int SHOTS = 1000;
    localparam int VECTORS = 8;

    logic [31:0] random_state;

    // Draw a vector part of up to 34 bits
    function automatic longint random_part();
        logic [31:0] value;
        value = xorshift(random_state);
        return longint'(signed'(value)) <<< value[1:0];
    endfunction

    initial begin
        int iteration_counts[4];
        int failures;
        random_state = 32'h7A3C_11E5;
        iteration_counts = '{12, 13, 14, 16};
        failures = 0;

        foreach (iteration_counts[index]) begin
            top_model top;
            gauge_vector_t vector;
            phase_word_t word;
            int moved;

            top = new(iteration_counts[index]);
            moved = 0;
            $display("drift test: %0d iterations, %0d vectors, %0d shots each", top.iterations, VECTORS, SHOTS);

            // Store each vector from a first shot, then repeat it
            for (int gauge = 0; gauge < VECTORS; gauge++) begin
                vector.gauge = gauge;
                vector.re = random_part();
                vector.im = random_part();
                vector.first = 1;
                void'(top.take(0, vector, word));
                vector.first = 0;
                for (int shot = 0; shot < SHOTS; shot++)
                    if (top.take(0, vector, word) && word.phase != 0)
                        moved++;
                if (top.phase[0][gauge] != 0)
                    $display("  gauge %0d (%0d, %0d): running phase %0d after %0d shots",
                             gauge, vector.re, vector.im, longint'(top.phase[0][gauge]), SHOTS);
            end

            if (moved != 0) begin
                failures++;
                $display("  %0d iterations: the running phase moved in %0d shots", top.iterations, moved);
            end else begin
                $display("  %0d iterations: no drift", top.iterations);
            end
        end

        verdict("drift", failures, "");
    end

endmodule
