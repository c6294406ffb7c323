#!/bin/sh
# ==============================================================================
# run.sh
# Power of the final layout on the workload, in one rate mode
# ==============================================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-mode_b}
database=${2:-$root/build/flow/results/ihp-sg13g2/ishizuchi_ct/eco/6_final.odb}
spef=${3:-$root/build/signoff/parasitics/typ_1p20V_25C.spef}
out=${POWER_OUT:-$root/build/power}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

case $mode in
  mode_a|mode_b) ;;
  *) echo "power: FAIL  unknown mode $mode"; exit 1 ;;
esac
for file in "$database" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "power: FAIL  no file $file"
    exit 1
  fi
done
mkdir -p "$out"
cd "$root"

# ------------------------------------------------------------------------------
# Netlist, with plain instance names
# ------------------------------------------------------------------------------

SCAN_DATABASE=$database SCAN_NETLIST=$out/netlist.v \
  openroad -no_init -no_splash -threads 1 -exit "$root/tests/scan/write_netlist.tcl" >"$out/netlist.log" 2>&1
python3 "$root/tests/power/saif_activity.py" rename "$out/netlist.v" "$out/plain.new.v" "$out/names.txt"
if cmp -s "$out/plain.new.v" "$out/plain.v"; then
  rm "$out/plain.new.v"
else
  mv "$out/plain.new.v" "$out/plain.v"
fi

# The kit's flop models change Q in the time step of the clock edge, so a
# flop that the clock tree reaches a few events later takes the new value.
# Every flop output gets 0.1 ns, and the specify blocks are dropped.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' -e 's/delayed_//g' \
  -e 's/buf (\(Q\|Q_N\), /buf #0.1 (\1, /' \
  "$cells/sg13g2_stdcell.v" >"$out/sg13g2_stdcell.v"
if ! grep -q 'buf #0.1 (Q,' "$out/sg13g2_stdcell.v"; then
  echo "power: FAIL  flop outputs in the cell models not recognized"
  exit 1
fi

# ------------------------------------------------------------------------------
# Workload simulation
# ------------------------------------------------------------------------------

if [ ! -x "$out/obj/sim" ] || [ "$out/plain.v" -nt "$out/obj/sim" ]; then
  verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --trace-saif \
    -j "${POWER_JOBS:-4}" --Mdir "$out/obj" --top-module power_top -o sim -I"$root/tb" \
    "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$out/plain.v" "$root/tb/ishizuchi_ct_bench_pkg.sv" "$root/tb/ishizuchi_ct_tb.sv" \
    "$root/tests/power/power_top.sv" >"$out/build.log" 2>&1 || {
    echo "power: FAIL  simulation not built, see $out/build.log"
    exit 1
  }
fi
"$out/obj/sim" +test=workload +mode="$mode" +dump="$out/$mode.saif" >"$out/$mode.log" 2>&1 || true
if ! grep -q "^BENCH PASS" "$out/$mode.log"; then
  echo "power: FAIL  workload in $mode, see $out/$mode.log"
  exit 1
fi
grep "^FIGURE sustained" "$out/$mode.log" | sed 's/^/power: /'

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

python3 "$root/tests/power/saif_activity.py" activity "$out/$mode.saif" "$out/names.txt" \
  power_top/bench/dut "$out/$mode.activity.tcl" | sed 's/^/power: /'
PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 POWER_ODB=$database POWER_SDC=$root/constraints/$mode.sdc \
  POWER_PIN_ACTIVITY=$out/$mode.activity.tcl POWER_SPEF=$spef POWER_TABLE=$out/$mode.instances.txt \
  openroad -no_init -no_splash -threads 4 -exit "$root/flow/scripts/power_estimate.tcl" \
  >"$out/$mode.power.log" 2>&1 || {
  echo "power: FAIL  power not computed, see $out/$mode.power.log"
  exit 1
}
grep "^power_estimate:" "$out/$mode.power.log" | sed 's/^power_estimate: /power: /'
python3 "$root/flow/scripts/power_groups.py" --estimate "$out/$mode.instances.txt" | sed 's/^/power: /'
