#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
compile_limit=${BRIDGE_RESET_COMPILE_LIMIT:-120}
run_limit=${BRIDGE_RESET_RUN_LIMIT:-120}
resets=${BRIDGE_RESET_COUNT:-4000}

work=$root/build/bridge_reset
if [ "${1:-}" = -o ] && [ $# -ge 2 ]; then
  work=$2
  shift 2
fi
if [ $# -gt 1 ] || [ "${1:-}" = -o ]; then
  echo "usage: $0 [-o WORK_DIR] [BRIDGE_FILE]" >&2
  exit 2
fi
bridge=${1:-$root/rtl/acq_apb.sv}

verdict() {
  echo "bridge_reset: $1 $bridge: $2"
}

for tool in iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    verdict FAIL "$tool not found"
    exit 1
  fi
done
for file in "$root/tb/acq_apb_reset_tb.sv" "$root/rtl/acq_sync.sv" "$bridge"; do
  if [ ! -f "$file" ]; then
    verdict FAIL "missing $file"
    exit 1
  fi
done
mkdir -p "$work" || { verdict FAIL "cannot create $work"; exit 1; }
rm -f "$work"/*.log "$work"/sim.vvp

# compile
timeout "$compile_limit" iverilog -g2012 -s acq_apb_reset_tb -o "$work/sim.vvp" \
  "$root/tb/acq_apb_reset_tb.sv" "$root/rtl/acq_sync.sv" "$bridge" >"$work/compile.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  verdict FAIL "compile timed out after $compile_limit s, see $work/compile.log"
  exit 1
elif [ $status -ne 0 ] || [ ! -f "$work/sim.vvp" ]; then
  verdict FAIL "compile error, see $work/compile.log"
  exit 1
fi

# core_clk a little slower and a little faster than a third of apb_pclk, so
# that the phase between the clocks drifts both ways
result_status=0
for run in "13.37 1" "13.30 2"; do
  read -r period seed <<<"$run"
  log=$work/run_$period.log
  start=$SECONDS
  timeout "$run_limit" vvp -n "$work/sim.vvp" +core_period="$period" +seed="$seed" +resets="$resets" >"$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  result=$(grep '^BRIDGE_RESET ' "$log" | tail -n 1)
  failed=$(grep '^CHECK .* failed$' "$log" | sed -e 's/^CHECK *//' -e 's/  */ /g' | paste -sd ';' - | sed 's/;/; /g')
  if [ $status -eq 124 ]; then
    verdict FAIL "core_clk $period ns timed out after $run_limit s, see $log"
    result_status=1
    continue
  fi
  case $result in
    "BRIDGE_RESET PASS: "*)
      if [ $status -ne 0 ]; then
        verdict FAIL "core_clk $period ns exited with $status after its summary, see $log"
        result_status=1
      else
        verdict PASS "${result#BRIDGE_RESET PASS: }, $seconds s"
      fi
      ;;
    "BRIDGE_RESET FAIL: "*)
      verdict FAIL "${result#BRIDGE_RESET FAIL: } ($failed), see $log"
      result_status=1
      ;;
    *)
      verdict FAIL "core_clk $period ns gave no summary (exit $status), see $log"
      result_status=1
      ;;
  esac
done
exit $result_status
