P1 and P2: first placement of the partition
===========================================

The partition went from RTL to detailed placement at full size with
``GUEST_FILES`` = 3. Synthesis gave 25,784 cells (5,927 flops, 654 clock
gates, 2,348 buffers from ABC that the floorplan removes). The outline is
122.04 x 111.78 um, sized from the synthesized area so that cells over the
core less the macros come to 52% after placement.

The first sizing used a growth of 10% from synthesis to placement, and the
floorplan check failed on it::

    utilization 48.8% is not within 2.0 points of 52.0%

Repair added far less than that, so the growth is now 4%, which gave 51.85%
(4,030 um2 of cells over 7,772 um2).

P1 met timing at repair but lost it in legalization, at −7.0 ps::

    u_hart_port.request_hart[2] -> 64:1 busy and slot logic -> dispatch
    -> 64-way slot decode -> g_hart[7].g_file[0]...u_file.threshold[5]
    fanouts 67 and 20, 182 ps slew at D, slack -7.0

That is an RTL path: the decoded indirect write reaches the 64 files'
THRESHOLD registers in the cycle it is dispatched. For P2 the repair step
keeps a 20 ps setup margin, which absorbs legalization. If the path returns
after the clock tree, the write will be registered for one cycle before the
file registers load it.

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - repair (LVT)
     - detailed placement
     - SLVT share
   * - P1
     - −62.7 ps
     - +1.1 ps
     - −7.0 ps
     - 0%
   * - P2
     - −62.7 ps
     - +25.9 ps
     - +16.4 ps
     - 0%

The worst path of P2 runs from ``u_hart_port.request_file[1]`` through the
busy check and the scheduler grant to the enable macro's address pin of bank 1
(22 levels, 1,074.6 ps against 1,091.0 ps required with the macro's 50 ps
setup). No SLVT cell was needed. Six scan chains of 987 or 988 flops are
stitched by placement; the two reset-synchronizer flops stay out of them.

Not checked in these runs: hold, the fast corner, shift-mode timing, the clock
tree and routing.

.. figure:: imsic_cluster_base_placed.png

   The placed partition of P2. The four SRAMs stand on the south edge, with
   the bank logic in the two channels and the file state above them.
