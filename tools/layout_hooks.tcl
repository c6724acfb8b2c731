# Layout tool options for the flow's steps

# Bound the clock tree's skew, which the tree builder otherwise spends on
# timing: 0.2 ns keeps the port registers inside the sign-off window of 3%
# of the period with macros
dict set tool_options clock_tree {-max_skew 0.2}
