P23: one ``make signoff`` from an empty build folder; both revisions signed off at both levels, and release runs at each
=======================================================================================================================

P23 is ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of ``main`` at
commit ``7191626``, with ``build/`` linked to an empty folder. The machine
was a new one of the same kind (15 cores, 47 GiB of memory); a 40 GiB swap
file was made before the run, so ``scripts/signoff_flow.sh`` chose
``TOP_SCHEDULE=parallel``. Each flow pins 8 threads, the partitions'
sign-off runs had 3 jobs and the tops' 7. The run started at 13:57 and
ended at 17:22, after 3 hours 25 minutes.

Nothing was reused: every stage of both levels and both revisions ran from
synthesis. The commits after P22's ``e3901a4`` change the README, ``runs/``,
``doc/integration.rst``, the picture script (``flow/scripts/image.tcl``)
and the final revision's bench (``+test=moderation_harts`` in its patch
and plusargs). None of these is an input of a flow stage, so every stage
had P22's inputs, and every figure compared below came out as P22's.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - base
     - final
   * - partition floorplan (base only, the final one is read from it)
     - 33 s
     - 
   * - partition to GDS and views, side by side
     - 1,670 s (detailed routing 927 s, 1.6 CPU hours)
     - 1,909 s (detailed routing 1,332 s, 2.0 CPU hours)
   * - top floorplan (base only)
     - 20 s
     - 
   * - top to GDS, side by side
     - 4,645 s
     - 5,990 s
   * - of which detailed routing
     - 1,883 s (2.8 CPU hours, 23.4 GB peak)
     - 2,871 s, of which about 16 minutes stopped (2.8 CPU hours, 22.8 GB)
   * - of which the ECO stage
     - 2,399 s, of which 14 minutes stopped (routing 21.6 min, 2.5 CPU hours, 21.6 GB)
     - 2,744 s, of which 20 minutes stopped (routing 20.9 min, 2.5 CPU hours, 21.1 GB)

This machine ran the flow about three times as fast as P20 to P22's: the
partitions' detailed routing took 1.6 and 2.0 CPU hours, and the top's
2.8, where P21 read 8.6.

Every flow figure equals P22's (and P20's and P21's where those ran the
same stage): the base top's ECO read setup +27.4 ps and hold −37.3 ps
before its rounds, inserted 3 buffers at SS and 128 hold buffers at FF, and
its final report read −38.5 ps and −124.7 ps as before; the final top moved
33 cells to SLVT (setup −78.5 to +8.3 ps) and read the same arrivals at TT
and FF. The flow repeats exactly at 8 threads on a new machine.

The two tops' detailed routers each take 21 to 23 GB from their first
iteration on. With both in that iteration at 14:48, the machine had 46 GB
in use and 8 GB in swap, and P20 had shown such a pair taking 2.5 times as
long as one alone. From 14:50 one router ran at a time: a watcher outside
the project stopped (``SIGSTOP``) each router that started while another
ran, and let it go on (``SIGCONT``) in the order they started once the
running one ended. This changes no result (the routers' input and thread
count are unchanged, and the figures above equal P22's); it is time that
``make signoff`` itself does not yet save, and is listed under Open in the
README.

Sign-off
--------

The partitions' recorded runs started at 14:31, beside the tops' flows,
and the tops' at 16:17, side by side::

    SIGNOFF PASS imsic_cluster-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imsic_cluster-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imsic_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS imsic_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

in 29, 36, 54 and 62 minutes (P22: 76, 98, 122 and 131). ``record`` left
``runs/signoff.csv`` unchanged: every recorded figure of all four equals
P22's. The mutants and bench figures, which are not recorded:

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants, all / control
     - RTL simulation of the bench
   * - partition, base
     - 30 of 30 / 18 of 20
     - 17.8 s
   * - partition, final
     - 29 of 30 / 20 of 20
     - 41.9 s
   * - top, base
     - 29 of 30 / 19 of 20
     - 19.7 s
   * - top, final
     - 30 of 30 / 19 of 20
     - 45.5 s

The final top's run is the first recorded one with
``+test=moderation_harts``, and catches the two mutants that P22's left
(README). Its one survivor is ``active_writes`` stuck at 1 at the reset of
``changed_valid`` in ``u_cluster2``'s bank 0, as in the ``--only`` run
after P22.

Own checks
----------

``scripts/signoff_all.sh`` ran the own checks after each top's run::

    base:  FLAT PASS func and shift at SS, TT and FF, extracted parasitics, propagated clocks
           SCAN PASS imsic_top base: 28 chains of 564 to 991 flops, 1151 cycles, clock gates open on scan_en alone
           FOURSTATE PASS, FIGURES PASS imsic_cluster base, FIGURES PASS imsic_top base
    final: FLAT PASS func and shift at SS, TT and FF, extracted parasitics, propagated clocks
           SCAN PASS imsic_top final: 28 chains of 564 to 1069 flops, 1229 cycles, clock gates open on scan_en alone
           FOURSTATE PASS, FIGURES PASS imsic_cluster final, FIGURES PASS imsic_top final

with P22's flat figures: setup +14.7 ps (base) and +11.2 ps (final) at
SS, hold +7.8 and +6.9 ps at FF, and a clock balance across the boundary
of 29.4 / 12.2 / 6.8 ps (base) and 26.5 / 17.0 / 16.3 ps (final) at SS /
TT / FF, against 30. The base top's 29.4 ps at SS is the thin margin that
P22 explained and that stays open.

``make signoff`` then ended::

    PASS partition_base
    PASS partition_final
    PASS top_base
    PASS top_final
    PASS signoff_partition_base
    PASS signoff_partition_final
    PASS signoff_top_base
    PASS signoff_top_final

Hand-off views
--------------

``NUM_CORES=2 make handoff``, started by hand at 17:12 once both tops were
final, built the views of both levels and revisions from P23's databases into ``build/handoff`` (not committed) in 8
minutes and read each back, with P22's figures: ``func`` at SS setup
+32.7 ps (base) and +17.1 ps (final) at the top, and the ``shift``
read-back's hold −19.3 ps and −15.3 ps that the README lists under Open.

Release runs
------------

Each level's release run (``signoff run ... --release --out
build/owncheck/signoff/REVISION/release_LEVEL``) was started by hand in
the same clone once that level's data were final, beside the rest of the
run:

.. list-table::
   :header-rows: 1

   * - configuration
     - jobs
     - started, ended
     - verdict
   * - partition, base
     - 3
     - 15:05, 15:26
     - ``SIGNOFF PASS imsic_cluster-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - partition, final
     - 3
     - 15:20, 15:49
     - ``SIGNOFF PASS imsic_cluster-final: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - top, base
     - 6
     - 15:57, 16:47
     - ``SIGNOFF PASS imsic_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - top, final
     - 8
     - 17:20, 18:01
     - ``SIGNOFF PASS imsic_top-final: 31 passed; not applicable: antenna, rebuilt, faults``

The base top's release run started before its recorded run, since its
figures were expected to be P22's, which ``runs/signoff.csv`` already held
(they were); the final top's
was started after its recorded run had ended, since the new bench test
could have moved figures of that run (it moved none). In each,
``record`` passed, 20 of 20 figures against the record.

Not run
-------

The release runs are not part of ``make signoff`` here (``SIGNOFF_RELEASE=1``
would have run each after its recorded run, one after the other, and
added about an hour to the tops' path). The tops' routers were kept apart
by hand, as above. Nothing else was left out: every stage, every sign-off
check and every own check ran on this run's data.
