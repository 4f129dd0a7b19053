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

The picture is the routed partition of run P7 (`runs/p7_cluster_route.rst`):
the four SRAMs on the south edge, the bank logic in the channels between
them, and the file state above.

## Status

The layouts of both levels were built by the flow of commit `a8c63ec`, and
the figures below come from the full `signoff` runs on their GDS (runs P7
and P8, recorded in `runs/signoff.csv`) and from the project's own checks on
the same data. Both levels are routed to GDS at full size. The design is
**not signed off**. The partition's run ends SIGNOFF OPEN, with gatesim,
clocks and electrical on the pending list. The top's run ends SIGNOFF FAIL:
gatesim, slack, clocks, electrical and LVS fail and stand in
`signoff/pending` with their figures, `levels` is open behind the partition,
and structure, crossings, power and IR failed on configuration entries that
were corrected after the run (structure and crossings then passed in a run
of their own, and so did power, at 133.6 mW; IR is not measured yet).

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1176 ps | partition +14.2 ps setup in `func` (extracted, sign-off); top −49.8 ps (one endpoint, on an MSI input) | P7, P8 |
| hold at FF, 8 ps uncertainty | met | partition +2.8 ps (sign-off); top −15.3 ps (26 endpoints, at partition inputs) | P7, P8 |
| MSI to hart line | at most 11 cycles | 10 | bench `+test=latency` |
| claim to next top identity | at most 10 cycles | 5 | bench `+test=latency` |
| ingress | 1 MSI a cycle | 1.000 cycles per MSI | bench `+test=workload` |
| partition, one MSI and one claim | every 4 cycles | 4.000 per MSI, 3.969 per claim (one-bank case) | bench `+test=workload` |
| partition cells | about 24,000 | 25,912 at synthesis (`GUEST_FILES` = 3), 31,605 placed with tree, repair and scan buffers | P7 |
| top's own cells | about 15,000 | 8,770 at synthesis | P8 |
| SRAMs | 18 | 18 (4 x 4 partition macros, 2 top tables) | P7, P8 |
| partition utilization | 52% at RTL freeze | 52.97% placed (cells over core less macros), outline fixed at 122.04 x 112.32 um | P7 |
| top outline | about 1.6:1, partitions along the north edge | 524.99 x 328.05 um (1.60:1) | P8 |
| channels between partitions | at most 10 um | 9.72 um | P8 |
| SLVT share | at most 35% of cells | partition 0.7%, top 0.5% | P7, P8 |
| scan chains | 6 per partition, 4 at the top | 6 and 4, stitched by placement; shift simulated through all 28 on the final databases | P7, P8 |
| routing | no overflow, no marker | 0 and 0 at both levels | P7, P8 |
| static IR drop | partition 1%, top 2% | partition 0.43%, top not measured (sources corrected after the run) | P7, P8 |
| DRC, LVS | clean | partition clean; top DRC clean, LVS four shorts a partition between unused tied bits | P7, P8 |
| clock slew | at most 60 ps | partition 141.2 ps, top 103.4 ps at TT (behind clock gates) | P7, P8 |
| port register skew | within 5% of the period | partition 78.6 ps at SS (limit 58.8) | P7 |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the RTL of
both levels at full size, the self-checking testbench and reference model
(coverage 100% of lines and branches at both levels, in CI), the four-state
reset check, the constraints by level and mode, the flow of both levels from
RTL to GDS with an ECO stage on the routed database, the partition's views
for the top, the bump feed points of the top, `make signoff`, and CI.

Open:
- Gate-level simulation fails at both levels from every random start: the
  files' line registers have no reset, so `irq` shows its power-up value
  until the second edge of an asserted `rst_n`, and the testbench checks the
  lines from cycle 1. The fix is an RTL change (the lines forced low by the
  synchronized reset, as the ready outputs are), so **RTL freeze is not
  declared yet**. The partition's outline is fixed already.
- Clock gates drive their registers with no tree, which gives slow clock
  edges at both levels (141.2 and 103.4 ps against 60) and, at the partition,
  port registers 78.6 ps after the mean arrival.
- The partition's ready outputs, `rst_n` and scan outputs have no port
  buffer (9 ports).
- The partition drives its constant outputs `cfg_rsp_data[31:10]` from
  shared tie nets, so the top's LVS finds four shorts a partition between
  otherwise unused bits.
- The top's setup on the MSI inputs and hold at FF (see P8): hold repair
  put its delay cells on the input port's net, and the routed database can
  only take SLVT swaps.
- The partition's run is OPEN, so the top's `levels` check cannot pass yet.
- Flat timing of the top with its four partitions (both final netlists and
  their extracted SPEF, `scripts/flat_timing.sh`) misses setup at SS by
  38.6 ps and hold into the partitions by up to 17.8 ps in `func` (TT) and
  27.3 ps in `shift` (FF). The clock balance across the boundary is within
  its 30 ps at every corner (12.4, 21.4 and 29.1 ps at SS, TT and FF).
- The final revision with per-hart moderation is specified but not built.

The testbench catches the mutants at both levels above the bars (at the top
29 of 30 over all modules and 19 of 20 in control logic, at the partition 30
of 30 and 18 of 20, with the default draw). The four survivors change nothing
that a port can show: a ready that the top never uses while a request is
stalled, top-identity reloads that write the value already held, and a sweep
condition on hart requests that cannot wait during the sweep. Its eight runs
take about 32 s together.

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
