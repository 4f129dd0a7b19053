P20: one ``make signoff`` from a clean clone; partitions signed off, tops cut off
==================================================================================

P20 is ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of ``main``, with
``build/`` linked to an empty folder, on a machine with 15 cores, 47 GiB of
memory and a 40 GiB swap file (87 GiB together, so ``scripts/signoff_flow.sh``
chose ``TOP_SCHEDULE=parallel``). Each flow pins its own threads (8 for a
partition or a top flow); the partitions' sign-off runs had 3 jobs each.
CI (``.ci/run``, 4 threads, in another clone) ran beside the first hour.

Three invocations
-----------------

1. Commit ``438ded2``, with ``SIGNOFF_RELEASE=1`` too. The final partition
   stopped after 88 s: its floorplan is read from the base partition's
   (``floorplan_from_base.tcl``), which did not exist yet in an empty build
   folder (``2_floorplan.stamp: input build/imsic_cluster/base/2_floorplan.odb
   is missing``). The run was stopped. Fix (``5dae467``): a step
   ``partition_base_floorplan`` writes the base floorplan first, then the two
   partitions run side by side.
2. Commit ``5dae467``, from an empty build folder again. Base floorplan
   79 s; the partitions side by side, beside CI: base 4,537 s (detailed
   routing 3,200 s), final 5,213 s (detailed routing 3,796 s), with their
   views. Both partitions' sign-off runs then stopped at once::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of its own

   signoff refuses ``--release`` together with ``--record``. Fix
   (``ebecdf9``): with ``SIGNOFF_RELEASE=1``, ``scripts/signoff_all.sh``
   runs the release as a second run of its own after the recorded one. The
   run was stopped in the base top's floorplan step.
3. Commit ``ebecdf9`` (``git pull`` in the same clone), ``SIGNOFF_RECORD=1``
   only, **with the build folder of invocation 2 kept**: every partition
   stage was up to date by content (7 s each), so this invocation did not
   start from an empty build folder. The release runs were made by hand
   (below), to keep them off the tops' critical path.

Partitions
----------

Both partitions' recorded sign-off runs, beside the two top flows, ended::

    SIGNOFF PASS imsic_cluster-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imsic_cluster-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 4,096 s and 5,022 s. Every figure that they wrote to
``runs/signoff.csv`` equals P16's and P17's to the last digit (the file was
left unchanged), and so do the clock, IR and mutant figures read here, so
the flow rebuilt the same partitions on a new machine at the pinned thread
count. ``make cluster-figures`` on the same data: utilization 52.47% (base)
and 57.57% (final), SLVT 205 of 31,515 cells (0.7%) and 281 of 34,632
(0.8%).

Before and after the moderation drop, partition
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - final revision
     - limit
   * - utilization, placed (specification's measure)
     - 52.47%
     - 57.57%
     - 52% and 56%, 2 points either way
   * - cells at synthesis / placed and routed
     - 25,807 / 31,515
     - 28,776 / 34,632
     - about 24,000 at synthesis
   * - standard-cell area
     - 4,622.8 um2
     - 5,045.0 um2
     -
   * - setup WNS at SS (``func``)
     - +14.6 ps
     - +11.2 ps
     - 0
   * - hold WNS at FF
     - +11.4 ps
     - +9.7 ps
     - 0
   * - TNS
     - 0
     - 0
     - 0
   * - SLVT share
     - 0.7%
     - 0.8%
     - 35%
   * - static IR drop, VDD / VSS
     - 0.44% / 0.26%
     - 0.51% / 0.52%
     - 1%
   * - clock slew at TT / port skew at SS
     - 23.8 ps / 18.9 ps
     - 26.2 ps / 22.5 ps
     - 60 ps / 58.8 ps
   * - power on the workload
     - 29.97 mW
     - 30.13 mW
     -
   * - run
     - P20 (= P16)
     - P20 (= P17)
     -

Release runs of the partitions
------------------------------

Each partition got a run of its own with signoff's release bars, by hand on
P20's data in the same clone (``signoff run signoff/imsic_cluster.toml -D
revision=base -j 2 --release --out build/owncheck/release/imsic_cluster_base``,
and the final configuration likewise), beside the tops' flows::

    SIGNOFF PASS imsic_cluster-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imsic_cluster-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run adds the ``record`` check: 20 of 20 figures within 2% of
``runs/signoff.csv``. They took 64 and 91 minutes with 2 jobs each.

Tops
----

The base top's floorplan (10 s) came first; then the base and final tops
ran side by side from 16:05, each flow with 8 threads, with the partitions'
sign-off and release runs beside them. Placement to filling took about 11
minutes each, as in P18. In detailed routing both took 21 to 23 GB and the
machine swapped (up to 13 GB of swap, load 27 on 15 cores): the first
routing pass alone took 43 minutes, against P18's whole detailed routing
of 37.6 minutes alone. At 17:19, 74 minutes into routing and at 60% of the
first optimization pass, the base top was stopped (and then ended) so that
the final top could run alone: the two tops side by side and their
sign-off runs after them would not have finished in the time this run had.
The ``make signoff`` invocation therefore reports ``top_base`` failed
(exit 2 after 5,400 s) and cannot run either top's sign-off.

Final top, flow figures (the flow's own timing, not sign-off's):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
   * - detailed placement (ideal clocks)
     - +21.8
     - not timed
   * - clock tree, after repair
     - not recorded
     - +19.2
   * - global route (SS and FF in one session)
     - −118.9
     - not comparable
   * - detailed route (5,300 s, 0 markers), extracted
     - −78.5
     - −8.1
   * - Vt swaps (33 cells to SLVT)
     - +8.3
     - −8.1
   * - ECO round 1, SS, before / at global route
     - +28.3 / +37.5
     - −2.7 / −40.5 (SS session)
   * - ECO round 1 routed (0 markers); round 2, FF, before / at global route
     - +239.4 / +247.8 (FF session)
     - −6.9 / −16.3 (43 hold buffers)
   * - ECO round 2 routed (0 markers); round 3, SS, before / at global route
     - −40.6 / +35.6
     - +23.1 / −10.9 (SS session)

ECO round 1 balanced the partitions' flops, which came 36.5 ps after the
top's registers, with two root buffers.The path of the −78.5 ps after detailed
routing was not read in this run.

P20 was cut off in the detailed routing of the final top's third ECO round
(at 19:37, 30% of its first pass), before its final database: the final top has no sign-off run, no flat timing and no scan
shift on its data.

