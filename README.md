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

![The placed partition](runs/imsic_cluster_base_placed.png)

The picture is the placed partition of run P2 (`runs/p1_cluster_first_place.rst`):
the four SRAMs on the south edge, the bank logic in the channels between
them, and the file state above.

## Status

The figures below come from commit `da37b62` and the runs named in the
table. Both levels are placed at full size, and the partition has reached
global routing. Nothing is routed to the end, so the design is **not signed
off**: `signoff` has been run only for its function and early checks, which
pass at both levels.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1176 ps | partition +19.6 ps after placement, +7.9 ps after the clock tree, −54.0 ps at global route; top +103.3 ps after placement (estimates) | P6, P5 |
| hold at FF, 8 ps uncertainty | met | partition +18.5 ps after the clock tree, +10.5 ps at global route | P6 |
| MSI to hart line | at most 11 cycles | 10 | bench `+test=latency` |
| claim to next top identity | at most 10 cycles | 5 | bench `+test=latency` |
| ingress | 1 MSI a cycle | 1.000 cycles per MSI | bench `+test=workload` |
| partition, one MSI and one claim | every 4 cycles | 4.000 per MSI, 3.969 per claim (one-bank case) | bench `+test=workload` |
| partition cells | about 24,000 | 25,916 at synthesis (`GUEST_FILES` = 3) | P6 |
| top's own cells | about 15,000 | 8,770 at synthesis | P5 |
| SRAMs | 18 | 18 (4 x 4 partition macros, 2 top tables) | P5, P6 |
| partition utilization | 52% at RTL freeze | 51.84% (cells over core less macros) | P6 |
| top outline | about 1.6:1, partitions along the north edge | 524.99 x 328.05 um (1.60:1) | P5 |
| channels between partitions | at most 10 um | 9.72 um | P5 |
| SLVT share | at most 35% of cells | 0% placed, 0.5% after the clock tree | P5, P6 |
| scan chains | 6 per partition, 4 at the top | 6 and 4, stitched by placement; shift simulated through all 28 | P5, P6 |
| routing overflow | none | 0 on every layer of the partition | P6 |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the RTL of
both levels at full size, the self-checking testbench and reference model,
the four-state reset check, the constraints by level and mode, the flow of
both levels through detailed placement, and CI.

Open:
- Routing of the partition to a clean detailed route. Its global route misses
  setup by 54.0 ps behind a hold buffer that repair put on a shared net, and
  the first detailed route did not finish (P6).
- The ECO, final, GDS and views stages, which are written but have not run,
  the top's clock tree and routing, and a full `signoff` run at each level.
- Flat timing across the levels and the clock balance between them. The
  script runs on the placed databases only, where it reports func hold of
  −8.0 ps at SS and −9.9 ps at FF with ideal clocks.
- RTL freeze is not declared, so the partition outline still follows the
  synthesized area.
- The final revision with per-hart moderation is specified but not built.

The testbench catches the mutants at both levels above the bars (at the top
29 of 30 over all modules and 19 of 20 in control logic, at the partition 30
of 30 and 18 of 20, with the default draw) and covers 100% of the RTL's lines
and branches. The four survivors change nothing that a port can show: a
ready that the top never uses while a request is stalled, top-identity
reloads that write the value already held, and a sweep condition on hart
requests that cannot wait during the sweep. Its eight runs take about 32 s
together.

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
    make signoff             # both levels to GDS, signoff at each, then flat timing,
                             # scan shift, four-state check and figures on the final data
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
