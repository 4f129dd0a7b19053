P10: top at RTL freeze
======================

The top was built again from RTL to GDS on the views of P9, with the last RTL
change that the gate-level runs called for (finding I2 of the design review:
the divider holds ``ctl_clk``'s gate open while both resets are asserted) and
the flow changes below. Its die is that of P8: 524.99 x 328.05 um, an area of
172,222.97 um\ :sup:`2`, with the partitions 5.4 um lower.

What changed, and why
---------------------

- Port strip. The partitions stood against the north edge, so the nets from
  the cluster ports down to the partition pins had no room for a buffer:
  P8 kept them free of buffers, which left 697 ports unbuffered and hold
  into the partitions unrepaired (−15.3 ps at FF). The partitions now stand
  5.4 um lower, over a strip of rows that takes the ports' buffers and the
  hold cells of their nets. Every port that switches has its buffer.
- Hold repair. P8's hold repair at FF put delay cells on an MSI input's
  net, which cost a setup path 50 ps at SS. Loads short of hold now get a
  net of their own before hold repair wherever their net has other loads
  (586 groups in the SS session, 1,863 in the FF session), so the delay
  stays on the short branch.
- Clock tree: the changes of P9 (gates split at 12 registers or 16 um and
  moved amid their registers, twins for spread leaves, SRAM clock pins on
  twins of the nearest leaf buffer). On the placed tree at TT the worst
  clock-pin slew fell from 135.1 to 41.9 ps on trial views.
- ECO. The swaps are chosen in ``func``. After them, rounds with incremental
  global and detailed routing mend what swaps cannot, one corner a session:
  slew and setup at SS by sizing, then hold at FF with hold buffers
  (``flow/scripts/eco_round.tcl``). The rounds read the parasitics before
  the SDC, since the port budgets count from the registers' mean clock
  arrival as the SDC measures it: read the other way round, the mean came
  out 17 ps early at FF and hold at the partition pins read −21.6 ps where
  sign-off reads −4.3 ps. The first round also renames an internal net that
  kept the name of a port it no longer drives (``ctl_bresp[0]``, a tie net
  that also feeds SRAM data bits), which had given the netlist a port with
  two drivers.

Results
-------

Synthesis gave 8,770 cells for the top's own logic. Detailed placement
reached +93.7 ps at SS with ideal clocks. The clock tree feeds each partition
pin early by the partition's insertion delay (303.3 to 322.6 ps for a target
of 323.2 ps at SS). After the clock tree and repair, setup was +31.2 ps at SS
and hold +18.5 ps at FF on placement parasitics. Detailed routing took 34
minutes at eight threads and ended with no marker (3,952 after the first
iteration). The swaps moved 21 cells to SLVT and left −13.2 ps at SS in
``func`` and −4.3 ps of hold at FF (extracted, sign-off's figures).

After the rounds the flow read +14.0 ps of setup at SS; the top has 14,209
cells placed (64 in SLVT, 0.5%) beside its four partitions and two tables.

Sign-off
--------

The recorded ``signoff`` run on this GDS ended::

    SIGNOFF FAIL imsic_top-base (not signed off): 25 passed; failed: gatesim;
    open: ir, electrical, levels; not applicable: frozen, antenna, rebuilt,
    faults, record

Slack is met in ``func`` and ``shift`` at SS, TT and FF: setup +3.6 ps at
SS, hold +6.0 ps at FF (P8: −49.8 and −15.3 ps). Routing, DRC, LVS (P8 had
four shorts a partition), equivalence, structure, crossings, clocks (slew
42.4 ps at TT, P8 103.4; port skew 49.9 ps), every port's buffer, coverage,
mutants (29 of 30 and 19 of 20) and the bench's goals pass. Power on the
workload is 136.7 mW, 133.2 mW of it in the macros (the partitions' views
carry their SRAMs).

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - gatesim
     - every run fails from the all-ones start (the random starts pass)
     - the partitions stand at the top's gate level as their RTL, whose
       assertions judged the all-ones state at the first edge, before
       ``rst_n`` had fallen
   * - ir
     - 4.11% on VDD, 3.48% on VSS (limit 2%), inside ``u_cluster3``
     - first measurement of the top's grid; not analysed yet
   * - electrical
     - 17 pins at 325.2 ps against 320 at SS
     - the clock gates' test-enable pins on ``scan_en``, whose net the ECO
       rounds leave alone in ``func``, where it is constant
   * - levels
     - the partition's run is OPEN
     - port skew and slew at the partition (P9)

After the run the bench keeps the design's assertions off until reset has
acted (it already judged no output before then). The own checks on this
layout: scan shift through all 28 chains passes, the figures pass (clock
balance across the boundary 28.3, 13.6 and 17.2 ps at SS, TT and FF, within
30), and flat timing of both levels fails on setup at SS by 17.7 ps, with
hold met at every corner (+6.9 ps at FF, +11.0 ps into the partitions).
