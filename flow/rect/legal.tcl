# Rectangular derivative, after the first repairs

source flow/grade/legal.tcl
