Hold ECO of tdu_rx
==================

The ECO stage (``make eco-rx``) trims the clock skew and repairs hold on the routed layout with
extracted wires. A session of its own extracts the routed database into ``route.spef``. The ECO session reads that
file twice, with the capacitance spread to 1.12 (slow) and 0.88 (fast) as sign-off spreads the
kit's nominal rules. It puts an ``sg13g2_buf_4`` ahead of every clock gate whose registers
arrive on average before the earliest register of the free tree, and then repairs hold to
0.03 ns. The new and resized cells are legalized with
every other cell locked. The wires of their nets are removed, and those nets are routed again
globally and in detail, with one round of antenna repair if needed. The database is written
before the repaired layout is extracted again for the stage's own timing report.

Trials on the layout of ``tdu_rx_route_2`` (``tdu_rx_eco_trial``)
-----------------------------------------------------------------

The stage was tried on the routed database that had failed hold at sign-off. Its first two
attempts stopped:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(421.44, 0.84) end=(422.4, 22.68), layer Metal2 on net eq_i[1]

The first came from the locked neighbours of a new cell, which need not keep the padding, so
legality is now checked without it. The second came from extracting in the routing session,
because extraction rewrites the router's patches in the database. Extraction now runs in a
session of its own, and the ECO writes its database before it extracts again.

The third attempt read the same hold as sign-off, repaired it with 12 delay cells and routed
them clean in 7 minutes with 2 threads, plus one antenna round for 2 violations:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off of ``tdu_rx_route_2``
     - ECO, before repair
     - ECO, after repair
   * - Hold WNS, slow (ns)
     - -0.053
     - -0.053
     - 0.073
   * - Hold WNS, fast (ns)
     - -0.050
     - -0.050
     - 0.025
   * - Setup WNS, slow (ns)
     - 0.360
     - 0.360
     - 0.362
   * - Hold cells, share of cell area
     -
     - 302
     - 316, 1.72%
   * - Router and antenna violations
     - 0, 0
     -
     - 0, 0

The ECO's reading before repair equals the sign-off figures, so the stage is judged by its own
report. The trial's database was not streamed or signed off.

ECO in the third routing run (``tdu_rx_eco_1``)
-----------------------------------------------

On the layout of ``tdu_rx_route_3``, whose global routing had repaired hold to 0.1 ns, the ECO
found 2 endpoints under its margin and none below zero:

.. code-block:: text

   hold fast wns 0.017 ns tns 0.000 ns
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.

Its sign-off run (``tdu_rx_signoff_2``) met hold at every corner, but read a register skew of
0.3503 ns at the slow corner, just over the partition's 0.35 ns. At sign-off's slow corner the
registers behind the clock gate of ``u_corr.g_tx[3].g_lag[1]`` arrived at 1.425 to 1.439 ns,
earlier than any register of the free tree (1.440 to 1.645 ns), and the latest were behind the
gates of ``u_corr.g_tx[1]`` (up to 1.776 ns).

Skew trim (``tdu_rx_eco_2``)
----------------------------

The skew trim was added to the ECO for this. Its first run inserted nothing, because the
database escapes the brackets in net names and the timer does not, so no register was matched
to a gate. With the names compared unescaped, the second run found the one early gate:

.. code-block:: text

   skew buffer ahead of u_corr.g_tx\[3\].g_lag\[1\].u_gate.u_cell, its registers at 1.432 ns against 1.437 ns
   eco cells 3
   slow  registers 1891 latency 1.440 to 1.776 mean 1.608 ns spread 0.336 ns
   fast  registers 1891 latency 0.599 to 0.740 mean 0.666 ns spread 0.140 ns

.. list-table::
   :header-rows: 1

   * - Figure (stage report, extracted)
     - ``tdu_rx_eco_1``
     - ``tdu_rx_eco_2``
   * - Register spread, slow and fast (ns)
     - 0.348, 0.161 (before the ECO)
     - 0.336, 0.140
   * - Setup WNS, slow (ns)
     - 0.374
     - 0.374
   * - Hold WNS, slow and fast (ns)
     - 0.107, 0.033
     - 0.116, 0.035
   * - Hold cells, share of cell area
     - 428, 2.32%
     - 428, 2.32%
   * - Router and antenna violations
     - 0, 0
     - 0, 0

The ECO took 9 minutes with 5 threads, most of it in the router's first passes.
