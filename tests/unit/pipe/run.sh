#!/bin/sh
# ============================================================================
# run.sh
# Build and run the directory pipeline testbenches
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/pipe
threads=${THREADS:-2}
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j "$threads" -CFLAGS -O1 --top-module tb_pipe -Mdir "$build/obj" \
  -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-WIDTH \
  -f tests/unit/pipe/files.f -o tb_pipe > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
status=0
"$build/obj/tb_pipe" "$@" || status=1

# The whole slice with link_out closed to requests
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing --assert -j "$threads" --top-module tb_link_stall -Mdir "$build/link_stall" \
  -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-WIDTH \
  models/*.sv $rtl tests/unit/pipe/tb_link_stall.sv -o tb_link_stall > "$build/link_stall.log" 2>&1 \
  || { cat "$build/link_stall.log"; exit 1; }
"$build/link_stall/tb_link_stall" || status=1

exit $status
