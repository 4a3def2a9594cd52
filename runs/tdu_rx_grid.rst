Power grid of tdu_rx
====================

The first grid had Metal1 rails, Metal5 stripes over the whole core (2.2 um every 50.4 um)
and TopMetal1 stripes, with the rails joined to TopMetal1. pdngen stopped on it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 14.9000) - (1063.6800, 30.4600) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (10.0800, 41.3600) - (1063.6800, 56.9200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run horizontally, so a Metal5 stripe never crosses a rail, and the via
stacks from the rails to TopMetal1 were blocked wherever a stripe of the other net lay above
them (51 channels).

The grid now keeps Metal5 to the area of bank 0, whose upright Metal4 supply pins it crosses
(2.2 um every 25.2 um), and joins the rails to TopMetal1 directly. Bank 1 is turned by R90, so
its Metal4 pins run horizontally and are reached from the TopMetal1 stripes by Via4 and TopVia1
stacks. Every supply pin of both banks then has a Via4 on it:

.. list-table::
   :header-rows: 1

   * - Bank
     - VSS! ports
     - VDD! ports
     - VDDARRAY! ports
   * - 0 (R0)
     - 40 of 40
     - 40 of 40
     - 32 of 32
   * - 1 (R90)
     - 40 of 40
     - 40 of 40
     - 32 of 32

``check_power_grid`` finds every shape of VDD and VSS connected. Static IR drop was not
analysed at this stage.
