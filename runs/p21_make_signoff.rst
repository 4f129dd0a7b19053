P21: ``make signoff`` again in P20's clone; partitions and their release runs pass, the final top routed through its ECO rounds
===============================================================================================================================

P21 is ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` in the clone of
P20, brought to commit ``41bf72c`` (the commits after P20's ``ebecdf9``
change only the README and ``runs/``), on the same machine: 15 cores,
47 GiB of memory and a 40 GiB swap file, so ``scripts/signoff_flow.sh``
chose ``TOP_SCHEDULE=parallel``. Each flow pins 8 threads; the partitions'
sign-off runs had 3 jobs each. It started at 20:06.

P20's build folder was kept. A stage runs again only when the content of
its inputs changes, so every partition stage was up to date (11 and 12 s),
and so was each top up to detailed routing (the final top's detailed
routing included). P21 is therefore **not** a run from an empty build
folder, and the tops' ECO stages, which P20 had not finished, ran again
from their start.

Partitions
----------

Both recorded sign-off runs ran beside the two top flows::

    SIGNOFF PASS imsic_cluster-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imsic_cluster-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 67 and 91 minutes. Every figure that they wrote to ``runs/signoff.csv``
equals P16's, P17's and P20's to the last digit (the file came out
unchanged), and so do the surviving mutants: at the base partition the same
two survivors as in P16 (``imsic_cluster.sv:298``, a top-identity reload in
the logic of ``g_hart[4].g_file[3]``, and ``imsic_sched.sv:98``,
``!sweeping`` stuck at 1); at the final partition the clock of hart 6's
HOLDOFF gate inverted, argued in the README to change no port. Each
recorded run was followed by a release run of its own
(``signoff run ... --release --out build/owncheck/signoff/REVISION/release_imsic_cluster``)::

    SIGNOFF PASS imsic_cluster-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imsic_cluster-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the ``record`` check among the passes. Each partition's step, both
runs together, took 8,470 s (base) and 10,689 s (final).

Tops
----

The base top's floorplan was up to date (5 s); from 20:07 both tops ran
side by side, the base top in detailed routing and the final top in its
ECO stage, with the partitions' sign-off and release runs beside them.

Base top: detailed routing took 102 minutes (8.6 CPU hours, peak 23.1 GB)
and ended with 0 router markers; after it the flow read setup +27.4 ps at
SS and hold −37.3 ps at FF, before its ECO rounds. At 22:48, in the
detailed routing of its first ECO round, it was stopped so that the final
top could run alone (the ``make signoff`` step ``top_base`` ends with
exit 143 after 9,763 s, so the invocation could run neither top's
sign-off: ``make signoff`` exit 1). It was started again by hand at 23:03
(``make REVISION=base top-gds``) once memory allowed, and stopped again at
23:50: its three ECO rounds could not end in the time this run had,
and an ECO stage that is stopped starts again from its first round.

Final top: the ECO stage ran from the detailed route of P20, and every
flow figure came out equal to P20's, so the flow repeats at 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold (ps)
     - detailed routing of the round
   * - detailed route, extracted
     - −78.5
     - −8.1 (FF)
     - P20, 0 markers
   * - Vt swaps (33 cells to SLVT)
     - +8.3
     - −8.1 (FF)
     -
   * - round 1, SS: before / at global route
     - +28.3 / +37.5
     - −2.7 / −40.5 (SS session)
     - 90.5 min, 7.5 CPU h, 0 markers
   * - round 2, FF: before / at global route (43 hold buffers)
     - +239.4 / +247.8 (FF session)
     - −6.9 / −16.3
     - 78.2 min, 7.6 CPU h, 0 markers
   * - round 3, SS: before / at global route
     - −40.6 / +35.6
     - +23.1 / −10.9 (SS session)
     - 64.0 min, 7.4 CPU h, 0 markers

The final database was written at 00:16 and the GDS at 00:17: the first
final database of the final top. The flow's own final report, three
corners in one session, reads setup +13.6 ps at SS; its hold figures
(−136.2 ps, −223.0 ps at FF) are the ``ctl_clk`` latency mixed across the
loaded corners, as in P18, and are not used.

``runs/imsic_top_final_routed.png`` is P21's routed final top (``make
REVISION=final top-routed_image`` on its final database): the four
partitions along the north edge and the two tables.

Each round's detailed routing took 7.4 to 7.6 CPU hours, as much as the
first detailed routing of the top (8.6): the incremental global route
hands the detailed router every net again, so a round costs a whole
routing, and three rounds on two tops do not fit beside each other in the
memory of this machine (round 1's routing took 90 minutes beside the base
top's routing and the release runs, with up to 14 GB in swap). This, not
any one check, is why P20 and P21 did not finish the tops. The next
change of the flow is to route once after all three repair sessions
(each session on the last one's global-route parasitics), which removes
two of the three routings per top.

Sign-off of the final top
-------------------------

With no final database of the base top, the ``[frozen]`` check (which
compares against it) cannot run, so the final top's sign-off run was
started at 00:28 with every other check named (``signoff run
signoff/imsic_top_final.toml -D revision=final -j 10 --only
lock,design,...,record --out build/owncheck/p21/imsic_top_final``, all
checks but ``frozen``). Such a run is no sign-off by definition. Its
verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  crossings    4 of 4 items passed, 112 s
    PASS  parasitics   3 of 3 items passed, 115 s
    FAIL  electrical   11 of 13 items passed, 116 s
    PASS  slack        42 of 42 items passed, 118 s
    PASS  corners      11 of 11 items passed, 128 s
    PASS  placement    4 of 4 items passed, 175 s
    PASS  exceptions   3 of 3 items passed, 269 s
    PASS  clocks       16 of 16 items passed, 269 s
    PASS  constrained  19 of 19 items passed, 270 s
    PASS  sdc          20 of 20 items passed, 279 s
    PASS  grid         7 of 7 items passed, 699 s
    PASS  coverage     3 of 3 items passed, 973 s
    PASS  bench        15 of 15 items passed, 975 s
    PASS  power        3 of 3 items passed, 1054 s
    PASS  lvs          7 of 7 items passed, 1275 s
    PASS  macros       15 of 15 items passed, 1394 s
    PASS  gatesim      24 of 24 items passed, 1614 s
    PASS  rtl          6 of 6 items passed, 1649 s
    PASS  ir           2 of 2 items passed, 2107 s
    PASS  routing      6 of 6 items passed, 2924 s
    PASS  mutants      2 of 2 items passed, 3634 s
    PASS  drc          3 of 3 items passed, 4588 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL imsic_top-final (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, faults; not run: frozen

It took 4,590 s with 10 jobs. ``record`` errs because ``runs/signoff.csv``
has no row for ``imsic_top-final`` yet: the top's final revision has never
had a recorded run, and this one, with ``--only``, could not be one. Its
figures: 8,713 cells at synthesis (the top's own logic is the base
revision's; moderation is in the partition), 1,966.2 um2 of standard
cells, setup +11.45 ps, hold +7.20 ps, 136.94 mW on the workload.

At this draw the mutants check passes (29 of 30 over all modules, 18 of 20
in control logic) with three survivors that have no test yet, listed in the
README as weaknesses: ``u_cluster1.g_hart[8].u_moderation.count[3]`` stuck
at 0, hart 6's arrival match in ``u_cluster1`` stuck at 1, and
``u_cluster2``'s bank 0 ``active_writes`` stuck at 1 in reset.

The failed check::

    FAIL  electrical   11 of 13 items passed, 116 s
            fail slew/func/SS: 2 pins over; worst u_router.g_cfg[3].request_wdata[21]$_DFF_P_/D 0.4081 ns (at most 0.32), wire6867/Y 0.4007 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst u_router.g_cfg[3].request_wdata[21]$_DFF_P_/D 0.4081 ns (at most 0.32), wire6867/Y 0.4007 ns (at most 0.32)

Read in the final database and the stage's log: ``wire6867`` is one of
four ``HB1xp67`` cells (``wire6865`` to ``wire6868``), the weakest hold
buffer of the library, that round 3's ``repair_design`` inserted on three
nets ("Found 3 slew violations ... Inserted 4 buffers in 3 nets"). It
stands 86 um from the flop that it drives (x 397.8 um to 483.5 um, at
y 206.7 um), with 20.9 fF of load against its 23.0 fF limit, and its
output slew comes to 400.7 ps at SS against 320. The same session logged
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``:
the ECO round reads the last routing's SPEF, which has no parasitics for
nets that the repair itself creates, and the kit has no wire load model,
so ``repair_design`` judged the new buffers' nets without their wire and
took the smallest buffer. Fix for the next run, at its cause: the SS
round's repair estimates the parasitics of the nets it creates (global-
route parasitics after the incremental global route), and the hold
buffers are kept out of slew repair (``set_dont_use`` on ``HB*`` in the SS
session).

Timing itself is met in sign-off: setup +11.4 ps at SS and hold +7.2 ps at
FF in ``func`` (``shift``: +384.6 ps and +7.2 ps), ``slack`` 42 of 42.

Before and after the moderation drop, top
-----------------------------------------

The final top's figures are from P21's run without ``[frozen]``, which is
not a sign-off; the base top's from P18's sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision (P18)
     - final revision (P21)
     - limit
   * - utilization
     - the specification sets none for the top (the figures check reads 1.73% placed)
     - same
     -
   * - cells at synthesis / routed
     - 8,713 / 14,424
     - 8,713 / 14,262
     - about 15,000
   * - setup WNS at SS (``func``)
     - +12.9 ps
     - +11.4 ps
     - 0
   * - hold WNS at FF
     - +14.7 ps
     - +7.2 ps
     - 0
   * - TNS
     - 0
     - 0
     - 0
   * - SLVT share
     - 0.4%
     - 0.6%
     - 35%
   * - static IR drop, VDD / VSS
     - 1.43% / 1.46%
     - 1.44% / 1.47%
     - 2%
   * - clock balance at SS / TT / FF (own check)
     - 9.1 / 18.6 / 23.5 ps
     - 15.8 / 30.7 / 36.5 ps
     - 30 ps

Own checks on the final revision's data
---------------------------------------

The own checks of ``scripts/signoff_all.sh``, run one by one on the same
data (flat timing with ``FLAT_TOP_RUN`` set to the partial run's folder,
which holds the netlist and SPEF)::

    SCAN PASS imsic_cluster final: 6 chains of 1068 to 1069 flops, 1229 cycles, clock gates open on scan_en alone
    SCAN PASS imsic_top final: 28 chains of 564 to 1069 flops, 1229 cycles, clock gates open on scan_en alone
    FOURSTATE PASS
    FIGURES PASS imsic_cluster final
    flat_timing: func SS setup=11.0 hold=23.2 ... balance=15.8 top_latency=530.7 partition_latency=531.0
    flat_timing: func TT setup=159.8 hold=18.7 ... balance=30.7 top_latency=402.9 partition_latency=412.6
    flat_timing: func FF setup=235.0 hold=6.3 ... balance=36.5 top_latency=330.7 partition_latency=344.1
    flat_timing: func TT partition and top flops 30.7 ps apart, limit 30
    flat_timing: func FF partition and top flops 36.5 ps apart, limit 30
    flat_timing: shift TT partition and top flops 30.7 ps apart, limit 30
    flat_timing: shift FF partition and top flops 36.5 ps apart, limit 30
    FLAT FAIL 4 problems
    figures: TT balance_ps is 30.7, target <= 30
    figures: FF balance_ps is 36.5, target <= 30
    FIGURES FAIL imsic_top final: 2 targets missed

The top's figures otherwise: channels 9.72 um, aspect 1.60, SLVT 86 of
14,262 cells (0.6%).

Flat timing meets setup and hold in ``func`` and ``shift`` at SS, TT and
FF (worst setup +11.0 ps at SS, worst hold +6.3 ps at FF into the
partitions), but the clock balance across the boundary misses at TT
(30.7 ps) and FF (36.5 ps) against 30 ps; at SS it is 15.8 ps. The first
ECO round balances the partitions' flops against the top's registers in
its SS session only, with two root buffers and one pad at ``u_cluster0``;
the root buffers and the partitions' trees do not scale alike from SS to
FF (top insertion 530.7 / 402.9 / 330.7 ps, partitions 531.0 / 412.6 /
344.1 ps at SS / TT / FF), so a balance set at SS alone leaves 36.5 ps at
FF. The base revision (P18) balanced to 9.1 / 18.6 / 23.5 ps. Fix for the
next run: the balance step judges the largest of the three corners'
differences, reading TT and FF arrivals too. The figures check fails on
the same two figures (``TT balance_ps``, ``FF balance_ps``).

Not run in P21: the base top's ECO rounds and sign-off (so also the final
top's ``[frozen]`` check and the base revision's flat timing on this
run's data), the tops' release runs and the hand-off views
(``make handoff`` needs both tops' final databases).
