Flow checks of tdu_rx on damaged copies
=======================================

The partition flow must stop on a constraint that matches nothing, an unconstrained endpoint,
an illegal macro and an unconnected supply. Each case was run on a scratch copy of the flow
and of the floorplan and grid databases, with one change.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Where the flow stopped
   * - Unmatched name
     - ``pl_start`` renamed in the functional SDC
     - global placement, on reading, after 1 s
   * - Unconstrained endpoint
     - output delays removed
     - global placement, at ``check_setup``, after 110 s
   * - Illegal macro
     - bank 0 moved 30 um north, out of the core
     - global placement, on loading, after 1 s
   * - Unconnected supply
     - ``VDDARRAY!`` left out of the global connections
     - power grid

The messages were:

.. code-block:: text

   constraint in constraints/tdu_rx.func.sdc matches nothing: [WARNING STA-0366] port 'pl_begin' not found.
   check_setup found problems, see build/reports/check_setup.txt
   macro u_buffer.u_bank0.u_macro lies outside the core
   supply pin u_buffer.u_bank0.u_macro/VDDARRAY! is not connected

At first the macro was judged only after global placement, and the placer crashed on the moved
bank (a segmentation fault after 61 s) before the check was reached. The check now also runs at
the end of the floorplan and at the start of global placement. The supply check was likewise
added to the grid step, since ``check_power_grid`` passed a grid whose macro pins had no net.

The floorplan check (``make check-floorplan-rx-bad``) fails on the damage in
``tests/cases/tdu_rx_floorplan_bad.tcl``: bank 1 turned upright, ``scan_out[2]`` moved to the
north edge and one scan input cut. Eight of its checks fail there, and all pass on the placed
partition.
