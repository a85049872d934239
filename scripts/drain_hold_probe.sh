#!/usr/bin/env bash
# The drain hold assertion (a_fill_holds in rtl/mop_drain.sv) seen to fail on
# a bad input: a copy of the RTL whose drain clears the fill counts at the
# grant as well as after its last row, run in the simulator on the workload
# test. Passes when that run fails with the assertion's message, and the run
# of the RTL as it stands passes without it.
# Usage: scripts/drain_hold_probe.sh [CPUS]
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"
cpus=${1:-0-3}
work=build/drain_hold_probe
rm -rf "${work:?}"
mkdir -p $work/rtl
cp rtl/*.sv $work/rtl/
sed -i 's/^  assign clear = read_last;$/  assign clear = read_last || grant;/' $work/rtl/mop_drain.sv
grep -q "assign clear = read_last || grant;" $work/rtl/mop_drain.sv \
  || { echo "drain_hold_probe: the drain's clear line was not found"; exit 1; }

# The simulator's command line is the one that the bench target uses
sim=$(make --no-print-directory -s -f tools/tools.mk -f - print-sim <<'MK'
print-sim:
	@echo $(SIM)
MK
)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
run() {
  local rtl=$1 log=$2
  local files="$rtl/mop_pkg.sv $(ls $rtl/*.sv | grep -v '/mop_pkg.sv$') $(ls tests/models/*.sv 2>/dev/null) $cells"
  taskset -c "$cpus" $sim --threads 1 --timescale 1ns/1ps --top mop_tb $files \
    tb/mop_model.sv tb/mop_stimulus.sv tb/mop_tb.sv +test=workload +period_ns=0.943 \
    > $log 2>&1 || true
}
run rtl $work/clean.log
run $work/rtl $work/bad.log
clean=$(grep -v '^- ' $work/clean.log | tail -n 1)
hits=$(grep -c "a fill count moved during a drain" $work/bad.log || true)
echo "clean RTL: last line '$clean', assertion messages: $(grep -c 'a fill count moved during a drain' $work/clean.log || true)"
echo "bad RTL: assertion messages: $hits; first: $(grep -m1 'a fill count moved during a drain' $work/bad.log || true)"
if [ "$clean" = "BENCH PASS" ] && [ "$hits" -gt 0 ] && ! grep -q "a fill count moved during a drain" $work/clean.log; then
  echo "drain_hold_probe: pass"
else
  echo "drain_hold_probe: FAIL"
  exit 1
fi
