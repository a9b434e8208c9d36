#!/usr/bin/env bash
# Release bench on the release and a patched RTL
set -euo pipefail

fail() {
  echo "bench_same: FAIL $*"
  exit 1
}

# Read the arguments: the patched folder, laid out like rtl/, the work folder
# and the thread count
[ $# -ge 1 ] || fail "no patched RTL folder given"
root=$(cd "$(dirname "$0")/.." && pwd)
patched=$(cd "$1" 2> /dev/null && pwd) || fail "no folder $1"
work=${2:-$root/build/bench_same}
threads=${3:-${NUM_CORES:-3}}
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "thread count $threads is not a positive number"
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ "$patched" != "$root/rtl" ] || fail "the patched folder is the release rtl/ itself"

# Read the RTL list, bench files and runs from design.json, and the macro
# models from the sign-off configuration
read_design() {
  python3 - "$root" "$1" << 'EOF'
import json, sys, tomllib
root, key = sys.argv[1], sys.argv[2]
design = json.load(open(f"{root}/design.json"))
if key == "files":
    items = design["files"]
elif key == "bench":
    items = design["bench"]["files"]
elif key == "runs":
    items = design["bench"]["plusargs"]
else:
    config = tomllib.load(open(f"{root}/signoff/scutum_attn.toml", "rb"))
    items = [model for macro in config["macro"] for model in macro["model"]]
if not items:
    sys.exit(f"design.json gives no {key}")
print("\n".join(items))
EOF
}

mapfile -t rtl_files < <(read_design files) && [ ${#rtl_files[@]} -gt 0 ] || fail "cannot read the RTL list of design.json"
mapfile -t bench_files < <(read_design bench) && [ ${#bench_files[@]} -gt 0 ] || fail "cannot read the bench files of design.json"
mapfile -t runs < <(read_design runs) && [ ${#runs[@]} -gt 0 ] || fail "cannot read the bench runs of design.json"
mapfile -t models < <(read_design models) && [ ${#models[@]} -gt 0 ] || fail "cannot read the macro models"
top=${rtl_files[${#rtl_files[@]} - 1]}

# List the patched sources: design.json's files, with new files ahead of the top
patched_files=()
for file in "${rtl_files[@]}"; do
  [[ $file == rtl/* ]] || fail "design.json lists $file outside rtl/"
  [ -f "$patched/${file#rtl/}" ] || fail "$patched has no ${file#rtl/}"
done
for file in "${rtl_files[@]}"; do
  [ "$file" = "$top" ] || patched_files+=("$patched/${file#rtl/}")
done
while read -r extra; do
  relative=rtl/${extra#"$patched"/}
  if ! printf '%s\n' "${rtl_files[@]}" | grep -qxF "$relative"; then
    echo "bench_same: patched RTL adds $relative"
    patched_files+=("$extra")
  fi
done < <(find "$patched" -name '*.sv' | sort)
patched_files+=("$patched/${top#rtl/}")

release_files=()
for file in "${rtl_files[@]}"; do
  release_files+=("$root/$file")
done

# Build one bench binary
build() {
  local name=$1
  shift
  local sources=("$@")
  for file in "${models[@]}"; do
    sources+=("$root/$file")
  done
  sources+=("$root/sim/cells/ICGx1_ASAP7_75t_L.sv")
  for file in "${bench_files[@]}"; do
    sources+=("$root/$file")
  done
  echo "bench_same: building the bench on the $name RTL with $threads threads"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" \
    --Mdir "$work/$name/obj" --top-module scutum_attn_tb -o bench "${sources[@]}" \
    > "$work/$name/build.log" 2>&1 || { tail -20 "$work/$name/build.log"; fail "build on the $name RTL, see $work/$name/build.log"; }
}

rm -rf "$work"
mkdir -p "$work/release" "$work/patched"
build release "${release_files[@]}"
build patched "${patched_files[@]}"

# Run one plusargs set and keep the bench's own lines. Lines that begin with
# "- " are Verilator's report, which holds wall-clock times, so they are
# left out of the comparison.
run() {
  local name=$1 args=$2 log=$3
  local status=0
  (cd "$root" && timeout 300 "$work/$name/obj/bench" $args +period_ns=1.176) > "$log.full" 2>&1 || status=$?
  grep -v '^- ' "$log.full" > "$log" || true
  if [ "$status" -ne 0 ]; then
    echo "bench_same: $name exited with status $status on $args"
    return 1
  fi
  if [ "$(tail -1 "$log")" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|Assertion failed|%Error" "$log.full"; then
    tail -3 "$log"
    echo "bench_same: $name does not pass $args"
    return 1
  fi
}

failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  echo "bench_same: run $args"
  verdict=pass
  run release "$args" "$work/release/run.$name.log" || verdict=fail
  run patched "$args" "$work/patched/run.$name.log" || verdict=fail
  if ! diff "$work/release/run.$name.log" "$work/patched/run.$name.log" > "$work/diff.$name.log"; then
    head -6 "$work/diff.$name.log"
    echo "bench_same: outputs differ on $args, see $work/diff.$name.log"
    verdict=fail
  fi
  if [ "$verdict" = pass ]; then
    echo "bench_same: pass $args, $(wc -l < "$work/release/run.$name.log") lines the same"
  else
    failed=$((failed + 1))
  fi
done

echo "bench_same: $((${#runs[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs"
echo "bench_same: PASS"
