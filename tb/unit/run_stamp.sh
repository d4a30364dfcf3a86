#!/bin/bash
# Build and run the unit testbench of the release 1.1 cycle counter and conflict time stamp
# (mic_stamp_unit_tb) with the simulator; the run must end with BENCH PASS.
# RTL_DIR takes mic_ahb_config.sv from another folder (a scratch copy), BUILD_DIR the build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/stamp_unit}
jobs=${JOBS:-2}

command -v verilator >/dev/null || { echo "FAIL: the simulator (verilator) is not found"; exit 1; }
[ -f "$rtl/mic_ahb_config.sv" ] || { echo "FAIL: $rtl/mic_ahb_config.sv is missing"; exit 1; }
mkdir -p "$build"

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module mic_stamp_unit_tb --Mdir "$build/obj" -o mic_stamp_unit_tb \
  "$root/rtl/mic_pkg.sv" "$root/rtl/mic_sync.sv" "$rtl/mic_ahb_config.sv" \
  "$root/tb/unit/mic_stamp_unit_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "FAIL: build"; exit 1; }

log="$build/run.log"
timeout 300 "$build/obj/mic_stamp_unit_tb" +verilator+quiet > "$log" 2>&1
code=$?
last=$(grep -v "^- " "$log" | tail -n 1)
grep "ERROR" "$log" | head -20
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "ERROR\|BENCH FAIL" "$log"; then
  echo "PASS stamp unit: $(grep '^checks' "$log")"
  exit 0
fi
echo "FAIL stamp unit (exit $code): $last"
exit 1
