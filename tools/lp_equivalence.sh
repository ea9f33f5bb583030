#!/bin/sh
# Equivalence of a 1.3 gate netlist with the 1.2 RTL, clock gates read as
# enables (gatesyn ref, eqcheck)
#   tools/lp_equivalence.sh NETLIST WORK_DIR STAGES_DIR REFERENCE_STAGES_DIR REGISTER_MAP SOURCES..
# STAGES_DIR and REFERENCE_STAGES_DIR are the stages of the netlist's
# synthesis and of the 1.2 synthesis, REGISTER_MAP the flip-flop bits of the
# 1.3 RTL with the 1.2 register bits that they hold.
# Writes WORK_DIR/verdict.txt and exits as eqcheck does: 0 equivalent, 1 not
# equivalent, 2 no answer, more when it could not run.
set -eu

netlist=$1
work=$2
stages=$3
reference_stages=$4
register_map=$5
shift 5
top=foxglove_brp
threads=${EQUIV_THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

liberty=""
for vt in RVT LVT SLVT; do
  for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    liberty="$liberty $platform/asap7sc7p5t_$file"
  done
done
for macro in fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64; do
  liberty="$liberty $platform/$macro.lib"
done

# eqcheck refuses inputs in its working folder and paths through a link
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# 1.2 reference and the netlist, both without the scan outputs
lib_words=""
for lib in $liberty; do
  lib_words="$lib_words --lib $lib"
done
gatesyn ref --top $top $lib_words --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
python3 tools/drop_port.py "$netlist" scan_out "$work/in/dropped.v"

# The flip-flops take the names of their 1.2 registers, so that eqcheck
# pairs them by name. The 1.2 stages guide the search, since the 1.3 stages
# name the registers as the 1.3 RTL does.
python3 tools/rename_registers.py "$work/in/dropped.v" "$register_map" "$stages/ladder.txt" \
  "$reference_stages/ladder.txt" "$work/in/net.v"
rm "$work/in/dropped.v"
cp -r "$reference_stages" "$work/in/stages"

# Job, as equivalence.job with the clock gates read as enables
quoted=$(for lib in $liberty; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
mode: replace
clock_gates: as_enables
golden_x: free
coarse_cells: true
clock: ['core_clk', 'lane_clk0', 'lane_clk1', 'lane_clk2', 'lane_clk3']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict:' eqcheck.log > verdict.txt || echo "no verdict (exit $status)" > verdict.txt
grep -h 'diagnosis:' eqcheck.log >> verdict.txt || true
cat verdict.txt
exit $status
