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

![The base top with its spare-cell groups](runs/imsic_top_base_spares.png)

The picture is the base top of run P29 (`runs/p29_control_reset.rst`),
drawn from its final database: its outline, the four partitions along the
north edge and the two SRAMs outlined, and each of its 27 spare-cell groups
marked in green. The
partitions' spare groups are in `runs/imsic_cluster_base_spares.png` and
`runs/imsic_cluster_final_spares.png`; the routed partition of P16, whose
floorplan every later run keeps, is in `runs/imsic_cluster_base_routed.png`.

The main branch mends one fault found after release 1.1, in the top's
control slave: a control-port write of DOORBELL or a counter that arrived
while the core side was in reset was answered OKAY and lost. Such a write
now waits in the slave until the core side is out of reset, and then takes
effect and is answered (`efec37f`; Interface, section "Control port"; run
record `runs/p29_control_reset.rst`). P29 rebuilt both levels of both
revisions with the mend from an empty build folder and signed off all four
configurations, with flat timing and the own checks of both revisions. On
the way the clock-tree stage met a fault of the tree builder on the final
top, mended in `0cc8738` (a clock pin that the builder leaves unconnected
joins the nearest leaf); the other three levels' clock-tree stages give
byte-equal databases with it. The figures in this README come from P29 at
`0cc8738` unless a row names another run.

Release 1.1 is commit `4ba950d`. It ships both revisions, the base revision and
the final revision with per-hart interrupt moderation, on one floorplan,
with spare cells at both levels for metal-only changes, hand-off views whose
SDC times as sign-off does, and the flow's final report timed one corner a
session. Its layouts come from P27: one `SIGNOFF_RECORD=1 make signoff` in a
fresh clone of commit `1289694` with `build/` linked to an empty folder, on
this 15-core machine with 47 GiB of memory and no swap, in 3 h 33 min.
Commit `4ba950d` has the same flow inputs (every stage was up to date in P28)
and adds a fix of the flat timing check, a stronger memory guard, record
scripts and the spare-cell pictures. P28 is `make signoff` at `4ba950d` over a
copy of P27's flow results: every flow stage was up to date, both partitions and the final top
signed off (29, 30 and 31 checks), the own checks of both revisions passed,
and the base top's run failed `levels` and `record` only because it started
before the base partition's run had ended (run record). The release runs
(`signoff run --release`) of all four configurations ran on P27's data:
all four passed (29, 30, 30 and 31 checks, `record` among them). Release 1.0 is commit `daaa6b8` (P23). The targets and what
release 1.1's P27 measured against them (both tops with the mend, P29,
stand beside P27's under "Status"; P29's partitions gave the same figures):

| target | specification | base revision | final revision | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1176 ps | partition +5.3 ps setup; top +15.5 ps; flat +6.7 ps (own check) | partition +9.6 ps; top +18.4 ps; flat +9.6 ps (own check) | P27 |
| hold at FF, 8 ps uncertainty | met | partition +11.8 ps; top +4.2 ps; flat +4.2 ps (own check) | partition +14.3 ps; top +7.5 ps; flat +7.5 ps (own check) | P27 |
| MSI to hart line | at most 11 cycles | 10 | 10 (moderation off) | bench `+test=latency` |
| claim to next top identity | at most 10 cycles | 5 | 5 (moderation off) | bench `+test=latency` |
| ingress | 1 MSI a cycle | 1.000 cycles per MSI | 1.000 | bench `+test=workload` |
| partition, one MSI and one claim | every 4 cycles | 4.000 per MSI, 3.969 per claim | 4.000, 3.969 | bench `+test=workload` |
| partition cells | about 24,000 | 25,807 at synthesis (`GUEST_FILES` = 3), 31,912 routed with 429 spares | 28,776 at synthesis, 35,078 routed with 440 spares | P27 |
| top's own cells | about 15,000 | 8,713 at synthesis, 14,775 routed with 275 spares | 8,713 at synthesis, 14,576 routed with 275 spares | P27 |
| SRAMs | 18 | 18 (4 x 4 partition macros, 2 top tables) | 4 in the partition | P16, P18, P17 |
| partition utilization, placed, without spares | 52% base, 56% final, 2 points either way | 52.47% (53.04% with spares) | 57.57% (58.16% with spares), same outline | P27 |
| spare cells | about 1 to 2% of a level's cells, a group within reach of any register | partition 39 groups (1.66% of its cells), no row point farther than 18.7 um from one (reach 20 um); top 25 groups (2.73%), 91.7 um (reach 100 um) | partition 40 groups (1.54%), 18.7 um; top as base | P27 |
| top outline | about 1.6:1, partitions along the north edge | 524.99 x 328.05 um (1.60:1) | same floorplan (read from the base top's), `[frozen]` check passed | P27 |
| channels between partitions | at most 10 um | 9.72 um | same floorplan | P18 |
| SLVT share | at most 35% of cells | partition 0.7%, top 0.4% | partition 0.8%, top 0.4% | P27 |
| scan chains | 6 per partition, 4 at the top | 6 and 4, shift simulated through all 28 on the final databases | 6 and 4, shift simulated through all 28 on the final databases | P27 |
| routing | no overflow, no marker | 0 and 0 at both levels | 0 and 0 at both levels | P27 |
| static IR drop | 3% per rail, partition 1%, top 2% | partition 0.44% / 0.26%, top 1.43% / 1.46% (VDD / VSS) | partition 0.50% / 0.52%, top 1.44% / 1.47% | P27 |
| DRC, LVS | clean | clean at both levels | clean at both levels | P27 |
| slew and capacitance | Liberty's limits | met at both levels (top worst 298.9 ps at SS against 320) | met at both levels (top worst 289.5 ps) | P27 |
| clock slew | at most 60 ps | partition 23.5 ps, top 45.9 ps | partition 26.4 ps, top 45.7 ps | P27 |
| port register skew | within 5% of the period | partition 13.6 ps, top 34.9 ps at SS | partition 21.0 ps, top 39.4 ps at SS | P27 |
| clock balance across the boundary | within 30 ps (release 1.1 aimed at 20) | 13.5 ps at SS, 14.5 at TT, 16.8 at FF (own check) | 20.4 ps at SS, 9.1 at TT, 11.7 at FF (own check) | P27 |
| gate-level simulation | every run passes | 16 of 16 at both levels | 24 of 24 at both levels | P27 |
| frozen outline, pins, pin order | unchanged between revisions | reference | unchanged at both levels (`[frozen]` passed) | P27 |

## Status

RTL freeze was declared at commit `ba1f798` for the base revision; since
then one fault has been mended in the top's control slave (`efec37f`). The
final revision is the base RTL with `eco/moderation/rtl.patch` applied.
The layouts at `main` are P29's (`runs/p29_control_reset.rst`), and its
recorded runs wrote `runs/signoff.csv`. The partitions' rows there are
equal to P27's.

P29 is `SIGNOFF_RECORD=1 make signoff` in a fresh clone of `efec37f` with
`build/` linked to an empty folder, on this 15-core machine with 47 GiB of
memory and no swap, run in three invocations over two sessions. The first
built both partitions side by side and was stopped once they had ended.
The second, with `TOP_SCHEDULE=serial`, found the partitions up to date and
ran their sign-off runs, the base top, and the base top's sign-off run and
own checks; before that sign-off run the clone was moved to `8c2c5ff`
(bench case, model, documents and CI, no flow input). The session ended the
final top's flow in synthesis. The third ran the final top's flow and its
sign-off run and own checks, as the serial schedule does, at `0cc8738`,
which mends the clock-tree stage after the tree builder left a clock gate
of the final top unclocked. With that change the clock-tree stages of both
partitions and of the base top were run again and wrote databases equal
byte for byte to P29's, and every later stage of theirs was up to date, so
their sign-off runs stand for `0cc8738` (run record).

| run | level, revision | verdict |
|---|---|---|
| P29 | partition, base | **SIGNOFF PASS**, 28 checks |
| P29 | partition, final | **SIGNOFF PASS**, 29 checks (the `[frozen]` table among them) |
| P29 | top, base (on the base partition's views) | **SIGNOFF PASS**, 29 checks (`levels` among them); flat timing PASS |
| P29 | top, final (on the final partition's views) | **SIGNOFF PASS**, 30 checks (`[frozen]` and `levels` among them); flat timing PASS |

The partitions' RTL did not change, and P29 rebuilt them with every
recorded figure equal to P27's. The tops with the mend, against P27's:

| figure | base, P27 | base, P29 | final, P27 | final, P29 |
|---|---|---|---|---|
| cells at synthesis / routed, with the spares | 8,713 / 14,775 | 8,792 / 14,711 | 8,713 / 14,576 | 8,792 / 14,699 |
| spare-cell groups (cells) | 25 (275) | 27 (297) | 25 (275) | 26 (286) |
| setup at SS (sign-off; flat, own check) | +15.5 ps; +6.7 ps | +6.8 ps; +6.7 ps | +18.4 ps; +9.6 ps | +19.0 ps; +9.6 ps |
| hold at FF (sign-off; flat, own check) | +4.2 ps; +4.2 ps | +14.7 ps; +11.8 ps | +7.5 ps; +7.5 ps | +14.8 ps; +14.3 ps |
| clock balance across the boundary, SS / TT / FF | 13.5 / 14.5 / 16.8 ps | 11.2 / 14.2 / 16.3 ps | 20.4 / 9.1 / 11.7 ps | 15.2 / 3.2 / 9.5 ps |
| clock slew; port register skew at SS | 45.9 ps; 34.9 ps | 41.4 ps; 36.0 ps | 45.7 ps; 39.4 ps | 40.6 ps; 36.5 ps |
| worst slew at SS (limit 320 ps) | 298.9 ps | 287.6 ps | 289.5 ps | 272.0 ps |
| static IR drop, VDD / VSS | 1.43% / 1.46% | 1.43% / 1.46% | 1.44% / 1.47% | 1.44% / 1.47% |
| mutants, all / control | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 |

Release 1.1's runs:

| run | level, revision | verdict | release run |
|---|---|---|---|
| P27 | partition, base | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks (`record` among them) |
| P27 | partition, final | **SIGNOFF PASS**, 29 checks (the `[frozen]` table among them) | **SIGNOFF PASS**, 30 checks |
| P27 | top, base (on the base partition's views) | **SIGNOFF PASS**, 29 checks (`levels` among them) | **SIGNOFF PASS**, 30 checks |
| P27 | top, final (on the final partition's views) | SIGNOFF FAIL: 29 checks passed; the routing-rules check had no result, its process ended by the kernel out of memory | **SIGNOFF PASS**, 31 checks (routing among them) |
| P28 | partition, base / final | **SIGNOFF PASS**, 29 / 30 checks | (P27's) |
| P28 | top, base | SIGNOFF FAIL: 28 passed; `levels` and `record` read the base partition's run, which had not ended | (P27's passed) |
| P28 | top, final | **SIGNOFF PASS**, 31 checks | (P27's passed) |

- P27's `make signoff` passed six of its eight steps. The two that failed
  did not fail on the design: the final top's recorded run lost one check
  to the kernel (above), and the base top's own flat timing check timed
  `scan_en` into the clock gates' SE pins in `shift` as if the port
  switched (−11.6 ps of hold at FF on one gate), which neither the SDC, nor
  sign-off, nor the hand-off views do. The check is corrected in `e396a45`
  and passes on P27's data (shift hold +4.2 ps at FF, equal to the top's
  sign-off); `tests/cases/flat_scan_in_static.sdc` shows it still failing
  on unconstrained scan inputs.
- The flow's final report agrees with sign-off: each mode and corner is
  timed in a session of its own, and all twelve figures of each level equal
  sign-off's to 0.1 ps (the run record has them side by side).
- `make handoff` on P27's databases: every mode and corner read back from
  the delivered netlist, SPEF, Liberty and SDC within 0.01 ps of sign-off,
  none negative (the tops' `shift` hold at SS +23.64 ps and +30.55 ps).
  Since P29 the hand-off views come from P29's databases, with the same
  result (48 slacks within 0.01 ps, none negative).
- Own checks: flat timing (base after the fix, final as run), scan shift
  through all 28 chains, four-state and figures pass for both revisions.
- Memory: no swap. The tops' detailed routing (23.3 and 23.7 GB) and ECO
  stages (21.0 and 21.6 GB) ran one at a time under the flow's lock; the
  tops' sign-off runs took 17.2 and 17.7 GB in their largest process, which
  the guard of `1289694` did not allow for. Since `4ba950d` they hold the
  lock too, with the flat timing.

## Closed and open

Closed: the specification, interface and review tables (`doc/`), the RTL of
both levels at full size and frozen, the self-checking testbench and
reference model (coverage 100% of lines and branches at both levels, in CI),
the four-state reset check (both revisions), the constraints by level and
mode, the flow of both levels from RTL to GDS with an ECO stage on the
routed database, spare cells at both levels, the partition's views for the
top, the bump feed points of the top, CI in five lanes side by side (17
steps), the hand-off views of both levels and revisions (`make handoff`,
built from P29's databases, with an SDC for each mode and corner that
times as sign-off does when read back from the delivered files) with the
integration notes (`doc/integration.rst`), release 1.0 (P23), release
1.1 (P27, P28), and the mend of control writes during a core reset at
both levels of both revisions (P29), with the clock-tree stage's mend for a
clock pin that the tree builder leaves unconnected (`0cc8738`).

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

Closed by P23: the run from an empty build folder and the release runs of
all four sign-off configurations (release 1.0).

Closed by release 1.1 (P24 to P28), each in its run record:
- Spare cells (`flow/scripts/spares.tcl`, the specification's section
  "Spare cells"): placed after scan stitching in groups of two inverters, a
  buffer, two NAND2, a NOR2, an AOI21, an OAI21, an XNOR2 and a DFFHQN flop
  with a tie cell, denser beside the hart ports, bank control and
  moderation in the partition and the translation, notice queue and
  control slave at the top; inputs tied low, outputs open, gates
  `dont_touch`, flops out of the tree and the chains. The floorplan check
  in CI holds count, spread, ties and chains, and fails on
  `tests/cases/spares_damage.tcl`.
- The hand-off SDC: budgets as numbers per corner and the `shift` case on
  the scan flops' SE pins with `scan_en` false, so that the views read back
  as delivered within 0.01 ps of sign-off (release 1.0: −19.3 and −15.3 ps
  of `shift` hold at the tops).
- The flow's final report: one session per mode and corner, equal to
  sign-off's figures (release 1.0's three-corner report: −38.5 and
  −124.7 ps at the base top).
- The clock balance across the boundary, judged with the extracted wires
  of the nets that the balance edits: base 13.5 / 14.5 / 16.8 ps, final
  20.4 / 9.1 / 11.7 ps at SS / TT / FF (release 1.0: 29.4 ps at SS).
- `make signoff` without swap and without anything outside the project: a
  memory lock for the tops' detailed routing, ECO stage and (since
  `4ba950d`) sign-off runs and flat timing; peak memory in each stage's log
  and in the run's sample of memory in use.

CI runs function, coverage and mutants of all four configurations, the
final top's among them. Its 17 steps passed on a clean clone of `0cc8738`
with an empty HOME, run at lower priority beside P29's final top (detailed
routing); the final top's lane was the longest (2,893 s on 4 threads), then
the final partition's (2,550 s on 3). On `8c2c5ff`, beside the base top, it
took 2,469 s. Without
the final top's mutants, CI took 523 s on a clean clone of `4ba950d` with
nothing else running; it has not been timed alone since. Function and
mutants of a configuration run in one signoff run, whose groups run side
by side on its threads, and the short steps follow the partition flow in
its lane.

The final revision: its review (`doc/design_review.rst`), specification and
interface are done, its RTL, model and bench patches are in
`eco/moderation/` and pass the bench, coverage and mutants at both levels,
in CI too. Its partition is placed on the base revision's floorplan by a
scripted stage (`flow/scripts/floorplan_from_base.tcl`), and both of its
levels are signed off with outline, ports, pins and pin order unchanged.

Open:
- The ECO stage still routes the whole top again in detail (P27: 1,659 and
  1,696 s, 21.0 and 21.6 GB). Routing only the changed nets in a scratch
  session that holds the other nets as special wiring routed them with no
  router marker, but sign-off's DRC found corner-to-corner spacing faults
  against the held wires (taken out in `fbb586d`); with keepouts at those
  corners (tried on P27's base top), 23 such corners were left after five
  attempts. A metal-only change on the spares needs this too.
- No single `make signoff` has yet passed all eight steps in one
  invocation. P27 (from an empty folder, at `1289694`) failed two, on a
  fault of the flat check and on a check ended out of memory; P28 (at
  `4ba950d`, over P27's flow results) failed one, because the base top's
  sign-off run read the base partition's run before it ended. P29 passed
  every step from an empty folder, but in three invocations over two
  sessions and three commits (Status), and the release runs were not run
  on its data. At this machine's speed the tops alone took 7,626 s (base,
  to GDS) and 7,841 s (final, from the clock tree) and their sign-off runs
  4,471 and 6,108 s, so the whole run in one invocation does not fit in
  one session beside the rest.
- The base top's setup at SS is +6.8 ps (P27 +15.5 ps), on an input-port
  path into ingress: the clock tree's latency balancing put no delay buffer
  ahead of the register tree this time (P27's had one of 38 ps at SS), so
  ungated registers are clocked 83 ps before the ports' reference (the mean
  register arrival), and three hold buffers take 228 ps of the port's
  388 ps path. Why the builder left the buffer out was not traced.
- The base partition's setup at SS is +5.3 ps with the spares in its rows
  (P23 +14.6 ps): it passes, with less margin.
- The top's spares are 2.73% of its own cells in P27 (25 groups; P29's
  base top has 27 groups, 297 cells), above the usual 1 to 2%,
  because the top has few cells over a large row area and the reach, not
  the share, sets the count (the specification, section "Spare cells").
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
- The final revision's benches take 44.7 s (top) and 47.7 s (partition) for
  all their runs in P27's sign-off runs, and the final top's 98 s in P29's
  on this slower machine, against signoff's guide of 40 s, which makes
  gate-level simulation and mutants slow.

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
together on P22's busy machine, 45.5 s in P23's sign-off run of the
final top and 44.7 s in P27's, against signoff's guide of 40 s. P27's
recorded runs caught the same counts as P23's at all four configurations.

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
