P25: base partition with spare cells, from synthesis to sign-off
================================================================

This run builds the base partition from synthesis with the new spare-cell
stage between scan stitching and repair (``flow/scripts/spares.tcl``), then
GDS and views, and runs ``signoff`` on it. The final partition and the base
top were taken through placement and the floorplan check only. Threads were
4, where ``config.mk`` pins 8, so the routing need not repeat at 8.

Spares
------

The stage placed 39 groups in the partition, 18 of them within half the
reach of the hart port, the bank control and (in the final revision) the
moderation logic. Each group has ten spare cells and a ``TIELOx1``.

.. list-table::
   :header-rows: 1

   * - level, revision
     - groups (beside the logic most likely to change)
     - spare cells, share of the level's cells
     - farthest row point from a group
     - utilization without / with spares
   * - partition, base
     - 39 (18)
     - 429, 1.66%
     - 18.7 um (reach 20)
     - 52.47% / 53.04%
   * - partition, final (placed only)
     - 40 (26)
     - 440, 1.54%
     - 18.7 um
     - 57.57% / 58.16%
   * - top, base (placed only)
     - 25 (3)
     - 275, 2.73%
     - 91.7 um (reach 100)
     - 1.72% / 1.75%

Utilization is quoted without the spares, as the specification states for
its limit. After the final stage all 429 spares of the base partition were
still there, with their masters, connections and ``dont_touch`` flags
unchanged and no input untied; 73 had been moved slightly by later
legalization.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage, base partition
     - P23 (ps)
     - P25 (ps)
   * - detailed placement, SS setup
     - +11.0
     - +10.5
   * - clock tree repair, SS setup / FF hold
     - +16.0 / +18.0
     - +16.9 / +18.0
   * - global route, SS setup (TNS)
     - −47.4 (−3.90 ns)
     - −41.0 (−2.63 ns)
   * - final, SS setup / FF hold
     - +14.6 / +11.4
     - +5.3 / +11.8
   * - final, TT setup
     - +192.5
     - +210.1

The final setup at SS is 9.3 ps thinner than P23's. It is just above the
5 ps at which the ECO stage's swap loop stops, so the stage made no swap
to win it back.

Sign-off
--------

``signoff run signoff/imsic_cluster.toml -D revision=base`` ended in
SIGNOFF PASS with 29 checks. Every check has P23's verdict, and ``record``
(not applicable in P23's own recording run) passes. Cell area is 4,664 um2
against 4,623 (+0.9%), power 29.97 mW in both, IR drop 0.437% against
0.435%, port skew 13.6 ps against 18.9 ps, clock slew 23.5 ps against
23.8 ps, and the worst slew 278 ps against 269 ps (limit 320). The top's
early sign-off run on its placed database with spares ended SIGNOFF PARTIAL
with its 5 checks passed.

A first sign-off run failed LVS because GDS had not been rebuilt after the
views, so it compared against the old GDS; it was stopped, and the run
above followed a rebuild that included ``gds``.

Not run
-------

Routing of the final partition and of either top with spares, and a full
CI run on this branch alone (its self-tests and flow steps were run by
hand; the merged branch passed CI at commit ``538a62c``).
