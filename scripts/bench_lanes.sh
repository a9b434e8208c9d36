#!/usr/bin/env bash
# Bench at a chosen LANES value
# Usage: scripts/bench_lanes.sh LANES WORK_DIR [PLUSARGS ...]
# Each PLUSARGS argument is one run, such as "+test=workload +seed=1".
set -euo pipefail

lanes=$1
work=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${NUM_CORES:-4}

# Copy the sources and set the default of LANES in the top and the bench
echo "bench_lanes: LANES = $lanes in $work"
rm -rf "$work"
mkdir -p "$work/rtl/lib" "$work/tb"
cp "$root"/rtl/lib/*.sv "$work/rtl/lib/"
cp "$root"/rtl/*.sv "$work/rtl/"
cp "$root"/tb/*.sv "$work/tb/"
for file in "$work/rtl/scutum_attn.sv" "$work/tb/scutum_attn_tb.sv"; do
  count=$(grep -c -E "^\s*(parameter|localparam) int LANES = [0-9]+" "$file" || true)
  if [ "$count" != 1 ]; then
    echo "bench_lanes: FAIL $file declares LANES $count times, expected once"
    exit 1
  fi
  sed -i -E "s/^(\s*(parameter|localparam) int LANES = )[0-9]+/\1$lanes/" "$file"
done

# Apply a deliberate fault for a check that must fail
# BAD_FILE names a file in rtl/ and BAD_SED the sed expression that breaks it.
if [ -n "${BAD_FILE:-}" ]; then
  cp "$work/rtl/$BAD_FILE" "$work/original.sv"
  sed -i -E "$BAD_SED" "$work/rtl/$BAD_FILE"
  if cmp -s "$work/original.sv" "$work/rtl/$BAD_FILE"; then
    echo "bench_lanes: FAIL the fault did not change $BAD_FILE"
    exit 1
  fi
  echo "bench_lanes: fault in $BAD_FILE: $BAD_SED"
fi

# Build the bench with Verilator, with the assertions on
files=$(ls "$work"/rtl/lib/*.sv "$work"/rtl/*.sv | grep -v "/scutum_attn.sv$")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --assert --Mdir "$work/obj" --binary -j "$threads" \
  --top-module scutum_attn_tb -o bench --x-initial unique --x-assign unique \
  "$root"/sim/macros/*.sv "$root"/sim/cells/*.sv $files "$work/rtl/scutum_attn.sv" \
  "$work"/tb/tb_north_driver.sv "$work"/tb/tb_west_driver.sv "$work"/tb/tb_east_monitor.sv \
  "$work"/tb/tb_ring_port.sv "$work"/tb/scutum_attn_tb.sv > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "bench_lanes: FAIL build"
  exit 1
}

# Run each plusargs set from the project root, as the sign-off bench does
status=0
for args in "$@"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  echo "bench_lanes: run $args"
  # Judge the last line of the bench itself, ahead of Verilator's own report
  if (cd "$root" && timeout 300 "$work/obj/bench" $args +period_ns=1.176) > "$work/run.$name.log" 2>&1 \
     && [ "$(grep -v '^- ' "$work/run.$name.log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q -E "BENCH FAIL|Assertion failed|%Error" "$work/run.$name.log"; then
    grep "^FIGURE" "$work/run.$name.log" || true
    echo "bench_lanes: pass $args"
  else
    tail -5 "$work/run.$name.log"
    echo "bench_lanes: FAIL $args"
    status=1
  fi
done
exit $status
