P9: partition at RTL freeze
===========================

The partition was built again from RTL to GDS with the last RTL change (the
lines forced low by the synchronized reset, finding I1 of the design review)
and four changes to the flow, all aimed at what sign-off of P7 left open. Its
layout is the one at which the RTL is frozen. Outline, macros and pins are
those of P7: 122.04 x 112.32 um, a die area of 13,707.53 um\ :sup:`2`.

What changed, and why
---------------------

- Clock gates. P7's clones of up to 24 registers gave clock edges of 141.2 ps
  at TT (limit 60) and launched port registers 78.6 ps after the mean (limit
  58.8). A gate is now split at 12 registers or 16 um of spread, sized up a
  step, and the gate itself moves amid the group it keeps: left where global
  placement put it, a hart-port gate stood 60 um from its registers.
- Leaves. The builder's register tree (131 ungated registers under 16
  leaves) left some leaf buffers 40 um from their registers. Spread leaves
  now get twin buffers, fed from the same net and placed amid each group, so
  the tree keeps its depth (20 twins here). Each SRAM clock pin gets a twin
  of the nearest leaf buffer at the pin, instead of joining that leaf's net,
  where an SRAM 48 um away slowed the leaf's registers.
- Ports. Each output that shared a net with another gets its own: 27 tie
  cells for the constant ``cfg_rsp_data[31:10]`` bits and the absent files'
  lines, which the top's LVS saw as shorts. ``buffer_ports`` runs after scan
  stitching, and the repair stage fails if a switching port has no buffer.
- ECO. The flow mode times ``scan_en`` at the functional clock, which no
  sign-off mode does, and after global routing its paths led setup by 96 ps
  (TNS −77 ns), out of reach of a Vt swap. The ECO now chooses its swaps in
  the ``func`` mode.

Clock slew at TT on the placed tree (placement parasitics), from the script
that measured it while the changes were tried:

.. list-table::
   :header-rows: 1

   * - tree
     - clock pins over 60 ps
     - worst (ps)
   * - gates split at 12 registers, gate left in place
     - 40 of 6,707
     - 93.5
   * - gate moved amid its group, SRAM twins
     - 18
     - 77.6
   * - leaf twins
     - 0
     - 47.7

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - P7 setup SS (ps)
   * - detailed placement (ideal clocks)
     - +12.4
     - not run
     - not run
     - +7.1
   * - clock tree, after repair
     - +8.1
     - +36.0
     - +17.6
     - −3.7
   * - global route (flow mode, ``scan_en`` paths first)
     - −96.0
     - +21.0
     - +2.7
     - −37.5
   * - after the ECO round (``func``, extracted)
     - +6.7
     - +26.3
     - +3.2
     - +12.8

Synthesis gave 25,811 cells (``GUEST_FILES`` = 3), and the routed level has
31,743. Placed utilization is 52.86% by the plan's measure (4,142.89
um\ :sup:`2` of cells over 7,837.67 um\ :sup:`2` of core less macros), with
six chains of 990 and 991 flops. Hold repair gave 4,742 loads short of hold a
net of their own (scan inputs) and inserted 851 hold buffers. Detailed
routing took 23.5 minutes at eight threads and ended with no marker (8,003
after the first iteration). The ECO moved 101 cells to SLVT in seven rounds,
leaving 198 of 31,743 cells (0.6%) in SLVT.

Sign-off
--------

The recorded ``signoff`` run on this GDS, with the bench and RTL of commit
``ba1f798`` (findings I1 and I2), ended::

    SIGNOFF OPEN imsic_cluster-base (not signed off): 25 passed; open: clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

Slack is met in ``func`` and ``shift`` at SS, TT and FF with extracted
parasitics: setup +6.7 ps at SS, hold +10.6 ps at FF (+2.8 in P7). All 16
gate-level runs pass (none did in P7), as do routing, DRC (no marker it
judges, on 36 of the die's 156 windows), LVS, equivalence, IR drop (0.36%
against 1%), coverage (100% of lines and branches) and mutants (100%, and
90% in control logic). Clock slew at TT is 45.9 ps (141.2 ps in P7, limit
60) and every port has its buffer. Power on the workload is 30.1 mW, 25.7 mW
of it in the four SRAMs.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - clocks
     - port skew 64.4 ps at SS (limit 58.8; 62.3 at TT, 62.2 at FF), one of
       210 port registers (78.6 ps and 17 registers in P7)
     - the clock-gate tree's branch to hart 0's files arrives about 70 ps
       after the median gate, through a leaf buffer 80 um from the level-4
       buffer that drives it
   * - electrical
     - 13 pins over the 320 ps slew limit at FF, worst 326.3 ps
     - a placement repair buffer with 79 loads, judged on placement
       parasitics; its routed wire slows the far end from 12 ps to 326 ps

A first run of this layout, with the bench as it stood before findings I1 and I2,
failed gatesim on every run at cycle 1 and listed the rows for clock slew
and port buffers, which no longer failed, as to be removed.

Tried and set aside: half-way repeaters on clock branches longer than 30 or
45 um, on the placed tree (111 to 138 repeaters). The latest clock gate moved
from 327 to 313 ps at 45 um and to 362 ps at 30 um, while the median rose
15 ps, so the branch's lateness is the tree builder's to balance.
