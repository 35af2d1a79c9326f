#!/bin/bash
# tools/equivalence.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES..
# proves a layout netlist equal to the RTL in functional mode (scan_en at 0, scan_out left out of both)
# tools/equivalence.sh --reference REFERENCE_NETLIST NETLIST WORK_DIR
# proves a layout netlist equal to an earlier one, register by register, with scan and every port
set -euo pipefail
reference=
if [ "$1" = "--reference" ]; then
  reference=$2
  shift 2
fi
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib" "$PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib")

liberty=$(printf "'%s', " "${libs[@]}")

# eqcheck refuses links on its path and inputs beside its job: work in the real folder, inputs one below
prepare() {
  mkdir -p "$1"
  work=$(realpath "$1")
  rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
  mkdir -p "$work/in"
}

# an ECO keeps every register and port, so the two netlists pair one to one and need no reset or constant
if [ -n "$reference" ]; then
  netlist=$1
  prepare "$2"
  cp "$reference" "$work/in/reference.v"
  cp "$netlist" "$work/in/net.v"
  sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|${THREADS:-8}|" tools/eqcheck_net_job.yaml > "$work/job.yaml"
  cd "$work"
  exec eqcheck --config job.yaml
fi

netlist=$1
stages=$2
prepare "$3"
shift 3
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top palmas_toe "${lib_args[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "$@"
python3 scripts/drop_port.py scan_out "$netlist" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

# where the RTL leaves a value open (x, undriven, full_case), an x of the RTL may take any value
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values open, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
fi
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|${THREADS:-8}|" -e "s|@GOLDEN_X@|$golden_x|" \
  tools/eqcheck_job.yaml > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
