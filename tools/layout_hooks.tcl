# Layout tool options for the flow's steps

# Bound the clock tree's skew, which the tree builder otherwise spends on
# timing: 0.2 ns keeps the port registers inside the sign-off window of 3%
# of the period with macros
dict set tool_options clock_tree {-max_skew 0.2}

# Make the estimates foretell the extraction from the kit's rules. Without
# them the placement estimate put the core_clk tree's trunks 0.26 ns later
# than extraction did at the slow corner, and the cfg_clk delay chain was
# sized against that.
proc forecast_extraction {rules} {
    set_extraction_rules_file $rules
}
