First synthesis of tdu_rx
=========================

The receive partition was synthesized with ``make synth-rx`` on the slow
corner Liberty, with the delay-mapping ABC script and a target of 8,333 ps. ABC's buffers are
counted apart because the floorplan step removes them before placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - LAGS = 6
     - LAGS = 4
   * - Cells, all
     - 21,635
     - 18,335
   * - Buffers
     - 1,049
     - 900
   * - Tie cells
     - 1,576
     - 1,576
   * - Cells without buffers and ties
     - 19,010
     - 15,859
   * - Registers (sg13g2_dfrbpq_1)
     - 2,231
     - 1,891
   * - Clock gates (sg13g2_slgcp_1)
     - 25
     - 17
   * - Cell area (um2)
     - 296,515
     - 249,385
   * - SRAM banks
     - 2
     - 2

At ``LAGS`` = 6 the count was 19% above the planned 16,000 cells. The RTL was then set to
``LAGS`` = 4, which comes to 15,859, 1% under the plan. Both are well inside the limit of 1.5
times the 32,000 cell setting.

Most tie cells (1,106 ``sg13g2_tiehi``) hold the reset pin of registers that have no reset,
because every register cell of the kit has one. The other 470 tie off the SRAM BIST inputs. A
tie cell is made for each pin, so that none has to be buffered.

The RTL was still changing while the flow was built. An earlier body of the same partition gave
19,614 cells without buffers and ties and 2,228 registers.
