P3 and P4: first placement of the top
=====================================

The top was placed with the four partitions as hardened blocks, using the
abstract and the Liberty views written from the placed partition of P2 (so
paths into and out of the partitions are estimates). Its own logic synthesized
to 8,911 cells, far below the plan's estimate of 15,000. No logic was added to
reach a size. The die is 524.99 x 328.05 um, with the partitions along the
north edge 9.72 um apart, and the MSI table upright in MX in the south region
with the device table beside its address pins.

In P3 the worst path was a wire, not logic::

    scan_in[22] (south edge, west of the tables) -> u_cluster3/scan_in[0]
    about 450 um, slack +25.0 ps

The scan pins of each partition's chains now leave the south edge right under
that partition. P4 then met timing with +108.8 ps. Its worst path is the
response-queue pointer of ``imsic_ingress`` driving the read multiplexer
straight to ``msi_bid[5]``, which has no output register (392 ps arrival
against 501 ps required). The device table to MSI-table address path, which
the floorplan is built around, arrives at 611.7 ps and has 479 ps of slack.

The first early sign-off of the top failed on 88 unconstrained endpoints, the
top's copies of bits 31:10 of each partition's configuration response, which
the partition ties to zero. The router now stores only bits 9:0, because no
partition register is wider. P5 is P4 again with that change: 8,770 cells at
synthesis, +103.3 ps after detailed placement, and 1,854 um2 of cells placed
(the area of P3 and P4 is the synthesized figure).

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - repair (LVT)
     - detailed placement
   * - P3
     - +10.0 ps
     - +25.0 ps
     - +25.0 ps
   * - P4
     - +117.6 ps
     - +107.5 ps
     - +108.8 ps
   * - P5
     - +106.2 ps
     - +101.0 ps
     - +103.3 ps

Not checked in these runs: hold, the fast corner, shift-mode timing, the
clock tree, the balance between the top's tree and the partitions' insertion
delay, and routing.

.. figure:: imsic_top_base_placed.png

   The placed top of P4, drawn as placement density because the cells are too
   small to see at this width.
