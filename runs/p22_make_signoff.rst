P22: the tops' ECO with one detailed routing and a clock balance over three corners; ``make signoff`` at both levels and revisions
==================================================================================================================================

P22 is ``SIGNOFF_RECORD=1 make signoff`` in the clone of P20 and P21, at
commit ``e3901a4``, on the same machine (15 cores, 47 GiB of memory and a
40 GiB swap file, so ``TOP_SCHEDULE=parallel``). Each flow pins 8 threads,
the partitions' sign-off runs 3 jobs and the tops' 7. The build folder of
P21 was kept: every stage whose inputs' content was unchanged was reused,
so P22 is **not** a run from an empty build folder. The commits since
P21 change the tops' ECO stage (``flow/scripts/eco_round.tcl``, the new
``flow/scripts/eco_route.tcl`` and the ``eco`` rule of the ``Makefile``),
which is also an input of the partitions' ECO stage.

Causes from P21
---------------

P21's final top failed ``electrical`` (slew 408.1 ps against 320 at SS
behind an ``HB1xp67`` wire buffer), missed the flat clock balance at TT
and FF (30.7 and 36.5 ps against 30), and neither top finished inside a
session because each of the three ECO rounds routed the whole top in
detail (64 to 90 minutes and 7.5 CPU hours a round).

Before changing the flow, three things were measured on P21's final
database at SS:

.. list-table::
   :header-rows: 1

   * - parasitics in the session
     - setup (ps)
     - hold (ps)
     - top registers' mean clock arrival (ps)
   * - extracted SPEF (as sign-off)
     - +11.45
     - +23.15
     - 530.71
   * - global-route estimates
     - −16.56
     - −25.21
     - 599.03
   * - estimates, then the SPEF read over them
     - +11.45
     - +23.15
     - 530.71

Global-route estimates put the clock 68 ps late, so they cannot replace
the extraction in a repair round. In a session that reads a routed
database, ``insert_buffer`` after ``estimate_parasitics`` (global-route or
placement) stops with ``[ERROR EST-0104] inconsistent parasitics state``,
so the rounds cannot mix the two either. A round therefore reads the last
extraction only: nets that an earlier round split keep their old
extracted wire, new nets have none. Read that way on P21's final database
(the pre-round SPEF on the post-round netlist), setup comes out +3.86 ps
against +11.45 and the top's mean clock 14 ps early, with 205
``STA-1651`` warnings for pins that moved to other nets.

From P21's flat timing, the partition whose clock pin had no pad
(``u_cluster3``, fed from ``clkbuf_partition_3_4`` over a long wire) had
its flops 250.4 ps after that driver's output at SS, against 213.2 to
214.0 ps behind the other three partitions' pads; the driver's output
slew was 41.8 ps against 23.6. The partition's view gives one arrival
from the pin whatever the edge there, so the top's flow could not see
this.

Changes
-------

- The three repair sessions (SS, FF, SS) route globally and place only;
  ``eco_route.tcl`` routes the top in detail once after them, checks the
  router's markers, places fillers and writes the extraction that the
  final stage reads.
- The SS sessions leave the weak cells (``*x1p*``, ``*xp*``) out of
  ``repair_design`` and ``repair_timing``.
- The clock balance of the first round: one session each at TT and FF
  writes the arrivals first; every partition's clock pin gets a pad if it
  has none; the root step and the pad step are measured at SS by one trial
  buffer each; the root buffers and pads are chosen as the fewest changes
  that keep every partition within 20 ps of the top's registers at SS, TT
  and FF, and a second pass corrects the first with the steps that its
  buffers really made.

The first attempt (commit ``ea46368``) balanced with a BUFx12's delay
(24.5 ps at SS) as its step and no pad rule. On P21's databases, its
choice for the final top was three root buffers, which added 17 ps each
where 24.5 was assumed, and left ``u_cluster3`` without a pad; it was
stopped in detailed routing once the flat data above were read. The
second attempt (``a6616c9``) stopped in its first round on a Tcl name
clash (``can't set "moved": variable is array``), fixed in ``e3901a4``.

Tops
----

Both tops started their ECO stages at 03:09 from P21's detailed routes,
side by side, beside the partitions' sign-off runs. The flow's figures of
each step, one corner a session:

.. list-table::
   :header-rows: 1

   * - step
     - base top
     - final top
   * - detailed route, extracted (SS setup / FF hold)
     - +27.4 / −37.3 ps
     - −78.5 / −8.1 ps
   * - Vt swaps
     - none
     - 33 cells to SLVT, setup +8.3 ps
   * - round 1, SS: balance (net change)
     - 2 root buffers more, a pad more at ``u_cluster1`` and one fewer at
       ``u_cluster2``
     - 4 root buffers more, a first pad at ``u_cluster3``, two pads more at
       ``u_cluster0`` and one more at ``u_cluster1`` and ``u_cluster2``
   * - round 1, SS: ``repair_design``
     - 5 slew violations, 2 cells resized, 3 buffers
     - 5 slew violations, 2 cells resized, 3 buffers
   * - round 2, FF: before / hold buffers
     - −13.4 ps / 128
     - −13.7 ps / 83
   * - round 3, SS: before
     - setup +14.4 ps, nothing to repair
     - setup +19.2 ps, nothing to repair
   * - detailed routing, once
     - 92.3 min, 7.2 CPU h, 0 markers
     - 91.0 min, 7.1 CPU h, 0 markers
   * - whole ECO stage
     - 6,147 s
     - 6,079 s

The balance's own forecast, in ps from the top's registers' mean at each
corner (partitions ``u_cluster0`` to ``u_cluster3``)::

    base   SS  -0.8 +16.0 -14.9  -4.2   TT +10.5 +17.0 +0.7 +12.4   FF +14.8 +16.0 +7.6 +19.1
    final  SS  -1.0 -14.8 -14.3 -15.9   TT +10.3  -7.1 +1.1  +9.5   FF +14.8  -4.0 +7.8 +21.8

and what flat timing found on the routed tops::

    base   SS -16.4  +2.0 -29.3 -19.7   TT  -3.3  +4.6 -12.3  -1.3   FF  +2.5  +5.0 -4.3  +6.8
    final  SS -12.3 -26.5 -24.9 -13.9   TT  +0.9 -17.0  -7.8  +7.0   FF  +6.8 -12.6 +0.2 +16.3

At SS the partitions' flops came within 6 ps of the forecast, except the
final top's ``u_cluster3`` (18 ps later), and the top's registers came
18 ps (base) and 16 ps (final) later than forecast. Both misses sit behind
a buffer that the round inserted at the far end of a long wire: the last
root delay buffer drives the wire to the top's tree, and ``u_cluster3``'s
new pad sits at its pin, 60 um and more from the tree buffer that feeds
it. The extraction that the round reads has no wire for the new net, and
the old net's wire no longer ends at a pin of the new buffer, so the
round measured both without the wire's delay. The base top's balance ends
at 29.4 ps at SS against 30. Not yet changed: insert the root delay
buffers ahead of the chain, beside the clock port, where the new nets are
a few microns long, and place a new pad at the driver's end of its wire.

The flow's own final report, three corners in one session, reads setup
−38.5 ps (base) and +18.5 ps (final) at SS; as in P18 and P21 the input
budgets' reference register and the ``ctl_clk`` latency are taken across
the loaded corners there, and sign-off, one corner a session, reads
otherwise.

Sign-off runs, ``-j 7`` each, side by side from 04:58::

    SIGNOFF PASS imsic_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS imsic_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

in 122 and 131 minutes (DRC 7,324 and 7,858 s). ``record`` wrote 18
figures of each to ``runs/signoff.csv``; the final top's row is its
first.

.. list-table::
   :header-rows: 1

   * - figure
     - base top, P18
     - base top, P22
     - final top, P21 (no ``[frozen]``)
     - final top, P22
   * - setup at SS
     - +12.9 ps
     - +32.8 ps
     - +11.4 ps
     - +17.2 ps
   * - hold at FF
     - +14.7 ps
     - +7.5 ps
     - +7.2 ps
     - +6.9 ps
   * - worst slew at SS (limit 320 ps)
     - met
     - 281.9 ps
     - 408.1 ps, failed
     - 279.4 ps
   * - clock slew at TT
     - 46.3 ps
     - 46.3 ps
     - 47.1 ps
     - 47.0 ps
   * - port skew at SS (limit 58.8 ps)
     - 38.4 ps
     - 43.4 ps
     - 35.8 ps
     - 35.4 ps
   * - IR drop VDD / VSS (top's share 2%)
     - 1.43% / 1.46%
     - 1.43% / 1.46%
     - 1.44% / 1.47%
     - 1.44% / 1.47%
   * - cells placed
     - 14,424
     - 14,433
     - 14,262
     - 14,265
   * - standard-cell area
     - 1,980.5 um2
     - 1,981.7 um2
     - 1,966.2 um2
     - 1,967.5 um2
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The final top's three survivors are P21's; ``+test=moderation_harts``,
added after P22, catches two of them (README).

Own checks
----------

``scripts/signoff_all.sh`` ran the project's own checks after each top's
sign-off run, on the netlists and SPEF of the sign-off runs::

    base:  FLAT PASS func and shift at SS, TT and FF, extracted parasitics, propagated clocks
           SCAN PASS imsic_top base: 28 chains of 564 to 991 flops, 1151 cycles, clock gates open on scan_en alone
           FOURSTATE PASS, FIGURES PASS imsic_cluster base, FIGURES PASS imsic_top base
    final: FLAT PASS func and shift at SS, TT and FF, extracted parasitics, propagated clocks
           SCAN PASS imsic_top final: 28 chains of 564 to 1069 flops, 1229 cycles, clock gates open on scan_en alone
           FOURSTATE PASS, FIGURES PASS imsic_cluster final, FIGURES PASS imsic_top final

.. list-table:: Flat timing, worst of ``func`` and ``shift``
   :header-rows: 1

   * - figure
     - base, P18
     - base, P22
     - final, P21
     - final, P22
   * - setup at SS
     - +12.9 ps
     - +14.7 ps
     - +11.0 ps
     - +11.2 ps
   * - hold at FF
     - +12.2 ps
     - +7.8 ps
     - +6.3 ps
     - +6.9 ps
   * - clock balance SS / TT / FF (limit 30 ps)
     - 9.1 / 18.6 / 23.5 ps
     - 29.4 / 12.2 / 6.8 ps
     - 15.8 / 30.7 / 36.5 ps
     - 26.5 / 17.0 / 16.3 ps

``make signoff`` then ended::

    PASS partition_base
    PASS partition_final
    PASS top_base
    PASS top_final
    PASS signoff_partition_base
    PASS signoff_partition_final
    PASS signoff_top_base
    PASS signoff_top_final

4 hours 21 minutes after it started, exit 0.

Partitions
----------

The partitions' ECO stages ran again, since ``eco_round.tcl`` and
``eco_route.tcl`` are inputs of that stage too, and wrote the same
databases: every later stage and every view was up to date. Their
sign-off runs (``-j 3``, beside the tops) ended::

    SIGNOFF PASS imsic_cluster-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imsic_cluster-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 76 and 98 minutes, with ``runs/signoff.csv`` unchanged (every figure
equal to P16's and P17's) and the same survivors as P21. Their release
runs (``signoff run ... --release -j 2``) were started by hand at 05:40,
beside the tops' sign-off runs::

    SIGNOFF PASS imsic_cluster-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imsic_cluster-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the ``record`` check among the passes (P22's figures against the
recorded ones).

Hand-off views
--------------

``NUM_CORES=2 make handoff`` built the views of both levels and revisions
from P22's databases into ``build/handoff`` (not committed) and read each
back. The read-back of the top's ``shift`` SDC gives hold −19.3 ps (base)
and −15.3 ps (final) at SS, the gap that the README lists under Open; in
``func`` it gives setup +32.7 and +17.1 ps and hold +25.1 and +23.1 ps at
SS.

Pictures
--------

``runs/imsic_top_base_routed.png`` and ``runs/imsic_top_final_routed.png``
are P22's routed tops, drawn by ``make top-routed_image`` with the placement
density shown, since at 600 pixels across the top's cells and wires are
smaller than a pixel: the partitions along the north edge (full), the two
tables and the top's logic beside them and along the channels.

Not run
-------

No run from an empty build folder; no release run of either top (each
takes about as long as its recorded run, and they did not fit in this
session), so no release was made.
