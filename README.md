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

The picture is the routed partition of run P11 (`runs/p11_cluster_closure.rst`):
the four SRAMs on the south edge, the bank logic in the channels between
them, and the file state above.

## Status

RTL freeze is declared: the RTL of commit `ba1f798` is frozen for the base
revision. The partition's layout is run P11 and the top's is run P12, both
built by the flow of commit `fe1a5aa` (the top on the views of P11). The
figures below come from their full `signoff` runs, recorded in
`runs/signoff.csv`, and from the project's own checks on the same data; the
records were committed with this README. Both levels are routed to GDS at
full size. The design is **not signed off**.

- Partition (P11): SIGNOFF OPEN, 27 checks pass. Open: one endpoint misses
  hold at FF by 14.0 ps (an SRAM write enable), which stands in
  `signoff/pending` with its cause. Port skew (21.3 ps, P9 64.4) and slew
  now pass.
- Top (P12): SIGNOFF FAIL, 26 checks pass, IR drop among them (1.44% VDD,
  1.46% VSS, P10 4.11%), gatesim (16 of 16 in the recorded run), DRC, LVS
  and clocks. Failed: slew on 9 pins at SS (worst 428.8 ps) and capacitance
  on one, behind a wire buffer that the FF hold round sized down to a hold
  cell, and hold at FF on one endpoint (−4.3 ps, `scan_in[22]` into a
  partition). Open: `levels`, behind the partition's OPEN run.
- Own checks on the final data: scan shift through all 28 chains and the
  four-state check pass. Flat timing now meets setup (+6.5 ps at SS) but
  fails hold into the partitions (down to −18.6 ps in `func` at FF), and the
  clock balance across the boundary is 50.4 to 56.9 ps (limit 30).

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1176 ps | partition +6.6 ps setup in `func` (extracted, sign-off); top +20.1 ps (sign-off); flat across both levels +6.5 ps (own check) | P11, P12 |
| hold at FF, 8 ps uncertainty | met | partition **−14.0 ps** at one endpoint; top **−4.3 ps** at one endpoint (sign-off); flat **−18.6 ps** into the partitions | P11, P12 |
| MSI to hart line | at most 11 cycles | 10 | bench `+test=latency` |
| claim to next top identity | at most 10 cycles | 5 | bench `+test=latency` |
| ingress | 1 MSI a cycle | 1.000 cycles per MSI | bench `+test=workload` |
| partition, one MSI and one claim | every 4 cycles | 4.000 per MSI, 3.969 per claim (one-bank case) | bench `+test=workload` |
| partition cells | about 24,000 | 25,811 at synthesis (`GUEST_FILES` = 3), 31,414 routed with tree, repair and scan buffers | P11 |
| top's own cells | about 15,000 | 8,770 at synthesis | P12 |
| SRAMs | 18 | 18 (4 x 4 partition macros, 2 top tables) | P11, P12 |
| partition utilization | 52% at RTL freeze | 52.47% placed (cells over core less macros), outline 122.04 x 112.32 um | P11 |
| top outline | about 1.6:1, partitions along the north edge | 524.99 x 328.05 um (1.60:1), partitions 5.4 um under the north edge over a strip of port-buffer rows | P12 |
| channels between partitions | at most 10 um | 9.72 um | P12 |
| SLVT share | at most 35% of cells | partition 0.7% (207 of 31,414 cells), top 0.4% (64 of 14,320) | P11, P12 |
| scan chains | 6 per partition, 4 at the top | 6 and 4, stitched by placement; shift simulated through all 28 on the final databases | P11, P12 |
| routing | no overflow, no marker | 0 and 0 at both levels | P11, P12 |
| static IR drop | 3% per rail, partition 1%, top 2% | partition 0.44% (VDD), 0.24% (VSS); top 1.44% (VDD), 1.46% (VSS); 1.88% together | P11, P12 |
| DRC, LVS | clean | clean at both levels (DRC on the windows the deck drew) | P11, P12 |
| slew and capacitance | Liberty's limits | partition met; top **9 pins at 428.8 ps** and **one pin at 24.6 fF** at SS | P11, P12 |
| clock slew | at most 60 ps | partition 50.2 ps, top 44.4 ps at TT | P11, P12 |
| port register skew | within 5% of the period | partition 21.3 ps, top 47.4 ps | P11, P12 |
| clock balance across the boundary | within 30 ps | **50.4, 56.3 and 56.9 ps** at SS, TT and FF (own check) | P12 |
| gate-level simulation | every run passes | 16 of 16 at both levels | P11, P12 |

## Closed and open

Closed: the specification, interface and review tables (`doc/`), the RTL of
both levels at full size and frozen, the self-checking testbench and
reference model (coverage 100% of lines and branches at both levels, in CI),
the four-state reset check, the constraints by level and mode, the flow of
both levels from RTL to GDS with an ECO stage on the routed database, the
partition's views for the top, the bump feed points of the top, `make
signoff`, and CI in four lanes side by side (about 11 minutes on 15 cores,
estimated from the measured steps; 26 minutes measured with 6 threads on a
loaded machine).

Closed since the RTL freeze runs, each with its cause in
`runs/p11_cluster_closure.rst` and `runs/p12_top_closure.rst`: partition
port skew (branch buffers now stand amid their loads), partition slew
(repair margins, a fanout limit and repair on global-route parasitics), the
top's IR drop (2 um M8 and M9 straps every 6 um per rail, every strap under a
bump's pad fed; 4.11% to 1.44%), the top's `scan_en` slew (a tree built at
stitching), the top's recorded gate-level run, a tie cell for each constant
output so that no internal net keeps a port's name, and flat setup (the
top's port budgets count from the top's own registers in the flat run, as
sign-off measures them there; on P10's data −17.7 became +3.6 ps). The own
checks' bad-input test (`tests/cases/owncheck_bad_inputs.sh`) was run on
the P11 and P12 placed databases, and all eight bad inputs fail for their
planted reason.

Open:
- Partition hold: one SRAM write enable misses hold at FF by 14.0 ps. The
  hold round on the routed partition could not be closed: the router
  stopped on a scan input without an access point (DRT-1231), and the full
  reroute that followed kept 31 shorts among the clock root's buffers. The
  fix is more hold margin at the SRAM inputs before routing, which needs
  another implementation of both levels.
- The partition's run is OPEN, so the top's `levels` check cannot pass.
- Top slew and capacitance: the FF hold round sized a wire buffer down to a
  hold cell, which the SS corner then sees over the limits, and the FF
  round, with only FF loaded, could not. Top hold: one scan input into a
  partition, −4.3 ps at FF after the FF round's own rerouting. Both need
  another ECO round, which was not run.
- Clock balance across the boundary and flat hold into the partitions: the
  top's tree, delayed at the clock-tree stage on placement parasitics, came
  out 34 ps sooner than the partitions once extracted. The delay has to be
  sized on routed parasitics, which needs the top's clock-tree stage again.
- `make signoff` was not run end to end from a clean checkout in one
  invocation. The levels were built stage by stage in this session from the
  partition's P9 placement on, and each sign-off run and own check was
  started by hand on the final data with the commands that `make signoff`
  runs. A clean run takes about four hours on this machine.
- The final revision with per-hart moderation: its review is in
  `doc/design_review.rst` and the specification is fixed. The RTL, model
  and bench patches in `eco/moderation/` are work in progress: the bench's
  twelve runs pass on the patched RTL, but the final revision is neither
  implemented nor signed off.

The testbench catches the mutants at both levels above the bars (at the top
29 of 30 over all modules and 19 of 20 in control logic, at the partition 30
of 30 and 18 of 20, with the default draw). The survivors change nothing that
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
    make signoff             # both levels to GDS, signoff at each, then flat timing,
                             # scan shift, four-state check and figures on the final data
    make moderation          # final revision's sources in build/moderation, from the
                             # frozen ones and the patches in eco/moderation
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
