#!/usr/bin/env bash
# Deliberate fault for testing the equivalence check: writes a copy of a
# netlist in which the output of the gate that drives one net is inverted.
# The copy is damaged on purpose and never enters the flow.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: equiv_fault.sh NETLIST DAMAGED_COPY NET" >&2
  exit 2
fi
netlist=$1
damaged=$2
net=$3

# Find the one output pin on the net
driver="\.\(Y\|QN\|GCLK\|CON\|SN\)($net)"
count=$(grep -c "$driver" "$netlist" || true)
if [ "$count" -ne 1 ]; then
  echo "equiv_fault: $count gate outputs drive $net in $netlist, not 1" >&2
  exit 1
fi
grep -B3 "$driver" "$netlist" | sed 's/^/equiv_fault: /'

# Move the gate onto a new net and drive the old one through an inverter
mkdir -p "$(dirname "$damaged")"
sed -e "s/$driver/.\1(${net}_fault)/" \
    -e "0,/^ wire /s// wire ${net}_fault;\n wire /" \
    -e "s/^endmodule/ INVx1_ASAP7_75t_R fault_inverter (.A(${net}_fault),\n    .Y($net));\nendmodule/" \
    "$netlist" > "$damaged"

# Show that the copy differs as planned
if [ "$(grep -c "fault_inverter\|${net}_fault" "$damaged")" -ne 3 ]; then
  echo "equiv_fault: the damaged copy $damaged is not as planned" >&2
  exit 1
fi
echo "equiv_fault: $damaged has the driver of $net inverted"
diff "$netlist" "$damaged" | sed 's/^/equiv_fault: /' || true
