#!/bin/sh
# Equivalence of a layout netlist with the RTL
set -eu

# Take JOB WORK_DIR NETLIST STAGES_DIR SOURCES.. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# of WORK_DIR with its inputs in WORK_DIR/in.
job=$(realpath "$1")
work=$(realpath -m "$2")
netlist=$3
stages=$4
shift 4
top=$(sed -n "s/^verilog_design1_top: '\(.*\)'/\1/p" "$job")
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib

rm -rf "$work"
mkdir -p "$work/in"
cp "$platform/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/cells.lib"
cp "$platform/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib" "$work/in/sram.lib"
cp -r "$stages" "$work/in/stages"

echo "writing the reference of $top without its scan outputs"
gatesyn ref --top "$top" --lib "$work/in/cells.lib" --lib "$work/in/sram.lib" \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

echo "taking the scan outputs off a copy of $netlist"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r",\s*scan_out(\s*\))", r"\1", text, count=1)
if not ports:
    text, ports = re.subn(r"\bscan_out,\s*", "", text, count=1)
text, outputs = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out;)", r"\1wire\2", text, count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit("scan_out not found in the netlist's port list and declarations")
open(sys.argv[2], "w").write(text)
PY

echo "proving $top"
cp "$job" "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
