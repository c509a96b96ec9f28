#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=build/bench_two_spheres
patch_file=
only=
jobs=${NUM_THREADS:-4}
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--patch FILE] [--only TEST]"; exit 2 ;;
  esac
done

# Exit status 1 means a failed run, 2 that the bench could not be built or run.
fail() {
  echo "two spheres: $*"
  echo "FAIL"
  exit 1
}

broken() {
  echo "two spheres: $*"
  echo "FAIL"
  exit 2
}

rm -rf "$out"
mkdir -p "$out"
command -v verilator > /dev/null || broken "verilator not found"
command -v python3 > /dev/null || broken "python3 not found"

# RTL COPY
# The top sets no lane parameter and sign-off lets no bench set one, so the copy's default is changed instead.
cp -r rtl "$out/"
sed -i 's/^\(\s*parameter int SPHERES_PER_CYCLE\) = 1$/\1 = 2/' "$out/rtl/lane.sv"
grep -q '^\s*parameter int SPHERES_PER_CYCLE = 2$' "$out/rtl/lane.sv" \
  || broken "rtl/lane.sv has no SPHERES_PER_CYCLE default of 1 to change"
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || broken "no patch $patch_file"
  patch -s -p1 -d "$out" < "$patch_file" || broken "patch $patch_file does not apply"
fi

# CLOCK GATE CELLS
: > "$out/cells.v"
for gate in $(grep -ohE '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\b' "$out"/rtl/*.sv | sort -u); do
  cat >> "$out/cells.v" <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
done

# BUILD
sources=("$out/rtl/lane_pkg.sv")
for file in "$out"/rtl/*.sv; do
  [ "$(basename "$file")" = lane_pkg.sv ] || sources+=("$file")
done
sources+=(models/*.v "$out/cells.v" tb/edge_validator_tb.sv)
# The testbench's main process becomes one function of about 20 MB of C++, which took over ten minutes to compile
# at -O1, so the model is compiled at -O0.
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
  --output-groups "$jobs" --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  --top-module edge_validator_tb -Mdir "$out/obj" -o bench "${sources[@]}" > "$out/build.log" 2>&1 \
  || broken "Verilator build: see $out/build.log"

# RUNS
# The runs and the clock period are those of design.json. A failed assertion does not stop a run, so the run's own
# checks still report.
runs=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
for plusargs in design["bench"]["plusargs"]:
    if not sys.argv[1] or plusargs.split()[0] == "+test=" + sys.argv[1]:
        print(plusargs)
' "$only") || broken "design.json has no bench runs"
[ -n "$runs" ] || broken "no run named ${only:-any} in design.json"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || broken "design.json has no clock period"

run() {
  local plusargs=$1 log
  log=$out/run.$(echo "$plusargs" | tr -d '+' | tr ' ' ',').log
  timeout 600 "$out/obj/bench" $plusargs "+period_ns=$period" +verilator+error+limit+100 > "$log" 2>&1
  echo "exit $?" >> "$log"
}

while read -r plusargs; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run "$plusargs" &
done <<< "$runs"
wait

failed=0
while read -r plusargs; do
  log=$out/run.$(echo "$plusargs" | tr -d '+' | tr ' ' ',').log
  if grep -q '^exit 0$' "$log" && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "PASS $plusargs"
  else
    echo "FAIL $plusargs: $(grep -m 1 'BENCH FAIL' "$log" || grep -m 1 '%Error' "$log" || tail -n 1 "$log")"
    failed=1
  fi
done <<< "$runs"
[ $failed -eq 0 ] || fail "see $out/run.*.log"
echo "PASS"
