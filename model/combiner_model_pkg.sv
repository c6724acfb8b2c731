// Phase combiner reference model

package combiner_model_pkg;

    localparam int CHANNELS = 4;
    localparam int BINS = 8192;
    localparam int GAUGES = BINS / 8;
    localparam int WORDS = BINS / 2;
    localparam int SRAM_WORDS = 1024;
    localparam logic [15:0] LFSR_SEED = 16'hACE1;
    localparam int PHASE_BITS = 36;
    localparam int NORM_MAX = 8191;
    localparam int NORM_MIN = -8192;
    localparam int NORM_SHIFT_MAX = 22;

    typedef enum int {OFF, PRIMING, FIRST, RUNNING} shot_state_e;

    typedef struct {
        int     gauge;
        bit     first;
        longint re;
        longint im;
    } gauge_vector_t;

    typedef struct {
        int          channel;
        int          gauge;
        logic [35:0] phase;
    } phase_word_t;

    // Count inconsistencies that the specification rules out
    int model_errors = 0;

    function automatic void model_error(string message);
        model_errors++;
        $display("MODEL ERROR: %s", message);
    endfunction

    // Divide by 2^shift, round to nearest, ties to even
    function automatic longint rne(longint value, int shift);
        longint quotient;
        longint remainder;
        longint half;
        if (shift == 0)
            return value;
        quotient = value >>> shift;
        remainder = value - (quotient <<< shift);
        half = 64'sd1 <<< (shift - 1);
        if (remainder > half || (remainder == half && quotient[0]))
            quotient++;
        return quotient;
    endfunction

    function automatic longint sat16(longint value);
        if (value > 32767)
            return 32767;
        if (value < -32768)
            return -32768;
        return value;
    endfunction

    function automatic logic [15:0] lfsr_step(logic [15:0] state);
        logic feedback;
        feedback = state[0] ^ state[2] ^ state[3] ^ state[5];
        return {feedback, state[15:1]};
    endfunction

    // Dither of the real and imaginary parts for shift k
    function automatic longint dither_re(logic [15:0] state, int k);
        if (k == 0)
            return 0;
        return longint'(state) & ((64'sd1 <<< k) - 1);
    endfunction

    function automatic longint dither_im(logic [15:0] state, int k);
        if (k == 0)
            return 0;
        return longint'(state) >> (16 - k);
    endfunction

    // Estimate update of one component
    function automatic longint estimate_update(longint estimate, longint product, longint dither, int k);
        return sat16(estimate + ((product - estimate + dither) >>> k));
    endfunction

    // Reference product of one component pair, scaled and saturated
    function automatic longint product_scale(longint full);
        return sat16((full + (64'sd1 <<< 14)) >>> 15);
    endfunction

    function automatic longint to_signed16(logic [15:0] value);
        return longint'(signed'(value));
    endfunction

    // Channel partition: shot control, estimates, rotation and window sum
    class channel_model;
        int          index;
        shot_state_e state;
        logic [15:0] lfsr;
        int          last_bin;
        int          shot_k;
        bit          shot_first_state;
        longint      reference_i;
        longint      reference_q;
        longint      sum_re;
        longint      sum_im;
        bit          sum_unwritten;
        int          short_shot_events;
        int          shots_started;
        gauge_vector_t vectors[$];

        shortint estimate_re[BINS];
        shortint estimate_im[BINS];
        bit      estimate_written[BINS];
        shortint pending_re[BINS];
        shortint pending_im[BINS];

        function new(int index);
            this.index = index;
            foreach (estimate_re[b]) begin
                estimate_re[b] = 0;
                estimate_im[b] = 0;
            end
            core_reset();
        endfunction

        // Clear the core state; the estimate memory keeps its contents
        function void core_reset();
            state = OFF;
            lfsr = LFSR_SEED;
            last_bin = BINS - 1;
            shot_k = 0;
            sum_re = 0;
            sum_im = 0;
            short_shot_events = 0;
            vectors.delete();
            foreach (estimate_written[b])
                estimate_written[b] = 0;
        endfunction

        // Write word w of the open shot into the estimate memory
        function void commit_word(int word);
            for (int b = 2 * word; b <= 2 * word + 1; b++) begin
                estimate_re[b] = pending_re[b];
                estimate_im[b] = pending_im[b];
                estimate_written[b] = 1;
            end
        endfunction

        // Choose the state of a new shot
        function void shot_start(bit enable, int k);
            bit complete;
            shot_state_e next;

            complete = (last_bin == BINS - 1);
            if (state != OFF && !complete)
                short_shot_events++;

            case (state)
                OFF:      next = PRIMING;
                PRIMING:  next = complete ? FIRST : PRIMING;
                FIRST:    next = complete ? RUNNING : FIRST;
                default:  next = RUNNING;
            endcase
            if (!enable)
                next = OFF;

            // A restart must never read an estimate written before it
            if (state == OFF && next == PRIMING)
                foreach (estimate_written[b])
                    estimate_written[b] = 0;

            state = next;
            shot_k = (state == PRIMING) ? 0 : k;
            last_bin = -1;

            // Step the dither once at the start, so that a whole shot is 8,193 steps
            if (state != OFF) begin
                lfsr = lfsr_step(lfsr);
                shots_started++;
            end
        endfunction

        // One core cycle at the ADC port
        function void clock(bit start, logic [31:0] data, bit enable, int k);
            int bin;
            longint i;
            longint q;
            longint product_re;
            longint product_im;
            longint rotated_re;
            longint rotated_im;
            longint old_re;
            longint old_im;

            if (start)
                shot_start(enable, k);
            if (state == OFF || last_bin == BINS - 1)
                return;

            bin = last_bin + 1;
            last_bin = bin;
            i = to_signed16(data[31:16]);
            q = to_signed16(data[15:0]);

            // Reference product
            if (bin % 8 == 0) begin
                reference_i = i;
                reference_q = q;
            end
            product_re = product_scale(i * reference_i + q * reference_q);
            product_im = product_scale(q * reference_i - i * reference_q);

            // Rotation by the stored estimate
            old_re = estimate_re[bin];
            old_im = estimate_im[bin];
            rotated_re = i * old_re + q * old_im;
            rotated_im = q * old_re - i * old_im;

            // Window sum
            if (bin % 8 == 0) begin
                sum_re = rotated_re;
                sum_im = rotated_im;
                sum_unwritten = 0;
            end else begin
                sum_re += rotated_re;
                sum_im += rotated_im;
            end
            if (!estimate_written[bin])
                sum_unwritten = 1;

            // Estimate update, held until the write is due
            pending_re[bin] = shortint'(estimate_update(old_re, product_re, dither_re(lfsr, shot_k), shot_k));
            pending_im[bin] = shortint'(estimate_update(old_im, product_im, dither_im(lfsr, shot_k), shot_k));
            lfsr = lfsr_step(lfsr);

            // Writes are seven cycles behind the read of bin 2w
            if (bin % 2 == 1 && bin >= 7)
                commit_word((bin - 7) / 2);
            if (bin == BINS - 1)
                for (int word = (BINS - 1 - 7) / 2 + 1; word < WORDS; word++)
                    commit_word(word);

            // Gauge vector
            if (bin % 8 == 7 && (state == FIRST || state == RUNNING)) begin
                gauge_vector_t vector;
                if (sum_unwritten)
                    model_error($sformatf("channel %0d gauge %0d uses an estimate not written since the start",
                                          index, bin / 8));
                vector.gauge = bin / 8;
                vector.first = (state == FIRST);
                vector.re = sum_re;
                vector.im = sum_im;
                vectors.push_back(vector);
            end
        endfunction
    endclass

    // Top level: normalizer, conjugate product, CORDIC and unwrap
    class top_model;
        int     iterations;
        int     width;
        int     cut;
        longint angles[];

        shortint prior_re[CHANNELS][GAUGES];
        shortint prior_im[CHANNELS][GAUGES];
        longint  phase[CHANNELS][GAUGES];
        bit      written[CHANNELS][GAUGES];

        function new(int iterations);
            real pi;
            pi = 3.14159265358979323846;
            this.iterations = iterations;
            width = iterations + $clog2(iterations) + 2;
            cut = 29 - width;
            angles = new[iterations];
            foreach (angles[i])
                angles[i] = longint'($floor($atan(2.0 ** (-i)) / (2.0 * pi) * (2.0 ** width) + 0.5));
            core_reset();
        endfunction

        function void core_reset();
            foreach (written[channel, gauge])
                written[channel][gauge] = 0;
        endfunction

        function void channel_restart(int channel);
            for (int gauge = 0; gauge < GAUGES; gauge++)
                written[channel][gauge] = 0;
        endfunction

        // Smallest common shift that fits both parts into 14 bits
        function int normalize_shift(longint re, longint im);
            for (int shift = 0; shift < NORM_SHIFT_MAX; shift++)
                if ((re >>> shift) >= NORM_MIN && (re >>> shift) <= NORM_MAX &&
                    (im >>> shift) >= NORM_MIN && (im >>> shift) <= NORM_MAX)
                    return shift;
            return NORM_SHIFT_MAX;
        endfunction

        // Angle of the cut product in units of 2^-16 turn
        function int angle(longint x_cut, longint y_cut);
            longint x;
            longint y;
            longint z;
            longint x_next;
            longint limit;
            longint turn;
            longint delta;

            if (y_cut == 0 && x_cut >= 0)
                return 0;

            // Quarter-turn pre-rotation
            if (x_cut >= 0) begin
                x = x_cut;
                y = y_cut;
                z = 0;
            end else if (y_cut >= 0) begin
                x = y_cut;
                y = -x_cut;
                z = 64'sd1 <<< (width - 2);
            end else begin
                x = -y_cut;
                y = x_cut;
                z = -(64'sd1 <<< (width - 2));
            end

            // Vectoring iterations
            limit = 64'sd1 <<< (width - 1);
            for (int i = 0; i < iterations; i++) begin
                // Leave a vector on the axis where it is
                if (y == 0)
                    continue;
                if (y > 0) begin
                    x_next = x + rne(y, i);
                    y = y - rne(x, i);
                    z = z + angles[i];
                end else begin
                    x_next = x - rne(y, i);
                    y = y + rne(x, i);
                    z = z - angles[i];
                end
                x = x_next;
                if (x >= limit || x < -limit || y >= limit || y < -limit)
                    model_error($sformatf("CORDIC leaves %0d bits at iteration %0d", width, i));
            end

            // Angle cut, modulo one turn
            turn = 64'sd1 <<< width;
            z = ((z % turn) + turn) % turn;
            delta = rne(z, width - 16) & 64'hFFFF;
            if (delta >= 32768)
                delta -= 65536;
            return int'(delta);
        endfunction

        // Angle of a normalized vector against a stored one
        function int vector_angle(longint new_re, longint new_im, longint old_re, longint old_im);
            longint product_re;
            longint product_im;
            product_re = new_re * old_re + new_im * old_im;
            product_im = new_im * old_re - new_re * old_im;
            return angle(rne(product_re, cut), rne(product_im, cut));
        endfunction

        // Take one gauge vector; return 1 with a phase word to send
        function bit take(int channel, gauge_vector_t vector, output phase_word_t word);
            int     shift;
            longint normal_re;
            longint normal_im;
            longint running;
            int     delta;

            shift = normalize_shift(vector.re, vector.im);
            normal_re = vector.re >>> shift;
            normal_im = vector.im >>> shift;

            if (vector.first) begin
                prior_re[channel][vector.gauge] = shortint'(normal_re);
                prior_im[channel][vector.gauge] = shortint'(normal_im);
                phase[channel][vector.gauge] = 0;
                written[channel][vector.gauge] = 1;
                return 0;
            end

            if (!written[channel][vector.gauge])
                model_error($sformatf("channel %0d gauge %0d reads a prior vector that was never written",
                                      channel, vector.gauge));

            delta = vector_angle(normal_re, normal_im,
                                 prior_re[channel][vector.gauge], prior_im[channel][vector.gauge]);
            running = (phase[channel][vector.gauge] + longint'(delta)) & ((64'sd1 <<< PHASE_BITS) - 1);
            phase[channel][vector.gauge] = running;

            // A zero vector keeps the stored one
            if (normal_re != 0 || normal_im != 0) begin
                prior_re[channel][vector.gauge] = shortint'(normal_re);
                prior_im[channel][vector.gauge] = shortint'(normal_im);
            end

            word.channel = channel;
            word.gauge = vector.gauge;
            word.phase = running[35:0];
            return 1;
        endfunction
    endclass

    // Whole block: four channels in front of the top level
    class combiner_model;
        channel_model channels[CHANNELS];
        top_model     top;
        int           shots_seen[CHANNELS];
        phase_word_t  words[$];

        function new(int iterations);
            foreach (channels[channel])
                channels[channel] = new(channel);
            top = new(iterations);
        endfunction

        function void core_reset();
            foreach (channels[channel])
                channels[channel].core_reset();
            top.core_reset();
            words.delete();
        endfunction

        // One core cycle; new phase words are appended to words
        function void clock(logic [CHANNELS-1:0] start, logic [31:0] data[CHANNELS],
                            logic [CHANNELS-1:0] enable, int k);
            foreach (channels[channel]) begin
                shot_state_e previous;
                previous = channels[channel].state;
                channels[channel].clock(start[channel], data[channel], enable[channel], k);
                if (previous == OFF && channels[channel].state == PRIMING)
                    top.channel_restart(channel);
                while (channels[channel].vectors.size() > 0) begin
                    phase_word_t word;
                    if (top.take(channel, channels[channel].vectors.pop_front(), word))
                        words.push_back(word);
                end
            end
        endfunction
    endclass

endpackage
