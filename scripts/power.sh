#!/usr/bin/env bash
set -euo pipefail
views=${1:?usage: power.sh VIEWS OUT}
out=${2:?usage: power.sh VIEWS OUT}
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
test=${POWER_TEST:-workload}
seed=${POWER_SEED:-1}
rm -rf "$out"
mkdir -p "$out"

for file in akaroa_xs.v akaroa_tile.v akaroa_xs_typ.spef akaroa_tile_typ.spef akaroa_xs.func.sdc; do
  [[ -s $views/$file ]] || { echo "FAIL no view $views/$file"; exit 1; }
done

# CELL MODELS
# The kit's SRAM models run in their functional form, without the timing checks.
yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $out/cells.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# SIMULATION
# The top's bench on the hand-off netlists of both levels, without delays. The window module dumps
# the activity of the workload's traffic. Most cell names of the netlists start with an underscore,
# which Verilator traces only when asked. Verilator 5.046 stopped with an internal error on these
# sources under --binary -j 4, and verilates them without either, so the C++ is built here.
start=$(date +%s)
verilator --cc --exe --main --timing --trace-saif --trace-underscore --timescale 1ns/1ps --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN +define+FUNCTIONAL \
  --top-module akaroa_xs_tb -Mdir "$out/obj" -o workload \
  "$out/cells.v" "$here/sg13g2_slgcp_1.v" $srams "$views/akaroa_tile.v" "$views/akaroa_xs.v" \
  rtl/akaroa_pkg.sv tb/akaroa_tb_pkg.sv tb/akaroa_xs_tb.sv "$here/power_window.sv" \
  > "$out/verilator.log" 2>&1 \
  || { tail -20 "$out/verilator.log"; echo "FAIL the netlists do not verilate"; exit 1; }
make -s -C "$out/obj" -f Vakaroa_xs_tb.mk -j "${THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL the simulation does not build"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"
start=$(date +%s)
"$out/obj/workload" +test="$test" +seed="$seed" +saif="$out/$test.saif" > "$out/simulation.log" 2>&1 \
  || { tail -20 "$out/simulation.log"; echo "FAIL the simulation ended with an error"; exit 1; }
echo "simulated in $(( $(date +%s) - start )) s"
grep "^WINDOW" "$out/simulation.log"
grep -q "^WINDOW close .* 0 failures" "$out/simulation.log" \
  || { echo "FAIL the bench found failures in the window, or the window never closed"; exit 1; }

# POWER
# Verilator writes the package's parameters as a second top instance, which sta does not read, so
# only the bench's tree is kept, and the duration is counted from the window's start.
open_ps=$(sed -nE 's/^WINDOW open at ([0-9]+) ps.*/\1/p' "$out/simulation.log")
[[ -n $open_ps ]] || { echo "FAIL no window start in $out/simulation.log"; exit 1; }
awk -v start="$open_ps" '
  /^\(DURATION / { sub(/\)$/, "", $2); printf "(DURATION %d)\n", $2 - start; next }
  /^ \(INSTANCE / { keep = ($2 == "akaroa_xs_tb") }
  keep || !/^ / { print }' "$out/$test.saif" > "$out/bench.saif"
POWER_VIEWS=$views POWER_SAIF=$out/bench.saif POWER_OUT=$out \
  sta -no_init -no_splash -exit -threads 4 "$here/power.tcl" > "$out/power.log" 2>&1 \
  || { tail -20 "$out/power.log"; echo "FAIL the power session ended with an error"; exit 1; }
cat "$out/power.txt"
