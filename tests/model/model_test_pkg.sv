// Model test helpers

package model_test_pkg;

    // Step a 32-bit xorshift generator
    function automatic logic [31:0] xorshift(ref logic [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    // Print the verdict as the last line; a failure also exits non-zero
    task automatic verdict(string name, int failures, string detail);
        if (failures == 0 && combiner_model_pkg::model_errors == 0) begin
            $display("MODEL TEST PASS: %s%s", name, detail);
        end else begin
            $error("%s: %0d failed checks, %0d model errors", name, failures, combiner_model_pkg::model_errors);
            $display("MODEL TEST FAIL: %s%s", name, detail);
        end
        $finish;
    endtask

endpackage
