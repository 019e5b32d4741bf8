#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Build and run the AON unit benches
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/aon}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
status=0

cd "$root"
mkdir -p "$build"

# Build
for bench in sfft_aon_tb sfft_clock_gate_tb; do
  verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module "$bench" -Mdir "$build/$bench" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    -f "tests/unit/aon/$bench.f" > "$build/$bench.build.log" 2>&1
done

# Runs that must pass, then runs on bad inputs that must fail
run() {
  expected=$1
  bench=$2
  shift 2
  name=$bench$(echo "$*" | tr -d ' +=')
  if "$build/$bench/V$bench" "$@" > "$build/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$expected" ] && grep -q "BENCH $(echo "$expected" | tr a-z A-Z)" "$build/$name.log"; then
    echo "ok    $bench $* ($expected as expected)"
  else
    echo "WRONG $bench $* ($result, expected $expected)"
    status=1
  fi
}

run pass sfft_aon_tb
run pass sfft_clock_gate_tb
run fail sfft_aon_tb +break=1
run fail sfft_aon_tb +break=2
run fail sfft_clock_gate_tb +break=1

exit $status
