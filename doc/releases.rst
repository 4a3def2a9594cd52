Marmoset-TDU release results
============================

These tables give the targets of the releases after 1.0 with the figures that their clean
runs reached. Release 1.0's figures are in the README (*Targets and results*), and each
release's section of the README names its commit and run.

Release 1.1
-----------

Release 1.1 adds ``CONTROL.hold`` by an ECO on the released top (``tdu_track_hold``). The
figures come from the clean run ``make_signoff_6`` at commit 06a6e23, whose DEFs and netlists
equal those of the release run ``make_signoff_4`` byte for byte.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Result
     - Source
   * - ECO'd top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 33 checks
     - ``signoff run signoff/tdu_track_hold.toml``
   * - Faults planted in the hold logic
     - each caught
     - 6 of 6 caught by the run ``hold``
     - ECO sign-off, ``faults``
   * - Equivalence with the patched synthesis, and the patched RTL
     - proved
     - pass (``equiv``, ``rtl``)
     - ECO sign-off
   * - Frozen partitions, ports, pins, pin order, outline, placement
     - unchanged
     - unchanged, 8 removed buffers of ``set_load`` listed with their reason
     - ECO sign-off, ``frozen``
   * - ``cells_added``
     - at most 130
     - 102
     - ECO sign-off
   * - ``cells_moved``
     - 0
     - 0 (``cells_resized`` 0, ``cells_removed`` 8)
     - ECO sign-off
   * - ``nets_rerouted``
     - at most 250
     - 223
     - ECO sign-off
   * - Top setup and hold, partitions by their views
     - met
     - +0.373 ns and +0.039 ns (1.0: +0.391 and +0.039)
     - ECO sign-off
   * - Main clock, flat, both levels extracted
     - met
     - setup +0.356 ns, hold +0.020 ns, both modes
     - own check ``flat_timing``
   * - Skew, insertion, taps
     - 0.6 ns, 5.1 ns, 60 ps
     - 0.356 ns, 3.000 ns, 4.3 ps
     - own checks
   * - Port budgets, four placements
     - inside every budget
     - worst late margin 0.206 ns
     - own check ``port_budgets``
   * - Hold buffers
     - under 8%
     - top 2.98%, block 2.49%
     - own check ``hold_share``
   * - Plain channels at the top
     - at most 30 um
     - **not met**: 1,008 stretches, the longest 812.16 um
     - own check ``channels``
   * - Scan shift
     - every chain shifts
     - met, chain 2 grows from 2,331 to 2,335 flops
     - ``make scan-shift-eco``
   * - Bench, 12 runs with ``hold``
     - pass, 1.0 figures
     - pass: 1,000 samples per kcycle, 206 solve cycles, 12 cycles latency
     - ECO sign-off
   * - Coverage and mutants
     - 90%, 85% and 70%
     - lines 100%, branches 99.7%, mutants 27 of 30 and 16 of 20
     - ECO sign-off
   * - Four-state simulation of the patched RTL
     - no unknown control output
     - pass, damaged copy rejected
     - ``make fourstate-eco``
   * - Power, IR drop
     - 1.5%
     - 89.5 mW, 0.10%
     - ECO sign-off

Release 1.2
-----------

Release 1.2 has two layouts of the top: A (``tdu_spares``) with spare cells in the base layers,
and B (``tdu_hold_sync``) with the change of function made in metal and vias from A's spares.
The figures come from the clean run ``make_signoff_7`` at commit 8197a41.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - A, ``tdu_spares``
     - B, ``tdu_hold_sync``
     - Source
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 33 checks
     - ``signoff run signoff/tdu_spares.toml``, ``signoff/tdu_hold_sync.toml``
   * - ``cells_added``
     - A: the plan's 380; B: 0
     - 380
     - 0
     - sign-off ``frozen``
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     - 0
     - 0, 0, 0
     - 0, 0, 0
     - sign-off ``frozen``
   * - ``nets_rerouted``
     - A: at most 200; B: at most 60
     - 104
     - 37
     - sign-off ``frozen``
   * - Frozen against the layout before
     - A: ports, placement, pins, pin order, outline, logic, clock tree; B: ports, base layers, pins, pin order, outline, Via4 to TopMetal2
     - unchanged, 40 new spare flops listed with their reason
     - unchanged, the four ``track_hold`` nets listed for Via4 and Metal5 with their reason
     - sign-off ``frozen``
   * - Equivalence
     - proved
     - with the 1.1 synthesis
     - with the 1.2 synthesis
     - sign-off ``equiv``
   * - Faults planted in the taken bits
     - each caught
     - not listed
     - 6 of 6 caught by the run ``hold``
     - sign-off ``faults``
   * - Top setup and hold, partitions by their views
     - met
     - +0.361 ns, +0.039 ns
     - +0.326 ns, +0.039 ns
     - sign-off ``slack``
   * - Main clock, flat, both levels extracted
     - met
     - setup +0.356 ns, hold +0.020 ns
     - setup +0.326 ns, hold +0.020 ns
     - own check ``flat_timing``
   * - Skew, insertion, taps
     - 0.6 ns, 5.1 ns, 60 ps
     - 0.356 ns, 3.000 ns, 4.3 ps
     - 0.356 ns, 3.000 ns, 4.3 ps
     - own checks ``clock_insertion``, ``tap_spread``
   * - Hold buffers, top
     - under 8%
     - 2.93%
     - 2.93%
     - own check ``hold_share``
   * - Plain channels at the top
     - at most 30 um
     - **not met**: 992 stretches, the longest 812.16 um
     - **not met**: the same
     - own check ``channels``
   * - Scan shift
     - every chain shifts
     - met, 40 spares unused and off-chain
     - met, chain 2 grows from 2,335 to 2,339 flops, 36 spares unused
     - ``make scan-shift-spares``, ``make scan-shift-hold-sync``
   * - Bench, 12 runs
     - pass, 1.0 figures
     - pass (1.1 bench)
     - pass: 1,000 samples per kcycle, 206 solve cycles, 12 cycles latency
     - sign-off ``bench``
   * - Coverage and mutants
     - 90%, 85% and 70%
     - pass (the 1.1 RTL)
     - lines 100%, branches 99.7%, mutants 27 of 30 and 16 of 20
     - sign-off ``coverage``, ``mutants``
   * - Four-state simulation of the patched RTL
     - no unknown control output
     - the 1.1 RTL (``make fourstate-eco``)
     - pass, damaged copy rejected
     - ``make fourstate-hold-sync``
   * - Power, IR drop
     - 1.5%
     - 89.5 mW, 0.10%
     - 89.5 mW, 0.10%
     - sign-off ``power``, ``ir``

Release 1.3
-----------

Release 1.3 lays out the receive partition again at lower power (``tdu_rx_lp``) and signs off
release 1.2's layout B unchanged with the new partition's views (``tdu_lp``). The figures come
from run ``lp_3`` of the partition, the top's sign-off run ``tdu_lp_record`` on it, and the
own checks of the assembled block on the same data. The clean run ``make_signoff_8`` rebuilt
the partition's layout to the same DEF byte for byte (``runs/make_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Result
     - Source
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - ``signoff run signoff/tdu_rx_lp.toml``
   * - Top sign-off with the new views
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - ``signoff run signoff/tdu_lp.toml``
   * - Partition power at sign-off's workload
     - at most 18.27 mW
     - 16.51 mW (release 1.0: 20.30 mW)
     - partition sign-off ``power``
   * - Block power
     -
     - 74.4 mW (release 1.2: 89.5 mW)
     - top sign-off ``power``
   * - Function at the pins
     - unchanged
     - proved against release 1.2's partition, 7,752 points
     - ``make equiv-rx-power``
   * - Partition frozen against release 1.0
     - ports, pins, pin order, outline
     - unchanged, and the abstract equal
     - partition sign-off ``frozen``, ``make check-abstract-rx-lp``
   * - Top frozen against layout B
     - every layer, cells added, removed, moved and resized 0, nets rerouted 0
     - unchanged (22 items)
     - top sign-off ``frozen``
   * - Partition setup and hold
     - met
     - +0.398 ns and +0.033 ns
     - partition sign-off ``slack``
   * - Main clock, flat, both levels extracted
     - met
     - setup +0.326 ns (slow), hold +0.024 ns (fast), both modes
     - own check ``flat_timing``
   * - Partition port budgets, four placements
     - inside every budget
     - met, worst late margin 0.143 ns (``u_rx2/ring_in_data[23]``, slow), worst early
       margin 0.202 ns (``u_rx1/eq_*``, fast)
     - own check ``port_budgets``
   * - Skew, insertion, taps
     - 0.6 ns, 5.1 ns, 60 ps
     - 0.496 ns, 2.976 ns, 4.2 ps (slow)
     - own checks ``clock_insertion``, ``tap_spread``
   * - Hold buffers
     - under 8%
     - partition 1.86% (flow), block 2.07%
     - own check ``hold_share``
   * - Plain channels at the top
     - at most 30 um
     - **not met**: 992 stretches, the longest 812.16 um
     - own check ``channels``
   * - Scan shift
     - every chain shifts
     - partition chains of 472 and 473 flops, top chains as in release 1.2
     - ``make scan-shift-rx-lp``, ``make scan-shift-lp``
   * - Bench, 12 runs
     - pass, 1.0 figures
     - pass: 1,000 samples per kcycle, 206 solve cycles, 12 cycles latency
     - both sign-off runs
   * - Coverage and mutants, partition
     - 90%, 85% and 70%
     - lines and branches 100%, mutants 29 of 30 and 15 of 20
     - partition sign-off
   * - Four-state simulation of the patched RTL
     - no unknown control output or gate enable
     - pass, two damaged copies rejected
     - ``make fourstate-rx-power``
   * - IR drop
     - 1.5% a level
     - partition 0.03%, top 0.10%
     - sign-off of both levels
