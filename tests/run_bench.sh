#!/usr/bin/env bash
# Chinle-PTW testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
mkdir -p "$out/logs"

period_ns=1.25
runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=merge"
  "+test=prefetch"
  "+test=invalidate"
  "+test=registers"
  "+test=axi_errors"
  "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
  "+test=reset_transfer +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
  "+test=demand_fault"
  "+test=evict_interleave"
)

# clock gate cell from the kit, copied at run time
icg_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$icg_model" ]; then
  echo "run_bench: missing $icg_model" >&2
  exit 1
fi
cp "$icg_model" "$out/asap7_seq.v"

# RTL_DIR points the bench at another copy of the RTL, such as a mutated one
rtl_dir=${RTL_DIR:-rtl}
rtl_files=("$rtl_dir/ptw_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/ptw_pkg.sv$'))
echo "run_bench: RTL from $rtl_dir"
bench_files=(model/ptw_ref.sv tb/ptw_bench_pkg.sv tb/ptw_l2_model.sv tb/ptw_tlb_driver.sv tb/ptw_cfg_driver.sv
             tb/chinle_ptw_tb.sv)

echo "run_bench: building into $out/obj"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
     --top-module chinle_ptw_tb -Mdir "$out/obj" \
     "${rtl_files[@]}" tb/models/fakeram_256x128.v tb/models/fakeram7_256x34.v "$out/asap7_seq.v" \
     "${bench_files[@]}" > "$out/logs/build.log" 2>&1; then
  grep -E '%Error' "$out/logs/build.log" | head -20
  echo "run_bench: build failed, see $out/logs/build.log"
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - start )) s"

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$(echo "$name" | tr '=,+' '-__').log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Vchinle_ptw_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  # the verdict is the last line before Verilator's own closing lines
  last=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )|^FIGURE |^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'run_bench: %-70s %s %6.2f s\n' "$name" "$verdict" "$seconds"
  grep '^FIGURE' "$log" | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    grep -E 'CHECK FAIL|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'run_bench: %d runs, %d failed, %.1f s in all\n' "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
