#!/bin/sh
# Equivalence of a gate netlist with the RTL (gatesyn ref, eqcheck)
#   tools/equivalence.sh NETLIST WORK_DIR STAGES_DIR SOURCES..
set -eu

netlist=$1
work=$2
stages=$3
shift 3
top=foxglove_brp
threads=${EQUIV_THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

liberty=""
for vt in RVT LVT SLVT; do
  liberty="$liberty $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  liberty="$liberty $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  liberty="$liberty $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  liberty="$liberty $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  liberty="$liberty $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
for macro in fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64; do
  liberty="$liberty $platform/$macro.lib"
done

# eqcheck refuses inputs in its working folder and paths through a link, and
# build/ is a link: work in the real folder, with the inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# Reference without the scan outputs, which the flow rewires. The macros stay
# cells of their Liberty on both sides, so they are compared at their pins.
lib_words=""
for lib in $liberty; do
  lib_words="$lib_words --lib $lib"
done
gatesyn ref --top $top $lib_words --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# Netlist copy without the scan outputs
python3 tools/drop_port.py "$netlist" scan_out "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

quoted=$(for lib in $liberty; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$quoted|" -e "s|@THREADS@|$threads|" \
  tools/equivalence.job > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
