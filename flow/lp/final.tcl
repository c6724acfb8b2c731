# Power revision, final step

source flow/grade/final.tcl
