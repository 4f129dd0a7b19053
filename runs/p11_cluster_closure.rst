P11: partition, port skew and slew closed
=========================================

P11 rebuilds the partition from its P9 placement with the frozen RTL and
outline, to close the two items that kept P9 open: clock port skew and slew.
The floorplan, power grid, scan swap and global placement are those of P9
(their databases came out identical). Everything from scan stitching on was
run again with the flow of commits ``9ae2a7e`` and ``fe1a5aa``.

Causes and fixes
----------------

Port skew. P9 launched one port register 64.4 ps after the mean at SS
(limit 58.8). Walking its clock path on the P9 database showed the cause:
the level-4 buffer ``clkbuf_4_5__f_clk`` stood at (82, 70) near the die's
middle and drove 19 leaves between (3, 89) and (28, 111), 60 to 80 um away.
Its leaves came out 65 ps after the median leaf::

    clkbuf_4_5__f_clk  (82.2,69.9)  out 190.9  fanout 19
       clkbuf_leaf_44_clk  326  (3.9,95.3)
       clkbuf_leaf_42_clk  326  (3.4,89.4)

Every branch buffer above the leaves now moves to the centroid of its loads,
the deepest first (``flow/scripts/cts.tcl``), so one wire runs into each
branch instead of a fan of them. On the P9 placement with placement
parasitics, the worst register's distance from the mean fell from 64.8 to
31.5 ps.

Slew. P9's 13 misses at FF hung on a placement repair buffer with 79 loads,
whose routed wire reached 326 ps. Repair now aims 20% inside the slew and
capacitance limits with a fanout limit of 32, after placement, after the
clock tree and once more on global-route parasitics before detailed routing.

Scan enable. The buffers that timing-driven placement leaves on ``scan_en``
are taken off at stitching and replaced by a tree of the project's own: a
buffer amid every 32 pins within 32 um (256 of them) and a driver amid every
16 of those (16).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - P9 setup SS (ps)
     - P9 hold FF (ps)
   * - detailed placement (ideal clocks)
     - +11.0
     - not run
     - not run
     - +12.4
     - not run
   * - clock tree, after repair
     - +10.5
     - +23.8
     - +16.7
     - +8.1
     - +17.6
   * - global route
     - −32.4
     - +16.3
     - −7.7
     - −96.0
     - +2.7
   * - after the ECO swaps (extracted)
     - +6.6
     - +24.7
     - −14.0
     - +6.7
     - +3.2

Placed utilization is 52.47% by the specification's measure (4,112.26
um\ :sup:`2` of cells over 7,837.67 um\ :sup:`2`), six chains of 990 and 991
flops. Hold repair inserted 193 buffers (851 in P9). Detailed routing took
23.3 minutes at eight threads and ended with no marker. The swaps moved 123
cells, and the routed level has 31,414 cells, 207 of them (0.7%) in SLVT.

Sign-off
--------

The recorded run on this GDS ended::

    SIGNOFF OPEN imsic_cluster-base (not signed off): 27 passed; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P11
     - P9
     - limit
   * - port skew at SS
     - 21.3 ps
     - 64.4 ps
     - 58.8 ps
   * - clock slew at TT
     - 50.2 ps
     - 45.9 ps
     - 60 ps
   * - slew misses
     - none
     - 13 pins, 326.3 ps at FF
     - 320 ps
   * - setup at SS
     - +6.6 ps
     - +6.7 ps
     - 0
   * - hold at FF
     - **−14.0 ps**
     - +10.6 ps
     - 0
   * - static IR drop, VDD / VSS
     - 0.44% / 0.24%
     - 0.36%
     - 1%
   * - gate-level runs
     - 16 of 16
     - 16 of 16
     - all
   * - mutants, all / control
     - 100% / 90%
     - 100% / 90%
     - 85% / 70%

DRC (36 of 156 windows), LVS, equivalence, structure, crossings, coverage
(100% of lines and branches) and the bench's goals pass. Power on the
workload is 30.0 mW: 4.3 mW of logic, 9.7 mW that the SRAMs' views give on
the workload, and the 16 mW (4 mW a macro) that the configuration adds for
them, as the requirements assume. So the SRAMs count 25.7 mW, and the
partition's power, which the top's IR analysis takes for each instance, is
pessimistic by the views' 9.7 mW.

What stays open
---------------

One endpoint misses hold at FF in ``func`` and ``shift`` by 14.0 ps:
``g_bank[0].u_bank.active[56]`` into the write enable of bank 0's enable
SRAM. The SRAM is clocked 46 ps after its launching flop, through the twin
buffer at its pin, and its hold time is 50 ps. Hold repair met it by 16.7
ps on placement parasitics, and routing took 30 ps of that.

A hold round with incremental routing on the routed level
(``flow/scripts/eco_round.tcl``, as at the top) found the miss and 12 more
endpoints within its 5 ps margin and inserted 6 hold buffers, but the
router stopped on a scan input that had no access point (DRT-1231, on
``g_hart[9].g_file[2]...row_index[49]`` SI, nowhere near the new cells).
Routing that pin's net again from scratch turned into a full reroute, which
converged to 31 shorts among the clock root's buffers near (32, 11) to
(34, 24) and stopped there after 60 iterations, in three attempts (the last
with the hold buffers started at their drivers). The partition therefore
keeps no hold round, and the miss stands in ``signoff/pending``. The cause
to fix is the margin that placement-time repair leaves at the SRAM inputs,
which needs another implementation run.

The figures above are from ``runs/signoff.csv`` (``--record``) and the run's
report; the picture ``runs/imsic_cluster_base_routed.png`` showed this layout
until later runs replaced it.
