#!/usr/bin/env bash
# ==============================================================================
# equiv.sh : eqcheck proof of a layout netlist against the RTL
# ==============================================================================

set -euo pipefail

level=$1
netlist=$2
work=$(realpath -m "$3")
defines=${4:-}
budget=${EQUIV_BUDGET_S:-600}
threads=${EQUIV_THREADS:-3}
registers=${EQUIV_REGISTERS:-free}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
repo=$(pwd)

test -s "$netlist" || { echo "equiv: no netlist $netlist"; exit 1; }
netlist=$(realpath "$netlist")
[ -z "${EQUIV_FAULT:-}" ] || export EQUIV_FAULT=$(realpath "$EQUIV_FAULT")
[ -z "${EQUIV_STAGES:-}" ] || EQUIV_STAGES=$(realpath "$EQUIV_STAGES")

# eqcheck refuses paths through links and inputs in its own folder, so the
# inputs go one folder below a real working folder.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# ------------------------------------------------------------------------------
# Libraries, unpacked beside the inputs
# ------------------------------------------------------------------------------

libs=()
for vt in R L SL; do
  for group in AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 \
               SIMPLE_${vt}VT_SS_nldm_211120 SEQ_${vt}VT_SS_nldm_220123; do
    source_lib=$lib_dir/asap7sc7p5t_$group.lib
    if [ -f "$source_lib.gz" ]; then
      zcat "$source_lib.gz" > "in/$group.lib"
    else
      cp "$source_lib" "in/$group.lib"
    fi
    libs+=("in/$group.lib")
  done
done
for macro in fakeram_256x128 fakeram7_64x256 fakeram_256x64; do
  cp "$lib_dir/$macro.lib" "in/$macro.lib"
  libs+=("in/$macro.lib")
done

# ------------------------------------------------------------------------------
# Reference from the RTL, scan outputs removed
# ------------------------------------------------------------------------------

# EQUIV_RTL may name a copy of rtl/ that a netlist was built from.
rtl_dir=$(realpath "${EQUIV_RTL:-$repo/rtl}")
rtl=("$rtl_dir/hwc_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/hwc_pkg.sv" ] || rtl+=("$file")
done
define_args=()
for word in $defines; do
  define_args+=(-D "$word")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

gatesyn ref --top hwc "${lib_args[@]}" "${define_args[@]}" --all-boxes \
  --remove-port scan_out --findings in/ref.findings -o in/ref.v "${rtl[@]}" > ref.log 2>&1 \
  || { tail -20 ref.log; echo "equiv: reference not written"; exit 1; }

# ------------------------------------------------------------------------------
# Netlist copy with scan_out made an inner wire
# ------------------------------------------------------------------------------

python3 - "$netlist" in/net.v <<'PY'
import os, re, sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"module\s+hwc\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("equiv: no module hwc in " + source)
ports = [p.strip() for p in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equiv: netlist has no scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("equiv: no scan_out declaration")
fault = os.environ.get("EQUIV_FAULT")
if fault:
    for line in open(fault):
        words = line.split()
        if len(words) != 2 or line.startswith("#"):
            continue
        name, pin = words
        pattern = re.compile(r"(\\" + re.escape(name) + r"\s+\(.*?\." + pin + r"\()[^)]*(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
        if count != 1:
            sys.exit(f"equiv: no pin {pin} of {name} for the fault case")
        print(f"equiv: fault, {name}/{pin} tied low")
open(target, "w").write(text)
PY

# ------------------------------------------------------------------------------
# Job and proof
# ------------------------------------------------------------------------------

lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'hwc'
verilog_design2_top: 'hwc'
liberty_files: [${lib_list%, }]
registers: $registers
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget
threads: $threads
JOB
if [ -d "${EQUIV_STAGES:-/nonexistent}" ]; then
  cp -r "$EQUIV_STAGES" in/stages
  echo "hints: ['in/stages']" >> job.yaml
  echo "equiv: hints from $EQUIV_STAGES"
else
  echo "equiv: no synthesis hints, the search starts bare"
fi

start=$(date +%s)
set +e
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
elapsed=$(( $(date +%s) - start ))
tail -5 run.log
case $status in
  0) echo "equiv: $level equivalent in $elapsed s";;
  1) echo "equiv: $level NOT equivalent ($elapsed s)";;
  2) echo "equiv: $level no answer within $budget s ($elapsed s)";;
  124) echo "equiv: $level killed after $elapsed s";;
  *) echo "equiv: $level eqcheck refused or could not run (exit $status, $elapsed s)";;
esac
exit $status
