# Portrusk-IMSIC

Portrusk-IMSIC is the MSI translation and interrupt-file engine of a 128-core
server processor, one per 64-core die, on ASAP7 at 850 MHz. It takes
message-signalled interrupts as AXI4 writes, translates each one through a
256-entry device table and a 2048-entry MSI table, and sets a pending bit in
the interrupt file of the target hart. Each of the 64 harts of a die has a
supervisor file and three guest files of 1,024 identities, and claims the
lowest identity that is pending and enabled. MSIs for guests that are not
resident go to a notice queue for the hypervisor.

The design has two levels: the top `imsic_top` (ingress, translation, notice
queue, control port, routing, two SRAMs) and the partition `imsic_cluster`
(the interrupt files of 16 harts, four 256x128 SRAMs), hardened once and
placed four times along the top's north edge.

![The routed partition](runs/imsic_cluster_base_routed.png)

The picture is the routed partition of run P16 (`runs/p16_cluster_views.rst`):
the four SRAMs on the south edge, the bank logic in the channels between
them, and the file state above. P23 rebuilt the same database.

Release 1.0 (commit `daaa6b8`) ships both revisions: the base revision and the
final revision with per-hart interrupt moderation, on one floorplan. Both
are signed off at both levels by one `make signoff` from a clean checkout
with an empty build folder (P23, `runs/p23_make_signoff.rst`, at commit
`7191626`), and each level's `signoff run --release` passed. The commits
from `7191626` to `daaa6b8` change only the README, `runs/`, a note in
`doc/integration.rst` and the test command's lanes (`scripts/ci.sh`), none
of which `make signoff` reads. The targets and what P23 measured against
them:

| target | specification | base revision | final revision | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1176 ps | partition +14.6 ps setup; top +32.8 ps; flat +14.7 ps (own check) | partition +11.2 ps; top +17.2 ps; flat +11.2 ps (own check) | P23 |
| hold at FF, 8 ps uncertainty | met | partition +11.4 ps; top +7.5 ps; flat +7.8 ps (own check) | partition +9.7 ps; top +6.9 ps; flat +6.9 ps (own check) | P23 |
| MSI to hart line | at most 11 cycles | 10 | 10 (moderation off) | bench `+test=latency` |
| claim to next top identity | at most 10 cycles | 5 | 5 (moderation off) | bench `+test=latency` |
| ingress | 1 MSI a cycle | 1.000 cycles per MSI | 1.000 | bench `+test=workload` |
| partition, one MSI and one claim | every 4 cycles | 4.000 per MSI, 3.969 per claim | 4.000, 3.969 | bench `+test=workload` |
| partition cells | about 24,000 | 25,807 at synthesis (`GUEST_FILES` = 3), 31,515 routed | 28,776 at synthesis, 34,632 routed | P16, P17, P23 |
| top's own cells | about 15,000 | 8,713 at synthesis, 14,433 routed | 8,713 at synthesis, 14,265 routed | P23 |
| SRAMs | 18 | 18 (4 x 4 partition macros, 2 top tables) | 4 in the partition | P16, P18, P17 |
| partition utilization | 52% base, 56% final, 2 points either way | 52.47% placed | 57.57% placed, same outline | P16, P17, P23 |
| top outline | about 1.6:1, partitions along the north edge | 524.99 x 328.05 um (1.60:1) | same floorplan (read from the base top's), `[frozen]` check passed | P23 |
| channels between partitions | at most 10 um | 9.72 um | same floorplan | P18 |
| SLVT share | at most 35% of cells | partition 0.7%, top 0.4% | partition 0.8%, top 0.6% | P23 |
| scan chains | 6 per partition, 4 at the top | 6 and 4, shift simulated through all 28 on the final databases | 6 and 4, shift simulated through all 28 on the final databases | P23 |
| routing | no overflow, no marker | 0 and 0 at both levels | 0 and 0 at both levels | P23 |
| static IR drop | 3% per rail, partition 1%, top 2% | partition 0.44% / 0.26%, top 1.43% / 1.46% (VDD / VSS); 1.87% / 1.72% together | partition 0.51% / 0.52%, top 1.44% / 1.47%; 1.95% / 1.99% together | P23 |
| DRC, LVS | clean | clean at both levels | clean at both levels | P23 |
| slew and capacitance | Liberty's limits | met at both levels (top worst 281.9 ps at SS against 320) | met at both levels (top worst 279.4 ps) | P23 |
| clock slew | at most 60 ps | partition 23.8 ps, top 46.3 ps | partition 26.2 ps, top 47.0 ps | P23 |
| port register skew | within 5% of the period | partition 18.9 ps, top 43.4 ps at SS | partition 22.5 ps, top 35.4 ps at SS | P23 |
| clock balance across the boundary | within 30 ps | 29.4 ps at SS, 12.2 at TT, 6.8 at FF (own check) | 26.5 ps at SS, 17.0 at TT, 16.3 at FF (own check) | P23 |
| gate-level simulation | every run passes | 16 of 16 at both levels | 24 of 24 at both levels | P23 |
| frozen outline, pins, pin order | unchanged between revisions | reference | unchanged at both levels (`[frozen]` passed) | P23 |

## Status

RTL freeze is declared: the RTL of commit `ba1f798` is frozen for the base
revision, and the final revision is that RTL with `eco/moderation/rtl.patch`
applied. The figures above come from P23, one `SIGNOFF_RECORD=1 make
signoff` in a fresh clone of commit `7191626` with `build/` linked to an
empty folder, on a 15-core machine with 47 GiB of memory and 40 GiB of
swap. It built both revisions of both levels from synthesis, ran `signoff`
at each level with every run recorded in `runs/signoff.csv`, and ran the
project's own checks, in 3 hours 25 minutes, with all eight of its steps
passed. Every flow figure and every recorded figure of both revisions
equals P22's, so the flow repeats exactly at its pinned 8 threads on a new
machine.

| run | level, revision | verdict | release run |
|---|---|---|---|
| P23 | partition, base | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks (`record` among them) |
| P23 | partition, final | **SIGNOFF PASS**, 29 checks (the `[frozen]` table among them) | **SIGNOFF PASS**, 30 checks |
| P23 | top, base (on the base partition's views) | **SIGNOFF PASS**, 29 checks (`levels` among them) | **SIGNOFF PASS**, 30 checks |
| P23 | top, final (on the final partition's views) | **SIGNOFF PASS**, 30 checks (`[frozen]` and `levels` among them) | **SIGNOFF PASS**, 31 checks |

- Partition, base: setup +14.6 ps at SS, hold +11.4 ps at FF, clock slew
  23.8 ps at TT, port skew 18.9 ps at SS, mutants 30 of 30 and 18 of 20
  in control logic.
- Partition, final: outline, ports, pins and pin order unchanged against
  the base revision; setup +11.2 ps, hold +9.7 ps, clock slew 26.2 ps,
  utilization 57.57%, mutants 29 of 30 and 20 of 20.
- Top, base: setup +32.8 ps at SS, hold +7.5 ps at FF, port skew 43.4 ps
  at SS, clock slew 46.3 ps at TT, IR drop 1.43% / 1.46% (VDD / VSS), slew
  281.9 ps at worst against 320, gatesim 16 of 16, mutants 29 of 30 and 19
  of 20.
- Top, final: outline, pins and pin order unchanged against the base top
  (`[frozen]`); setup +17.2 ps at SS, hold +6.9 ps at FF, port skew
  35.4 ps at SS, clock slew 47.0 ps at TT, IR drop 1.44% / 1.47%, slew
  279.4 ps at worst, gatesim 24 of 24, mutants 30 of 30 and 19 of 20 (with
  `+test=moderation_harts`, which P22's recorded run did not yet have).
- Own checks (`scripts/signoff_all.sh` after each top's run): flat timing
  of both netlists meets setup and hold in `func` and `shift` at SS, TT and
  FF (base +14.7 ps and +7.8 ps, final +11.2 ps and +6.9 ps), and the clock
  balance across the boundary (base 29.4 / 12.2 / 6.8 ps, final 26.5 / 17.0
  / 16.3 ps at SS / TT / FF, limit 30); scan shift through all 28 chains;
  the four-state check; the figures of both levels.

## Closed and open

Closed: the specification, interface and review tables (`doc/`), the RTL of
both levels at full size and frozen, the self-checking testbench and
reference model (coverage 100% of lines and branches at both levels, in CI),
the four-state reset check (both revisions), the constraints by level and
mode, the flow of both levels from RTL to GDS with an ECO stage on the
routed database, the partition's views for the top, the bump feed points of
the top, CI in five lanes side by side (16 steps), the hand-off views of
both levels and revisions (`make handoff`, built in P23's clone from P23's databases, with an SDC for
each mode and corner that times as sign-off does when read back) with the integration
notes (`doc/integration.rst`), and release 1.0: both revisions signed off
at both levels with the own checks passing, by one `make signoff` from an
empty build folder (P23), and a release run passing at each level.

Closed by P16 to P18, each with its cause in the run records: the top's port
skew (the first ECO round delays the clock driver of port registers clocked
too early, counting arrivals as signoff does; P14 65.1 ps, P18 38.4 ps), flat
hold out of the partitions (the partition's views now carry an early view
whose output arcs come from the earliest paths, which the top's flow reads
for hold, and derated input constraints; P14 −40.7 ps, P18 +48.2 ps at FF),
flat hold into the partitions in `shift` (a fault of the own check, which
took the top's mean clock arrival with the clock gates held shut; P14
−23.1 ps, P18 +15.3 ps), the clock balance at SS (balanced to the
partitions' mean register arrival, not their latest; P14 34.5 ps, P18
9.1 ps), and the final partition's clock slew (clock gates sized by their
registers' spread too; P15 69.6 ps, P17 26.2 ps).

Closed by P22: the final top's slew at SS (P21 408.1 ps behind an
`HB1xp67` wire buffer that an SS repair session judged without its wire;
P22 279.4 ps at worst, with the weak cells out of the SS sessions), the
clock balance across the boundary at TT and FF (P21 30.7 and 36.5 ps; the
balance is now chosen for all three corners, and every partition's clock
pin gets a pad, since the view cannot show a slow edge at the pin), and the
time of the tops' ECO stage (one detailed routing after the three repair
sessions: 101 to 102 minutes a top beside the other, where P21's rounds
took 64 to 90 minutes each).

Closed by P23: the run from an empty build folder (3 hours 25 minutes on
this machine, where P20 to P22 had needed more than one session on the
last one) and the release runs of all four sign-off configurations.

CI takes about 10 minutes. With the spares' self-test it has 16 steps,
which passed at commit `538a62c` in 959 s beside other flow runs on this
machine. On this machine with nothing else running, a
clean clone's `.ci/run` passed its 15 steps in 622 s at commit `f035e1d`,
where the lanes of commit `7191626` (18 steps) took 707 s. Function and
mutants of a configuration now run in one signoff run, whose groups run
side by side on its threads, and the short steps follow the partition flow
in its lane. Most of the fall from the 28 minutes measured at `4096204` is
the machine, which runs about three times as fast as that one. The longest
lane is the final partition's function and mutants (622 s).

The final revision: its review (`doc/design_review.rst`), specification and
interface are done, its RTL, model and bench patches are in
`eco/moderation/` and pass the bench, coverage and mutants at both levels,
in CI too. Its partition is placed on the base revision's floorplan by a
scripted stage (`flow/scripts/floorplan_from_base.tcl`), and both of its
levels are signed off with outline, ports, pins and pin order unchanged.

Release 1.1 is under way on the same floorplan and frozen RTL. Its
changes below are in the flow since release 1.0 (`daaa6b8`). None of them
has yet been through a complete `make signoff` from an empty build folder,
so the targets table and the verdicts above still come from P23 and release
1.0. P26 (`runs/p26_make_signoff_partial.rst`) ran one from an empty folder
at `f933307` and was stopped at the tops' ECO stage, after both partitions,
built with spares, had passed sign-off.

| change | where | measured so far |
|---|---|---|
| spare cells at both levels, placed after scan stitching, tied, held by the floorplan check | `flow/scripts/spares.tcl`, the specification's section "Spare cells" | P25 and P26: base partition with 39 groups (429 cells, 1.66%) **SIGNOFF PASS**, 29 checks, setup +5.3 ps at SS, hold +11.8 ps at FF; final partition with 40 groups (440 cells) **SIGNOFF PASS**, 30 checks, +9.6 / +14.3 ps; base top placed with 25 groups and checked |
| the final stage times each sign-off mode at each corner in a session of its own | `flow/scripts/final.tcl` | on P23's base top, all twelve setup and hold figures equal sign-off's (setup +32.8 ps at SS, hold +7.5 ps at FF, shift hold +25.2 ps at SS), where the three-corner report read −38.5 and −124.7 ps |
| hand-off SDC for each mode and corner, read back from the delivered files alone against sign-off, 2 ps tolerance | `flow/scripts/handoff_views.tcl`, `scripts/handoff.sh`, `doc/integration.rst` | on P23's views, all 48 read-back slacks within 0.01 ps of sign-off's, none negative |
| clock balance across the boundary judged with the extracted wires of every net that the balance edits | `flow/scripts/eco_round.tcl`, `runs/p24_top_balance_wires.rst` | flat timing 17.6 / 6.9 / 11.0 ps (base) and 15.3 / 7.2 / 14.9 ps (final) at SS / TT / FF, on P23's routed tops with the ECO stage run again; signoff's timing group only |
| `make signoff` guards its memory: the tops' detailed routing and ECO stages hold a lock, the tops' sign-off runs wait for 12 GiB; peak memory per stage in the stage log; memory in use sampled; the tops run side by side by default | `flow/scripts/run_stage.sh`, `scripts/signoff_flow.sh`, `scripts/signoff_all.sh` | P26: the final top's routing waited 2,109 s for the base top's (23.7 GB) and then ran; the run's time on this machine without swap is not yet measured |
| stage stamps no longer depend on where the checkout stands (inputs named from its root) | `flow/scripts/run_stage.sh` | a build folder copied to another clone is up to date there |

Open:
- Release 1.1 itself: one `make signoff` from a clean checkout with an
  empty build folder, on this machine without swap, with every stage above
  in it, then `signoff run --release` at the four configurations, the
  release record (worst setup path at SS and worst hold path at FF of each
  level and revision, the flow's figures beside sign-off's, the
  before-and-after table with the spares counted), the pictures with the
  spare groups marked (`make spares_image`), and `make handoff` on that
  run's data.
- The ECO stage still routes the whole top again in detail (2.5 of the
  2.8 CPU hours of a first routing in P23, 21.4 GB). Routing only the
  changed nets in a scratch session that holds every other net as special
  wiring was tried on P23's routed tops: 297 and 207 nets routed with no
  router marker, but sign-off's DRC found 9 corner-to-corner spacing faults
  on M2 and M3 (M2.S.6, M3.S.6) at the base top and failed at the final
  top too, so it was taken out of the flow again (`fbb586d`).
- The base partition's setup at SS fell from +14.6 to +5.3 ps with the
  spares in its rows (P25, P26); it passes, with less margin.
- The top's spares are 2.73% of its own cells, above the usual 1 to 2%,
  because the top has few cells over a large row area and the reach, not
  the share, sets the count (the specification, section "Spare cells").
- The second and third ECO rounds read the extraction that the first round
  read, so the nets that the first round's balance edited keep the wire of
  their old route there (the port registers' delayed clock drivers by up to
  the branch wire's delay).
- The top's sign-off configuration times the partitions by their views,
  which keep the latest clock-to-output arcs, so it cannot see hold out of
  the partitions; only flat timing can, and it is part of `make signoff`.
  The top's own hand-off Liberty has the same limit (`doc/integration.rst`).
- The hand-off SDC's `ctl_clk` budgets assume that a timer adds a generated
  clock's source latency at its ports, as OpenSTA does; no other timer was
  tried.
- The final top's bench (106,168 cycles) takes 45.5 s for all its runs in
  P23 (78 s on P22's busy machine) against signoff's guide of 40 s, which
  makes gate-level simulation and mutants slow.

The testbench catches the mutants at both levels above the bars (at the top
29 of 30 over all modules and 19 of 20 in control logic, at the partition 30
of 30 and 18 of 20 in the base revision, 29 of 30 and 20 of 20 in the final
revision, with the default draw). The base revision's survivors are argued
to change nothing that a port can show: a ready of the configuration port
that the top never uses while a request is stalled, top-identity reloads
that write the value already held or that happen in reset, before the sweep
reloads every file, and a sweep condition on hart requests that cannot wait
during the sweep. The reset-time reload (bank `changed_valid`, at the top's
draw) was reasoned about, not shown by a test. Its eight runs take about
32 s together. The final partition's survivor (P17 and P20: the clock at
pin CLK of the clock gate of hart 6's HOLDOFF register,
`u_moderation.u_holdoff_gate`, inverted) is not caught by the bench and has
no test of its own. Read from the RTL, and not shown by a test or a proof
(the tool's proof did not decide it), it changes nothing that a port can
show in cycle-based simulation: the gate opens only in reset and in the
cycle after a HOLDOFF write is served (the staged load), and inverted it
makes the register take the same staged value half a cycle early, at the
falling edge of that cycle. Only two things read HOLDOFF, and neither in
that cycle: the control port takes a request at most every other cycle, so
a read is served two cycles after the write at the earliest, and a claim in
the load cycle finds the timer cleared by the write, not loaded. It stands
as a weakness of the final revision's bench: by this argument no test can kill it. At the final
top, P21's and P22's recorded runs (default draw) caught 29 of 30 over all
modules and 18 of 20 in control logic, and left bit 3 of hart 8's arrival
count in `u_cluster1` stuck at 0 and hart 6's arrival match in `u_cluster1`
stuck at 1 (an arrival for another hart counted for hart 6).
`+test=moderation_harts`, in the run of `moderation_holdoff`, was added
after P22 and catches both: P23's recorded run of the final top, the
first with it, caught 30 of 30 and 19 of 20. It holds every hart of
every partition with HOLDOFF 1023 and COUNT_THRESHOLD 8 after a claim and
sends each hart eight arrivals, one route per hart in bank 0 or 1: each hart
must stay held until its own eighth arrival and be released by it, at least
491 cycles before its timer ends. The one survivor, `active_writes` stuck at
1 at the reset of `changed_valid` in `u_cluster2`'s bank 0, is not a change
in reset: out of reset it holds `changed_valid` high, so the file that bank
0 wrote last reloads its top identity in every cycle. Read from the RTL, and
not shown by a proof, it changes no port. A row summary changes only at a
write-back, and the writing bank reloads that file's top identity in the
next cycle, so an extra reload writes the value already held. Before the
sweep has reloaded every file both ports refuse requests and DELIVERY is 0,
so no line shows a top identity. Like the base revision's reset-time reload
above, it stands as a weakness that no test can remove. The new test adds
4,730 cycles to the final revision's runs (106,168 in all); they took 78 s
together on P22's busy machine and 45.5 s in P23's sign-off run of the
final top, against signoff's guide of 40 s.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and jq.

## Use

    scripts/ci.sh            # the test command: function checks and coverage, mutants,
                             # four-state check, partition flow and checks, early sign-off
    make cluster-place       # partition from RTL through detailed placement
    make cluster-gds         # on through the clock tree, routing, ECO and GDS
    make cluster-views       # LEF and Liberty of the routed partition
    make top-place           # top, with the views of the routed partition
    make cluster-check       # floorplan and scan targets of the placed partition
    make top-bumps           # bump feed points of the top's grid, as its [power] sources
    make signoff             # both revisions, both levels to GDS, signoff at each, then flat
                             # timing, scan shift, four-state check and figures on the final data,
                             # independent steps side by side (scripts/signoff_flow.sh);
                             # SIGNOFF_RECORD=1 records, SIGNOFF_RELEASE=1 adds release runs
    make moderation          # final revision's sources in build/moderation, from the
                             # frozen ones and the patches in eco/moderation
    make REVISION=final cluster-gds   # final revision, placed on the base revision's floorplan
                                      # (after make cluster-floorplan, which writes that)
    make handoff             # hand-off views of both levels and revisions in build/handoff, each
                             # mode and corner timed back against sign-off's figures in
                             # build/signoff (SIGNOFF_RUNS names other run folders)
    scripts/handoff.sh --self-test   # that read-back check on the bad inputs in tests/cases,
                                     # on the views of make handoff
    scripts/scan_shift.py --level imsic_cluster --odb build/imsic_cluster/base/5_4_detail_place.odb

`build/` holds every result and is not committed. The layout of the
repository:

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench and reference model |
| `constraints/` | SDC by level, with both modes |
| `flow/` | ORFS synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/` | the project's own checks and their inputs |
