#!/bin/sh
# ============================================================================
# run.sh
# Build and run the directory pipeline testbenches
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/pipe
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 4 -CFLAGS -O1 --top-module tb_pipe -Mdir "$build/obj" \
  -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-WIDTH \
  -f tests/unit/pipe/files.f -o tb_pipe > "$build/build.log" 2>&1
"$build/obj/tb_pipe" "$@"

# The whole slice with link_out closed to requests
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing --assert -j 4 --top-module tb_link_stall -Mdir "$build/link_stall" \
  -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-WIDTH \
  models/*.sv $rtl tests/unit/pipe/tb_link_stall.sv -o tb_link_stall > "$build/link_stall.log" 2>&1
"$build/link_stall/tb_link_stall"
