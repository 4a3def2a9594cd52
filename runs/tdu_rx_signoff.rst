Sign-off of tdu_rx
==================

The full sign-off runs ``make signoff-rx``, which is
``signoff run signoff/tdu_rx.toml --out build/tdu_rx/signoff_full -j 5`` on the final database
and GDS. Both modes (``func`` and ``shift``) are timed at the slow, typical and fast corners on
the tool's own extraction.

First run (``tdu_rx_signoff_1``)
--------------------------------

The first run read the layout of ``tdu_rx_route_2`` and took 27 minutes, most of it in DRC.
The layout checks passed in substance: no DRC marker, LVS clean with the SRAM as a black box,
no router violation, no antenna violation and 0.04% of static drop. The checks that failed on
their own items were these:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Cause
   * - slack
     - hold, every mode and corner
     - -0.058 ns (typical), 5 to 11 endpoints
     - SRAM data inputs (``A_DIN``) reached without a delay cell
   * - gatesim
     - every test, on ``synth.v`` and the final netlist
     - 3 of 4 starts fail
     - outside the layout, see below
   * - bench
     - ``rst_core`` and ``rst_min`` tests
     - 12 errors each
     - register reads after reset at the top, outside the partition
   * - mutants, coverage
     - run
     - error
     - the failing bench tests

Every other failure was a row of the pending list under which nothing failed any more.

The hold misses are all paths from a register to an SRAM data input:

.. code-block:: text

   sample_q[2]$_DFF_P_/Q (sg13g2_sdfrbpq_2)                                  0.8104
   u_buffer.u_bank0.u_macro/A_DIN[14] (RM_IHPSG13_2P_512x32_c2_bm_bist)      1.0301 arrival
   u_buffer.u_bank0.u_macro/A_CLK                                            0.7584
   library hold time                                                         0.3220
   slack (VIOLATED)                                                         -0.0503

The flow had repaired hold to 0.05 ns on the estimates of global routing, which put the same
path at +0.074 ns. The estimate gave the data net 78 fF where extraction at the fast corner
gives 52 fF, so the data arrived 0.18 ns later in the flow than at sign-off. A session of the
flow that reads the sign-off SPEF files reproduces the sign-off slack to the picosecond. Two
changes follow from this. Global routing now repairs hold to 0.1 ns, and a new ECO stage
repairs hold on extracted wires after detailed routing (``flow/tdu_rx/eco.tcl``).

The gate-level simulations fail in the same way on the synthesized netlist as on the final
one, so the layout does not cause them. From three of the four starting states (random seeds 1
and 2, and all ones), ``eq_valid`` is 1 at cycle 0, before reset has acted, and no output
sample is seen for the rest of the run. The start from seed 3 passes.

Second run (``tdu_rx_signoff_2``)
---------------------------------

The second run read the layout of ``tdu_rx_route_3``, with hold repaired to 0.1 ns at global
routing and again on extracted wires in the ECO, and took 32 minutes on a busier machine. Hold
was met at every mode and corner, at 0.033 ns in the worst (fast corner), within a picosecond of
the ECO's own report. The layout, timing and electrical checks passed again with no DRC marker
or router violation. The function checks failed as in the first run, on the same items.

The register skew read 0.3503 ns at the slow corner, over the partition's 0.35 ns by a fraction
of a picosecond. Sign-off does not judge it, but the partition's budget does, so the ECO now
trims the earliest gated branch (``tdu_rx_eco.rst``).

Third run (``tdu_rx_signoff_3``)
--------------------------------

The third run read the layout of ``tdu_rx_eco_2``, in which the ECO also put a buffer ahead of
the earliest clock gate, and took 33 minutes. The register skew came to 0.336 ns, the port
registers to within 0.075 ns of the mean, and every other layout and timing figure held. No
check failed on a layout or timing item. The function checks failed on the same items as
before, and ``record`` is open because ``runs/signoff.csv`` has not been written yet.

Function checks on the later bench (``tdu_rx_signoff_4``)
---------------------------------------------------------

After the register port and the bench had changed at the top, ``--only bench,gatesim`` was run
on the layout of the third run. The bench passed all 14 runs. Every gate-level run still failed
on both netlists, from seeds 1 and 2 and from all ones, as before:

.. code-block:: text

   ERROR cycle 0: stream 0: eq_valid 1, I 6, Q 526 fits none of 1 settings; ...
   case workload: 6676 cycles, output samples per stream 0 0 0 0
   ERROR cycle 15085: samples_per_kcycle is 0, at least 1000 required

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run
   * - Setup slack, slow (ns)
     - 0.360
     - 0.374
     - 0.374
   * - Hold slack (ns)
     - -0.058
     - 0.033
     - 0.035
   * - Register skew (ns)
     - 0.349
     - 0.350
     - 0.336
   * - Clock latency, slow (ns)
     - 1.598
     - 1.605
     - 1.608
   * - Clock slew, typical (ps)
     - 79
     - 78
     - 78
   * - Port skew (ns)
     - 0.173
     - 0.178
     - 0.075
   * - Power (mW)
     - 19.4
     - 19.4
     - 19.4
   * - Static drop
     - 0.04%
     - 0.04%
     - 0.04%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Utilization
     - 59.3%
     - 59.5%
     - 59.5%

Not checked
-----------

DRC ran without the density rules, since the partition has no metal fill of its own, and both
DRC and LVS take the SRAM as the kit's black box. The stricter copy of the kit's antenna deck
was not run on the partition. The 97 diodes on the input pins are meant for the top, where the
partition's pins meet the top's wires, so they can only be judged on the top's GDS.

Gate-level runs
---------------

gatesim fails on ``synth.v`` and on the final netlist from seeds 1 and 2 and from all ones,
and passes from seed 3:

.. code-block:: text

   ERROR cycle 0: stream 0: eq_valid 1, I -1, Q -1 fits none of 1 settings; ...
   case workload: 6676 cycles, output samples per stream 0 0 0 0
   ERROR cycle 15085: samples_per_kcycle is 0, at least 1000 required

The RTL bench, built as sign-off builds it and run with ``+verilator+rand+reset+1``, fails the
same way, so the layout is not the cause. A probe of ``u_rx0`` in that RTL run showed its
``eq_valid`` rising once samples arrive (from about 66 us on) and staying high, so the miss
lies between the partition's pins and the bench's count, in the top's egress or in the
bench's checker after its first report. That has not been diagnosed further.

The cause was the bench. It lowered both clocks at time 0, so a start value of 1 gave a
falling edge of ``clk`` before any reset, and its cycle loop, which began in the reset state,
took that edge for a reset release and judged outputs that had never been reset. A stream
that fails to match stays lost for the rest of the run, hence the empty count. The clocks
now fall 0.1 ns after the start, and the loop begins at the first assertion of ``rst_n``.
Nothing in the RTL or the layout changed.

Run ``tdu_rx_signoff_5`` repeats the whole sign-off on the same layout with that bench. Every
check passes and the run wrote the partition's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   SIGNOFF PASS tdu_rx: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its timing, layout and power figures equal those of run ``tdu_rx_signoff_3``.
