#!/bin/bash
set -uo pipefail

# The kit's clock gates (ICGx*) give their falling CLK to GCLK arc the condition
# (ENA) + (!ENA * SE), and OpenSTA then passes no rising edge through a gate that case
# analysis holds open, so in shift the registers behind every gate go untimed. The copies
# written here drop that condition and are read in place of the kit's SEQ libraries.
out=${1:?usage: clock_gate_views.sh FOLDER}
condition='when : "(ENA) + (!ENA * SE)";'
mkdir -p "$out"

# only the arc's condition goes, the power groups keep theirs
count=0
for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib; do
  copy="$out/$(basename "$lib")"
  awk -v condition="$condition" '
    $0 ~ /^ *timing_type : combinational_fall;/ { fall = 1; print; next }
    fall && index($0, condition) { dropped++; fall = 0; next }
    { fall = 0; print }
    END { print dropped + 0 > "/dev/stderr" }' "$lib" > "$copy" 2> "$copy.count"
  dropped=$(cat "$copy.count")
  rm -f "$copy.count"
  gates=$(grep -c "clock_gating_integrated_cell" "$lib")
  if [ "$dropped" -eq 0 ] || [ "$dropped" -ne "$gates" ]; then
    echo "clock_gate_views: $lib: $dropped arc conditions dropped for $gates clock gates"
    exit 1
  fi
  count=$((count + 1))
done
if [ "$count" -eq 0 ]; then
  echo "clock_gate_views: no SEQ library in $FLOW_HOME/platforms/asap7/lib/NLDM"
  exit 1
fi
echo "clock_gate_views: $count SEQ libraries written to $out"
