#!/bin/sh
# Equivalence of two top-level netlists
set -eu

# Take JOB WORK_DIR GOLDEN CANDIDATE PARTITION [CONSTANTS]. CONSTANTS, a map
# in the job's syntax, replaces the job's own. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# of WORK_DIR with its inputs in WORK_DIR/in.
job=$(realpath "$1")
work=$(realpath -m "$2")
golden=$3
candidate=$4
partition=$5
constants=${6:-}
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib

rm -rf "$work"
mkdir -p "$work/in"
cp "$platform/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/cells.lib"
cp "$platform/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib" "$work/in/sram.lib"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# Write the partition as a black box with the ports of its netlist
echo "writing the black box of channel from $partition"
python3 - "$partition" "$work/in/channel.boxes" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r"^module channel\b[^;]*;(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit("module channel not found in " + sys.argv[1])
header = module.group(0).split(";", 1)[0] + ";"
ports = [line for line in module.group(1).splitlines() if re.match(r"\s*(input|output|inout)\b", line)]
if not ports:
    sys.exit("no port declarations in module channel")
with open(sys.argv[2], "w") as boxes:
    boxes.write("(* blackbox *)\n" + header + "\n" + "\n".join(ports) + "\nendmodule\n")
print(f"channel: {len(ports)} port declarations")
PY

cp "$job" "$work/job.yaml"
if [ -n "$constants" ]; then
    sed -i "s/^constants: .*/constants: $constants/" "$work/job.yaml"
    grep -qx "constants: $constants" "$work/job.yaml" || { echo "the job has no constants line to replace"; exit 1; }
fi
echo "proving $candidate against $golden with $(grep '^constants:' "$work/job.yaml")"

# Run the proof, then list the verdict and every point that differs
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|diagnosis: points" run.log || true
if [ -f report.json ]; then
    python3 - report.json <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report.get("comparison", {})
paired = (report.get("registers") or {}).get("paired")
print(f"compare points: {comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')}"
      + (f", registers paired: {paired}" if paired is not None else "")
      + f", wall {report['resources']['wall_s']:.1f} s")
for difference in comparison.get("differences", []):
    print(f"differs: {difference['golden']} with {difference.get('witness')}")
if comparison.get("differences_truncated"):
    print("differs: more points than the report lists")
PY
fi
exit $status
