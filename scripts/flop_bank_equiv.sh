#!/usr/bin/env bash
# FLOP BANK EQUIVALENCE
# Proves with Yosys that the flop bank (by default rtl/efpga_flop_bank.v)
# has the same outputs and next state as the flop bank of the freeze
# (tests/cases/efpga_flop_bank_freeze.v) from every state: registers are
# matched by name, and equiv_simple and equiv_induct must prove every
# matched signal. The cells that the RTL instantiates take the bench's
# models (tb/models/asap7_cells.v). Any unproven signal, a missing file or
# a Yosys error fails the check.
set -euo pipefail
cd "$(dirname "$0")/.."

bank=${1:-rtl/efpga_flop_bank.v}
work=${FLOP_BANK_WORK:-build/own/flop_bank}
mkdir -p "$work"
for file in "$bank" tests/cases/efpga_flop_bank_freeze.v tb/models/asap7_cells.v; do
  [ -f "$file" ] || { echo "FLOP BANK EQUIVALENCE FAIL: $file is missing"; exit 1; }
done
sed 's/^module efpga_flop_bank\b/module efpga_flop_bank_new/' "$bank" > "$work/new.v"
grep -q '^module efpga_flop_bank_new' "$work/new.v" \
  || { echo "FLOP BANK EQUIVALENCE FAIL: no module efpga_flop_bank in $bank"; exit 1; }

if yosys -q -l "$work/yosys.log" -p "
    read_verilog tests/cases/efpga_flop_bank_freeze.v;
    read_verilog $work/new.v tb/models/asap7_cells.v;
    hierarchy -check; proc; flatten; opt_clean;
    equiv_make efpga_flop_bank_freeze efpga_flop_bank_new equiv;
    hierarchy -top equiv;
    equiv_simple -seq 2; equiv_induct;
    equiv_status -assert" > "$work/yosys.out" 2>&1; then
  proven=$(sed -n 's/.*Of those cells \([0-9]*\) are proven.*/\1/p' "$work/yosys.log" | tail -1)
  if [ -z "$proven" ] || [ "$proven" -eq 0 ]; then
    echo "FLOP BANK EQUIVALENCE FAIL: no proven signal in $work/yosys.log"
    exit 1
  fi
  echo "FLOP BANK EQUIVALENCE PASS: $bank, $proven signals proven against the freeze"
else
  grep -h 'Unproven\|ERROR' "$work/yosys.log" | head -10
  echo "FLOP BANK EQUIVALENCE FAIL: $bank (see $work/yosys.log)"
  exit 1
fi
