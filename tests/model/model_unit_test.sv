// Reference model unit checks

module model_unit_test;
    import combiner_model_pkg::*;
    import model_test_pkg::*;

    int failures = 0;

    task automatic expect_value(string name, longint seen, longint expected);
        if (seen != expected) begin
            failures++;
            $display("  mismatch %s: %0d, expected %0d", name, seen, expected);
        end
    endtask

    // Feed one shot of a constant bin to a channel
    task automatic feed_shot(channel_model channel, int bin_count, logic [31:0] data, bit enable, int k);
        for (int bin = 0; bin < bin_count; bin++)
            channel.clock(bin == 0, data, enable, k);
    endtask

    initial begin
        top_model top;
        channel_model channel;
        logic [15:0] state;
        int period;

        // Check rounding to nearest, ties to even
        $display("model unit: rounding");
        expect_value("rne(5,1)", rne(5, 1), 2);
        expect_value("rne(7,1)", rne(7, 1), 4);
        expect_value("rne(-5,1)", rne(-5, 1), -2);
        expect_value("rne(-7,1)", rne(-7, 1), -4);
        expect_value("rne(6,2)", rne(6, 2), 2);
        expect_value("rne(10,2)", rne(10, 2), 2);
        expect_value("rne(-6,2)", rne(-6, 2), -2);
        expect_value("rne(-10,2)", rne(-10, 2), -2);
        expect_value("rne(-9,2)", rne(-9, 2), -2);
        expect_value("rne(11,2)", rne(11, 2), 3);
        expect_value("rne(-3,0)", rne(-3, 0), -3);

        // Check the saturated reference product
        $display("model unit: reference product");
        expect_value("clipped power", product_scale(64'sd1 <<< 31), 32767);
        expect_value("small power", product_scale(16384), 1);
        expect_value("below half", product_scale(16383), 0);
        expect_value("negative", product_scale(-16385), -1);
        expect_value("negative clip", product_scale(-(64'sd1 <<< 32)), -32768);

        // Check the dither generator
        $display("model unit: dither generator");
        state = LFSR_SEED;
        state = lfsr_step(state);
        expect_value("lfsr step 1", state, 16'h5670);
        state = lfsr_step(state);
        expect_value("lfsr step 2", state, 16'hAB38);
        period = 1;
        for (state = lfsr_step(LFSR_SEED); state != LFSR_SEED && period < 70000; state = lfsr_step(state))
            period++;
        expect_value("lfsr period", period, 65535);
        expect_value("dither re k=4", dither_re(16'hACE1, 4), 1);
        expect_value("dither im k=4", dither_im(16'hACE1, 4), 10);
        expect_value("dither re k=0", dither_re(16'hACE1, 0), 0);
        expect_value("dither im k=0", dither_im(16'hACE1, 0), 0);
        expect_value("update k=0", estimate_update(100, -200, 0, 0), -200);
        expect_value("update k=8 up", estimate_update(0, 128, 128, 8), 1);
        expect_value("update k=8 hold", estimate_update(0, 128, 127, 8), 0);
        expect_value("update k=8 down", estimate_update(128, 0, 127, 8), 127);
        expect_value("update at full scale", estimate_update(32767, 32767, 32767, 15), 32767);

        // Check the CORDIC widths and constants
        $display("model unit: CORDIC widths and constants");
        top = new(12);
        expect_value("width n=12", top.width, 18);
        expect_value("cut n=12", top.cut, 11);
        expect_value("A0 n=12", top.angles[0], 32768);
        expect_value("A11 n=12", top.angles[11], 20);
        top = new(18);
        expect_value("width n=18", top.width, 25);
        expect_value("cut n=18", top.cut, 4);
        expect_value("A1 n=18", top.angles[1], 2476042);
        top = new(16);
        expect_value("width n=16", top.width, 22);
        expect_value("cut n=16", top.cut, 7);
        expect_value("A0 n=16", top.angles[0], 524288);
        expect_value("A2 n=16", top.angles[2], 163534);

        // Check angles at the axes and the zero-angle rule
        $display("model unit: angles");
        expect_value("angle +x", top.angle(500000, 0), 0);
        expect_value("angle zero", top.angle(0, 0), 0);
        expect_value("angle -x", top.angle(-500000, 0), -32768);
        expect_value("angle +y", top.angle(0, 500000), 16384);
        expect_value("angle -y", top.angle(0, -500000), -16384);
        expect_value("angle 45", top.angle(500000, 500000), 8192);
        expect_value("angle -135", top.angle(-500000, -500000), -24576);

        // Check the normalizer shift
        $display("model unit: normalizer");
        expect_value("shift in range", top.normalize_shift(8191, -8192), 0);
        expect_value("shift 8192", top.normalize_shift(8192, 0), 1);
        expect_value("shift -8193", top.normalize_shift(0, -8193), 1);
        expect_value("shift full", top.normalize_shift((64'sd1 <<< 35) - 1, -(64'sd1 <<< 35)), 22);

        // Check the shot states and the short-shot rule
        $display("model unit: shot control");
        channel = new(0);
        feed_shot(channel, 100, 32'h0100_0000, 1, 2);
        expect_value("state after first start", channel.state, PRIMING);
        feed_shot(channel, BINS, 32'h0100_0000, 1, 2);
        expect_value("priming repeats after a cut", channel.state, PRIMING);
        expect_value("one short shot", channel.short_shot_events, 1);
        expect_value("no vector while priming", channel.vectors.size(), 0);
        feed_shot(channel, 40, 32'h0100_0000, 1, 2);
        expect_value("first after a whole priming shot", channel.state, FIRST);
        expect_value("five first vectors", channel.vectors.size(), 5);
        expect_value("first flag", channel.vectors[0].first, 1);
        expect_value("gauge 0 sum", channel.vectors[0].re, 8 * 256 * 2);
        channel.vectors.delete();
        feed_shot(channel, BINS + 5, 32'h0100_0000, 1, 2);
        expect_value("first repeats after a cut", channel.state, FIRST);
        expect_value("ignored bins send nothing", channel.vectors.size(), GAUGES);
        channel.vectors.delete();
        feed_shot(channel, 1, 32'h0100_0000, 1, 2);
        expect_value("running after a whole first shot", channel.state, RUNNING);
        expect_value("short shots so far", channel.short_shot_events, 2);
        feed_shot(channel, 10, 32'h0200_0000, 1, 0);
        expect_value("word 1 written", channel.estimate_re[3], 8);
        expect_value("word 2 kept", channel.estimate_re[4], 2);
        expect_value("running keeps its state", channel.state, RUNNING);
        feed_shot(channel, 3, 32'h0200_0000, 0, 0);
        expect_value("disabled at the start", channel.state, OFF);
        expect_value("short shots before off", channel.short_shot_events, 4);
        feed_shot(channel, 3, 32'h0200_0000, 0, 0);
        expect_value("no flag while off", channel.short_shot_events, 4);

        // Check the dither steps of a shot: one at the start, one a bin, none while off
        $display("model unit: dither steps of a shot");
        channel = new(1);
        feed_shot(channel, 1, 32'h0100_0000, 1, 8);
        expect_value("start and bin 0", channel.lfsr, 16'hAB38);
        feed_shot(channel, 3, 32'h0100_0000, 0, 8);
        expect_value("held while off", channel.lfsr, 16'hAB38);

        verdict("unit", failures, "");
    end

endmodule
