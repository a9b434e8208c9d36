#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

source_path=${1:-rtl}
work=${2:-build/checks/four_state}
case_name=${3:-reset_a}
order=${ORDER:-ring_first}
start=${START:-unknown}

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

step() {
  echo "four-state: $*"
}

trap 'echo "FOUR-STATE FAIL: line $LINENO ended with status $?"' ERR

# Check the tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
bench=$(dirname "$0")/four_state.sv
[ -f "$bench" ] || fail "no $bench"
[ -d tests/cases ] && [ -d sim/macros ] || fail "run from the project root"
case $order in
  ring_first|core_first) ;;
  *) fail "ORDER must be ring_first or core_first, not $order" ;;
esac
case $start in
  unknown|random) ;;
  *) fail "START must be unknown or random, not $start" ;;
esac
if [ -f "$source_path" ]; then
  mode=netlist
else
  mode=rtl
  [ -f "$source_path/scutum_attn.sv" ] || fail "no $source_path/scutum_attn.sv"
fi
for kind in kv query out meta; do
  [ -f "tests/cases/$case_name.$kind.hex" ] || fail "no tests/cases/$case_name.$kind.hex"
done
shopt -s nullglob
macros=(sim/macros/*.sv)
[ ${#macros[@]} -eq 4 ] || fail "expected four macro models in sim/macros, found ${#macros[@]}"
mkdir -p "$work"
plusargs=("+case=$case_name" "+order=$order")

# Write the clock gate cell model
# The kit's cell is simulated as a latch that opens while the clock is low.
icg_model='module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE); logic state; always_latch if (!CLK) state = ENA | SE; assign GCLK = CLK & state; endmodule'
echo "$icg_model" > "$work/icg_model.sv"

# Pick the seed
if [ "$start" = random ]; then
  command -v yosys > /dev/null || fail "yosys not found"
  seed=${SEED:-$(( $(od -An -N2 -tu2 /dev/urandom) + 1 ))}
  [[ $seed =~ ^[0-9]+$ ]] || fail "SEED must be a number, not $seed"
  plusargs+=("+seed=$seed")
  step "random start with seed $seed"

  # Copy the macro models with random contents
  # The memory and the read register of each instance get values drawn from
  # the seed and the instance path. Clock gate latches stay unknown until
  # their clock first goes low, at time zero.
  mkdir -p "$work/macros"
  random_macros=()
  for model in "${macros[@]}"; do
    read_port=$(sed -n 's/^ *output logic *\[[^]]*\] *\([a-z_]*\).*/\1/p' "$model")
    grep -q "^  logic .* mem \[" "$model" && [ -n "$read_port" ] || fail "cannot find the memory of $model"
    copy="$work/macros/$(basename "$model")"
    awk -v port="$read_port" '
      /^endmodule/ {
        print "  initial if (four_state_random::enabled()) begin"
        print "    for (int i = 0; i < $size(mem); i++)"
        print "      for (int b = 0; b < $bits(mem[0]); b += 32)"
        print "        mem[i][b +: 32] = four_state_random::draw($sformatf(\"%m\"), i * 16 + b / 32);"
        print "    for (int b = 0; b < $bits(" port "); b += 32)"
        print "      " port "[b +: 32] = four_state_random::draw($sformatf(\"%m\"), -1 - b / 32);"
        print "  end"
      }
      { print }' "$model" > "$copy"
    random_macros+=("$copy")
  done
  macros=("${random_macros[@]}")
fi

if [ "$mode" = rtl ]; then
  sources=("$source_path"/lib/*.sv "$source_path"/*.sv)
  step "${#sources[@]} RTL files from $source_path, $order, $start start"

  # Give every RTL flip-flop a random initial value
  # Yosys flattens the RTL so that each instance draws its own values, and
  # maps the RTL memories to flip-flops so that they are drawn too. The
  # clock gate and macro models stay black boxes.
  if [ "$start" = random ]; then
    step "writing the RTL with random initial values"
    blackboxes=()
    for module in ICGx1_ASAP7_75t_L $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' sim/macros/*.sv); do
      blackboxes+=(--blackboxed-module "$module")
    done
    timeout 600 yosys -q -l "$work/yosys.log" -p "read_slang ${blackboxes[*]} $work/icg_model.sv sim/macros/*.sv ${sources[*]} --top scutum_attn; hierarchy -top scutum_attn; proc; chformal -remove; flatten; opt_clean -purge; memory; bwmuxmap; opt_clean; setundef -init -random $seed; opt_clean; write_verilog -noattr $work/random_rtl.v" \
      > /dev/null 2>&1 || { tail -20 "$work/yosys.log"; fail "yosys failed, see $work/yosys.log"; }
    flops=$(grep -A1 "always @(posedge" "$work/random_rtl.v" | sed -n 's/^ *\(\\\?[^ []*\).* <= .*/\1/p' | sort -u)
    unset=$(grep "^  reg " "$work/random_rtl.v" | { grep -v " = " || true; } | sed 's/^  reg \(\[[^]]*\] \)\?\([^ ]*\) .*/\2/' | sort -u)
    flop_count=$(echo "$flops" | grep -c .)
    unset_count=$(comm -12 <(echo "$flops") <(echo "$unset") | grep -c . || true)
    [ "$flop_count" -gt 0 ] || fail "no flip-flop found in $work/random_rtl.v"
    [ "$unset_count" -eq 0 ] || fail "$unset_count of $flop_count flip-flops in $work/random_rtl.v have no initial value"
    grep -q "^ *reg .*\] *[^ ]* *\[[0-9]*:[0-9]*\];" "$work/random_rtl.v" && fail "a memory is left in $work/random_rtl.v"
    step "$flop_count flip-flop registers with random initial values"
    sources=("$work/random_rtl.v")
  fi
  models=("$work/icg_model.sv")
else
  command -v yosys > /dev/null || fail "yosys not found"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  step "netlist $source_path, $order, $start start"

  # Build the cell models from the Liberty files
  # The clock gate has no function in Liberty, so read_liberty leaves it out
  # and every clock gate master gets the latch model.
  libraries=()
  for vt in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      found=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
      [ ${#found[@]} -gt 0 ] || fail "no $group $vt Liberty file at SS"
      libraries+=("${found[0]}")
    done
  done
  step "writing the cell models"
  timeout 600 yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
    > /dev/null 2>&1 || { tail -20 "$work/cells.log"; fail "yosys failed, see $work/cells.log"; }
  masters=$(grep -oE '^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(' "$source_path" | awk '{print $1}' | sort -u)
  for gate in $(echo "$masters" | grep -E '^ICGx[0-9a-z]+_ASAP7_75t_[A-Z]+$'); do
    echo "${icg_model//ICGx1_ASAP7_75t_L/$gate}"
  done > "$work/icg.v"
  if [ "$start" = random ]; then
    # Draw the state of every flip-flop instance
    # All registers of one instance get the same bit, which suits the
    # kit's flip-flops (their two state registers hold the same value).
    awk '
      /^module/ { regs = "" }
      /^  reg / { name = $NF; sub(/;$/, "", name); regs = regs " " name }
      /^endmodule/ && regs != "" {
        print "  initial if (four_state_random::enabled()) begin"
        count = split(regs, list, " ")
        for (i = 1; i <= count; i++) print "    " list[i] " = four_state_random::draw($sformatf(\"%m\"), 0);"
        print "  end"
      }
      { print }' "$work/cells.v" > "$work/cells_random.v"
    mv "$work/cells_random.v" "$work/cells.v"
  fi

  # Leave out physical cells without pins
  modelled=$(cat "$work/cells.v" "$work/icg.v" "${macros[@]}" | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
  physical=$(comm -23 <(echo "$masters" | grep -vE '^(module|input|output|inout|wire|assign)$') <(echo "$modelled") | tr '\n' ' ')
  awk -v physical="$physical" '
    BEGIN { count = split(physical, list, " "); for (i = 1; i <= count; i++) drop[list[i]] = 1 }
    $1 in drop && /\(\);$/ { dropped++; next }
    { print }
    END { printf "%d\n", dropped > "/dev/stderr" }' "$source_path" > "$work/netlist.v" 2> "$work/dropped.txt"
  step "$(grep -c . <<< "$masters") masters, $(cat "$work/dropped.txt") instances without pins left out (${physical:-none})"
  sources=("$work/netlist.v")
  models=("$work/cells.v" "$work/icg.v")
  plusargs+=("+netlist")
fi

# Compile
# Icarus has no concurrent assertions, so the stall-hold assertions are
# left to the Verilator bench.
step "compiling"
start_time=$SECONDS
timeout 1800 iverilog -g2012 -gsupported-assertions -o "$work/four_state.vvp" -s four_state_tb \
  "$bench" "${models[@]}" "${macros[@]}" "${sources[@]}" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog failed, see $work/compile.log"; }
step "compiled in $(( SECONDS - start_time )) s"

# Run and keep the log
step "simulating case $case_name with ${plusargs[*]}"
start_time=$SECONDS
status=0
timeout 1800 vvp -n "$work/four_state.vvp" "${plusargs[@]}" 2>&1 | tee "$work/run.log" || status=$?
step "simulated in $(( SECONDS - start_time )) s"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
verdict=$(grep "^FOUR-STATE" "$work/run.log" | tail -1 || true)
[[ $verdict == "FOUR-STATE PASS"* ]] || fail "no PASS line in $work/run.log"
