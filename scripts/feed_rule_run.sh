#!/usr/bin/env bash
set -euo pipefail
level=${1:?usage: feed_rule_run.sh LEVEL OUT [PLUSARGS...]}
out=${2:?usage: feed_rule_run.sh LEVEL OUT [PLUSARGS...]}
shift 2
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$out"
mkdir -p "$out"

# SOURCES
# The design file names the RTL, the bench and its runs. The feed rule check is bound into the
# segment links, and at the top the table read and table port checks into the control, here and not
# in the design file, because the sign-off bench must not reach inside the design. The clock gate
# runs as a latch model, the other cells in their functional form from the kit's Liberty, and the
# SRAMs in their functional form.
mapfile -t fields < <(python3 -c "
import json
design = json.load(open('designs/$level.json'))
print(design['bench']['top'])
print(' '.join(design['files']))
print(' '.join(design['bench']['files']))
print('\n'.join(design['bench']['plusargs']))")
top=${fields[0]}
rtl=${fields[1]}
bench=${fields[2]}
runs=("${fields[@]:3}")
if (( $# )); then
  runs=("$@")
fi
yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $out/cells.v"
srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# CHECKS
checks=(tb/akaroa_links_feed_rule.sv tb/akaroa_links_feed_check.sv)
if [[ " $rtl " == *" rtl/top/akaroa_control.sv "* ]]; then
  checks+=(tb/akaroa_table_read_check.sv tb/akaroa_table_port_check.sv)
fi

# BUILD
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  -Wno-MULTIDRIVEN +define+FUNCTIONAL --top-module "$top" -Mdir "$out/obj" -o bench \
  "$out/cells.v" "$here/sg13g2_slgcp_1.v" "${srams[@]}" $rtl $bench \
  "${checks[@]}" \
  > "$out/verilator.log" 2>&1 \
  || { tail -20 "$out/verilator.log"; echo "FAIL the bench of $level does not build"; exit 1; }

# RUNS
# FEED_RULE_JOBS at a time, two unless set. A run passes when its last verdict is BENCH PASS.
jobs=${FEED_RULE_JOBS:-2}
run() {
  local index=$1
  shift
  "$out/obj/bench" "$@" > "$out/run$index.log" 2>&1 || true
  grep "^BENCH FAIL" "$out/run$index.log" || true
  if [[ $(grep "^BENCH" "$out/run$index.log" | tail -1) == "BENCH PASS" ]]; then
    echo "PASS $level $*"
  else
    echo "FAIL $level $*"
  fi
}
index=0
for plusargs in "${runs[@]}"; do
  index=$((index + 1))
  run $index $plusargs > "$out/verdict$index.txt" &
  if (( index % jobs == 0 )); then
    wait
  fi
done
wait
cat "$out"/verdict*.txt
! grep -q "^FAIL" "$out"/verdict*.txt
