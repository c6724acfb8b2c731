# Speed grade, after the pins of either level are placed: put every pin where
# the released layout has it, so that the grade drops into the same chip
# floorplan

source flow/grade/steps.tcl
place_pins_from_def [env_or FLOW_PINS_DEF ""]
