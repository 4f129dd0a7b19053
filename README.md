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

The picture is the routed partition of run P13 (`runs/p13_cluster_signoff.rst`):
the four SRAMs on the south edge, the bank logic in the channels between
them, and the file state above.

## Status

RTL freeze is declared: the RTL of commit `ba1f798` is frozen for the base
revision, and the final revision is that RTL with `eco/moderation/rtl.patch`
applied. The figures below come from these runs, each with a full recorded
`signoff` run (`runs/signoff.csv`) and the project's own checks on the same
data, all committed with this README:

| run | level, revision | flow commit | verdict |
|---|---|---|---|
| P13 | partition, base | `1c00a2b` | **SIGNOFF PASS**, 28 checks |
| P14 | top, base (on P13's views) | `1c00a2b`, ECO `8250a92` | SIGNOFF FAIL, 28 checks pass; port skew at SS |
| P15 | partition, final | `ea2ec7a` | SIGNOFF FAIL, 28 checks pass; clock slew at 6 pins (pending) |
| none | top, final | not built | not signed off |

- Partition, base (P13): every check passes. The last hold miss of P11 is
  gone: hold is now repaired a second time on global-route parasitics.
- Top, base (P14): 28 checks pass, `levels` among them now that the
  partition passes, with setup +9.0 ps at SS, hold +13.7 ps at FF, slew and
  capacitance met, IR drop 1.44% / 1.46% and gatesim 16 of 16. One check
  fails: port skew at SS, 65.1 ps against 58.8, on two notice-queue port
  registers (47.4 ps in P12), which now stands in `signoff/pending`.
- Partition, final (P15): placed on the base revision's floorplan by a
  scripted stage, with ports, pins, pin order and outline unchanged
  (`[frozen]` check). Everything passes but clock slew: 69.6 ps at TT on 6
  pins behind one clock-gate clone (limit 60), which stands in
  `signoff/pending` with its cause.
- Own checks on the base revision's final data: scan shift through all 28
  chains and the four-state check pass. Flat timing meets setup (+9.0 ps at
  SS) and, in `func`, hold into the partitions at SS and TT, but fails
  hold out of the partitions (down to −40.7 ps at FF), hold into them in
  `shift` (down to −23.1 ps at FF), and the clock balance at SS by 4.5 ps
  (34.5 ps, limit 30; TT 25.3, FF 24.1).

The partition of the base revision is signed off. The design as a whole is
**not signed off**: the top's base revision fails sign-off on port skew,
flat timing fails hold across the boundary, the final revision's partition
misses clock slew, and the final revision's top is not built.

| target | specification | base revision | final revision | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1176 ps | partition +10.1 ps setup (sign-off); top +9.0 ps; flat +9.0 ps (own check) | partition +5.5 ps | P13, P14, P15 |
| hold at FF, 8 ps uncertainty | met | partition +10.5 ps; top +13.7 ps; flat **−40.7 ps** out of the partitions (own check) | partition +13.8 ps | P13, P14, P15 |
| MSI to hart line | at most 11 cycles | 10 | 10 (moderation off) | bench `+test=latency` |
| claim to next top identity | at most 10 cycles | 5 | 5 (moderation off) | bench `+test=latency` |
| ingress | 1 MSI a cycle | 1.000 cycles per MSI | 1.000 | bench `+test=workload` |
| partition, one MSI and one claim | every 4 cycles | 4.000 per MSI, 3.969 per claim | 4.000, 3.969 | bench `+test=workload` |
| partition cells | about 24,000 | 25,807 at synthesis (`GUEST_FILES` = 3), 31,500 routed | 28,776 at synthesis, 34,585 routed | P13, P15 |
| top's own cells | about 15,000 | 8,719 at synthesis, 14,616 routed | not built | P14 |
| SRAMs | 18 | 18 (4 x 4 partition macros, 2 top tables) | 4 in the partition; top not built | P13, P14, P15 |
| partition utilization | 52% base, 56% final, 2 points either way | 52.47% placed | 57.57% placed, same outline | P13, P15 |
| top outline | about 1.6:1, partitions along the north edge | 524.99 x 328.05 um (1.60:1) | not built | P14 |
| channels between partitions | at most 10 um | 9.72 um | not built | P14 |
| SLVT share | at most 35% of cells | partition 0.7%, top 0.4% | partition 0.9% | P13, P14, P15 |
| scan chains | 6 per partition, 4 at the top | 6 and 4, shift simulated through all 28 on the final databases | 6 per partition | P13, P14 |
| routing | no overflow, no marker | 0 and 0 at both levels | 0 and 0 | P13, P14, P15 |
| static IR drop | 3% per rail, partition 1%, top 2% | partition 0.43% / 0.24%, top 1.44% / 1.46%; 1.87% together | partition 0.50% / 0.50% | P13, P14, P15 |
| DRC, LVS | clean | clean at both levels | clean | P13, P14, P15 |
| slew and capacitance | Liberty's limits | met at both levels (P12: 9 pins over at the top) | met | P13, P14, P15 |
| clock slew | at most 60 ps | partition 50.6 ps, top 47.6 ps | partition **69.6 ps** (6 pins) | P13, P14, P15 |
| port register skew | within 5% of the period | partition 21.5 ps, top **65.1 ps** at SS (2 registers) | partition 29.9 ps | P13, P14, P15 |
| clock balance across the boundary | within 30 ps | **34.5 ps** at SS, 25.3 at TT, 24.1 at FF (own check; P12 50.4 to 56.9) | not built | P14 |
| gate-level simulation | every run passes | 16 of 16 at both levels  | 24 of 24 at the partition | P13, P14, P15 |
| frozen outline, pins, pin order | unchanged between revisions | reference | partition unchanged | P15 |

## Closed and open

Closed: the specification, interface and review tables (`doc/`), the RTL of
both levels at full size and frozen, the self-checking testbench and
reference model (coverage 100% of lines and branches at both levels, in CI),
the four-state reset check, the constraints by level and mode, the flow of
both levels from RTL to GDS with an ECO stage on the routed database, the
partition's views for the top, the bump feed points of the top, CI in five
lanes side by side (17 steps, the final revision's function checks and
partition mutants among them; it passed on a clean clone of commit
`8250a92` in 47 minutes with 7 threads, on a machine busy with the top's
routing), and the hand-off views (`make handoff`, run on copies of the
base revision only) with the integration notes (`doc/integration.rst`).

Closed since the previous runs, each with its cause in the run records: the
partition's last hold miss (hold is repaired again on global-route
parasitics; P11 −14.0 ps, P13 +10.5 ps), partition port skew and slew (P11),
the top's IR drop (P12), the top's slew and capacitance
(a last SS round after the FF hold round; P12 9 pins), the top's hold
(+13.7 ps at FF; P12 −4.3 ps), and flat hold into the partitions in
`func` at SS and TT (the top's tree delayed at the ECO's first round on extracted
parasitics, so the clock balance went from 50.4 to 34.5 ps at SS and within
the limit at TT and FF). The ECO rounds of the top now run a round again
from its own database when the router finds a pin without access point,
instead of rerouting in the same session, which had left 31 markers.

The final revision: its review (`doc/design_review.rst`), specification and
interface are done, its RTL, model and bench patches are in
`eco/moderation/` and pass the bench (twelve runs), coverage and mutants
at both levels, in CI too. Its partition (P15) is placed on the base
revision's floorplan by a scripted stage (`flow/scripts/floorplan_from_base.tcl`)
and routed to GDS with outline, pins and pin order unchanged.

Open:
- Top port skew (P14): two notice-queue port registers
  (`u_notice_queue.write_ptr[3]` and `[4]`) are clocked 65.1 ps before the
  mean at SS (limit 58.8; P12 47.4 ps). They sit on a short leaf beside
  its driver, while other leaves reach their flops through repair buffers
  on the clock wire, a likely cause of the late mean that is not yet
  confirmed.
- Flat hold out of the partitions (−21.3 ps at SS to −40.7 ps at FF, own
  check), while the top's sign-off reads the same paths met. The
  partition's Liberty view holds one delay per output, from the latest
  path, so a partition output behind logic (`cfg_req_ready`, a NOR of a
  flop and other logic: 265.9 ps in the fast view, 185.8 ps flat) looks
  late to the top's hold. The fix is either outputs driven straight by
  flops, as the specification's budgets assume, or views with early
  delays for hold, with hold repair at the top against them.
- Clock balance at SS, 34.5 ps (limit 30, own check): the partitions' own
  clock pins came out 36 ps apart, and only the top's mean is balanced.
- Final revision: the partition's clock slew (above), and the top of the
  final revision is not built, so the final revision is not signed off at
  either level. The tree stage sizes a clock-gate clone by its load count
  only; sizing it by its loads' spread too changes both revisions' trees.
- The FF hold round of the top sees only the FF corner, so its delay cells
  cost one MSI-input path 250 ps at SS, which the last SS round recovered
  by resizing (+9.0 ps at sign-off). A hold round with the SS corner
  loaded for setup would avoid that; with the divided clock's latency
  mixing across corners it has not been tried.
- `make signoff` was not run end to end from a clean checkout. The levels
  were built stage by stage with `make`, the top's last two ECO rounds by
  the stage's own commands after the ECO script changed in mid-stage, and
  each sign-off run and own check by hand on the final data. `make signoff`
  now builds and signs off both revisions, about six hours on this machine.
- Hand-off views (`make handoff`): the script was run on copies of the
  base revision's P11 and P12 data, not on P13 and P14 nor on the final
  revision.
- No release: `signoff run --release` was not run, and nothing is tagged.

The testbench catches the mutants at both levels above the bars (at the top
29 of 30 over all modules and 19 of 20 in control logic, at the partition 30
of 30 and 18 of 20 in the base revision, 29 of 30 and 20 of 20 in the final
revision, with the default draw). The survivors change nothing that
a port can show: a ready of the configuration port that the top never uses
while a request is stalled, top-identity reloads that write the value already
held or that happen in reset, before the sweep reloads every file, and a
sweep condition on hart requests that cannot wait during the sweep. The
reset-time reload (bank `changed_valid`, at the top's draw) was reasoned
about, not shown by a test. Its eight runs take about 32 s together.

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
                             # timing, scan shift, four-state check and figures on the final data
    make moderation          # final revision's sources in build/moderation, from the
                             # frozen ones and the patches in eco/moderation
    make REVISION=final cluster-gds   # final revision, placed on the base revision's floorplan
    make handoff             # hand-off views of both levels and revisions in build/handoff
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
