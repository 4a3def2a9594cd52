#!/usr/bin/env bash
# Writes the planted faults of release 1.1, tests/cases/track_hold_fault_*.patch.
# Each is one sed edit of the patched copy of tdu_regs.sv that 'make eco-sources' writes,
# turned into a patch for 'patch -p1' from the top of the checkout. Run from there, after
# 'make eco-sources'.
set -euo pipefail

source_file=build/track_hold/src/rtl/tdu_regs.sv
test -f "$source_file" || { echo "track_hold_faults: $source_file is missing, run make eco-sources"; exit 1; }
source tests/cases/fault_patch.sh

mask='assign solve_load = {4{set_load}} \& ~track_hold;'

# fault NAME WHAT SED-SCRIPT
fault() {
  write_fault_patch track_hold "$source_file" "$@"
}

fault hold_ignored "the solve's update loads every stream, held or not" \
  "s/$mask/assign solve_load = {4{set_load}};/"
fault hold_streams_swapped "hold bit r masks stream 3 - r" \
  "s/$mask/assign solve_load = {4{set_load}} \& ~{track_hold[0], track_hold[1], track_hold[2], track_hold[3]};/"
fault hold_not_read "CONTROL reads hold as 0" \
  "s/file_rdata\[11:0\] = {track_hold, restart_request/file_rdata[11:0] = {4'b0000, restart_request/"
fault held_write_lost "a write to INTERP of a held stream is not sent" \
  "s/ip_load\[r\] <= solve_load\[r\] | (interp_write & (access_addr/ip_load[r] <= solve_load[r] | (interp_write \& ~track_hold[r] \& (access_addr/"
fault hold_not_reset "rst_n leaves the hold bits as they were" \
  "/      track_hold <= '0;/d"
fault hold_write_early "the update sees hold as written in its own cycle" \
  "s/$mask/assign solve_load = {4{set_load}} \& ~(control_write ? access_wdata[11:8] : track_hold);/"
