#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench and run every run
# ============================================================================
set -uo pipefail

# Defines beyond the design description, such as another slot count
extra_defines=()
while [ $# -ge 2 ] && [ "$1" = -D ]; do
  extra_defines+=("+define+$2")
  shift 2
done

if [ $# -lt 1 ] || [ "$1" = -D ]; then
  echo "usage: tb/run_bench.sh [-D NAME=VALUE]... BUILD_DIR [DESIGN_JSON] [RUN...]" >&2
  exit 2
fi
build=$(realpath -m "$1")
design=${2:-designs/hwc.json}
shift $(( $# >= 2 ? 2 : 1 ))
cd "$(dirname "$0")/.."

# File lists, defines and runs from the design description
listing=$(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
defines = dict(design.get("defines") or {})
defines.update(bench.get("defines") or {})
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
print(" ".join(f"+define+{k}={v}" for k, v in defines.items()))
for run in bench["plusargs"]:
    print(run)
EOF
) || { echo "cannot read $design"; exit 1; }
rtl_files=$(sed -n 1p <<<"$listing")
bench_files=$(sed -n 2p <<<"$listing")
define_args=$(sed -n 3p <<<"$listing")
if [ ${#extra_defines[@]} -gt 0 ]; then
  define_args="$define_args ${extra_defines[*]}"
fi
mapfile -t runs < <(sed -n '4,$p' <<<"$listing")
if [ $# -gt 0 ]; then
  runs=("$@")
fi
model_files=$(ls tb/models/*.sv 2>/dev/null | tr '\n' ' ')

# Internal checks name signals of the RTL hierarchy, so only this script
# binds them: the netlist benches of the sign-off have no such names.
internal_files=tb/hwc_tb_internal.sv

# Build, single-threaded model so that runs repeat
mkdir -p "$build"
echo "building into $build"
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module hwc_tb -Mdir "$build/obj" $define_args \
      $rtl_files $model_files $bench_files $internal_files > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "BUILD FAILED"
  exit 1
fi

# Runs
passed=0
failed=0
total_ms=0
for run in "${runs[@]}"; do
  name=$(sed 's/^+//; s/ +/,/g' <<<"$run")
  log="$build/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/Vhwc_tb" $run +period_ns=0.8333 > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + ms))
  # The simulator's closing report lines begin with "- " and are not the bench's.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-28s %-5s %4d.%03d s\n" "$name" "$result" $((ms / 1000)) $((ms % 1000))
  grep -e "^FIGURE" "$log" | sed 's/^/    /'
  if [ "$result" = FAIL ]; then
    grep -m 3 -e "BENCH FAIL" -e "%Error" "$log" | sed 's/^/    /'
  fi
done
printf "total %d.%03d s\n" $((total_ms / 1000)) $((total_ms % 1000))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
