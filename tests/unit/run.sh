#!/usr/bin/env bash
# ==============================================================================
# run.sh : build and run every unit test
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."

build_dir="${BUILD_DIR:-build/unit}"
mkdir -p "$build_dir"

# Test name, then the sources after the bench
tests=(
  "crc32c_tb   rtl/rce_crc32c.sv"
  "leaf_tb     rtl/rce_passthru.sv rtl/rce_reset_sync.sv rtl/rce_sync2.sv"
  "mbist_tb    rtl/rce_mbist.sv rtl/rce_journal.sv rtl/rce_deptab.sv rtl/rce_gcfg.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x34.sv tb/macros/fakeram7_64x28.sv"
  "apb_regs_tb rtl/rce_apb_regs.sv rtl/rce_cdc_handshake.sv rtl/rce_sync2.sv rtl/rce_reset_sync.sv"
)

failures=0
for entry in "${tests[@]}"; do
  read -r name sources <<< "$entry"
  work="$build_dir/$name"
  rm -rf "$work"
  mkdir -p "$work"

  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module "$name" -Mdir "$work/obj" -o sim \
       "tests/unit/$name.sv" $sources > "$work/build.log" 2>&1; then
    echo "FAIL  $name (build, see $work/build.log)"
    failures=$((failures + 1))
    continue
  fi

  timeout 120 "$work/obj/sim" > "$work/run.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$work/run.log" || ! grep -q "^BENCH PASS" "$work/run.log"; then
    echo "FAIL  $name (see $work/run.log)"
    failures=$((failures + 1))
  else
    echo "PASS  $name"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "$failures unit test(s) failed"
  exit 1
fi
echo "all unit tests passed"
