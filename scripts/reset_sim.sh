#!/usr/bin/env bash
# usage: scripts/reset_sim.sh WORK_DIR [FILE...]   (default files: rtl/*.sv)
set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:?work folder}
shift
mkdir -p "$work"
if [ $# -gt 0 ]; then
  design=("$@")
else
  design=(rtl/*.sv)
fi

for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "reset_sim: $tool not found"; exit 1; }
done

if ! iverilog -g2012 -o "$work/reset.vvp" -s reset_harness tests/cases/reset_harness.sv \
    tests/cases/ICGx1_ASAP7_75t_L.v tb/models/*.sv "${design[@]}" >"$work/compile.log" 2>&1; then
  grep -E 'error' "$work/compile.log" | grep -v 'System task' | head -n 20
  echo "reset_sim: iverilog could not compile the design, see $work/compile.log"
  exit 1
fi

status=0
timeout "${SIM_TIMEOUT:-600}" vvp -n "$work/reset.vvp" >"$work/reset.log" 2>&1 || status=$?
cat "$work/reset.log"
if [ "$status" -ne 0 ]; then
  echo "reset_sim: simulation ended with status $status"
  exit 1
fi

# the verdict is the harness's last line
if [ "$(grep -E '^RESET (PASS|FAIL)' "$work/reset.log" | tail -n 1)" != "RESET PASS" ]; then
  echo "reset_sim: control outputs unknown after reset, or no verdict"
  exit 1
fi
