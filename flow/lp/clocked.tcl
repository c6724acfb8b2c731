# Power revision, after the clock tree of either level is built and before
# its repairs

source flow/grade/clocked.tcl
