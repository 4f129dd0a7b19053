Integration notes
=================

``imsic_top`` is placed once on each 64-core die, as one hardened block with
its four ``imsic_cluster`` partitions inside it. It connects to the die's I/O
fabric on its south edge and to the four hart clusters on its north edge.
Besides those it takes ``clk``, two resets, the scan ports and the supply.
The ports and registers are described in the Interface document, and the
design behind them in the Specification.

The delivered layouts are run P29's, which signed off both revisions at both
levels on one floorplan, and the hand-off views of ``make handoff`` come
from P29's databases. Placement, pin and grid figures come from run P11
(partition) and run P12 (top) of the base revision, which every later run
keeps (outline, macros, pins and pin order are frozen). Timing, clock,
IR-drop, power and scan-chain figures are P29's, from its sign-off runs or,
where stated, from the project's own checks; a figure from another run names
it. The final revision keeps the outline, macros and pins (Specification,
section "Final revision"), so everything here about placement and pins holds
for it too.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um\ :sup:`2`)
     - signal layers
     - supply pins
   * - ``imsic_top``
     - 524.988 x 328.050
     - 172,222.97
     - M1 to M7
     - VDD and VSS on the grid, up to M9
   * - ``imsic_cluster``
     - 122.04 x 112.32
     - 13,707.53
     - M1 to M6
     - VDD and VSS straps on M6

The four partitions stand in a row under the top's north edge, cluster 0 in
the west, each in orientation R0. A strip of rows 5.4 um high between them
and the north edge holds the buffers of the cluster ports and the hold cells
on their nets. The MSI table stands upright south of the middle, with the
device table west of it.

.. list-table:: Macros of the top, from the final database of run P12
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_cluster0``
     - ``imsic_cluster``
     - R0
     - (3.888, 209.760)
     - (125.928, 322.080)
   * - ``u_cluster1``
     - ``imsic_cluster``
     - R0
     - (135.648, 209.760)
     - (257.688, 322.080)
   * - ``u_cluster2``
     - ``imsic_cluster``
     - R0
     - (267.408, 209.760)
     - (389.448, 322.080)
   * - ``u_cluster3``
     - ``imsic_cluster``
     - R0
     - (399.168, 209.760)
     - (521.208, 322.080)
   * - ``u_translate.u_device_table.u_ram``
     - ``fakeram7_256x32``
     - MY
     - (234.144, 18.576)
     - (242.504, 60.576)
   * - ``u_translate.u_msi_table.u_ram``
     - ``fakeram7_2048x39``
     - MX
     - (262.656, 10.592)
     - (282.986, 177.192)

The channels between the partitions are 9.72 um wide. The hart clusters should
therefore sit north of the block, each above its own partition, and the I/O
fabric's MSI path and control port should arrive from the south.

The top's abstract blocks M1 to M9 over its whole outline, so no chip wiring
can cross it. Inside the top, the partition's abstract blocks M1 to M6 only,
which leaves M7 over the partitions to the top's straps and signals.

Pins
----

Every signal pin is an M5 rectangle of 0.024 x 0.3 um on the die edge. The
positions below are pin centres, measured on the final databases.

.. list-table:: ``imsic_top`` pins (run P12)
   :header-rows: 1

   * - edge
     - x (um)
     - ports
   * - north
     - 8.076 to 121.740
     - ``cluster0_*`` (149), each above its partition pin
   * - north
     - 139.836 to 253.500
     - ``cluster1_*`` (149)
   * - north
     - 271.596 to 385.260
     - ``cluster2_*`` (149)
   * - north
     - 403.356 to 517.020
     - ``cluster3_*`` (149)
   * - south
     - 173.724 to 187.884
     - ``clk``, ``rst_n``, ``rst_ctl_n``, ``clk_div_phase``, ``hyp_irq``,
       ``scan_en``, in that order from west to east
   * - south
     - 190.716 to 210.540
     - ``scan_in[3:0]`` and ``scan_out[3:0]``, the top's own chains
   * - south
     - 217.212 to 299.580
     - ``msi_*`` (144), under the tables
   * - south
     - 305.628 to 363.708
     - ``ctl_*`` (122)
   * - south
     - under each partition
     - ``scan_in`` and ``scan_out`` bits 4+6n to 9+6n of partition n:
       40.332 to 107.916, 172.140 to 239.724, 303.852 to 371.436 and
       435.660 to 503.244

Note that the chains of ``u_cluster1`` share the stretch from 172 to 240 um
with the clock, reset and own scan pins, interleaved with them.

.. list-table:: ``imsic_cluster`` pins (run P11)
   :header-rows: 1

   * - edge
     - x (um)
     - ports
   * - north
     - 4.188 to 41.820
     - ``hart_req_*`` (50)
   * - north
     - 42.588 to 68.700
     - ``hart_rsp_*`` (35)
   * - north
     - 69.468 to 117.852
     - ``irq[63:0]``
   * - south, channel A
     - 18.924 to 42.636
     - ``msi_*`` (18), ``clk``, ``rst_n``, ``scan_en``, scan chains 0 to 2
   * - south, channel B
     - 79.164 to 103.356
     - ``cfg_*`` (79), scan chains 3 to 5

The cluster ports of the top are wired to the partition pins below them
through the buffers in the strip, so the hart side sees the partition's
behaviour through a buffer and a short wire.

Power
-----

The block has one supply, VDD and VSS, with no power domains. The top's grid
has rails on M1 and M2 and straps on M5 to M9. M8 and M9 carry power only.
Each rail has a 2 um strap every 6 um on both, spaced 1 um, with the M9
straps running north to south and the M8 straps east to west. M7 keeps
0.544 um straps every 10.8 um, which land on the partitions' M6 straps
(0.288 um every 5.4 um, their supply pins). The top's database has no supply
ports of its own, so the pins of its abstract are the grid's shapes on every
layer up to M9. The chip connects to the M9 straps.

The supply is assumed to come from bumps straight onto the M9 straps. Each
rail has its bumps on a 50 um square grid, at x = 25 + 50k um. VDD's bumps
are at y = 25 + 50k um, and VSS's are shifted half a pitch north. A bump's
16 um pad lands on every M9 strap of its rail under it, or on the nearest
one where none is. Sign-off takes each bump as five points 3 um apart along
each of its straps, 891 for VDD and 810 for VSS in run P12. ``make
top-bumps`` prints them as the ``[power]`` sources of the top's sign-off
configuration. The chip's bump plan must match this grid, or the sources have
to be regenerated from it and the drop measured again. The figures assume
ideal supplies at these points, so the drop in the bumps and the package
comes on top of them.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add (Specification, section "Power grid").

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured, VDD / VSS
     - run
   * - ``imsic_cluster``, its M6 pins to its cells
     - 1%
     - base 0.44% / 0.26%, final 0.50% / 0.52%
     - P29
   * - ``imsic_top``, bumps to the partition pins and its own cells
     - 2%
     - base 1.43% / 1.46%, final 1.44% / 1.47%
     - P29
   * - both
     - 3%
     - base 1.87% / 1.72%, final 1.94% / 1.99%
     - P29

The SRAMs are taken at 4 mW for each ``fakeram_256x128``, 6 mW for the
``fakeram7_2048x39`` and 2 mW for the ``fakeram7_256x32``. The top's analysis
takes each partition at the power of its own sign-off run (30.0 mW on the
workload in the base revision, 30.1 mW in the final). Of that, P29's
sign-off runs count 25.7 mW for the four SRAMs in both revisions: the 16 mW
that the sign-off configuration adds for them (4 mW a macro, as the
specification assumes) and what the SRAMs' views give on the workload, which
run P11 measured as 9.7 mW. The top's figure is therefore pessimistic by
the views' 9.7 mW a partition. The whole block draws 136.3 mW on the
workload in the base revision and 137.0 mW in the final.

Clocks
------

Only ``clk`` enters the block. The control clock is made inside it by a
clock gate that passes every other core edge.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
     - drives
   * - ``clk``
     - input port
     - 1176 ps (850 MHz)
     - 10 ns (100 MHz)
     - all registers and SRAMs except the control slave
   * - ``ctl_clk``
     - ``u_clk_div.u_gate.u_icg/GCLK``, generated from ``clk``
     - 2352 ps, edges 1, 2 and 5 of ``clk``
     - follows ``clk``
     - the AXI4-Lite slave, so every ``ctl_*`` port

Clock uncertainty is 35 ps for setup and 8 ps for hold in both modes. The
output ``clk_div_phase`` is high in the core cycle that ends with a rising
edge of ``ctl_clk``. A control master on the core clock therefore drives and
samples the ``ctl_*`` ports only at core edges that end a cycle in which
``clk_div_phase`` was high. The phase survives a reset of either domain alone
(Interface document, section "Clocks and resets").

Every port budget counts from the mean clock arrival at the level's own
registers, not from the clock port. At the top these are the top's registers
only, without the partitions, SRAMs and clock gates. The project's SDC finds
the register nearest that mean when it is read and names it with
``-reference_pin``. The hand-off SDC of each corner writes that register's
arrival into the budgets as numbers instead (section "Hand-off views"). For the
chip this means that the budgets below hold when the chip's registers on the
other side of a port are clocked together with the block's registers. The
chip's tree must therefore reach the block's ``clk`` pin early by the block's
own insertion delay, which the top's Liberty carries as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` at each
corner.

The top does the same for its partitions. Its clock-tree stage gives each
partition's ``clk`` pin a repeater chain that arrives early by the mean clock
arrival at the partition's registers, which the partition's views stage
writes beside each view (``imsic_cluster_CORNER.clock``), and delays the top's
own tree at its root where the chains come late. The first ECO round on the
routed top sets the balance again on extracted parasitics: buffers at the
root of the top's tree, pads at each partition's clock pin, and a delayed
clock driver for each port register clocked more than 0.75 of the port
skew limit before its clock's mean. Arrivals there are counted midway
between early and late, as signoff counts them.

Resets
------

Both resets are asynchronous and active low at the ports. They can be
asserted and released independently, and each level synchronizes its own in
two registers, so release is seen two or three cycles after a port rises.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - synchronizers
     - after release
   * - ``rst_n``
     - ``clk``: the top's core logic and all four partitions
     - ``u_core_reset_sync`` in the top, ``u_reset_sync`` in each partition
     - each level clears its SRAMs, 2048 cycles in the top and 256 in a
       partition. ``msi_awready`` stays low until the top's sweep ends,
       and STATUS.READY tells software when it has
   * - ``rst_ctl_n``
     - ``ctl_clk``: the AXI4-Lite slave
     - ``u_ctl_reset_sync`` on ``ctl_clk``, and ``u_ctl_reset_seen`` on
       ``clk`` for the core side
     - ``ctl_awready`` and ``ctl_arready`` stay low until no request taken
       before the reset is outstanding

The SDC bounds each reset's wire from its port to the synchronizers at
500 ps, counted without clock latency, and sets no hold or removal check on
it, so the chip can drive both resets from any clock domain. Every register
other than the synchronizers has a synchronous reset (Specification, section
"Resets"), so ``clk`` must run while a reset is asserted for the reset to
take effect. While both resets are asserted, the divider holds its gate
open, so ``ctl_clk`` follows every edge of ``clk`` and ``clk_div_phase`` is 0.

Scan and modes
--------------

The block has two modes, which are also the modes of the hand-off SDC.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``scan_en``
     - clock gates
     - port budgets
   * - ``func``
     - 1176 ps
     - 0
     - by their enables
     - as in section "Port budgets"
   * - ``shift``
     - 10 ns
     - 1
     - held open, ``ctl_clk`` follows ``clk``
     - 3 ns of 10 ns for every port

Scan is full, with ASAP7 ``SDFH`` flops stitched in placement order. The
reset synchronizers' registers are left out, because they need the
asynchronous reset that the scan flop lacks.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - length
   * - 0 to 3
     - the top's own
     - 564 flops each, in both revisions
   * - 4 + 6n to 9 + 6n
     - chains 0 to 5 of partition n
     - 990 and 991 flops in the base revision, 1068 and 1069 in the final

For example, chain 5 of partition 2 is bit 21 at the top. The ``SDFH`` flop
has only an inverting output, and each flop passes it to the next, so a chain
of odd length returns its input inverted. The chain order is written at
stitching into ``scan_chains.txt`` in the run folder, and it is not part of
the hand-off.

Neither mode times a change of ``scan_en``, because both hold it constant,
and its wire into a partition's scan-enable tree does not fit in a core cycle.
The tester must allow for that, for example by switching it while ``clk`` is
stopped.

Port budgets
------------

The budgets are the outside delays in and out, counted from the mean clock
arrival at the level's registers (section "Clocks"). The minimum outside delay
is 0 for every port, so the block meets hold against an outside path of no
delay.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - ``func``
     - ``shift``
     - driver and load
   * - top
     - ``msi_*``
     - 640 ps of 1176 ps
     - 3 ns of 10 ns
     - BUFx4, 10 fF
   * - top
     - ``cluster*``
     - 470 ps of 1176 ps
     - 3 ns of 10 ns
     - BUFx4, 4 fF in ``func``, 10 fF in ``shift``
   * - top
     - ``ctl_*``
     - 1060 ps of 2352 ps, on ``ctl_clk``
     - 3 ns of 10 ns
     - BUFx4, 10 fF
   * - top
     - all others
     - 640 ps of 1176 ps
     - 3 ns of 10 ns
     - BUFx4, 10 fF
   * - partition
     - every port
     - 500 ps of 1176 ps
     - 3 ns of 10 ns
     - BUFx4, 4 fF

The driver is ``BUFx4_ASAP7_75t_L`` on every input, clock and resets
included. The partition's 500 ps are the top's 470 ps plus 30 ps for the top's
short wire and the clock skew between the levels. Inside the top, every port
register is clocked within 36.0 ps of the mean at SS (36.5 ps in the final
revision), and inside the partition within 13.6 ps (21.0 ps), against a limit
of 58.8 ps.

What the views leave out
------------------------

The Liberty views are timing models written by OpenROAD's
``write_timing_model`` from the final database and its extraction, each in a
session of its own corner, in the flow's timing mode (functional clocks with
``scan_en`` free), without driving cells (the writer would add the clock
port's driver to every arc) and without the SDC's derates (the top derates a
partition's arcs as its own cells). They hold the arcs at the boundary: setup
and hold of each input against ``clk``, ``clk`` to each output, and the clock
tree path of ``clk``. Paths that stay inside a level are not in them; those
are judged by the level's own sign-off.

The writer takes each output's arc from the latest path to it, and its
input constraints without derates. The partition's views are therefore
finished by ``flow/scripts/early_arcs.py``: each input's setup and hold
constraint is raised to its derated value (the hold of ``hart_req_wdata[10]``
at FF from 72.2 to 83.3 ps in run P16), and an early view beside each view
(``imsic_cluster_CORNER_early.lib``, handed off with it) has each output's
clock-to-output arc lowered to the earliest path, by up to 240 ps at FF
where an output's latest path comes from an SRAM. A timer that reads the
view for setup and the early view for hold (OpenSTA: ``read_liberty -max``
and ``-min``) sees hold out of the partition as flat timing does; the top's
flow does so. A timer that reads the view alone for both, as the top's
sign-off configuration does, reads that hold too optimistic: in run P14 the
top's sign-off read +31.1 ps where flat timing read −40.7 ps at FF. The
top's own hand-off Liberty is written by the same writer without that
step, so its clock-to-output arcs are the latest paths only; chip
integration should time hold out of the block from its netlist and SPEF.

The boundary is judged by flat timing of both netlists with their
extraction (``scripts/flat_timing.sh``, part of ``make signoff``).

The views carry no power. Leakage and switching power are known only from
the sign-off runs (section "Power"). In the partition's Liberty VDD and VSS
appear as plain inputs without arcs, and the top's Liberty has no supply
pins. The abstracts have no antenna data. The SRAMs of the kit have no
layout, so they are empty cells in both GDS files and must be replaced by
real SRAM layout at the chip level.

Typical-only SRAM views
-----------------------

The kit has one Liberty file for each SRAM in
``$FLOW_HOME/platforms/asap7/lib/NLDM``: ``fakeram_256x128.lib``,
``fakeram7_2048x39.lib`` and ``fakeram7_256x32.lib``, all at typical
conditions (0.7 V, 25 C). There is no SS or FF view. The flow reads the same
file at every corner, and the SDCs of both levels derate the SRAMs' cell
delays by 10%, early and late, as sign-off requires for any instance that has
only a typical view. Every slack of a path that starts or ends at an SRAM is
therefore an estimate at SS and FF. That includes the partition's critical
path from its pending and enable SRAMs and the top's one-cycle path from the
device table to the MSI table's address (Specification, section "Timing").

.. list-table:: Figures that rest on the typical SRAM views
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup of the base partition at SS, its worst endpoint an input of
       the enable SRAM of bank 1 with its 50 ps setup time
     - +5.3 ps
     - P29
   * - SRAM power on the workload, from the views
     - 9.7 mW of a partition's 30.0 mW
     - P11
   * - static IR drop, with the SRAM power of the views and the assumed
       SRAM power of section "Power"
     - section "Power"
     - P29

The base partition's worst setup path, from ``u_hart_port.request_hart[0]``
to ``g_bank[1].u_bank.u_enable.u_ram``, ends at an SRAM, so its slack is an
estimate. The other worst paths do not run through an SRAM: the final
partition's from ``g_bank[0].u_bank.active[55]`` to a file's
``row_index[11]`` (+9.6 ps), the tops' from input ports into
``u_ingress.aw_form_ok`` (``msi_awaddr[43]``, +6.8 ps, base;
``msi_awvalid``, +19.0 ps, final). The worst hold paths at FF run between
registers at both levels. Paths through an SRAM were not ranked
separately.

Hand-off views
--------------

``make handoff`` builds the base and final revisions of both levels to GDS
and views where they are missing, and then runs ``scripts/handoff.sh``. The
script writes the views of each level and revision into
``build/handoff/LEVEL/REVISION`` and lists them with their sizes. Nothing
under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the level's final GDS, the top with the partition's GDS in it
   * - ``LEVEL.lef``
     - abstract, the partition's from the flow's ``views`` stage, the top's
       written the same way
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, one corner a session
   * - ``LEVEL.v``
     - netlist written from the final database without taps, decaps and
       fillers. The top's instantiates ``imsic_cluster`` and the SRAMs as
       cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the final extraction under each corner's name
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of each mode (``func``, ``shift``) at each corner
       (``slow``, ``typical``, ``fast``), read without any environment
       variable

The ASAP7 extraction rules of the kit hold one RC model, which the flow and
sign-off apply at every corner, so the three SPEF files of a level are copies
of one extraction. A ``README`` in ``build/handoff`` says so as well.

Each SDC is written by ``write_sdc`` from a session of its own mode and
corner, which reads the final database and extraction with that corner's
Liberty and then the project's SDC, as sign-off does. Clocks are propagated,
and times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
Two things differ from the project's SDC, and the first lines of each file
say so.

The port budgets are numbers. The project's SDC counts them from the clock
arrival at the register nearest the mean (section "Clocks"), which it names
with ``-reference_pin``, and that arrival changes from corner to corner. The
hand-off SDC adds the register's early arrival to every ``-min`` delay and its
late arrival to every ``-max`` delay of an input, and subtracts them from an
output's, so each corner has a file of its own. For example, the ``msi_*``
inputs of the base top in ``shift`` at SS get 507.4 ps as ``-min`` and
3580.0 ps as ``-max`` (the 3 ns budget and 580.0 ps). For ``ctl_clk`` the
arrival is counted from the divider gate's output, because a timer adds a
generated clock's source latency at its ports.

In ``shift``, ``scan_en`` is held at 1 on the ``SE`` pin of every scan flop
instead of at the port, and every path from the port is false. The kit's ICG
view has a conditional fall arc from ``CLK`` to ``GCLK`` that ``SE`` at 1
makes true, and OpenSTA then drops the unconditional arc that carries the
rising edge. With the case on the port, no rising edge passes a clock gate,
``ctl_clk`` loses the divider gate's delay, and the hold of the top reads
-384.0 ps at SS on the P18 views (-411.2 ps on P23's). The clock gates' ``SE``
pins are therefore left free, which passes every clock as sign-off times it.
The port is static in the mode, so a timer must not time it.

The script fails if any view cannot be written or is empty. It then reads
every view back and fails unless each passes.

.. list-table::
   :header-rows: 1

   * - view
     - read in
     - must have
   * - LEF
     - OpenROAD
     - the database's ports and supply nets as pins, and its die size
   * - Liberty
     - OpenSTA
     - the database's ports as pins, with ``clk`` a clock
   * - netlist
     - OpenROAD, with the cells' and macros' LEF and Liberty
     - a Liberty cell for every instance, and the database's cell count
   * - SPEF and SDC
     - OpenROAD, on the linked netlist, one session for each mode and corner
     - no warning while read, the level's clocks and the mode's period, and
       setup and hold slack as below
   * - GDS
     - KLayout
     - one top cell, the database's die area, no drawn layer outside it, and
       at the top four partitions with their layout

The read-back times the delivered netlist, SPEF, Liberty and SDC of each mode
at each corner as they are, with recovery, removal and clock gating checks
counted as in sign-off. The partition is read by its view of the corner, as
sign-off reads it. The worst setup and hold slack must be at least 0 and
within 2 ps of the figures of the level's sign-off run
(``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in
``build/signoff/LEVEL-REVISION/report.json``, or in the run folders that
``SIGNOFF_RUNS`` names). The check also fails when a figure is missing, and
when the sign-off run judged another final database or another version of the
project's SDC than the views come from, by the hashes in its report.

The read-back uses the same timer and netlist as sign-off, and the delivered
SPEF is sign-off's own extraction but for its date, so the two agree up to
rounding. On P23, P27 and P29 every endpoint agreed within 0.01 ps. The tolerance of 2 ps
leaves room for that and stays well below the 8 ps of hold uncertainty and
below the 5 ps or more by which the faults that the check is there to find
move a figure (a case in the wrong place, a budget off by a corner's clock
arrival, a changed uncertainty).

.. list-table:: Slack of P29's views, read back and from sign-off alike, ps
   :header-rows: 1

   * - level, revision, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``imsic_cluster`` base ``func``
     - 5.3
     - 305.3
     - 367.1
     - 33.0
     - 18.6
     - 11.8
   * - ``imsic_cluster`` base ``shift``
     - 496.2
     - 497.8
     - 498.3
     - 33.0
     - 18.6
     - 11.8
   * - ``imsic_cluster`` final ``func``
     - 9.6
     - 294.3
     - 355.4
     - 37.6
     - 24.2
     - 14.3
   * - ``imsic_cluster`` final ``shift``
     - 495.0
     - 496.9
     - 497.7
     - 37.6
     - 24.2
     - 14.3
   * - ``imsic_top`` base ``func``
     - 6.8
     - 157.4
     - 228.2
     - 40.8
     - 26.1
     - 14.7
   * - ``imsic_top`` base ``shift``
     - 463.6
     - 456.4
     - 451.8
     - 40.8
     - 26.1
     - 14.7
   * - ``imsic_top`` final ``func``
     - 19.0
     - 151.5
     - 221.1
     - 36.7
     - 21.9
     - 14.8
   * - ``imsic_top`` final ``shift``
     - 389.2
     - 405.9
     - 413.9
     - 36.7
     - 21.9
     - 14.8

``scripts/handoff.sh --check`` repeats these checks on views already written.
``scripts/handoff.sh --self-test`` runs the read-back of the base top on three
bad inputs from ``tests/cases``, and each must fail: the ``shift`` SDC at SS
with ``scan_en`` held at the port again (hold -411.2 ps), the ``func`` SDC at
SS with 5 ps less uncertainty (both slacks 5.0 ps above sign-off's), and a
sign-off report without the hold figure of ``shift`` at SS. The delivered SDC
must pass beside them.

The GDS also carries the floorplan's placement blockages, which KLayout's DEF
reader writes on layer 31/0. That layer is not drawn and can be dropped.
