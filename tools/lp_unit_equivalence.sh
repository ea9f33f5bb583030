#!/bin/sh
# Equivalence of one 1.3 unit, synthesized alone, with the same unit of the
# 1.2 RTL, clock gates read as enables (gatesyn, gatesyn ref, eqcheck)
#   tools/lp_unit_equivalence.sh UNIT WORK_DIR CANDIDATE_RTL_DIR REFERENCE_RTL_DIR
# 1.3 gives the unit a scan_en input for its gates, so the 1.2 unit stands
# in a wrapper with the 1.3 unit's ports, scan_en left open and held at 0.
# Writes WORK_DIR/verdict.txt and exits as eqcheck does: 0 equivalent, 1 not
# equivalent, 2 no answer, more when it could not run.
set -eu

unit=$1
work=$2
candidate=$3
reference=$4
threads=${EQUIV_THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

lib_words=""
quoted=""
for vt in RVT LVT SLVT; do
  for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    lib_words="$lib_words --lib $platform/asap7sc7p5t_$file"
    quoted="$quoted'$platform/asap7sc7p5t_$file', "
  done
done
quoted=$(echo "$quoted" | sed 's/, $//')

# eqcheck refuses inputs in its working folder and paths through a link
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# 1.3 unit, synthesized with its gates
gatesyn --top "$unit" $lib_words --threads "$threads" --same-polarity --stages "$work/in/stages" \
  -o "$work/in/net.v" "$candidate/brp_pkg.sv" "$candidate/brp_clock_gate.sv" \
  "$candidate/brp_gated_register.sv" "$candidate/$unit.sv" > "$work/synth.log" 2>&1

# 1.2 unit in a wrapper with the 1.3 ports
{
  awk -v unit="$unit" '$0 ~ "^module " unit "[ (]" {on = 1} on {print} on && /^\);/ {exit}' "$candidate/$unit.sv" \
    | sed "s/^module $unit/module unit_golden/"
  echo
  echo "  $unit u_unit (.*);"
  echo
  echo "endmodule"
} > "$work/golden_wrapper.sv"
gatesyn ref --top unit_golden $lib_words -o "$work/in/ref.v" "$reference/brp_pkg.sv" "$reference/$unit.sv" \
  "$work/golden_wrapper.sv" > "$work/ref.log" 2>&1

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: 'unit_golden'
verilog_design2_top: '$unit'
liberty_files: [$quoted]
mode: replace
clock_gates: as_enables
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | tail -1 > verdict.txt || true
echo "$unit: $(cat verdict.txt)"
exit $status
