Integration notes
=================

``imsic_top`` is placed once per die with its four ``imsic_cluster``
partitions inside it. These notes cover what chip integration needs beyond the
ports and registers, which are in the Interface document.

Placement at the die level
--------------------------

The top is about 525 x 328 um. The cluster ports are on the north edge, in
cluster order from west to east, each group directly above its partition. The
MSI ingress, the AXI4-Lite port, clock, resets, scan and ``hyp_irq`` are on
the south edge near the two tables. The hart clusters should therefore sit
north of the block and the I/O fabric's MSI path should arrive from the south.
Signals use M1 to M7 inside the top, and M8 and M9 carry only power.

Clocks
------

Only ``clk`` enters the block. The control clock is made inside it, so the
AXI4-Lite master must run on the core clock and move its signals only on
core edges that end a cycle in which ``clk_div_phase`` is high. Those are the
rising edges of ``ctl_clk``. The block's divider keeps its phase through a
reset of either of its own domains, so the master can follow the phase
without resynchronizing.

Budgets at the ports, counted from the mean clock arrival at the block's
registers, are:

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay, in and out
     - clock
   * - ``msi_*``
     - 640 ps of 1176 ps
     - ``clk``
   * - ``cluster*``
     - 470 ps of 1176 ps
     - ``clk``
   * - ``ctl_*``
     - 1060 ps of 2352 ps
     - ``ctl_clk``
   * - others
     - 640 ps of 1176 ps
     - ``clk``

In scan shift every port has 3 ns of 10 ns. The drivers assumed at the inputs
are BUFx4 cells, and the loads are 10 fF (4 fF on the cluster ports).

Resets
------

``rst_n`` and ``rst_ctl_n`` are asynchronous and active low, and may be
asserted and released independently. Each is synchronized inside the block.
After ``rst_n`` is released, the block is not ready for MSIs until its
clearing sweep has ended (2048 cycles plus the synchronizer), and STATUS.READY
tells software when it has.

Scan
----

There are 28 chains: chains 0 to 3 are the top's own, and chains 4+6n to 9+6n
run through partition n. ``scan_en`` is 1 for the whole shift and holds every
clock gate open. The chains are built from ASAP7 SDFH flops, which have only an
inverting output, so each chain inverts the data once per flop. The chain
order is written by the flow at stitching time.

Power
-----

The power grid of the top reaches M9, and the supply is assumed to come from
bumps on a 50 um pitch per rail onto the M9 straps, which are 2 um wide every
6 um per rail on M8 and M9. A bump's 16 um pad lands on every strap of its
rail under it. The static IR-drop limit
of 3% is shared as 2% for the top (bumps to partition pins and top cells) and
1% inside each partition (its M6 pins to its cells). SRAM power is taken as
4 mW for each 256x128, 6 mW for the 2048x39 and 2 mW for the 256x32.

Views
-----

Each level is handed off as its GDS, the abstract LEF, Liberty at
SS, TT and FF, its netlist, SPEF and SDC. The partition's Liberty is
written from an SDC without driving cells, one corner per session, because
the timing-model writer otherwise counts the clock port's driver into every
arc. Timing inside the partition is not in its Liberty, so a flat timing run
across both levels is the check of the boundary.
