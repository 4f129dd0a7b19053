P12: top on the new grid and the P11 partition
==============================================

P12 builds the top again from its floorplan with the partition views of P11
and the flow of commits ``9ae2a7e`` and ``fe1a5aa``: a new power grid on M8
and M9, a tie of its own for each constant output, a ``scan_en`` tree built
at stitching, repair margins, and ECO rounds that lock the cells they do not
change. The outline, macros and pins are those of the RTL freeze.

Power grid
----------

P10 measured a static drop of 4.11% on VDD and 3.48% on VSS against the top's
2%. The solver run that sign-off writes was repeated on P10's database with
only the macros' power (the four partitions and two tables) and the same
feed points, and gave the same 4.11%, so the top's own cells play no part.
Each partition counts 30.08 mW there (its own sign-off run's figure), the
device table 4.42 mW and the MSI table 8.44 mW, 133.2 of the 136.7 mW.
A partition's 30.0 mW is 4.3 mW of logic, 9.7 mW that its four SRAMs'
views give on the workload and the 16 mW that the configuration adds for
them (4 mW a macro, as the requirements assume). The SRAMs thus count 25.7 mW
where the requirements assume 16, and the drop is pessimistic by that much.

To find where the drop builds up, the same solver was run with the
resistance of one layer at a time set near zero. The worst drop falls by
what that layer carries, and the layers overlap, so the falls do not add
up. The worst point is always a partition's centre.

.. list-table:: Worst VDD drop with one layer's resistance removed (macros' power)
   :header-rows: 1

   * - layer removed
     - P10 grid
     - P12 grid
   * - none
     - 4.11%
     - 1.44%
   * - M9
     - 2.42%
     - 1.20%
   * - M8
     - 2.51%
     - 1.22%
   * - M7
     - 2.02%
     - 1.17%
   * - M6-M7 vias
     - 4.00%
     - 1.27%
   * - M6 (the partitions' pins)
     - 1.37%
     - 0.38%

.. list-table:: Worst VDD drop per partition (macros' power)
   :header-rows: 1

   * - grid
     - ``u_cluster0``
     - ``u_cluster1``
     - ``u_cluster2``
     - ``u_cluster3``
   * - P10
     - 4.05%
     - 3.62%
     - 3.20%
     - 4.11%
   * - P12
     - 1.37%
     - 1.18%
     - 0.83%
     - 1.44%

On the P10 grid M8 and M9 (1.6 um straps every 25 um per rail) carried the
bumps' current 25 um sideways at 0.25 ohm/um, and the M9 strap next to a
bump carried 11.4 mA. The vias between the partitions' M6 pins and the
top's M7 straps carried little. The new grid puts a 2 um strap every 6 um
per rail on M8 and M9 (the deck's widest, spaced 1 um), and a bump's 16 um
pad feeds every strap of its rail under it, 891 VDD and 810 VSS points in
all. Trial grids gave 1.81% (VDD) and 1.65% (VSS) with 2 um straps every
8 um, and 1.44% and 1.47% with 2 um every 6 um. M7 straps over the
partitions on their M6 pin pitch were tried as a macro grid, and pdngen
stopped on an M7 channel between the partitions and the north edge that it
could not repair (PDN-0179), so M7 is unchanged. What remains is mostly
the current that the solver carries along the partitions' M6 pins to
their centres.

Implementation
--------------

The floorplan now gives each constant output a tie of its own (7 at the
top), so the internal net that kept ``ctl_bresp[0]``'s name is gone and the
ECO rounds rename nothing. Stitching took the 58 buffers that placement had
left on ``scan_en`` off and built a tree of 34 drivers and 163 buffers for its
2,310 pins. The clock tree moved 21 branch buffers amid their loads and
delayed the top's tree by 7 buffers to a registers' mean of 581.7 ps on
placement parasitics, with the partition clock pins at 298.2 to 313.1 ps
for a target of 316.4 ps. Hold repair gave 613 and 1,884 loads short of hold
a net of their own and inserted 453 and 887 hold buffers (SS and FF
sessions). Detailed routing took 42.6 minutes at eight threads on a loaded
machine and ended with no marker. The swaps found nothing to do; the SS
round resized 3 cells and added 6 buffers, the FF round added 30 hold
buffers, and both rounds routed to no marker. The ECO stage took 65 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - detailed placement (ideal clocks)
     - +39.6
     - not run
     - not run
   * - clock tree, after repair (FF session)
     - not reported
     - not reported
     - +18.2
   * - after the swaps (extracted, one corner a session)
     - +19.2
     - +3.5
     - −25.6 (corners mixed)
   * - SS round, before (extracted)
     - +14.1
     - +8.4
     - not run
   * - FF round, before (extracted)
     - not run
     - not run
     - −20.8

Sign-off
--------

The recorded run on this GDS ended::

    SIGNOFF FAIL imsic_top-base (not signed off): 26 passed; failed: slack,
    electrical; open: levels; not applicable: frozen, antenna, rebuilt,
    faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P12
     - P10
     - limit
   * - static IR drop, VDD / VSS
     - 1.44% / 1.46%
     - 4.11% / 3.48%
     - 2%
   * - setup at SS
     - +20.1 ps
     - +3.6 ps
     - 0
   * - hold at FF
     - **−4.3 ps** (one endpoint)
     - +6.0 ps
     - 0
   * - slew
     - **9 pins at SS, worst 428.8 ps**
     - 17 pins at SS, 325.2 ps
     - 320 ps
   * - capacitance
     - **1 pin, 24.6 fF**
     - none
     - 23.04 fF
   * - clock slew at TT
     - 44.4 ps
     - 42.4 ps
     - 60 ps
   * - port skew
     - 47.4 ps
     - 49.9 ps
     - 58.8 ps
   * - gate-level runs
     - 16 of 16
     - 0 of 16 (all-ones start)
     - all
   * - mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%
     - 85% / 70%

DRC (350 of 1,749 windows), LVS, routing, equivalence, structure, crossings,
coverage and the bench's goals pass. Power on the workload is 136.3 mW,
132.9 mW of it in the macros. Together with the partition's 0.44%, the two
levels' drops add to 1.88% on VDD against the specification's 3%.

The scan enable no longer misses slew. The misses that remain come from the
FF round: its hold repair sized the wire buffer ``wire6842`` down to
``HB1xp67`` (a hold cell), which now drives a long net to
``u_router.g_cfg[1]`` and ``g_cfg[3]``'s request data flops (428.8 ps at
``place1529/A``, 24.6 fF at its own output). The FF round loads only the FF
corner, where the slew of that net is within the limit, so it could not see
the miss at SS. The hold miss is ``scan_in[22]`` into ``u_cluster3``'s
``scan_in[0]`` in ``func`` and ``shift`` (−4.3 ps). The FF round repairs
hold to a 5 ps margin on the parasitics it reads before its own rerouting,
and this endpoint came out 4.3 ps short after it. Both need one more round:
hold repair that may not size cells below their drive, and an electrical
repair at SS after it. Neither was run, to land within the session.

Own checks
----------

Scan shift through all 28 chains and the four-state check pass. Flat timing
of both levels now meets setup (+6.5 ps at SS in ``func``, P10 −17.7 ps)
but fails hold into the partitions (−0.8, −12.8 and −18.6 ps at SS, TT and
FF in ``func``, down to −33.5 ps in ``shift``), and the figures fail the
clock balance across the boundary: the partitions' flops are clocked 50.4,
56.3 and 56.9 ps after the top's at SS, TT and FF (limit 30; P10 28.3, 13.6
and 17.2). The top's tree was delayed at the clock-tree stage to a mean of
581.7 ps on placement parasitics to match the partitions, and came out at
483.8 ps once extracted, 34 ps sooner than the partition pins' arrival
plus the partitions' own insertion delay (517.6 ps). P10's tree was
delayed the same way and came out within 28.3 ps. This run changed both the
top's tree (branch buffers amid their loads) and the partition views, and
does not tell the two apart. Either way the delay chain has to be sized on
global-route or extracted parasitics, which needs the top's clock tree
stage again.
