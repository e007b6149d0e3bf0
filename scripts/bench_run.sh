#!/usr/bin/env bash
set -euo pipefail
level=${1:?usage: bench_run.sh LEVEL OUT PLUSARG...}
out=${2:?usage: bench_run.sh LEVEL OUT PLUSARG...}
shift 2
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$out"
mkdir -p "$out"

# SOURCES
# The design file names the RTL and the bench. The clock gate runs as a latch model, the other cells
# in their functional form from the kit's Liberty, and the SRAMs in their functional form.
read -r top rtl bench < <(python3 -c "
import json
design = json.load(open('designs/$level.json'))
print(design['bench']['top'], ','.join(design['files']), ','.join(design['bench']['files']))")
yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $out/cells.v"
srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# BUILD
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  -Wno-MULTIDRIVEN +define+FUNCTIONAL --top-module "$top" -Mdir "$out/obj" -o bench \
  "$out/cells.v" "$here/sg13g2_slgcp_1.v" "${srams[@]}" ${rtl//,/ } ${bench//,/ } \
  > "$out/verilator.log" 2>&1 \
  || { tail -20 "$out/verilator.log"; echo "FAIL the bench of $level does not build"; exit 1; }

# RUN
"$out/obj/bench" "$@" | tee "$out/run.log"
[[ $(grep "^BENCH" "$out/run.log" | tail -1) == "BENCH PASS" ]]
