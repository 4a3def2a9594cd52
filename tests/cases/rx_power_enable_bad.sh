#!/usr/bin/env bash
# Clock gate enable fault of release 1.3
# One edit of the patched rx_ring.sv that 'make rx-power-sources' writes: the gate of the
# outgoing ring data compares all bits but the top one. Run from the top of the checkout.
set -euo pipefail

source_file=build/rx_power/src/rtl/rx_ring.sv
out=tests/cases/rx_power_enable_bad.patch
test -f "$source_file" || { echo "rx_power_enable_bad: $source_file is missing, run make rx-power-sources"; exit 1; }

# drop bit 39 from the compare
edited=$(mktemp)
sed 's/^\(    \.enable      (!rst_n || \)out_data_next != ring_out_data),$/\1out_data_next[RING_BITS-2:0] != ring_out_data[RING_BITS-2:0]),/' \
  "$source_file" > "$edited"
if cmp -s "$source_file" "$edited"; then
  rm -f "$edited"
  echo "rx_power_enable_bad: the compare of u_out_data_gate is not found"
  exit 1
fi

# write the patch
{
  echo "deliberate test bug: the outgoing ring data gate ignores bit 39, so ring_out_data[39] can miss a change"
  echo
  diff -u --label "a/rtl/rx_ring.sv" --label "b/rtl/rx_ring.sv" "$source_file" "$edited" || true
} > "$out"
rm -f "$edited"
echo "wrote $out"
