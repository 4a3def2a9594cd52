Clock tree of tdu_rx
====================

The clock tree stage runs ``make cts-rx`` on the placed database. The tree is built from the
``clk`` pin with ``sg13g2_buf_4`` and ``sg13g2_buf_8``, leaf clusters of 8 sinks within 60 um and
a repeater every 100 um on the root, because Liberty limits every net of the kit to a fanout of
8. The constraints are then read again with propagated clocks, setup is repaired, hold is
repaired with delay cells at the slow and fast corners in one session, and the cells are
legalized.

First run (``tdu_rx_cts_1``)
----------------------------

The tool split the sinks into a macro tree and a register tree and balanced them itself:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 21 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1091 sinks.
   [INFO CTS-0008] TritonCTS found 19 clock nets.

The 21 macro sinks are the four SRAM clock pins and the 17 clock gates. The tree has 517
buffers. The register latencies and the SRAM clock pins, as the stage reports them:

.. code-block:: text

   slow  registers 1891 latency 1.497 to 1.833 mean 1.672 ns spread 0.336 ns
   fast  registers 1891 latency 0.680 to 0.818 mean 0.752 ns spread 0.138 ns
   slow  macro u_buffer.u_bank1.u_macro/A_CLK latency 1.564 ns, -0.108 ns from the mean
   slow  macro u_buffer.u_bank0.u_macro/A_CLK latency 1.710 ns, +0.038 ns from the mean

Note that ``report_clock_skew`` reads 1.30 ns, because it compares a register with the clock
pin of a clock gate. The spread over the registers is the figure that the skew budget of
0.35 ns is held to.

Hold repair found 226 endpoints, the worst an SRAM address pin, and inserted 291 cells. After
global routing, 300 of the 302 hold cells were ``sg13g2_dlygate4sd3_1`` and 18 of them drove
SRAM pins directly:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -0.608 | -29.865 | u_buffer.u_bank0.u_macro/B_ADDR[0]
       final |       2 |     291 |            0 |    +0.8% |   0.051 |   0.000 | corr_word[190]$_DFF_PN0_/SCD

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (ideal clocks)
     - Clock tree
   * - Setup WNS, slow (ns)
     - 0.500
     - 0.356
   * - Setup TNS, slow (ns)
     - 0
     - 0
   * - Hold WNS, slow and fast (ns)
     - not timed
     - 0.105, 0.050
   * - Insertion, slow and fast (ns)
     - 0
     - 1.672, 0.752 (mean)
   * - Register spread, slow and fast (ns)
     - 0
     - 0.336, 0.138
   * - Hold cells, share of cell area
     - 0
     - 291, 1.59%

The worst setup path is still the bank 1 read into its data register, with the SRAM clock
0.14 ns later than the register's:

.. code-block:: text

   u_buffer.u_bank1.u_macro/B_DOUT[8] (RM_IHPSG13_2P_512x32_c2_bm_bist)   8.697
   u_buffer.bank1_word[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)                    8.959 arrival
   clock network delay (propagated)                                       1.578
   slack (MET)                                                            0.356

The stage took about 2 minutes with 5 threads. The slack and hold figures rest on placement
estimates of the wires, and the routed figures are in ``tdu_rx_route.rst``. Every later routing
run starts from this tree. A rerun with ``-balance_levels`` gave the same latencies to the
picosecond, so the spread between gated branches is trimmed after routing instead
(``tdu_rx_eco.rst``).
