#!/bin/bash
# The bench runs of design.json with the whitening pool at 13 and 14 multipliers (12 is the
# design's own value, run by sign-off). Usage: scripts/bench_multipliers.sh [13 14]
set -u
cd "$(dirname "$0")/.."
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
packages="rtl/nsd_pkg.sv rtl/nsd_schedule_pkg.sv rtl/nsd_datapath_pkg.sv"
sources="$packages $(ls rtl/*.sv | grep -v _pkg.sv)"
runs=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
passed=0
failed=0
for multipliers in ${@:-13 14}; do
  folder=build/bench_multipliers/$multipliers
  mkdir -p $folder
  if ! verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      -DFUNCTIONAL -DUNIT_DELAY= -DNSD_MULTIPLIERS=$multipliers --top-module mersey_nsd_tb \
      -Mdir $folder/obj -o bench $kit/primitives.v $kit/sky130_fd_sc_hd.v \
      tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $sources tb/mersey_nsd_tb.sv > $folder/build.log 2>&1; then
    echo "MULTIPLIERS=$multipliers: build failed, see $folder/build.log"
    failed=$((failed + 1))
    continue
  fi
  while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/+test=//; s/ .*//')
    timeout 120 $folder/obj/bench $plusargs +period_ns=12.5 > $folder/$name.log 2>&1
    if [ "$(tail -n 5 $folder/$name.log | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q 'BENCH FAIL' $folder/$name.log; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "MULTIPLIERS=$multipliers: $name failed, see $folder/$name.log"
    fi
  done <<< "$runs"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
