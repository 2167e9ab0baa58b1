#!/bin/bash
# usage: tb/run.sh [verilator|sim] [PLUSARGS...], with the simulator's command in SIM_RUN for sim and output under BENCH_OUT
set -u
cd "$(dirname "$0")/.."

mode=${1:-verilator}
shift || true
out=${BENCH_OUT:-build/bench}/$mode
mkdir -p "$out"

python3 - "$out/files.f" <<'PY'
import json, sys
design = json.load(open("design.json"))
files = design["files"] + ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv",
                           "tb/models/fakeram7_256x34.sv", "tb/models/icg_cell.sv"] + design["bench"]["files"]
# modules of one file each that the list leaves out are sought in rtl/, as sign-off does
with open(sys.argv[1], "w") as handle:
    handle.write("-y rtl\n" + "\n".join(files) + "\n")
PY

if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

if [ "$mode" = verilator ]; then
  verilator --binary --timing -Wno-fatal --build-jobs 4 -j 4 --top-module hlt_tb -f "$out/files.f" \
    -Mdir "$out/obj" -o hlt_tb > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  if [ "$mode" = verilator ]; then
    "$out/obj/hlt_tb" $run +period_ns=0.909 > "$log" 2>&1
  else
    ${SIM_RUN:?SIM_RUN must name the simulator} -f "$out/files.f" --top hlt_tb $run +period_ns=0.909 > "$log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # lines that start with "- " are the simulator's closing report, not the bench's
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-28s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
exit $failed
