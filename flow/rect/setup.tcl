# Rectangular derivative, as the speed grade

source flow/grade/setup.tcl
