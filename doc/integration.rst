Marmoset-TDU integration
========================

Marmoset-TDU is one hard block of 2,377.62 x 2,377.62 um, placed once in the
modem between the digital front end, which abuts its west edge, and the MIMO
equalizer across the die to the east. It takes the four receive streams at one
sample per stream per cycle and returns them deskewed. Every port and
register is specified in *Marmoset-TDU interface*. The size and the pin
places come from the placed block (run ``tdu_place_4``). The outline is not
final, because the top does not route in it yet (see *Marmoset-TDU plan*), so
plan the block's place with room for it to grow. The clock delays in these
notes are figures from the clock tree before routing.

Clocks and resets
-----------------

``clk`` (120 MHz, 8.333 ns) clocks every data port, and ``reg_clk`` (30 MHz,
33.333 ns) only the register port. ``rst_n`` resets the ``clk`` domain and
``reg_rst_n`` the register port, both active low. The two clocks need no phase
or frequency relation, because every crossing between them is synchronized
inside the block. You can assert either reset alone, at any time and
asynchronously. Each is released inside through a synchronizer on its own
clock, so the release needs no timing either. The
minimum lengths and what each reset clears are given in the interface under
Resets. In scan shift both clock pins carry the tester clock.

Inside the block ``clk`` reaches the registers at most 3.55 ns after the pin
at the slow corner (run ``tdu_cts_1``, before routing), against a limit of
5.1 ns. The port
budgets below count from that mean arrival, so balance your clock tree to the
block's registers, as the Liberty view will describe them, and not to the
``clk`` pin.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

#. Raise ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and hold all of them until ``reg_ack`` rises.
#. After a read, take ``reg_rdata`` while ``reg_ack`` is high.
#. Lower ``reg_req``. The block then lowers ``reg_ack``, and you can start the
   next transfer once it is low.

A transfer takes at least 3 ``reg_clk`` cycles and waits longer for the pilot
memory during a pilot block and for the correlation memory during a drain.
``reg_ack`` stays low while either reset holds the port, and a transfer in
flight at a reset is never acknowledged.

Pins and budgets
----------------

A pin's budget is the external delay at the pin, counted from the mean clock
arrival at the block's registers, with a minimum of 0 ns. The register port's
13.33 ns is 40% of the ``reg_clk`` period, and every other budget is on
``clk``. Stream k uses bits [12k+11:12k] of each sample bus.

=====  ==============================================  =====  =================
Edge   Pins                                            Count  Budget
=====  ==============================================  =====  =================
West   ``rx_valid[3:0]``, ``rx_i[47:0]``,              100    input 3.3 ns
       ``rx_q[47:0]``
East   ``eq_valid[3:0]``, ``eq_i[47:0]``,              100    output 4.2 ns
       ``eq_q[47:0]``
South  ``pilot_strobe``                                1      input 3.75 ns
South  ``reg_req``, ``reg_we``, ``reg_addr[9:0]``,     44     input 13.33 ns
       ``reg_wdata[31:0]``
South  ``reg_ack``, ``reg_rdata[31:0]``                33     output 13.33 ns
South  ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``  4      clocks and resets
South  ``test_mode``, ``scan_en``, ``scan_in[4:0]``,   12     static and scan
       ``scan_out[4:0]``
=====  ==============================================  =====  =================

The west and east pins sit in a band of about 125 um at the middle of their
edge, within the spine's horizontal arm (321.30 um), and the south pins in a
band of about 144 um within the vertical arm (322.56 um) at the middle of the
south edge. The north edge has no pins. Every port is registered next to its
pin inside the block, so the whole budget belongs to your side.

Scan
----

=========  ==========================  ========================================
Mode       ``test_mode``, ``scan_en``  Clocks
=========  ==========================  ========================================
``func``   0, 0                        ``clk`` 120 MHz, ``reg_clk`` 30 MHz
``shift``  1, 1                        25 MHz tester clock on both clock pins
=========  ==========================  ========================================

``test_mode`` and ``scan_en`` are static within a mode. Under ``test_mode`` the
reset synchronizers pass ``rst_n`` and ``reg_rst_n`` straight through, and
``scan_en`` opens every clock gate. Chains 0 to 3 hold the ``clk`` flops of
all four partitions and of the spine, and chain 4 holds the ``reg_clk``
flops. In shift, ``scan_in`` and ``scan_out`` are budgeted at 30% of the 40 ns
period (12 ns) each way.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on TopMetal2 straps over
the whole die. The SRAM array supply is joined to ``VDD`` inside. The block
holds its static drop within 3% per rail from its TopMetal2 pins (1.5% in the
spine and 1.5% in each partition), so your grid's drop up to those pins comes
on top. Where your TopMetal2 joins the block's, lines wider than 5 um keep
5 um apart wherever they run side by side for more than 50 um. The block uses
every layer up to TopMetal2, so route no modem signal over it.

Hand-off views
--------------

The views are written from the signed-off routed database by the repository's
make flow. None is built yet.

=======  ==================================================  ==================
View     Contents                                            State
=======  ==================================================  ==================
GDS      Both levels, merged                                 not built yet
LEF      Size, signal pins, TopMetal2 supply pins and        not built yet
         obstructions
Liberty  Timing model at the slow and fast corners, one      not built yet
         file per corner
Netlist  Verilog of the routed block, partitions included    not built yet
SPEF     Parasitics of the routed block at each corner       not built yet
SDC      Clocks and port budgets in ``func`` and ``shift``   not built yet
=======  ==================================================  ==================
