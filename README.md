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
placed four times along the top's north edge. It comes in two revisions on
one floorplan: the base revision, and the final revision with per-hart
interrupt moderation, which is the base RTL with `eco/moderation/rtl.patch`
applied. Both levels have spare cells for metal-only changes.

![The base top with its spare-cell groups](runs/imsic_top_base_spares.png)

The base top of run P29, drawn from its final database: its outline, the
four partitions along the north edge and the two SRAMs outlined, and its 27
spare-cell groups in green. The other levels' pictures are in `runs/`.

The layouts at `main` are run P29's, at commit `0cc8738`
(`runs/p29_control_reset.rst`). All four configurations, both levels of both
revisions, give SIGNOFF PASS, and the project's own checks pass for both
revisions, from an empty build folder but in three invocations of
`make signoff` rather than one (Status, Open). The hand-off views of
`make handoff` are built from P29's databases. Every figure below is P29's;
the bench rows name the bench run that measures them.
Release 1.1 is commit `4ba950d`, whose layouts and figures are run P27's
(`runs/p27_release_1_1.rst`); `main` differs from it by a mend of the top's
control slave (`efec37f`) and of the clock-tree stage (`0cc8738`).

| target | specification | base revision | final revision | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1176 ps | partition +5.3 ps setup; top +6.8 ps; flat +6.7 ps (own check) | partition +9.6 ps; top +19.0 ps; flat +9.6 ps (own check) | P29 |
| hold at FF, 8 ps uncertainty | met | partition +11.8 ps; top +14.7 ps; flat +11.8 ps (own check) | partition +14.3 ps; top +14.8 ps; flat +14.3 ps (own check) | P29 |
| MSI to hart line | at most 11 cycles | 10 | 10 (moderation off) | bench `+test=latency` |
| claim to next top identity | at most 10 cycles | 5 | 5 (moderation off) | bench `+test=latency` |
| ingress | 1 MSI a cycle | 1.000 cycles per MSI | 1.000 | bench `+test=workload` |
| partition, one MSI and one claim | every 4 cycles | 4.000 per MSI, 3.969 per claim | 4.000, 3.969 | bench `+test=workload` |
| partition cells | about 24,000 | 25,807 at synthesis (`GUEST_FILES` = 3), 31,912 routed with 429 spares | 28,776 at synthesis, 35,078 routed with 440 spares | P29 |
| top's own cells | about 15,000 | 8,792 at synthesis, 14,711 routed with 297 spares | 8,792 at synthesis, 14,699 routed with 286 spares | P29 |
| SRAMs | 18 | 18 (4 x 4 partition macros, 2 top tables) | 18, the same macros | P29 |
| partition utilization, placed, without spares | 52% base, 56% final, 2 points either way | 52.47% (53.04% with spares) | 57.57% (58.16% with spares), same outline | P29 |
| spare cells | about 1 to 2% of a level's cells, a group within reach of any register | partition 39 groups (1.66% of its cells), no row point farther than 18.7 um from one (reach 20 um); top 27 groups (2.90%), 91.7 um (reach 100 um) | partition 40 groups (1.54%), 18.7 um; top 26 groups (2.79%), 91.7 um | P29 |
| top outline | about 1.6:1, partitions along the north edge | 524.99 x 328.05 um (1.60:1) | same floorplan (read from the base top's), `[frozen]` check passed | P29 |
| channels between partitions | at most 10 um | 9.72 um | same floorplan | P29 |
| SLVT share | at most 35% of cells | partition 0.7%, top 0.3% | partition 0.8%, top 0.7% | P29 |
| scan chains | 6 per partition, 4 at the top | 6 and 4, shift simulated through all 28 on the final databases | 6 and 4, shift simulated through all 28 on the final databases | P29 |
| routing | no overflow, no marker | 0 and 0 at both levels | 0 and 0 at both levels | P29 |
| static IR drop | 3% per rail, partition 1%, top 2% | partition 0.44% / 0.26%, top 1.43% / 1.46% (VDD / VSS) | partition 0.50% / 0.52%, top 1.44% / 1.47% | P29 |
| DRC, LVS | clean | clean at both levels | clean at both levels | P29 |
| slew and capacitance | Liberty's limits | met at both levels (top worst 287.6 ps at SS against 320) | met at both levels (top worst 272.0 ps) | P29 |
| clock slew | at most 60 ps | partition 23.5 ps, top 41.4 ps | partition 26.4 ps, top 40.6 ps | P29 |
| port register skew | within 5% of the period | partition 13.6 ps, top 36.0 ps at SS | partition 21.0 ps, top 36.5 ps at SS | P29 |
| clock balance across the boundary | within 30 ps | 11.2 ps at SS, 14.2 at TT, 16.3 at FF (own check) | 15.2 ps at SS, 3.2 at TT, 9.5 at FF (own check) | P29 |
| gate-level simulation | every run passes | 16 of 16 at both levels | 24 of 24 at both levels | P29 |
| mutants caught, all / control logic | signoff's bars, 85% / 70% | partition 30 of 30 / 18 of 20, top 29 of 30 / 19 of 20 | partition 29 of 30 / 20 of 20, top 30 of 30 / 19 of 20 | P29 |
| frozen outline, pins, pin order | unchanged between revisions | reference | unchanged at both levels (`[frozen]` passed) | P29 |

## Status

RTL freeze was declared at commit `ba1f798` for the base revision; one
fault has been mended since, in the top's control slave (`efec37f`).

| run | level, revision | verdict |
|---|---|---|
| P29 | partition, base | **SIGNOFF PASS**, 28 checks; repeated with `0cc8738`'s bench and model: **SIGNOFF PASS**, 29 checks (`record` among them) |
| P29 | partition, final | **SIGNOFF PASS**, 29 checks (the `[frozen]` table among them); repeated: **SIGNOFF PASS**, 30 checks |
| P29 | top, base (on the base partition's views) | **SIGNOFF PASS**, 29 checks (`levels` among them); flat timing PASS |
| P29 | top, final (on the final partition's views) | **SIGNOFF PASS**, 30 checks (`[frozen]` and `levels` among them); flat timing PASS |

What was run:
- P29 is `SIGNOFF_RECORD=1 make signoff` in a fresh clone with `build/`
  linked to an empty folder, on this 15-core machine with 47 GiB of memory
  and no swap. It ran in three invocations in that one clone and build
  folder, over two sessions, at `efec37f`, `8c2c5ff` and `0cc8738`; the only
  flow input that changed between them is the clock-tree stage in
  `0cc8738`. With it, the clock-tree stages of the three configurations
  built before it wrote databases equal byte for byte to their first ones,
  and every later stage of theirs was up to date, so the four layouts are
  what `0cc8738` builds (run record). Its recorded runs wrote
  `runs/signoff.csv`. The partitions' recorded runs read the bench and
  reference model of `efec37f`, from before a bench case and a model change
  for a core reset in `8c2c5ff`; the tops' read those of `0cc8738`. Both
  partitions' sign-off runs were therefore repeated on P29's layouts at
  `b1f7427`, with the bench and model of `0cc8738`, side by side on 7
  threads each: both passed, every recorded figure equal to P29's row
  (the `record` check), with the same mutant survivors.
- The flow's final report times each mode and corner in a session of its
  own; its twelve setup and hold figures of each configuration agree with
  sign-off's within 0.1 ps.
- `make handoff` on P29's databases: every mode and corner read back from
  the delivered netlist, SPEF, Liberty and SDC agrees with sign-off within
  0.01 ps, none negative (48 slacks; the least is +5.28 ps, the base
  partition's setup at SS).
- Own checks of both revisions: flat timing, scan shift through all 28
  chains, the four-state check and the figures pass.
- Memory: the tops' detailed routing (23.3 and 23.7 GB), ECO stages (21.1
  and 22.0 GB) and sign-off runs (17.1 and 17.8 GB) ran one at a time under
  the flow's memory lock; memory in use peaked at 38.2 GB of 47, and no
  process was ended by the kernel.

What was not run: `make signoff` as one invocation, and release runs
(`signoff run --release`) on P29's data (Open, below).

## Closed and open

Closed: the specification, interface and review tables (`doc/`); the RTL of
both levels at full size and frozen; the self-checking testbench and
reference model (coverage 100% of lines and branches at both levels, in CI);
the four-state reset check (both revisions); the constraints by level and
mode; the flow of both levels from RTL to GDS with an ECO stage on the routed
database; spare cells at both levels (`flow/scripts/spares.tcl`, held in CI
by the floorplan check, which fails on `tests/cases/spares_damage.tcl`); the
partition's views for the top, with an early view whose output arcs come
from the earliest paths, for hold; the clock balance across the boundary,
chosen for all three corners; the bump feed points of the top; CI in five
lanes side by side (17 steps); the hand-off views of both levels and
revisions (`make handoff`, with an SDC for each mode and corner that times
as sign-off does when read back from the delivered files) with the
integration notes (`doc/integration.rst`); `make signoff` without swap and
without anything outside the project; sign-off of all four configurations
(above). The final revision's review (`doc/design_review.rst`),
specification and interface are done, its RTL, model and bench patches are
in `eco/moderation/`, and its partition is placed on the base revision's
floorplan by a scripted stage (`flow/scripts/floorplan_from_base.tcl`).
Release 1.0 is commit `daaa6b8` (run P23). How each item was closed, with
its figures before and after, is in the run records (`runs/runs.rst`).

CI runs function, coverage and mutants of all four configurations. Its 17
steps passed on a clean clone of `41d4b28` with an empty HOME, with nothing
else running, in 2,194 s (37 minutes, against the 20 that CI aims at): the
final top's lane was the longest (2,194 s on 4 threads), then the final
partition's (1,956 s on 3). Later commits change the README only. Function
and mutants of a configuration run in one signoff run, whose groups run side
by side on its threads, and the short steps follow the partition flow in its
lane.

Open:
- No single `make signoff` has passed all eight steps in one invocation.
  P29 passed every step from an empty folder, but in three invocations
  (Status). At this machine's speed the tops took 7,626 s (base, to GDS)
  and 7,841 s (final, from the clock tree), and their sign-off runs 4,471
  and 6,108 s, so the whole run does not fit in one session beside the
  partitions.
- No release runs (`signoff run --release`) on P29's data, so `main` has no
  release.
- The ECO stage routes the whole top again in detail (P29: 2,995 and
  3,139 s, 21.1 and 22.0 GB). Routing only the changed nets, with the other
  nets held as special wiring, left corner-to-corner spacing faults against
  the held wires that sign-off's DRC found (`fbb586d` took it out); with
  keepouts at those corners, 23 were left after five attempts. A metal-only
  change on the spares needs this too.
- The base top's setup at SS is +6.8 ps, on an input-port path into
  ingress: the clock tree's latency balancing put no delay buffer ahead of
  the register tree, so ungated registers are clocked 83 ps before the
  ports' reference (the mean register arrival), and three hold buffers take
  228 ps of the port's 388 ps path. Why the builder left the buffer out was
  not traced.
- The base partition's setup at SS is +5.3 ps with the spares in its rows:
  it passes, with little margin.
- The top's spares are 2.90% (base) and 2.79% (final) of its own cells,
  above the usual 1 to 2%, because the top has few cells over a large row
  area and the reach, not the share, sets the count (the specification,
  section "Spare cells").
- The second and third ECO rounds read the extraction that the first round
  read, so the nets that the first round's balance edited keep the wire of
  their old route there.
- The top's sign-off configuration times the partitions by their views,
  which keep the latest clock-to-output arcs, so it cannot see hold out of
  the partitions; only flat timing can, and it is part of `make signoff`.
  The top's own hand-off Liberty has the same limit (`doc/integration.rst`).
- The hand-off SDC's `ctl_clk` budgets assume that a timer adds a generated
  clock's source latency at its ports, as OpenSTA does; no other timer was
  tried.
- The benches' runs took 37.8 s (base partition), 41.1 s (base top), 90.8 s
  (final partition) and 98.0 s (final top) in the sign-off runs above, against
  signoff's guide of 40 s, which makes gate-level simulation and mutants
  slow.
- CI takes 37 minutes on an idle machine, against the 20 it aims at; the
  final revision's function and mutant lanes set that time.
- Mutants that survive the default draw, each argued from the RTL and not
  shown by a test or a proof:
  - Base partition: a top-identity reload condition stuck at 1
    (`top_load` of hart 4's file 3), which only writes the value already
    held, and `!sweeping` stuck at 1 in the scheduler's hart requests,
    which cannot wait during the sweep.
  - Base top: `!serve` stuck at 0 in `u_cluster0`'s configuration port, a
    ready that the top never uses while a request is stalled; and, at both
    tops, `active_writes` stuck at 1 in the reset branch of `u_cluster2`'s
    bank 0. Out of reset that holds `changed_valid` high, so the file that
    bank 0 wrote last reloads its top identity every cycle; a row summary
    changes only at a write-back, after which the writing bank reloads that
    file's top identity anyway, so an extra reload writes the value already
    held, and before the sweep has reloaded every file both ports refuse
    requests and DELIVERY is 0, so no line shows a top identity.
  - Final partition: the clock at pin CLK of the clock gate of hart 6's
    HOLDOFF register (`u_moderation.u_holdoff_gate`) inverted. The gate
    opens only in reset and in the cycle after a HOLDOFF write is served,
    and inverted it makes the register take the same staged value half a
    cycle early. Neither reader of HOLDOFF looks in that cycle: a control
    read is served two cycles after the write at the earliest, and a claim
    in the load cycle finds the timer cleared by the write. The tool's
    proof did not decide it, and by this argument no test can kill it.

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
    make top-spares_image    # picture of a level with its macros outlined and spare groups
                             # marked (runs/LEVEL_REVISION_spares.png), drawn by KLayout
    scripts/worst_paths.py build/signoff/imsic_top-base/timing/func/SS/setup.rpt
                             # worst path of a sign-off path report, with its main stages
    scripts/release_figures.py   # a release record's tables from one make signoff's build folder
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
