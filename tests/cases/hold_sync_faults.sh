#!/usr/bin/env bash
# Planted faults of the hold logic of release 1.2
# Each is one sed edit of a patched copy of the RTL that 'make hold-sync-sources'
# writes, turned into a patch for 'patch -p1' from the top of the checkout. Run
# from there, after 'make hold-sync-sources'. With RELEASE=reset_safe it writes the
# same faults for release 1.4's copy, after 'make reset-safe-sources'.
set -euo pipefail

release=${RELEASE:-hold_sync}
source_dir=build/$release/src/rtl
for file in tdu_regs.sv tdu_solve.sv; do
  test -f "$source_dir/$file" || { echo "${release}_faults: $source_dir/$file is missing, make its sources first"; exit 1; }
done
source tests/cases/fault_patch.sh

take='        update_hold <= track_hold;'
mask='assign solve_load = {4{set_load}} \& ~update_hold;'

# fault NAME FILE WHAT SED-SCRIPT
fault() {
  write_fault_patch "$release" "$source_dir/$2" "$1" "$3" "$4"
}

fault hold_not_taken tdu_regs.sv "the update reads hold as it stands, as in release 1.1" \
  "s/$mask/assign solve_load = {4{set_load}} \& ~track_hold;/"
fault hold_taken_late tdu_solve.sv "the solve takes hold one cycle after its first" \
  "s/^$take/        update_hold <= update_hold;/; s/^        step <= step + 5'd1;/&\n        if (step == 5'd0) update_hold <= track_hold;/"
fault hold_taken_at_update tdu_solve.sv "the solve takes hold in the cycle before its update" \
  "s/^$take/        update_hold <= update_hold;/; s/^          busy <= 1'b0;/&\n          update_hold <= track_hold;/"
fault hold_streams_swapped tdu_solve.sv "the solve takes hold bit r for stream 3 - r" \
  "s/^$take/        update_hold <= {track_hold[0], track_hold[1], track_hold[2], track_hold[3]};/"
fault hold_kept_forever tdu_solve.sv "a hold bit once taken is never released" \
  "s/^$take/        update_hold <= update_hold | track_hold;/"
fault hold_lost_in_port_reset tdu_regs.sv "the update ignores the taken hold bits while reg_rst_n is asserted" \
  "s/$mask/assign solve_load = {4{set_load}} \& ~(update_hold \& {4{pin_reg_rst_n}});/"
