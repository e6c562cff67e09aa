#!/bin/sh
# ============================================================================
# run.sh
# Build and run the RLC data order testbench
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/rlc_data
threads=${THREADS:-2}
mkdir -p "$build"
cd "$root"
verilator --binary --timing --assert -Wno-fatal -j "$threads" --top-module tb_rlc_order -Mdir "$build/obj" \
  -o tb_rlc_order \
  rtl/archerfish_pkg.sv models/ICGx2_ASAP7_75t_L.sv models/fakeram_256x128.sv rtl/clock_gate.sv \
  rtl/sram_sp_256x128.sv rtl/egress_port.sv rtl/rlc_data.sv tests/unit/rlc_data/tb_rlc_order.sv \
  >"$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

# Reads in the response class only, then in both classes of every output
status=0
for mode in response both_classes; do
  "$build/obj/tb_rlc_order" "+$mode" "$@" >"$build/$mode.log" 2>&1 || status=1
  grep -v "^- " "$build/$mode.log"
done
exit $status
