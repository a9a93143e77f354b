#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

corner=
sdf=
out=
top_netlist=
table_netlist=
window=300
bist=1
lead=0
limit=3000
while [ $# -gt 0 ]; do
  case "$1" in
    --corner) corner=$2; shift 2 ;;
    --sdf) sdf=$2; shift 2 ;;
    --netlist) top_netlist=$2; table_netlist=$3; shift 3 ;;
    --out) out=$2; shift 2 ;;
    --window) window=$2; shift 2 ;;
    --workload) bist=0; shift ;;
    --lead) lead=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "JOINED SDF FAIL unknown argument $1"; exit 1 ;;
  esac
done
case "$corner" in
  SS) selection=max ;;
  FF) selection=min ;;
  *) echo "JOINED SDF FAIL corner '$corner' is not SS or FF"; exit 1 ;;
esac
for file in "$sdf" "$top_netlist" "$table_netlist"; do
  if [ ! -s "$file" ]; then
    echo "JOINED SDF FAIL $corner: ${file:-an input} is missing"
    exit 1
  fi
done
mkdir -p "$out"

# Simulation copies. Icarus ignores the TIMESCALE of an SDF and reads its figures in the unit
# of each annotated module, so every model and netlist is given 1 ps, the unit of the SDF.
# The SRAM models have no module paths, so their copies get one for the read data, which
# takes the clock to output delay of the Liberty views. Escaped names that hold a dot are
# written with / instead, because Icarus splits SDF names at a dot even when it is escaped.
for level in 0 1; do
  netlist=$top_netlist
  [ $level = 1 ] && netlist=$table_netlist
  { echo '`timescale 1ps/1ps'
    sed -E -e 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' \
      -e '/^\s*module\s/!{/^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$/d}' "$netlist" |
      perl -pe 's/(\\\S+)/($name = $1) =~ tr#.#\/#; $name/ge'
  } > "$out/netlist_$level.v"
done
for file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  sed 's#`timescale 1ns/10ps#`timescale 1ps/1ps#' "$file" > "$out/$(basename "$file")"
done
if grep -L '`timescale 1ps/1ps' "$out"/asap7sc7p5t_*.v | grep -q . || grep -q '`timescale 1ns' "$out"/asap7sc7p5t_*.v; then
  echo "JOINED SDF FAIL $corner: a kit model copy keeps a time unit other than 1 ps"
  exit 1
fi
{ echo '`timescale 1ps/1ps'
  sed 's/^endmodule/  specify\n    (clk *> rd_out) = 0;\n  endspecify\n\nendmodule/' tb/models/fakeram_256x128.sv
} > "$out/fakeram_256x128.sv"
{ echo '`timescale 1ps/1ps'
  sed 's/^endmodule/  specify\n    (rclk *> rdata_out) = 0;\n  endspecify\n\nendmodule/' tb/models/fakeregfile_128x64.sv
} > "$out/fakeregfile_128x64.sv"
if ! python3 scripts/icarus_sdf.py "$sdf" "$out/joined.sdf" > "$out/sdf.log" 2>&1; then
  cat "$out/sdf.log"
  echo "JOINED SDF FAIL $corner: the SDF copy was not written"
  exit 1
fi

# build with the late or early figure of each triple
sources=(rtl/adf_pkg.sv "$out"/netlist_0.v "$out"/netlist_1.v "$out"/asap7sc7p5t_*.v
  tb/models/adf_sram_fault_pkg.sv "$out"/fakeram_256x128.sv "$out"/fakeregfile_128x64.sv tests/sdf_tb.sv)
if ! iverilog -g2012 -gspecify -ginterconnect -T$selection -DADF_ICARUS -o "$out/sdf.vvp" -s sdf_tb \
    "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone\|Timing checks are not supported" "$out/build.log" | tail -n 20
  echo "JOINED SDF FAIL $corner: the bench does not build, see $out/build.log"
  exit 1
fi

# one run: clean BIST, the workload window, and BIST with a stuck bit at word 60 of bank 1
# of table 1 (macro 5), or the window alone
plusargs=(+sdf="$out/joined.sdf" +window="$window" +bist=$bist +lead_ps=$lead)
if [ $bist = 1 ]; then
  plusargs+=(+fault_scope=u_table1.u_bank1/u_macro +fault_macro=5 +fault_address=60)
fi
start=$(date +%s)
timeout "$limit" vvp -n "$out/sdf.vvp" "${plusargs[@]}" > "$out/run.log" 2> "$out/run.err"
status=$?
seconds=$(( $(date +%s) - start ))
grep -v '\$finish called\|SDF ERROR\|SDF WARNING' "$out/run.log" | tail -n 12

# What the annotation took and left. Icarus names only the entries that it cannot annotate,
# and a wire that passes a module port (a partition pin) is one that it cannot hold.
if ! python3 scripts/sdf_misses.py "$out/joined.sdf" "$out/run.log" > "$out/annotation.log" 2>&1; then
  cat "$out/annotation.log"
  echo "JOINED SDF FAIL $corner: the annotation left more than the wires across partition pins"
  exit 1
fi
checks=$(sed -nE 's/.* TIMINGCHECK=([0-9]+) .*/\1/p' "$out/sdf.log")
echo "annotation $corner: $(cat "$out/annotation.log"); $checks TIMINGCHECK blocks left out"
violations=$(grep -ci 'violation' "$out/run.log")
if [ "$violations" -gt 0 ]; then
  echo "JOINED SDF FAIL $corner: $violations timing violations"
  exit 1
fi
if ! grep -q '^SDF BENCH PASS' "$out/run.log"; then
  grep -q '^SDF BENCH FAIL' "$out/run.log" || echo "JOINED SDF FAIL $corner: the simulation stopped with status $status after $seconds s"
  echo "JOINED SDF FAIL $corner: the bench failed after $seconds s"
  exit 1
fi
echo "JOINED SDF PASS $corner: $(grep -m1 '^ran ' "$out/run.log"), $seconds s of simulation"
