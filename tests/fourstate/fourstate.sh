#!/usr/bin/env bash
# usage: tests/fourstate/fourstate.sh LEVEL RTL_DIR OUT_DIR, from the project's root
set -eu

level=$1
rtl=$2
out=$3
bench=${level}_fourstate_tb
mkdir -p "$out"

sources=(tb/sram/bist_fault_pkg.sv tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x64.sv
         tests/unit/ICGx1_ASAP7_75t_R.sv "$rtl"/lib/*.sv "$rtl"/part/*.sv)
if [ "$level" = vcq_unit ]; then
  sources+=("$rtl"/unit/*.sv)
fi
sources+=("tests/fourstate/$bench.sv")

# Icarus reports every always_comb that reads a constant select as sensitive to the whole vector, which is harmless
if ! iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -20 || true
  echo "fourstate: $level does not compile in Icarus, see $out/compile.log"
  exit 1
fi

status=0
vvp -n "$out/$bench.vvp" > "$out/run.log" 2>&1 || status=$?
grep "^fourstate:" "$out/run.log" | grep -v " is unknown at " || true
grep -m 5 " is unknown at " "$out/run.log" || true

# an assertion of the RTL that fails on an unknown condition is counted as well
errors=$(grep -c "^ERROR:" "$out/run.log" || true)
if [ "$errors" -gt 0 ]; then
  grep -m 3 -A1 "^ERROR:" "$out/run.log" || true
  echo "fourstate: $errors assertion messages from the RTL"
fi

grep "^FOURSTATE " "$out/run.log" || echo "fourstate: $level gave no verdict, see $out/run.log"
[ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && grep -q "^FOURSTATE PASS $level\$" "$out/run.log"
