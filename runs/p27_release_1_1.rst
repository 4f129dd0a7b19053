P27 and P28: release 1.1, from an empty build folder, with spare cells
======================================================================

P27 is ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of ``main`` at
commit ``1289694``, with ``build/`` linked to an empty folder, on a 15-core
machine with 47 GiB of memory and no swap. It started at 05:37:32 and ended
after 12,807 s (3 h 33 min). Each flow pinned 8 threads, the partitions'
sign-off runs had 3 jobs and the tops' 7, and ``scripts/signoff_flow.sh``
ran the tops side by side (its default schedule). Nothing was reused: both
revisions of both levels were built from synthesis.

P28 is ``make signoff`` in a fresh clone of commit ``4ba950d``, with
``build/`` holding a copy of P27's flow results (the stage databases and
logs, not P27's sign-off or own-check folders): every flow stage of both levels and both
revisions was up to date, and seven of its eight steps passed (below).

Release 1.1 is commit ``4ba950d``. Its flow inputs equal those of
``1289694`` (in P28 every stage of both levels and both revisions was up
to date), so P27 built its layouts from an empty folder. The commits after
``1289694`` change the project's own checks and record scripts, the memory
guard of ``make signoff``, the spare-cell picture, CI, the README and
``runs/``; none is an input of a flow stage.

What P27 built
--------------

.. list-table::
   :header-rows: 1

   * - step
     - base
     - final
   * - partition floorplan (base only; the final one is read from it)
     - 39 s
     -
   * - partition to GDS and views, side by side
     - 1,879 s; detailed routing 1,148 s, peak 11.7 GB
     - 2,241 s; detailed routing 1,473 s, peak 13.5 GB
   * - top floorplan (base only)
     - 24 s
     -
   * - top to GDS, side by side
     - 5,527 s
     - 7,216 s
   * - of which detailed routing (memory lock)
     - 1,629 s, peak 23.3 GB
     - waited 1,612 s, then 1,829 s, peak 23.7 GB
   * - of which the ECO stage (memory lock)
     - waited 1,829 s, then 1,659 s, peak 21.0 GB
     - waited 1,659 s, then 1,696 s, peak 21.6 GB
   * - sign-off run, largest process
     - partition 7.2 GB, top 17.2 GB
     - partition 7.7 GB, top 17.7 GB

The spare-cell stage placed 39 groups (429 cells) in the base partition,
40 groups (440 cells) in the final one and 25 groups (275 cells) at each
top, as in P25 and P26. No run swapped (the machine has none). Memory in
use, sampled every 15 s by ``make signoff``, reached 44.5 GB at 08:28:55,
when the final top's sign-off run, the base top's own checks and the base
top's release run (started by hand beside the run, below) ran together; at
08:29 the kernel ended the largest process, the final top's routing-rules
check (8.8 GB), so that check had no result. The run's own peak, 48.3 GB at
08:51, came from a second ``make signoff`` started by hand beside it and
stopped again (its sign-off runs were ended by the kernel too, and its
results are not used here). The memory guard of ``make signoff`` covered
the tops' detailed routing and ECO stages and made the tops' sign-off runs
wait for 12 GiB at their start; it did not allow for a sign-off run's 17 to
18 GB, or for the flat timing beside it. Since commit ``4ba950d`` the
tops' sign-off runs and the flat timing take the memory lock too (P28).

``make signoff`` then ended::

    PASS partition_base
    PASS partition_final
    PASS top_base
    PASS top_final
    PASS signoff_partition_base
    PASS signoff_partition_final
    FAIL signoff_top_base
    FAIL signoff_top_final

Sign-off
--------

::

    SIGNOFF PASS imsic_cluster-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imsic_cluster-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imsic_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL imsic_top-final (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, faults, record

The final top's one failure is the routing-rules check that the kernel
ended (``openroad exited with -9``, a tile's log stopping after it had read
the design); every other check of that run passed. Each run recorded its
figures in ``runs/signoff.csv``. The final top's release run (below) ran
every check again on the same data and passed, routing included.

``signoff_top_base`` failed on one own check, the flat timing, and
``signoff_top_final`` on its sign-off run only:

.. list-table::
   :header-rows: 1

   * - own check
     - base
     - final
   * - flat timing, func and shift at SS, TT, FF
     - FAIL: shift hold −11.6 ps at FF, from ``scan_en`` to
       ``u_notice_queue.g_entry[31].u_gate.u_icg/SE``; everything else met
       (setup +6.7 ps at SS, func hold +4.2 ps at FF)
     - PASS: setup +9.6 ps at SS, hold +7.5 ps at FF
   * - clock balance across the boundary, SS / TT / FF (limit 30 ps)
     - 13.5 / 14.5 / 16.8 ps
     - 20.4 / 9.1 / 11.7 ps
   * - scan shift
     - PASS, 28 chains of 564 to 991 flops
     - PASS, 28 chains of 564 to 1,069 flops
   * - four-state, figures
     - PASS, PASS
     - PASS, PASS

The flat timing's one failure was a fault of the check. In ``shift`` it
moves the SDC's case on ``scan_en`` to the scan flops' SE pins, because
OpenSTA passes no clock edge through a clock gate whose SE is held, and it
left the clock gates' SE pins free; it then timed ``scan_en`` into those
pins as if the port switched, which neither the SDC (``scan_en`` is held
in both modes and false in the flow) nor sign-off nor the hand-off views
(false path from the port) do. The path missed because the notice-queue
gate's clock arrives 176 ps after the register that ``scan_en``'s budget
counts from. Commit ``e396a45`` makes the port's paths false in the check,
allows exactly the clock-gate SE pins that only ``scan_en`` reaches as
unconstrained endpoints, and notes their count (3,280). On P27's base data
the check then passes, with shift hold +4.2 ps at FF, equal to the top's
sign-off; with the scan inputs' paths made false as well
(``tests/cases/flat_scan_in_static.sdc``) it fails with the 28 chains'
first scan inputs unconstrained.

The clock balance of the final top at SS is 20.4 ps: within the
specification's 30 ps, 0.4 ps over the 20 ps that release 1.1 aimed at
(P23 26.5 ps; the balance fix alone, on P23's routed tops, gave 15.3 ps).
At SS the flat timing reads the partitions' mean register arrivals at
+1.2, −10.5, −14.7 and −20.4 ps from the top's mean (``u_cluster0`` to
``u_cluster3``), where the ECO stage's balance had predicted +0.9, −10.4,
−13.6 and −6.0 ps. The miss is ``u_cluster3``'s, whose clock pin had no pad
and got one in that round, judged to halve its wire from 26.8 to 13.5 ps at
SS; after routing that partition came 14 ps earlier than predicted. The
round judged the pad on the extraction of the old route, which the
README lists as an open limit of the later rounds; it was not analysed
further. All other balance figures are under 17 ps.

Release runs
------------

Each was started by hand in P27's clone once that configuration's
recorded run had ended (``signoff run ... --release --out
build/owncheck/signoff/REVISION/release_LEVEL``):

.. list-table::
   :header-rows: 1

   * - configuration
     - jobs
     - time
     - verdict
   * - partition, base
     - 3
     - 1,453 s
     - ``SIGNOFF PASS imsic_cluster-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - partition, final
     - 3
     - 2,152 s
     - ``SIGNOFF PASS imsic_cluster-final: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - top, base
     - 7
     - 2,860 s
     - ``SIGNOFF PASS imsic_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - top, final
     - 7
     - 2,848 s
     - ``SIGNOFF PASS imsic_top-final: 31 passed; not applicable: antenna, rebuilt, faults``

``record`` passed in each (the figures against ``runs/signoff.csv`` as
P27's recorded runs wrote it).

The flow's final report beside sign-off
---------------------------------------

The final stage times each sign-off mode at each corner in a session of
its own (``flow/scripts/final.tcl``). Its worst setup at SS and hold at FF
(``func``) against sign-off's, from ``scripts/release_figures.py``:

.. list-table::
   :header-rows: 1

   * - level, revision
     - setup at SS, flow
     - setup at SS, sign-off
     - hold at FF, flow
     - hold at FF, sign-off
   * - partition, base
     - +5.3 ps
     - +5.3 ps
     - +11.8 ps
     - +11.8 ps
   * - partition, final
     - +9.6 ps
     - +9.6 ps
     - +14.3 ps
     - +14.3 ps
   * - top, base
     - +15.5 ps
     - +15.5 ps
     - +4.2 ps
     - +4.2 ps
   * - top, final
     - +18.4 ps
     - +18.4 ps
     - +7.5 ps
     - +7.5 ps

All twelve per-mode figures of each level (``reports/final.summary``)
equal sign-off's to the 0.1 ps. The three-corner report of P23's base top
had read −38.5 ps and −124.7 ps for the same database as +32.8 and +7.5 ps.

Worst paths
-----------

From sign-off's reports of P27 (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), by ``scripts/worst_paths.py``; the paths
themselves are in ``runs/p27_worst_paths.txt``. Times in ps; launch and
capture are the clock arrivals at the start and end points (for an input
port, at the register its budget counts from, plus its delay).

.. list-table::
   :header-rows: 1

   * - level, revision, check
     - start, end
     - slack
     - launch clock, data path, capture clock
     - uncertainty, pessimism removed, library time
   * - partition, base, setup at SS
     - ``u_hart_port.request_hart[0]`` to SRAM ``g_bank[1].u_bank.u_enable.u_ram`` (address)
     - +5.3
     - 265.1, 1,057.9 in 24 cells, 237.3
     - 35.0, 0.0, 50.0
   * - partition, base, hold at FF
     - ``g_hart[7].g_file[0]...row_index[9]`` to the scan input of ``g_hart[6].g_file[1]...row_index[34]``
     - +11.8
     - 137.5, 41.3 in 2 cells, 164.8
     - 8.0, 11.0, 5.1
   * - partition, final, setup at SS
     - ``g_bank[0].u_bank.active[55]`` to ``g_hart[5].g_file[1]...row_index[11]``
     - +9.6
     - 266.2, 1,078.0 in 19 cells, 234.9
     - 35.0, 9.4, 31.5
   * - partition, final, hold at FF
     - ``u_hart_port.request_file[1]`` to ``g_hart[2].g_file[3]...row_index[36]``
     - +14.3
     - 149.7, 29.7 in 1 cell, 166.5
     - 8.0, 14.0, 4.6
   * - top, base, setup at SS
     - ``u_notice_queue.read_ptr[1]`` to ``u_notice_queue.head_entry[19]``
     - +15.5
     - 507.6, 1,081.2 in 18 cells, 448.1
     - 35.0, 46.0, 30.9
   * - top, base, hold at FF
     - input ``msi_awlen[2]`` to ``u_ingress.aw_len[2]``
     - +4.2
     - 309.4 (input delay 0), 43.6 in 5 cells, 336.0
     - 8.0, 0.0, 4.7
   * - top, final, setup at SS
     - input ``msi_bready`` to ``u_ingress.msi_bvalid``
     - +18.4
     - 564.1 (input delay 640.0), 357.9 in 10 cells, 459.5
     - 35.0, 0.0, 20.1
   * - top, final, hold at FF
     - ``u_ingress.doorbell[60]`` to ``u_ingress.doorbell[15]``
     - +7.5
     - 273.8, 53.9 in 2 cells, 331.6
     - 8.0, 24.4, 5.0

The partition's setup paths run from the hart port's request registers or
the bank's active set through about twenty cells to an SRAM address or a
file's row index; the top's worst setup is the notice queue's read pointer
into its head entry, and its worst hold an AXI input into the ingress
registers, whose budget counts from a register clocked 27 ps before the
capturing one.

Base against final
------------------

From ``scripts/release_figures.py`` on this run's folders. Utilization is
the specification's measure (standard-cell area over the core less macros,
on the placed database) and is quoted without the spare cells; the figure
with them is given too. Cell counts of the routed levels include the
spares.

Partition:

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - final revision
   * - utilization, placed, without spares (quoted)
     - 52.47%
     - 57.57%
   * - utilization, placed, with spares
     - 53.04%
     - 58.16%
   * - spare groups, cells (share of the level's cells)
     - 39, 429 (1.66%)
     - 40, 440 (1.54%)
   * - farthest point of the rows from a spare group
     - 18.7 um
     - 18.7 um
   * - cells at synthesis / placed and routed (spares included)
     - 25,807 / 31,912
     - 28,776 / 35,078
   * - standard-cell area
     - 4,664.4 um2
     - 5,091.6 um2
   * - setup WNS at SS (func)
     - +5.3 ps
     - +9.6 ps
   * - hold WNS at FF (func)
     - +11.8 ps
     - +14.3 ps
   * - worst TNS of the flow's final stage (func and shift at SS, TT, FF)
     - 0.00 ns
     - 0.00 ns
   * - SLVT share of the cells
     - 0.7%
     - 0.8%
   * - static IR drop, VDD / VSS
     - 0.44% / 0.26%
     - 0.50% / 0.52%
   * - clock slew at TT / port skew at SS
     - 23.5 ps / 13.6 ps
     - 26.4 ps / 21.0 ps
   * - power on the workload
     - 29.97 mW
     - 30.14 mW
   * - sign-off
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed

Top:

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - final revision
   * - utilization, placed, without spares (quoted)
     - 1.72%
     - 1.72%
   * - utilization, placed, with spares
     - 1.75%
     - 1.75%
   * - spare groups, cells (share of the level's cells)
     - 25, 275 (2.73%)
     - 25, 275 (2.73%)
   * - farthest point of the rows from a spare group
     - 91.7 um
     - 91.7 um
   * - cells at synthesis / placed and routed (spares included)
     - 8,713 / 14,775
     - 8,713 / 14,576
   * - standard-cell area
     - 2,015.0 um2
     - 1,998.6 um2
   * - setup WNS at SS (func)
     - +15.5 ps
     - +18.4 ps
   * - hold WNS at FF (func)
     - +4.2 ps
     - +7.5 ps
   * - worst TNS of the flow's final stage (func and shift at SS, TT, FF)
     - 0.00 ns
     - 0.00 ns
   * - SLVT share of the cells
     - 0.4%
     - 0.4%
   * - static IR drop, VDD / VSS
     - 1.43% / 1.46%
     - 1.44% / 1.47%
   * - clock slew at TT / port skew at SS
     - 45.9 ps / 34.9 ps
     - 45.7 ps / 39.4 ps
   * - power on the workload
     - 136.36 mW
     - 136.99 mW
   * - sign-off
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF FAIL, 29 checks passed

The sign-off rows are P27's recorded runs; the final top's release run on the
same data passed all 31 checks.

The top's utilization is that of its own cells over the top's free core;
the specification sets no target for it.

Pictures
--------

``make spares_image`` at each level and revision on P27's final databases
(``flow/scripts/image.tcl`` writes the boxes, ``flow/scripts/spares_picture.py``
draws them in KLayout): the die, the macros and partitions outlined, each
spare group marked in green by a square of at least 12 pixels around its
cells.

.. image:: imsic_top_base_spares.png

``runs/imsic_top_base_spares.png``, ``runs/imsic_top_final_spares.png``,
``runs/imsic_cluster_base_spares.png`` and
``runs/imsic_cluster_final_spares.png``.

Hand-off views
--------------

``NUM_CORES=2 SIGNOFF_RUNS=... make handoff`` built the hand-off views of
both levels and revisions from P27's databases in 13 min and read each mode
and corner back from the delivered files alone (netlist, SPEF, Liberty,
SDC), against P27's sign-off reports: all 48 slacks agree within 0.01 ps
and none is negative (the top's ``shift`` hold at SS +23.64 ps base, +30.55
ps final, where release 1.0's SDC read −19.3 and −15.3 ps).

Routing only what the ECO changed, tried again
----------------------------------------------

On a copy of P27's base top at detailed routing, the ECO stage was run with
the variant taken out in ``fbb586d`` plus keepouts: corners that the
scratch session's wires left closer than the LEF's corner spacing to held
wires send the net to another attempt with a keepout at the held corner.
It routed 291 nets with 15,210 held, then 29, 14, 14 and 4 nets in four
more attempts, the last with no router marker; the check of the spliced
result still found 23 corners closer than the spacing, and the stage
failed after 1,104 s. The variant is not in the repository; the ECO stage
still routes the level in full.

P28
---

P28 started at 09:52 with nothing else on the machine and ended after
5,541 s. Every flow stage was up to date. Memory in use peaked at 40.7 GB;
the tops' sign-off runs ran one at a time under the memory lock (largest
process 17.7 and 18.4 GB), and nothing was ended by the kernel::

    SIGNOFF PASS imsic_cluster-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imsic_cluster-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL imsic_top-base (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS imsic_top-final: 31 passed; not applicable: antenna, rebuilt, faults

The own checks of both revisions passed, the flat timing included (the
corrected check: base shift hold +4.2 ps at FF). The base top's sign-off
run failed two checks, neither on the layout: ``levels`` found no run of
the partition that had judged its GDS, and ``record`` read 16.5 mW of power
against 136.3 mW. With every flow stage up to date, ``make signoff``
started the base top's sign-off run at once, beside the base partition's,
which had not yet ended (it ended 21 minutes later); the top's run reads
the partition's run for both checks. In a run from an empty folder the top's
flow takes over an hour, and the partition's run has always ended first
(P27). The final top's run waited for the lock behind the base top's and
passed. ``make signoff`` does not yet make a top's sign-off run wait for
its partition's; that is open. The base top's recorded and release runs of
P27 passed on the same data.

Not run
-------

P27's release runs are not part of ``make signoff`` here
(``SIGNOFF_RELEASE`` was not set). The ECO stage's routing of changed nets
only is not in this release (above).
