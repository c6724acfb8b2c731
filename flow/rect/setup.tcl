# Rectangular derivative, in every stage

source flow/grade/setup.tcl
