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
them, and the file state above.

## Status

RTL freeze is declared: the RTL of commit `ba1f798` is frozen for the base
revision, and the final revision is that RTL with `eco/moderation/rtl.patch`
applied. The figures below come from these runs, each with a full recorded
`signoff` run (`runs/signoff.csv`) and, for the base revision, the project's
own checks on the same data; records in `runs/`:

| run | level, revision | flow commit | verdict |
|---|---|---|---|
| P16, P20, P21 | partition, base | `61b88d5`, `ebecdf9`, `41bf72c` | **SIGNOFF PASS**, 28 checks; P20 and P21 equal to P16 in every recorded figure; release run PASS (P20, P21) |
| P17, P20, P21 | partition, final | `61b88d5`, `ebecdf9`, `41bf72c` | **SIGNOFF PASS**, 29 checks (with the `[frozen]` table); P20 and P21 equal to P17; release run PASS (P20, P21) |
| P18 | top, base (on P16's views) | `61b88d5` | **SIGNOFF PASS**, 29 checks (`levels` among them) |
| P21 | top, final (on P17's views) | `41bf72c` | routed through its ECO rounds to a final database and GDS; a run of every check but `[frozen]`: **SIGNOFF FAIL**, 28 passed, failed `electrical` (2 pins' slew at SS) and `record` (no recorded row yet); flat timing's clock balance missed at TT and FF; **not signed off** |

P16 to P18 were built with the make targets of commit `61b88d5`, stage by
stage in the build folder (a stage runs again only when its inputs' content
changes). P20 is `SIGNOFF_RECORD=1 make signoff` in a fresh clone with an
empty build folder (`runs/p20_make_signoff.rst`): it rebuilt both
partitions from RTL and signed them off with every figure equal to P16's
and P17's, and was cut off in the tops (below), so it is not yet the one
complete `make signoff` that sign-off asks for. Its third invocation, at
commit `ebecdf9`, reused the partition stages of the second one (same
inputs, after a fix to `scripts/signoff_all.sh` only). P21
(`runs/p21_make_signoff.rst`) is `SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make
signoff` again in P20's clone at commit `41bf72c`, with P20's build folder
kept (so again not from an empty folder): both partitions signed off and
passed their release runs with the same figures, and the final top reached
its first final database; the base top was stopped in its ECO rounds, so
that invocation ran neither top's sign-off (`make signoff` exit 1).

- Partition, base (P16, P20): every check passes; setup +14.6 ps at SS,
  hold +11.4 ps at FF, clock slew 23.8 ps at TT, port skew 18.9 ps at SS.
- Partition, final (P17, P20): every check passes, with outline, ports,
  pins and pin order unchanged against the base revision; setup +11.2 ps,
  hold +9.7 ps, clock slew 26.2 ps, utilization 57.57%.
- Top, base (P18): every check passes; setup +12.9 ps at SS, hold +14.7 ps
  at FF, port skew 38.4 ps at SS (P14 missed at 65.1 ps), clock slew
  46.3 ps, IR drop 1.43% / 1.46%, gatesim 16 of 16.
- Own checks on the base revision's final data (P16 and P18): flat timing of
  both netlists passes setup and hold in `func` and `shift` at SS, TT and FF
  (worst hold +12.2 ps at FF; out of the partitions +48.2 ps, P14 −40.7 ps)
  and the clock balance across the boundary (9.1, 18.6 and 23.5 ps at SS, TT
  and FF, limit 30); scan shift through all 28 chains (564 to 991 flops a
  chain); the four-state check of both revisions; the figures (channels
  9.72 um, aspect 1.60, SLVT 0.4% and 0.7%, utilization 52.47%). All ran
  in one `scripts/signoff_all.sh` for the top after the partition's run.
- Top, final (P21): routed with no marker through its three ECO rounds to a
  final database and GDS. A `signoff` run of every check but `[frozen]`
  (which needs the base top's final database, not rebuilt in P21) passes
  all but `record` (no recorded row of the final top yet) and `electrical`: two pins' slew at SS, 400.7 and 408.1 ps against
  320, behind a weak hold-buffer cell (`HB1xp67`) that the last ECO
  round's slew repair inserted while it judged new nets without their wire
  (no parasitics for them in the SPEF that the round reads). Timing is met:
  setup +11.4 ps at SS, hold +7.2 ps at FF. Own checks: flat timing meets
  setup and hold in both modes at all corners (+11.0 ps, +6.3 ps), but the
  clock balance across the boundary is 15.8 / 30.7 / 36.5 ps at SS / TT /
  FF against 30 (the first ECO round balances at SS alone); scan shift
  through all 28 chains, the four-state check and the partition's figures
  pass.

The base revision is signed off at both levels, with flat timing met, by
runs built stage by stage (P16, P18), not by one `make signoff`. The final
revision is signed off at the partition only; its top fails `electrical`
and the own clock-balance check (P21), so the design as a whole is **not
signed off** in the final revision, and no release is made.

| target | specification | base revision | final revision | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1176 ps | partition +14.6 ps setup; top +12.9 ps; flat +12.9 ps (own check) | partition +11.2 ps; top +11.4 ps (run without `[frozen]`); flat +11.0 ps (own check) | P16, P18, P17, P21 |
| hold at FF, 8 ps uncertainty | met | partition +11.4 ps; top +14.7 ps; flat +12.2 ps (own check) | partition +9.7 ps; top +7.2 ps; flat +6.3 ps (own check) | P16, P18, P17, P21 |
| MSI to hart line | at most 11 cycles | 10 | 10 (moderation off) | bench `+test=latency` |
| claim to next top identity | at most 10 cycles | 5 | 5 (moderation off) | bench `+test=latency` |
| ingress | 1 MSI a cycle | 1.000 cycles per MSI | 1.000 | bench `+test=workload` |
| partition, one MSI and one claim | every 4 cycles | 4.000 per MSI, 3.969 per claim | 4.000, 3.969 | bench `+test=workload` |
| partition cells | about 24,000 | 25,807 at synthesis (`GUEST_FILES` = 3), 31,515 routed | 28,776 at synthesis, 34,632 routed | P16, P17 |
| top's own cells | about 15,000 | 8,713 at synthesis, 14,424 routed | 8,713 at synthesis, 14,262 routed | P18, P21 |
| SRAMs | 18 | 18 (4 x 4 partition macros, 2 top tables) | 4 in the partition | P16, P18, P17 |
| partition utilization | 52% base, 56% final, 2 points either way | 52.47% placed | 57.57% placed, same outline | P16, P17 |
| top outline | about 1.6:1, partitions along the north edge | 524.99 x 328.05 um (1.60:1) | same floorplan (read from the base top's) | P18, P21 |
| channels between partitions | at most 10 um | 9.72 um | same floorplan | P18 |
| SLVT share | at most 35% of cells | partition 0.7%, top 0.4% | partition 0.8%, top 0.6% | P16, P18, P17, P21 |
| scan chains | 6 per partition, 4 at the top | 6 and 4, shift simulated through all 28 on the final databases | 6 and 4, shift simulated through all 28 on P21's databases | P16, P18, P21 |
| routing | no overflow, no marker | 0 and 0 at both levels | 0 and 0 at both levels | P16, P18, P17, P21 |
| static IR drop | 3% per rail, partition 1%, top 2% | partition 0.44% / 0.26%, top 1.43% / 1.46% (VDD / VSS); 1.87% / 1.72% together | partition 0.51% / 0.52%, top 1.44% / 1.47% | P16, P18, P17, P21 |
| DRC, LVS | clean | clean at both levels | clean at both levels | P16, P18, P17, P21 |
| slew and capacitance | Liberty's limits | met at both levels | met at the partition; **missed at the top**: 2 pins at SS, 408.1 ps against 320 | P16, P18, P17, P21 |
| clock slew | at most 60 ps | partition 23.8 ps, top 46.3 ps | partition 26.2 ps, top 47.1 ps | P16, P18, P17, P21 |
| port register skew | within 5% of the period | partition 18.9 ps, top 38.4 ps at SS | partition 22.5 ps, top 35.8 ps at SS | P16, P18, P17, P21 |
| clock balance across the boundary | within 30 ps | 9.1 ps at SS, 18.6 at TT, 23.5 at FF (own check) | 15.8 ps at SS, **30.7 at TT, 36.5 at FF: missed** (own check) | P18, P21 |
| gate-level simulation | every run passes | 16 of 16 at both levels | 24 of 24 at both levels | P16, P18, P17, P21 |
| frozen outline, pins, pin order | unchanged between revisions | reference | partition unchanged; top not checked (the base top was not rebuilt in P21) | P17 |

## Closed and open

Closed: the specification, interface and review tables (`doc/`), the RTL of
both levels at full size and frozen, the self-checking testbench and
reference model (coverage 100% of lines and branches at both levels, in CI),
the four-state reset check (both revisions), the constraints by level and
mode, the flow of both levels from RTL to GDS with an ECO stage on the
routed database, the partition's views for the top, the bump feed points of
the top, CI in five lanes side by side (18 steps; it passed on a clean clone
of commit `438ded2` in 65 minutes with 4 threads, beside the two
partitions' flows of a `make signoff`), and the hand-off views (`make handoff`; see Open for what
was run) with the integration notes (`doc/integration.rst`).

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

The final revision: its review (`doc/design_review.rst`), specification and
interface are done, its RTL, model and bench patches are in
`eco/moderation/` and pass the bench (twelve runs), coverage and mutants
at both levels, in CI too. Its partition (P17) is placed on the base
revision's floorplan by a scripted stage (`flow/scripts/floorplan_from_base.tcl`),
routed and signed off with outline, ports, pins and pin order unchanged.

Open:
- The final revision's top is not signed off (P21, `runs/p21_make_signoff.rst`):
  - `electrical` fails: two pins' slew at SS (408.1 ps against 320) behind
    an `HB1xp67` that the last SS ECO round's `repair_design` inserted. That
    round reads the last routing's SPEF, which has no parasitics for the
    nets that the repair creates, and the kit has no wire load model, so it
    judged them without their wire. Fix, not yet made: estimate the new
    nets' parasitics in the SS rounds and keep the hold cells out of slew
    repair.
  - The clock balance across the boundary misses at TT (30.7 ps) and FF
    (36.5 ps): the first ECO round balances at SS alone. Fix, not yet made:
    judge the balance by the largest of the three corners' differences.
  - Its `[frozen]` check needs the base top's final database, which P21 did
    not rebuild, so it has not been run; neither have the tops' release runs.
- One complete `make signoff` from a clean checkout has not been run. P20
  and P21 signed off both partitions (with their release runs in P21) and
  did not finish the tops. The cause is the tops' ECO rounds: each round's
  detailed routing reroutes the whole top (7.4 to 7.6 CPU hours a round,
  64 to 90 minutes, against 8.6 CPU hours for the first routing), three
  rounds a top, and two tops side by side take 21 to 23 GB each, so they
  swap beside the sign-off runs. P21's base top took 102 minutes to
  route; it was stopped in its first ECO round so that the final top could
  finish. Planned change: one detailed routing after the three repair
  sessions of a top, not one per round.
- The final partition's surviving mutant (above) has no test of its own;
  it is argued, not proved, to change no port.
- CI took 27 minutes on commit `41bf72c` (65 minutes with 4 threads on a
  busy machine at `438ded2`, where the top's mutants lane, 41 minutes, was
  the longest); it has not been brought to about 20.
- The top's sign-off configuration times the partitions by their views,
  which keep the latest clock-to-output arcs, so it cannot see hold out of
  the partitions; only flat timing can, and it is part of `make signoff`.
  The top's own hand-off Liberty has the same limit (`doc/integration.rst`).
- The flow's final report of the top, with three corners in one session,
  reads −58.4 ps of setup on `msi_awvalid` where sign-off, one corner a
  session, reads +12.9 ps (the input budget's reference register is chosen
  across the loaded corners). The flow's own figure is not used for
  sign-off.
- The FF hold round of the top sees only the FF corner, and the top's MSI
  input path carries hold delay cells for its zero minimum input delay;
  that path is the worst setup path at +12.9 ps.
- Hand-off views: the read-back timing of the top's hand-off SDC in
  `shift` reads hold −0.9 ps at SS on P18, where sign-off reads +38.5 ps:
  with the case on the scan flops' SE pins, as flat timing does, the rest
  of the gap is clock reconvergence pessimism (a common clock path of about
  31 ps) that OpenSTA does not remove through the SDC's `-reference_pin`
  budgets (`doc/integration.rst`). In `func` it reads setup +12.9 ps and
  hold +38.5 ps at SS, as sign-off does.
- No release: the final top is not signed off, so nothing is tagged. The
  partitions' release runs (`signoff run --release`, by hand on P20's data
  and within `make signoff` in P21) end in SIGNOFF PASS (base 29 checks,
  final 30, the `record` check among them); the tops have had none.
- Hand-off views were not rebuilt in P20 or P21: `make handoff` needs both
  tops' final databases.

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
top (default draw) the bench catches 30 of 30 over all modules and 19 of 20
in control logic. P21's draw left bit 3 of hart 8's arrival count in
`u_cluster1` stuck at 0 and hart 6's arrival match in `u_cluster1` stuck at
1 (an arrival for another hart counted for hart 6); `+test=moderation_harts`,
in the run of `moderation_holdoff`, now catches both. It holds every hart of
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
together on a busy machine, before it and after, against signoff's 40 s.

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
