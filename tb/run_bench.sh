#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/tb
mkdir -p "$out"

# build
sources=(rtl/adf_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/adf_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/*.sv tb/adf_tb_pkg.sv tb/percheron_adf_tb.sv)
rm -rf "$out/obj"
if ! verilator --binary --timing -j 4 --top-module percheron_adf_tb -Mdir "$out/obj" -o bench \
    "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "bench build failed"
  exit 1
fi

# runs
runs=(
  "+test=workload"
  "+test=config"
  "+test=flits"
  "+test=reset"
  "+test=errors"
  "+test=bist"
  "+test=bist_fault_action"
  "+test=bist_fault_format"
  "+test=bist_fault_all"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=patterns"
)

# The Verilator runtime prints its own summary after the last line of the
# bench unless it is told to be quiet.
failures=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log="$out/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 60 "$out/obj/bench" +verilator+quiet $run +period_ns=0.943 > "$log" 2>&1
  code=$?
  ms=$((($(date +%s%N) - start) / 1000000))
  last=$(tail -n 1 "$log")
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-24s %-4s %4d ms  %s\n' "$run" "$verdict" "$ms" "$(grep -h -e '^FIGURE' -e '^BENCH FAIL' "$log" | tr '\n' ' ')"
done
printf 'runs took %d ms, %d of %d failed\n' $((($(date +%s%N) - total_start) / 1000000)) "$failures" "${#runs[@]}"
[ $failures -eq 0 ]
