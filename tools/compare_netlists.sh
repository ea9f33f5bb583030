#!/bin/sh
# Register-by-register comparison of two gate netlists of the top (eqcheck)
#   tools/compare_netlists.sh GOLDEN CANDIDATE WORK_DIR
# Writes WORK_DIR/differences.txt, one differing point a line as INSTANCE:KIND
# or PORT, and exits 0 when equal, 1 when they differ, else 2 or more. The
# report lists at most 16 points a run, so callers repeat until it passes.
set -eu

golden=$1
candidate=$2
work=$3
top=foxglove_brp
threads=${EQUIV_THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

libraries=""
for vt in RVT LVT SLVT; do
  for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libraries="$libraries --lib $platform/asap7sc7p5t_$file"
  done
done
for macro in fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64; do
  libraries="$libraries --lib $platform/$macro.lib"
done

# eqcheck refuses inputs in its working folder and paths through a link
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
work=$(cd "$work" && pwd -P)
cd "$work"

status=0
eqcheck in/golden.v in/candidate.v --top $top $libraries --paired \
  --clock core_clk --clock lane_clk0 --clock lane_clk1 --clock lane_clk2 --clock lane_clk3 \
  --report report.json --log eqcheck.log --threads "$threads" --wall 900 > run.log 2>&1 || status=$?

python3 - "$status" <<'PYTHON'
import json
import sys

status = int(sys.argv[1])
report = json.load(open("report.json"))
points = [item["candidate"] for item in report["comparison"].get("differences", [])]
if status == 1 and not points:
    sys.exit("compare_netlists: the designs differ, but the report names no point")
with open("differences.txt", "w") as handle:
    handle.writelines(point + "\n" for point in points)
print(f"compare_netlists: {report['verdict']}, {len(points)} points listed")
PYTHON
exit $status
