#!/bin/sh
# ============================================================================
# run.sh
# Build and run the directory pipeline testbench
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/pipe
cd "$root"
verilator --binary --timing -j 4 -CFLAGS -O1 --top-module tb_pipe -Mdir "$build/obj" \
  -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-WIDTH \
  -f tests/unit/pipe/files.f -o tb_pipe > "$build/build.log" 2>&1
"$build/obj/tb_pipe" "$@"
