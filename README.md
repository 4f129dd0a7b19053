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

The picture is the routed partition of run P9 (`runs/p9_cluster_freeze.rst`):
the four SRAMs on the south edge, the bank logic in the channels between
them, and the file state above.

## Status

RTL freeze is declared: the RTL of commit `ba1f798` is frozen for the base
revision, after the last changes that the gate-level runs called for (findings
I1 and I2 of the design review). The partition's layout is run P9 and the
top's is run P10, both built by the flow of commit `15e2469`, and the
figures below come from their full `signoff` runs (recorded in
`runs/signoff.csv`) and from the project's own checks on the same data. Both
levels are routed to GDS at full size. The design is **not signed off**.

- Partition (P9): SIGNOFF OPEN, 25 checks pass. Open: clock port skew
  (64.4 ps at SS against 58.8, one of 210 port registers) and slew (13 pins
  at FF, worst 326.3 ps against 320). Both stand in `signoff/pending`.
- Top (P10): SIGNOFF FAIL, 25 checks pass, slack among them (setup +3.6 ps
  at SS, hold +6.0 ps at FF), DRC, LVS and clocks. Failed: gatesim, from the
  all-ones start only: the partitions stand at the top's gate level as their
  RTL, whose assertions judged the all-ones state before reset had acted.
  The bench now keeps the design's assertions off until then; a gate-level
  run of the top alone (`--only gatesim`) on the same layout then passed 16
  of 16, but the recorded run predates it. Open: IR drop 4.11% against 2%,
  slew on 17 `scan_en` pins (325.2 ps against 320), and `levels` behind
  the partition's OPEN run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1176 ps | partition +6.7 ps setup in `func` (extracted, sign-off); top +3.6 ps (sign-off); flat across both levels −17.7 ps at SS (own check) | P9, P10 |
| hold at FF, 8 ps uncertainty | met | partition +10.6 ps (sign-off); top +6.0 ps (sign-off); flat +6.9 ps | P9, P10 |
| MSI to hart line | at most 11 cycles | 10 | bench `+test=latency` |
| claim to next top identity | at most 10 cycles | 5 | bench `+test=latency` |
| ingress | 1 MSI a cycle | 1.000 cycles per MSI | bench `+test=workload` |
| partition, one MSI and one claim | every 4 cycles | 4.000 per MSI, 3.969 per claim (one-bank case) | bench `+test=workload` |
| partition cells | about 24,000 | 25,811 at synthesis (`GUEST_FILES` = 3), 31,743 routed with tree, repair and scan buffers | P9 |
| top's own cells | about 15,000 | 8,770 at synthesis | P10 |
| SRAMs | 18 | 18 (4 x 4 partition macros, 2 top tables) | P9, P10 |
| partition utilization | 52% at RTL freeze | 52.86% placed (cells over core less macros), outline 122.04 x 112.32 um | P9 |
| top outline | about 1.6:1, partitions along the north edge | 524.99 x 328.05 um (1.60:1), partitions 5.4 um under the north edge over a strip of port-buffer rows | P10 |
| channels between partitions | at most 10 um | 9.72 um | P10 |
| SLVT share | at most 35% of cells | partition 0.6%, top 0.5% | P9, P10 |
| scan chains | 6 per partition, 4 at the top | 6 and 4, stitched by placement; shift simulated through all 28 on the final databases | P9, P10 |
| routing | no overflow, no marker | 0 and 0 at both levels | P9, P10 |
| static IR drop | partition 1%, top 2% | partition 0.36%, top **4.11%** (VDD, 3.48% VSS), inside `u_cluster3` | P9, P10 |
| DRC, LVS | clean | partition clean; top DRC and LVS clean (DRC on the windows the deck drew) | P9, P10 |
| clock slew | at most 60 ps | partition 45.9 ps, top 42.4 ps at TT | P9, P10 |
| port register skew | within 5% of the period | partition 64.4 ps at SS (limit 58.8), top 49.9 ps | P9, P10 |
| gate-level simulation | every run passes | partition 16 of 16, top **0 of 16** in the recorded run (all-ones start only); 16 of 16 in a gatesim-only run after the bench change | P9, P10 |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the RTL of
both levels at full size and frozen, the self-checking testbench and
reference model (coverage 100% of lines and branches at both levels, in CI),
the four-state reset check, the constraints by level and mode, the flow of
both levels from RTL to GDS with an ECO stage on the routed database, the
partition's views for the top, the bump feed points of the top, `make
signoff`, and CI.

Open:
- Top IR drop: 4.11% on VDD and 3.48% on VSS against 2%, worst inside
  `u_cluster3`, the first measurement of the top's grid (P10). Where the drop
  builds up between the bumps and the partitions' M6 pins is not analysed.
- Top slew: the clock gates' test-enable pins on `scan_en` reach 325.2 ps
  (17 pins, limit 320). The ECO rounds time `func`, where `scan_en` is
  constant and repair leaves its net alone.
- The top's recorded sign-off run failed gatesim from the all-ones start;
  the bench change that clears it came after the run, and a full recorded
  run with it is still to be made.
- Flat timing of both levels (`scripts/flat_timing.sh`, final netlists and
  extracted parasitics) misses setup at SS by 17.7 ps in `func`; hold is met
  at every corner, and the clock balance across the boundary is 28.3, 13.6
  and 17.2 ps at SS, TT and FF (limit 30).
- Partition clock port skew: the clock-gate tree's branch to hart 0's files
  arrives about 70 ps after the median gate, through a leaf buffer 80 um
  from the buffer that drives it, so one port register launches 64.4 ps
  after the mean. Half-way repeaters on long branches, tried on the placed
  tree, did not balance it (P9); the balance has to come from the tree
  builder's settings or a tree of the project's own.
- Partition slew: a placement repair buffer with 79 loads reaches 326.3 ps
  at the far end of its routed wire at FF. Repair judges nets on placement
  parasitics; a slew margin in the clock-tree stage's repair is the fix, and
  it needs a new implementation of both levels.
- The partition's run is OPEN, so the top's `levels` check cannot pass.
- `port_nets.tcl` buffers a constant output whose tie also feeds logic and
  left the internal net with the port's name; the top's ECO round renames
  it. Constant outputs should get their own tie cell at the floorplan
  instead, which changes both levels' floorplans.
- The own checks' bad-input test (`tests/cases/owncheck_bad_inputs.sh`)
  was run on the P9 and P10 placed databases: the scan cases fail as they
  should, but both flat-timing cases now stop earlier, on parasitics that
  the placed top leaves unannotated (the unread `ctl_a*addr[1:0]` ports and
  the `ctl_bresp[0]` tie net, which the ECO round renames only later), so
  they no longer show that the check catches those faults. The flat timing
  of the final layouts ran in full.
- The final revision with per-hart moderation is specified but not built.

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
