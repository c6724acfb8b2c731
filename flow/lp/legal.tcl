# Power revision, legal step

source flow/grade/legal.tcl
