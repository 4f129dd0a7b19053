P7: partition routed to GDS
===========================

The partition went from RTL to a clean detailed route, an ECO round and GDS
with three flow changes and no RTL change. It is the run at which the RTL was
frozen and the outline fixed (122.04 x 112.32 um).

Why P6 did not route
--------------------

The functional SDC holds ``scan_en`` at 0 by case analysis, and repair leaves
a constant net alone, so ``scan_en`` reached detailed routing as one net of
6,601 pins. The router warned about it, and its first iteration took 33.8
minutes at eight threads and left 11,588 markers::

    [WARNING DRT-0120] Large net scan_en has 6601 pins which may impact routing performance.
    [INFO DRT-0199]   Number of violations = 11588.
    [INFO DRT-0267] cpu time = 03:47:39, elapsed time = 00:33:50, memory = 9107.55 (MB)

The flow now reads the SDC in a third mode, ``flow``, with the functional
clocks and ``scan_en`` left free, so repair buffers it and hold repair sees
the shift paths. Sign-off still runs ``func`` and ``shift`` only. Global
routing now reserves 60% of M2 and 50% of M3 against 15% above, which moved
wire from M2 and M3 (47 and 53% used) to M4 and M5.

The global route of P6 missed setup by 54.0 ps behind a hold buffer on the
bank's stage register. The registers behind the four clock gates of more
than 24 registers had a tree of their own, which the builder did not balance
against the rest, and arrived about 100 ps after the ungated registers. Those
gates are now split into clones of at most 24 registers, each placed amid
its own registers (eight clones). A scan input short of hold now gets a
buffer of its own before hold repair (4,700 inputs), so no hold buffer sits
on a shared net. ``insert_buffer`` crashed there (signal 11 in
``makeNewInstName``) until each buffer was given a name.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - P6 setup SS (ps)
   * - detailed placement (ideal clocks)
     - +7.1
     - not run
     - not run
     - +19.6
   * - clock tree, after repair
     - −3.7
     - +34.3
     - +17.7
     - +7.9
   * - global route
     - −37.5
     - +17.6
     - +6.6
     - −54.0
   * - detailed route, extracted
     - −77.6
     - +6.4
     - +2.8
     - not reached
   * - after the ECO round
     - +12.8
     - +6.4
     - +2.8
     - not reached

Detailed routing took 35.6 minutes at eight threads and ended with no marker
(8,057 after the first iteration, 1,239 after the second). Placed
utilization is 52.97% by the plan's measure (4,151.64 um\ :sup:`2` of cells
over 7,837.67 um\ :sup:`2` of core less macros), with six chains of 990 and
991 flops.

The extracted worst path starts at a clock-gate clone: ``u_icg_3`` of bank 1's
stage register drives 15 registers at 144 ps of slew and launches them 70 ps
after the ungated leaves, and the path ends at the enable SRAM's address::

    g_bank[1].u_bank.u_active_gate.u_icg_3/GCLK (ICGx3, 15 loads)   279.1
    g_bank[1].u_bank.active[9]/QN -> ... -> u_enable.u_ram/addr_in[3]   slack -77.6

The ECO round mends setup by moving the cells of the worst path to their SLVT
twins, which share footprint and pins, so no wire changes: 119 cells in eight
rounds, leaving 232 of 31,605 cells (0.7%) in SLVT. ``repair_timing`` was
tried there first and stopped on the routed database (RSZ-0074, a net whose
global route reached 2 of its 38 pins, and a crash with incremental routing
left out).

Sign-off
--------

The full ``signoff`` run on the GDS of this run passed 24 checks and failed
four, with six not applicable::

    SIGNOFF FAIL imsic_cluster-base (not signed off): 24 passed; failed: gatesim,
    clocks, electrical, record

Slack is met in ``func`` and ``shift`` at SS, TT and FF with extracted
parasitics (setup +14.2 ps at SS, hold +2.8 ps at FF). Routing has no marker,
the DRC deck found nothing it judges (on 36 of the die's 156 windows, with
13,675 markers in 13 rules that stock blocks break too), LVS traced every
pin, and the static drop is 0.43% against 1%. Power on the workload is
29.5 mW, 25.7 mW of it in the four SRAMs.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - gatesim
     - every run from a random or all-ones start fails at cycle 1
     - the line registers have no reset and show their power-up value until
       the second edge of an asserted ``rst_n``
   * - clocks
     - port skew 78.6 ps at SS (limit 58.8), clock slew 141.2 ps at TT
       (limit 60) on 189 pins
     - the clock-gate clones drive up to 24 registers with no tree
   * - electrical
     - 9 ports without a buffer
     - the ready outputs and ``rst_n`` are left out by port buffering, and
       the scan outputs are stitched after it
   * - record
     - no row in ``runs/signoff.csv``
     - the first run was not recorded

A second run, with ``--record`` and the three misses in ``signoff/pending``,
ended ``SIGNOFF OPEN`` with the same figures, and its figures are the
partition's rows of ``runs/signoff.csv``.

The first run of this layout failed routing (7,063 Min_Area markers and
others) and LVS (three M2 shapes missing from the GDS), because the ECO wrote
its database after extraction, which drops the router's patches. The ECO now
extracts in one session and makes its swaps in another, on the database as
read from disk, and both checks pass.

Open after this run
-------------------

- Hold at FF is +2.8 ps against the 20 ps that the flow aims for, because
  flat timing reads a partition's hold 4 to 6 ps worse than alone.
- The clones of the bank gates keep a slow edge (144 ps). A tree under each
  clone, or smaller groups, is the next change to the clock tree.
- The clock-tree repair stage was run twice on the same tree, before and
  after a change to its script that acts only on the top (nets from a port
  to a partition pin). Both databases have the same cells, places and nets
  and the same timing, except the orientation of one flop
  (``staged_threshold[6]``, MY against R0), and the routed run descends from
  the first.
