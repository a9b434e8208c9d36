#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

rtl=${1:-rtl}
work=${2:-build/checks/four_state}
case_name=${3:-reset_a}

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f scripts/four_state.sv ] || fail "run from the project root"
[ -f "$rtl/scutum_attn.sv" ] || fail "no $rtl/scutum_attn.sv"
for kind in kv query out meta; do
  [ -f "tests/cases/$case_name.$kind.hex" ] || fail "no tests/cases/$case_name.$kind.hex"
done
shopt -s nullglob
sources=("$rtl"/lib/*.sv "$rtl"/*.sv)
macros=(sim/macros/*.sv)
[ ${#macros[@]} -eq 4 ] || fail "expected four macro models in sim/macros, found ${#macros[@]}"
mkdir -p "$work"

# Write the clock gate cell model
# The kit's cell is simulated as a latch that opens while the clock is low.
cat > "$work/icg_model.sv" << 'EOF'
module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE); logic state; always_latch if (!CLK) state = ENA | SE; assign GCLK = CLK & state; endmodule
EOF

# Compile
# Icarus has no concurrent assertions, so the stall-hold assertions are
# left to the Verilator bench.
echo "four-state: compiling ${#sources[@]} RTL files from $rtl"
iverilog -g2012 -gsupported-assertions -o "$work/four_state.vvp" -s four_state_tb \
  "$work/icg_model.sv" "${macros[@]}" "${sources[@]}" scripts/four_state.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog failed"; }

# Run and keep the log
echo "four-state: simulating case $case_name"
status=0
timeout 900 vvp -n "$work/four_state.vvp" "+case=$case_name" 2>&1 | tee "$work/run.log" || status=$?
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
verdict=$(grep "^FOUR-STATE" "$work/run.log" | tail -1)
[[ $verdict == "FOUR-STATE PASS"* ]] || fail "no PASS line in $work/run.log"
