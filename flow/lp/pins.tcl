# Power revision, pins step

source flow/grade/pins.tcl
