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
# Each copy is written under a name of its own and then moved, since two make targets can
# write the folder at once.
count=0
for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib; do
  copy="$out/$(basename "$lib")"
  dropped=$(awk -v condition="$condition" -v copy="$copy.$$" '
    $0 ~ /^ *timing_type : combinational_fall;/ { fall = 1; print > copy; next }
    fall && index($0, condition) { dropped++; fall = 0; next }
    { fall = 0; print > copy }
    END { print dropped + 0 }' "$lib")
  gates=$(grep -c "clock_gating_integrated_cell" "$lib")
  if ! [[ "$dropped" =~ ^[0-9]+$ ]] || [ "$dropped" -eq 0 ] || [ "$dropped" -ne "$gates" ]; then
    echo "clock_gate_views: $lib: '$dropped' arc conditions dropped for $gates clock gates"
    rm -f "$copy.$$"
    exit 1
  fi
  mv -f "$copy.$$" "$copy"
  count=$((count + 1))
done
if [ "$count" -eq 0 ]; then
  echo "clock_gate_views: no SEQ library in $FLOW_HOME/platforms/asap7/lib/NLDM"
  exit 1
fi
echo "clock_gate_views: $count SEQ libraries written to $out"
