P29: the control-port mend, both levels of both revisions from an empty build folder
====================================================================================

The fault
---------

A control-port write of DOORBELL_LO, DOORBELL_HI, FORM_COUNT or
REJECT_COUNT that arrived while the core side was in reset (``rst_n``
asserted alone, ``clk`` running) was answered OKAY and lost. In the IDLE
state the control slave started a register write at once, raised its write
strobe and set ``ctl_bvalid``, whatever ``core_up`` was. The strobe into the
core side is masked by ``core_up``, so the write was dropped after it had
been answered. After the reset the doorbell read 0, and every MSI sent to
the address that software had written was malformed (SLVERR, FORM_COUNT).

The mend (``efec37f``) holds such a write in the slave's channel registers
while ``core_up`` is 0, and lets the arbiter pick a held read instead, so
STATUS stays readable during the reset. The write starts once the core side
is out of reset, takes effect and is answered 6 or 7 cycles after the
release. A write with a partial strobe, or to a read-only register, is
still answered SLVERR at once. The Interface's reset table and its
"Control port" paragraph, the Specification's reset table and the
reference model follow the mended behaviour.

The bench's ``test_core_reset`` runs four trials of the case (``740e1dd``):
a random doorbell A, FORM_COUNT and REJECT_COUNT made nonzero, ``rst_n``
asserted, full writes of the four registers offered 1 to 6 cycles later
with a STATUS read beside the first, and the release 20 to 60 cycles after
the offer. Each trial checks that the first write is taken during the
reset and answered only after the core side is up, that STATUS is answered
during the reset with READY 0, that the doorbell reads back X and Y and the
counters 0, and that an MSI to Y:X is routed while one to A is malformed.
The odd trials lead with a partial-strobe write and a write of STATUS,
which must be answered SLVERR within 4 cycles, during the reset. With the
slave from before ``efec37f`` the run ``ctl_reset,core_reset`` fails in
every trial::

    BENCH FAIL cycle 6670: control write 8 answered during a core reset (15 cycles after its assertion)
    BENCH FAIL cycle 8756: DOORBELL_LO written during a core reset reads 0, expected 338bce17
    BENCH FAIL cycle 8764: DOORBELL_HI written during a core reset reads 0, expected 1ec44056
    BENCH FAIL cycle 8836: MSI to the doorbell written during a core reset not accepted

With the mend, both tops pass bench, coverage (100% of lines and branches)
and mutants (base 29 of 30 and 19 of 20 in control logic, final 30 of 30
and 19 of 20). Every drawn mutant has the verdict it had with the bench
before the new case. The case adds 9,142 cycles to the run
``ctl_reset,core_reset`` (7,386 to 16,528), because each trial waits
through the 2048-cycle sweep.

Limits of the case: the clearing writes of the counters cannot show an
effect of their own, since the reset has already cleared the counters and
no MSI is taken before the sweep ends, so for them the case shows only that
they wait and are answered after the reset. Only the first write of a
trial is held through the reset (the slave holds one write at a time), and
every run list uses seed 1, so the same offsets and values run each time.
No mutant of the default draw falls in the mend's new logic.

The run
-------

P29 is ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of ``efec37f``,
with ``build/`` linked to an empty folder, on a 15-core machine with
47 GiB of memory and no swap. Each flow pinned 8 threads. The first
invocation started at 22:23:42 with the default schedule and built both
partitions side by side. The machine was about twice as slow as P27's for
the same work (the partitions' detailed routing took 2,609 s and 3,204 s
against 1,148 s and 1,473 s, with a bench and mutant runs of 4 threads
beside them), so the two tops, their sign-off runs and own checks could not
all end within the session. Once both partitions had ended, the run was
stopped and started again at 23:47:27 with ``TOP_SCHEDULE=serial``, which
builds and signs off the base top before it starts the final one. The
second invocation found every partition stage up to date and ran the
partitions' sign-off runs beside the base top's flow. At 01:33, before the
base top's sign-off run, the clone was moved to ``8c2c5ff`` (the bench case,
the model, the documents and CI, no flow input), so the top's run includes
the new case. CI ran beside the base top's detailed routing and ECO stage,
at lower priority.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - largest process
   * - partition base to GDS and views
     - 4,054 s; detailed routing 2,609 s
     - 12.0 GB
   * - partition final to GDS and views
     - 4,932 s; detailed routing 3,204 s
     - 13.6 GB
   * - partition sign-off runs, base / final
     - 3,070 s / 4,555 s
     - 7.2 GB / 7.7 GB
   * - base top to GDS
     - 7,626 s; detailed routing 3,736 s, ECO stage 2,995 s
     - 23.3 GB, 21.1 GB
   * - base top sign-off run
     - 4,471 s (01:54:35 to 03:09:06), then the own checks to 03:26
     - 17.1 GB

Sign-off
--------

::

    SIGNOFF PASS imsic_cluster-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imsic_cluster-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imsic_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partitions' RTL did not change. Their recorded runs wrote the same 18
figures each to ``runs/signoff.csv`` as P27's (setup +5.3 and +9.6 ps at
SS, hold +11.8 and +14.3 ps at FF). The base top's run started only after the
base partition's run had ended, as ``make signoff`` now makes it, and
passed ``levels``.

The base top's flow, final stage, one session per mode and corner::

    final: func SS setup wns 6.8 ps, tns 0.00 ns, hold wns 40.7 ps
    final: func FF setup wns 228.2 ps, tns 0.00 ns, hold wns 14.7 ps
    final: shift FF setup wns 451.7 ps, tns 0.00 ns, hold wns 14.7 ps

Sign-off reads the same: setup +6.8 ps at SS, hold +14.7 ps at FF. The
setup margin is smaller than P27's +15.5 ps, on another path. P27's
worst path ran inside the notice queue; P29's is an input-port path into
ingress, away from the control slave::

    max slack +6.8 ps, group clk, from msi_awaddr[43] (input port clocked by clk)
    to u_ingress.aw_form_ok$_DFFE_PP_; launch clock +564.1, data path +387.8 in 9 cells,
    capture clock +481.0; input external delay +640.0, clock uncertainty -35.0

The mend adds a decode of the held write's address ahead of the slave's
arbiter (``write_waits``), and synthesis gave 79 more cells than P27's
(8,792 against 8,713). The spare-cell stage placed 27 groups (297 cells)
at the top, against P27's 25 (275): 5 groups for the translation, notice
queue and control slave, and 22 more for the reach over the rows. The
changed netlist moved placement and the clock
tree, and the ingress register's clock arrives 83 ps before the
port's launch reference (the mean register arrival that the SDC's
budgets start from). Read from the two sign-off reports: P27's register
tree (``clk_regs``) ran through a delay buffer, ``delaybuf_0_``, 38 ps at
SS, that the clock tree's latency balancing put ahead of it; P29's tree
has no such buffer (``final.v`` names none), so its ungated registers are
clocked earlier against the reference, which sits behind a clock gate of
the notice queue. The data path from the port is 388 ps, of which 228 ps
are three ``HB4xp67`` hold buffers. Why the balancing left the buffer out
this time was not traced into the clock tree tool. Slew at SS is at worst
287.6 ps against 320 ps, IR drop 1.43% (VDD) and 1.46% (VSS) against 2%,
the clock slew 41.4 ps and the port register skew 36.0 ps at SS.

Own checks of the base revision::

    FLAT PASS func and shift at SS, TT and FF, extracted parasitics, propagated clocks
    flat_timing: func SS setup=6.7 hold=33.0 ... balance=11.2
    flat_timing: func FF setup=228.2 hold=11.8 ... balance=16.3

Scan shift, four-state and figures passed as well::

    SCAN PASS imsic_cluster base: 6 chains of 990 to 991 flops, 1151 cycles, clock gates open on scan_en alone
    SCAN PASS imsic_top base: 28 chains of 564 to 991 flops, 1151 cycles, clock gates open on scan_en alone
    FOURSTATE PASS
    FIGURES PASS imsic_top base    (balance 11.1 / 14.2 / 16.3 ps at SS / TT / FF, SLVT 0.3%)

The base top's step of ``make signoff`` (sign-off run and own checks)
ended after 5,496 s with "sign-off of base passed". Memory in use, sampled every 15 s by ``make signoff``, peaked at 27.6 GB
in the first invocation (both partitions' detailed routing) and at 38.2 GB
in the second, and no process was ended by the kernel.

The final top
-------------

A third invocation, at 04:03:32 the next day in the same clone and build
folder, ran what ``make signoff``'s serial schedule runs for the final top:
``make REVISION=final top-gds``, then the top's sign-off run and own checks
(``REVISION=final SIGNOFF_LEVELS=imsic_top SIGNOFF_JOBS=7
scripts/signoff_all.sh`` with ``SIGNOFF_RECORD=1``). Every stage up to
detailed placement was up to date from the second invocation.

The clock-tree stage failed at ``8c2c5ff``::

    Error: cts.tcl, 393 domain error: argument not in valid range

The tree builder had taken 261 sinks into the tree of ``clk``'s clock gates
(``CTS-0011``) and connected 260 of them (``CTS-0099``). The one left out was
the clock pin of ``u_notice_queue.g_entry[23].u_gate.u_icg_3``, a clone that
the stage makes before the builder runs, so that gate's two registers had
no clock arrival; the mean register arrival of ``partition_clock.tcl`` took
their arrivals (+INF and −INF) and its sum was not a number. The base top,
with 264 such sinks, lost none. Since ``0cc8738`` the stage records the
clock pins on the tree's nets before the builder runs, and a pin of ``clk``
that the builder leaves unconnected joins the nearest leaf below, as the
SRAMs' pins do (a twin of that leaf's buffer at the pin); one of another
clock stops the stage. On the final top::

    cts: u_notice_queue.g_entry\[23\].u_gate.u_icg_3/CLK left unconnected by the tree builder, joins a leaf below
    cts: u_notice_queue.g_entry\[23\].u_gate.u_icg_3/CLK on a twin of clkbuf_leaf_28_clk_regs, 9.7 um from it

The clone was moved to ``0cc8738`` and the third invocation started again
at 04:35:47. The change is an input of every clock-tree stage. The final
partition's stage ran again in the clone, wrote a database equal byte for
byte to the one before (MD5 ``cee5d6ee…``), and every later stage of it was
up to date, so its sign-off run above stands. The base partition's and the
base top's clock-tree stages were run again at ``0cc8738`` on copies of
their P29 build folders, in a scratch checkout, with the configurations'
8 threads: both databases were equal byte for byte to P29's (MD5
``bc9eb333…`` and ``bdbe9820…``), and ``make REVISION=base top-gds`` there
then found all 53 stages of the base partition (its views among them) and
of the base top, GDS included, up to date. ``make REVISION=base top-gds``
in P29's own clone and build folder, at 06:48 beside the final top's
sign-off run, did the same: both clock-tree stages ran again with those
results, and every other stage was up to date. The base revision's P29
results are what ``0cc8738`` builds.

The final top's flow from the clock tree on took 7,841 s from the restart
(detailed routing 4,034 s, 23.7 GB; ECO stage 3,139 s, 22.0 GB, three
rounds, 0 router markers). The ECO's balance added pads at ``u_cluster3``
and ``u_cluster1`` and two root buffers, and predicted a widest gap of 17.8 ps over the three
corners. The spare-cell stage placed 26 groups (286 cells; the base top 27),
4 of them for the translation, notice queue and control slave. The final
stage, one session per mode and corner::

    final: func SS setup wns 19.0 ps, tns 0.00 ns, hold wns 36.7 ps
    final: func FF setup wns 221.1 ps, tns 0.00 ns, hold wns 14.8 ps
    final: shift SS setup wns 389.2 ps, tns 0.00 ns, hold wns 36.7 ps

The sign-off run started at 06:46:28 and ended after 6,108 s, at 08:28:16 (largest
process 17.8 GB)::

    SIGNOFF PASS imsic_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +19.0 ps at SS and hold +14.8 ps at FF, as the flow's final stage
read them; worst slew 272.0 ps at SS against 320 ps, IR drop 1.44% (VDD)
and 1.47% (VSS) against 2%, clock slew 40.6 ps, port register skew 36.5 ps
at SS; 8,792 cells at synthesis and 14,699 placed; ``[frozen]`` passed
against the base top's final database; gate-level simulation 24 of 24;
mutants 30 of 30 over all modules and 19 of 20 in control logic, the
survivor the one listed since P23 (``active_writes`` stuck at 1 in the
reset branch of ``u_cluster2``'s bank 0). The bench's runs took 98 s, where
P27's sign-off run took 44.7 s on a faster machine; signoff's guide is
40 s. The recorded run wrote the final top's 18 rows of
``runs/signoff.csv``.

Own checks of the final revision::

    FLAT PASS func and shift at SS, TT and FF, extracted parasitics, propagated clocks
    flat_timing: func SS setup=9.6 hold=36.7 ... balance=15.2
    flat_timing: func FF setup=221.8 hold=14.3 ... balance=9.5
    SCAN PASS imsic_cluster final: 6 chains of 1068 to 1069 flops, 1229 cycles, clock gates open on scan_en alone
    SCAN PASS imsic_top final: 28 chains of 564 to 1069 flops, 1229 cycles, clock gates open on scan_en alone
    FOURSTATE PASS
    FIGURES PASS imsic_top final    (balance 15.2 / 3.2 / 9.5 ps at SS / TT / FF, SLVT 0.7%)

The flat setup at SS, +9.6 ps, is the final partition's own worst path, as
in P27. The clock balance across the boundary is 15.2 ps at SS, where P27's
final top had 20.4 ps, within the 20 ps that release 1.1 aimed at. The
final top's step (sign-off run and own checks) ended after 7,369 s, at
08:49, with "sign-off of final passed".

The tops against release 1.1
-----------------------------

P29's partitions gave every recorded figure equal to P27's. The tops with
the mend, against release 1.1's P27 (``p27_release_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - base, P27
     - base, P29
     - final, P27
     - final, P29
   * - cells at synthesis / routed, with the spares
     - 8,713 / 14,775
     - 8,792 / 14,711
     - 8,713 / 14,576
     - 8,792 / 14,699
   * - spare-cell groups (cells)
     - 25 (275)
     - 27 (297)
     - 25 (275)
     - 26 (286)
   * - setup at SS (sign-off; flat, own check)
     - +15.5 ps; +6.7 ps
     - +6.8 ps; +6.7 ps
     - +18.4 ps; +9.6 ps
     - +19.0 ps; +9.6 ps
   * - hold at FF (sign-off; flat, own check)
     - +4.2 ps; +4.2 ps
     - +14.7 ps; +11.8 ps
     - +7.5 ps; +7.5 ps
     - +14.8 ps; +14.3 ps
   * - clock balance across the boundary, SS / TT / FF
     - 13.5 / 14.5 / 16.8 ps
     - 11.2 / 14.2 / 16.3 ps
     - 20.4 / 9.1 / 11.7 ps
     - 15.2 / 3.2 / 9.5 ps
   * - clock slew; port register skew at SS
     - 45.9 ps; 34.9 ps
     - 41.4 ps; 36.0 ps
     - 45.7 ps; 39.4 ps
     - 40.6 ps; 36.5 ps
   * - worst slew at SS (limit 320 ps)
     - 298.9 ps
     - 287.6 ps
     - 289.5 ps
     - 272.0 ps
   * - static IR drop, VDD / VSS
     - 1.43% / 1.46%
     - 1.43% / 1.46%
     - 1.44% / 1.47%
     - 1.44% / 1.47%
   * - mutants, all / control logic
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20

The flow's final report of each of the four configurations, one session
per mode and corner (``reports/final.summary``), gives twelve setup and hold
figures, func and shift at SS, TT and FF; read beside sign-off's
``report.json``, each agrees within 0.1 ps (at most 0.05 ps apart).

The benches' runs took 30.1 s (base partition), 41.1 s (base top), 84.8 s
(final partition) and 98.0 s (final top) in P29's sign-off runs, against
signoff's guide of 40 s.

Hand-off views
--------------

``NUM_CORES=2 make handoff`` in the same clone, started at 08:28 beside the
final top's own checks, found every stage of both revisions up to date and
wrote the hand-off views of both levels and revisions from P29's databases
in about 29 minutes. Each mode and corner read back from the delivered
netlist, SPEF, Liberty and SDC alone, against P29's sign-off reports: all
48 slacks agree within 0.01 ps and none is negative (least +5.28 ps, the
base partition's setup at SS; the tops' ``shift`` hold at SS +40.75 ps
base and +36.74 ps final). The table is in the integration notes, section
"Hand-off views".

What did not run
----------------

``make signoff`` did not run as one invocation from an empty folder: P29 is
three invocations (the third started twice) in one clone and build folder,
at three commits
(``efec37f``, ``8c2c5ff``, ``0cc8738``), the last two without a flow input
other than the clock-tree mend, whose effect on the levels built before it
is shown above. The release runs (``signoff run --release``) were not run
on P29's data.

The partitions' sign-off runs read the bench and reference model of
``efec37f`` (their reports' input hashes), since they ran before the clone
was moved to ``8c2c5ff``, which adds the bench case and changes the model
for a core reset. The tops' runs read those of ``8c2c5ff``, which equal
``0cc8738``'s.

Partitions' sign-off repeated
-----------------------------

Both partitions' sign-off runs were repeated, without ``--record``, in a
fresh clone of ``b1f7427`` (the bench, model, RTL, patches, constraints and
configurations of ``0cc8738``) with ``build/`` linked to P29's build
folder, after ``make moderation`` had rewritten the final revision's sources
with the same content. The two ran side by side with ``-j 7`` each, from
15:00 on the 24th, each with its own ``--out``::

    SIGNOFF PASS imsic_cluster-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imsic_cluster-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The reports' input hashes give ``tb/imsic_tb.sv`` and
``model/imsic_model.sv`` of ``0cc8738`` (and the final revision's patched
copies that the final top's run read). The ``record`` check found each of
the 18 recorded figures equal to P29's row in ``runs/signoff.csv`` (setup
+5.3 and +9.6 ps, hold +11.8 and +14.3 ps). Mutants: base 30 of 30 and 18
of 20 in control logic, final 29 of 30 and 20 of 20, with the survivors of
P29's runs. The runs took 1,567 s and 2,271 s (largest process 7.0 and
7.5 GiB); the benches' runs took 37.8 s and 90.8 s.

The README's lead picture, ``runs/imsic_top_base_spares.png``, is P29's
base top drawn from its final database (``make top-spares_image``, 27 spare
groups marked); ``runs/imsic_top_final_spares.png`` is P29's final top
(26 groups).
