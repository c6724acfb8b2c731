# Rectangular derivative, in every stage

source flow/grade/setup.tcl

# Price the vias as the extraction for sign-off does
set ::kit_layer_rc $layer_rc
set layer_rc flow/rect/layer_rc.tcl
