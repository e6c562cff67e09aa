#!/bin/sh
# ============================================================================
# run.sh
# Build and run the port, arbiter and RLC data testbenches
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/ports
threads=${THREADS:-2}
mkdir -p "$build"

rtl="$root/rtl/archerfish_pkg.sv $root/rtl/action_pkg.sv $root/rtl/clock_gate.sv $root/rtl/sram_sp_256x128.sv"
models="$root/models/ICGx2_ASAP7_75t_L.sv $root/models/fakeram_256x128.sv"

run() {
  bench=$1
  shift
  verilator --binary --timing --assert -Wno-fatal -j "$threads" --top-module "$bench" \
    -Mdir "$build/$bench" -o "$bench" $rtl $models "$@" "$root/tests/unit/ports/$bench.sv" >"$build/$bench.build.log" 2>&1 \
    || { cat "$build/$bench.build.log"; exit 1; }
  "$build/$bench/$bench" >"$build/$bench.log" 2>&1 || status=1
  cat "$build/$bench.log"
}

# Lint of the units and the top; warnings in other files are left to their owners
own="ingress_port ingress_arbiter egress_port rlc_data archerfish_dir"
verilator --lint-only -Wall "$root/tests/unit/ports/lint.vlt" --top-module archerfish_dir \
  "$root/rtl/archerfish_pkg.sv" "$root/rtl/action_pkg.sv" "$root/rtl/transient_pkg.sv" \
  $(ls "$root"/rtl/*.sv | grep -v _pkg.sv) "$root"/models/*.sv >"$build/lint.log" 2>&1 || true
for unit in $own; do
  if grep -A4 "^%" "$build/lint.log" | grep -q "rtl/$unit.sv"; then
    grep -A4 "^%" "$build/lint.log" | grep -B1 -A3 "rtl/$unit.sv"
    exit 1
  fi
done
echo "lint clean: $own"

status=0
for bench in ${*:-tb_ingress tb_egress tb_rlc_data tb_arbiter tb_top_smoke}; do
  case $bench in
    tb_ingress)  run tb_ingress  "$root/rtl/ingress_port.sv" ;;
    tb_egress)   run tb_egress   "$root/rtl/egress_port.sv" ;;
    tb_rlc_data) run tb_rlc_data "$root/rtl/rlc_data.sv" "$root/rtl/egress_port.sv" ;;
    tb_arbiter)  run tb_arbiter  "$root/rtl/ingress_arbiter.sv" ;;
    tb_top_smoke)
      run tb_top_smoke "$root/rtl/transient_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v -e _pkg.sv -e clock_gate.sv -e sram_sp_256x128.sv) \
        "$root/models/fakeregfile_128x64.sv" ;;
  esac
done

exit $status
