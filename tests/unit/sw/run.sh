#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Builds and runs the SW region smoke test
# ----------------------------------------------------------------------------
#
# usage: tests/unit/sw/run.sh [BUILD_DIR] [frames|config ...]

set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$ROOT/build/unit/sw}
[ $# -gt 0 ] && shift
SCENARIOS=${*:-frames config}

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD"

# Stimulus and expected frames from the reference model
python3 "$ROOT/tests/unit/sw/make_vectors.py" --out "$BUILD/vectors"

# Package first, then every SW region module
SOURCES="$ROOT/rtl/sfft_pkg.sv"
for file in "$ROOT"/rtl/sfft_*.sv; do
  case $file in
    */sfft_pkg.sv|*/sfft_aon.sv|*/sfft_ahb_regs.sv|*/sfft_power_seq.sv|*/sfft_stream_gate.sv|*/sfft_clamp.sv) ;;
    *) SOURCES="$SOURCES $file" ;;
  esac
done

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module sfft_sw_tb -Mdir "$BUILD/obj" \
  $SOURCES \
  "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
  "$ROOT/tests/unit/sw/sfft_sw_tb.sv" > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }

status=0
for scenario in $SCENARIOS; do
  if "$BUILD/obj/Vsfft_sw_tb" +vectors="$BUILD/vectors/$scenario" > "$BUILD/$scenario.log" 2>&1; then
    grep -q "^sfft_sw_tb PASS" "$BUILD/$scenario.log" || status=1
    grep -q "FAIL" "$BUILD/$scenario.log" && status=1
  else
    status=1
  fi
  grep -E "PASS|FAIL|slot|Assertion|Error" "$BUILD/$scenario.log" | head -20
done
exit $status
