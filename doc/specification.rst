Specification
=============

Portrusk-IMSIC is the MSI translation and interrupt-file engine of one 64-core
die. It takes message-signalled interrupts (MSIs) from the die's I/O fabric as
AXI4 writes, translates each one through a device table and an MSI table, and
sets a pending bit in an interrupt file of the target hart. Every hart has a
supervisor file and ``GUEST_FILES`` guest files of 1,024 identities. A hart
claims the lowest identity of a file that is both pending and enabled, and four
lines per hart tell it which of its files have something to deliver. An MSI
for a guest that is not resident in its hart goes to a notice queue instead,
which raises ``hyp_irq`` for the hypervisor.

Translation follows the two-level scheme of "ARM GICv3/v4 Interrupt Controller
Architecture and Programming", section 4. There, a per-device table entry
selects a translation table for the device, and the translated interrupt is
injected directly only when its target is resident. Here the device table
corresponds to that device table, and the MSI table to the per-device
translation tables, packed into one SRAM as windows.

What is seen at the ports and registers, and how latency and throughput are
measured, is specified in the Interface document. This document describes the
design behind it.

Levels and size
---------------

The block is built on ASAP7 in two levels. The top, ``imsic_top``, is placed
once per die. The partition, ``imsic_cluster``, is hardened once and placed
four times (``u_cluster0`` to ``u_cluster3``), one per cluster of 16 harts.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contains
     - own cells (estimate)
     - macros
   * - ``imsic_top``
     - 1
     - ingress, translation, notice queue, control port, routing
     - 15,000
     - ``fakeram7_256x32`` device table, ``fakeram7_2048x39`` MSI table
   * - ``imsic_cluster``
     - 4
     - the interrupt files of its 16 harts
     - 24,000
     - four ``fakeram_256x128``: pending and enable of bank 0 and bank 1

``GUEST_FILES`` sets the size of the design. It is planned at 3 and may be 2
or 3. With 3, a hart has four files and a partition has 64, and their 512
pending rows and 512 enable rows fill the four macros exactly. With 2, the
macros keep their size and a quarter of their rows is unused. All cell counts
are estimates, so we take the count at the first synthesis and set
``GUEST_FILES`` within its range to come nearest 24,000 cells per partition.

The first synthesis of the partition with ``GUEST_FILES`` = 3 gave 25,784
cells in the flow's own synthesis, against the planned 24,000. With 2 it
would be about a fifth smaller (19,974 against 25,139 in a generic
synthesis), so ``GUEST_FILES`` stays at 3, the nearer of the two and the top
of its range.

.. list-table:: Units of the top
   :header-rows: 1

   * - unit
     - contents
   * - ``imsic_ingress``
     - AXI4 write slave with AW and W skid registers, pairing of each AW with
       its W beats, form checks, in-order B queue of 8 entries
   * - ``imsic_translate``
     - device-table read, window check, MSI-table read and decode, table writes
       from the control port, clearing sweep after reset
   * - ``imsic_router``
     - credit counter and route register per partition, transport registers
       placed next to each partition
   * - ``imsic_notice_queue``
     - 32 entries for MSIs of non-resident guests
   * - ``imsic_ctl_slave``
     - AXI4-Lite slave on ``ctl_clk``, register decode, requests into the core
       domain and the configuration bus to the partitions

.. list-table:: Units of the partition
   :header-rows: 1

   * - unit
     - contents
   * - ``imsic_bank`` (two)
     - read-modify-write pipeline of one bank: its pending and enable macros,
       forwarding between operations on one row, and ``imsic_find_first`` over
       128 bits
   * - ``imsic_file_state``
     - per file: top identity, eight row summaries, DELIVERY, THRESHOLD, busy
       flag and hart line
   * - ``imsic_sched``
     - orders MSIs, claims and indirect accesses onto the banks and keeps the
       busy flags
   * - ``imsic_hart_port``
     - hart request port and in-order response port
   * - ``imsic_cfg_port``
     - configuration bus slave, with a word range kept for per-hart registers
   * - ``imsic_cluster_ingress``
     - MSI queue of 8 entries and credit return

SRAMs, clock gates, the clock divider and reset synchronizers sit behind the
wrappers ``imsic_sram_*``, ``imsic_clock_gate``, ``imsic_clk_div`` and
``imsic_reset_sync``.

Clocks
------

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
     - everything except the control slave
   * - ``ctl_clk``
     - ``imsic_clk_div`` in the top
     - 2352 ps (425 MHz)
     - follows ``clk``
     - the AXI4-Lite slave of the top

The divider is a toggle register that enables a clock-gate cell on the core
clock tree on alternate cycles. Each edge of ``ctl_clk`` is therefore an edge
of ``clk``, and the two are timed as synchronous clocks. In the constraints
``ctl_clk`` is a generated clock on the gate's output pin with edges 1, 2 and
5 of ``clk``, so its high phase lasts half a core cycle. Paths between the
domains are timed at one core cycle, with no multicycle exception, and no
synchronizer is needed between them. There is no asynchronous domain.

The toggle register drives ``clk_div_phase``, so a control master on the core
clock can tell at the boundary which core cycle ends in a control edge. In
``shift``, ``scan_en`` holds the gate open and ``ctl_clk`` follows each edge
of ``clk``, so the control slave's flops shift with the rest.

Resets
------

Both resets are active low and asynchronous at the ports. Each level
synchronizes its own resets in ``imsic_reset_sync`` (two registers), and all
other registers use a synchronous reset because the ASAP7 scan flop has no
asynchronous one.

.. list-table::
   :header-rows: 1

   * - reset
     - what a reset of this domain alone does
   * - ``rst_n``
     - Clears the core logic of the top and of all four partitions: pipelines,
       queues, credit counters and per-file state. After release each level
       writes zeros to all rows of its own SRAMs, which takes 256 cycles in a
       partition and 2048 in the top. ``msi_awready`` and every ``req_ready``
       stay low until the sweep behind them has ended, and control requests
       that need the core side wait for it (a write of DOORBELL or a counter
       waits for the end of the reset only). The control slave keeps running
       and answers each request that was in flight in the core side with
       SLVERR.
   * - ``rst_ctl_n``
     - Resets the control slave only, while translation and delivery go on. A
       request that the core side has already taken completes there and its
       answer is dropped. After release the slave keeps ``ctl_awready`` and
       ``ctl_arready`` low until no such request is outstanding, so a late
       answer cannot be taken as the answer to a new request.

The core side counts the control requests that it holds, which gives both
rules above. A notice pop takes effect at its R handshake, so a reset of
either domain during a pop loses no notice.

The divider's toggle register is reset only while both resets are asserted.
A reset of one domain alone therefore leaves ``ctl_clk`` and ``clk_div_phase``
running in their old phase. Had the register been reset by ``rst_n``, a core
reset would have stopped ``ctl_clk`` or run it at the core rate, and shifted
its phase on release. While both resets are asserted the divider holds the
gate open, so ``ctl_clk`` follows every edge of ``clk`` and the control side
takes its synchronous reset even when both resets end together; with the gate
closed instead, gate-level runs from random starts showed the control slave's
responses at their power-up values after such a reset. ``clk_div_phase``
stays 0 meanwhile. At the end of the reset every control register holds its
reset value and its inputs are idle, so the one control edge that can follow
a core cycle after release moves nothing that was not settled.

Every ready output is forced low by its domain's synchronized reset after the
pin register, so no handshake completes on the first edge of an active reset.
The cycle counts at the ports are in the Interface document, section "Clocks
and resets".

Modes
-----

There are two modes, ``func`` and ``shift``. In ``shift`` the core clock runs
at 100 MHz, ``scan_en`` is 1 by case analysis and all clock gates are held
open. The sign-off configuration uses these mode, clock and level names.

MSI path
--------

An MSI is a single-beat write of its event number to the doorbell address, with
the device index on ``msi_awuser``. Ingress checks the form of the write and
takes the AW and the first W beat in the same cycle, except while 8 writes are
outstanding, when the W beat can be taken alone and waits for its AW. A burst
is taken in whole, one beat per cycle against ``awlen``, and answered with one
SLVERR after its last beat, so the next AW always pairs with its own first
beat.

Translation reads the device table at the device index, checks the event
against the device's window and reads the MSI table at base plus event. The
sum is formed in 12 bits from the 11-bit base, so a window that would run past
entry 2047 is rejected instead of wrapping onto another device's entries. A
resident entry is routed to its partition, and a non-resident one is pushed
into the notice queue. The entry formats and the reasons for rejection are in
the Interface document, section "Translation".

Table writes from the control port wait for a cycle in which ingress accepts
nothing, for at most 16 cycles, and then take one cycle from ingress. An
MSI-table entry is staged in a two-word register and written whole, so a
translation never reads half an entry.

The router keeps 8 credits per partition, and the partition's MSI queue has 8
entries, so a credited MSI always finds space. A credit returns when the MSI's
pending bit has been written. While a partition has no credit, or the notice
queue is full, the MSI waits in the route stage and ingress stalls behind it.

.. list-table:: MSI pipeline, edges counted from the AW and W handshake
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - AW and W beat taken into the ingress register
   * - 1
     - device-table address registered into the macro
   * - 2
     - window checked, MSI-table index registered into the macro
   * - 3
     - entry decoded, credit checked, route register or notice-queue push
   * - 4
     - transport register next to the partition
   * - 5
     - partition input register
   * - 6
     - pending and enable rows read from the bank
   * - 7
     - pending row written back, row summary reloaded
   * - 8
     - top identity reloaded from the file's summaries
   * - 9
     - hart line register

The line register is loaded at edge 9, so an MSI that meets no other traffic
reaches its line in 9 of the 11 cycles allowed. The Interface document counts
to the first edge at which the line is seen high, one edge later, which gives
the 10 cycles that the testbench measures. The two cycles left are margin
inside the bound, which would absorb a macro output register or a repeater
stage if placement forced one. The bound itself cannot move, because it is
part of the hypervisor's interrupt-latency contract. Latency is measured as
defined in the Interface document, section "Translation".

Interrupt files
---------------

Bank mapping
~~~~~~~~~~~~

Identity ``i`` of a file lies in row ``i[9:7]`` at bit ``i[6:0]``. The row's
bank is ``row[0]`` XOR ``file[0]``, and its address in the bank's macros is
``{hart, file, row[2:1]}``. Each bank has a pending macro and an enable macro,
which are read together at one address. Neighbouring rows alternate between
the banks, and the low identities of neighbouring files fall in different
banks, so ordinary traffic spreads over both.

For example, identity 300 of hart 5, file 1 lies in row 2 at bit 44. Its bank
is 0 XOR 1 = 1, and its macro address is ``{4'd5, 2'd1, 2'b01}`` = 0x55.

Row summaries and top identity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every row has a summary in flops: a valid bit and the 7-bit index of the
lowest bit that is both pending and enabled. That is 8 bits for each of 512
rows, or 4,096 flops per partition with ``GUEST_FILES`` = 3. The top identity
of a file is the row and index of its lowest valid summary, or 0 when none is
valid. It is reloaded in the cycle after any of the file's summaries changes.

Every change to a row goes through its bank's read-modify-write pipeline in
order. The pipeline reads the pending and enable rows, applies the set or
clear, writes the changed row back and reloads that row's summary by a
find-first over pending AND enable of the new row. Operations back to back on
one row see each other's data through forwarding. A set and a clear of one
identity therefore resolve in pipeline order, and a write that clears the top
identity moves the top to the next identity with no separate rescan.

Identity 0 means "none", so it must not become pending. Translation rejects an
entry with identity 0, and bit 0 of pending row 0 is held at zero in each
write-back.

Hart lines
~~~~~~~~~~

Each file's line is formed in ``imsic_file_state`` from its top identity, busy
flag, DELIVERY and THRESHOLD, by the rule in the Interface document, section
"Interrupt files". All four terms come from flops, and the line is registered
once more at the pin. The final revision adds its release term to this
path as one more input of the AND, with no new stage (section "Final
revision"). Lines of files above ``GUEST_FILES`` are tied low.

Hart operations
~~~~~~~~~~~~~~~

A hart sends one of four operations: claim, read, set bits and clear bits. A
set or clear of PENDING[k] or ENABLE[k] is applied inside the bank's
read-modify-write, with ``req_wdata`` as the mask. Word ``k`` lies in row
``k[4:2]`` at bits ``32*k[1:0]`` upward. Because the hart does not write back a
whole word that it read earlier, an MSI that sets another bit of the same word
between two hart operations is not lost. Sets and clears of DELIVERY and
THRESHOLD act on flops in ``imsic_file_state``.

Claims and busy files
~~~~~~~~~~~~~~~~~~~~~

A claim returns the file's top identity, marks the file busy and sends the
clear down the bank pipeline. A set or clear of a pending or enable word marks
the file busy in the same way. The file stays busy until its top identity has
been reloaded, and its line is masked meanwhile. A request to a busy file
waits in the hart port with ``hart_req_ready`` low. This keeps a claimed
identity from being returned twice, and a claim that follows an indirect write
always sees that write. A cluster has one request port, so a request to a
busy file also holds up the requests behind it, for three cycles when the bank
is free.

.. list-table:: Claim pipeline, edges counted from the request handshake
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - request taken into the partition's pin register
   * - 1
     - row of the claimed identity read from the bank
   * - 2
     - row written back, its summary reloaded
   * - 3
     - top identity reloaded from the summaries, file no longer busy
   * - 4
     - hart line register

Only the claimed row is read, because the next identity comes from the
summaries in flops. With a second identity pending and enabled, the line
register is loaded again at edge 4, and the line is seen high at edge 5, which
is the measure of the Interface document (section "Throughput") and 5 of the
10 cycles allowed.

Throughput
~~~~~~~~~~

The macros have one port each. Per bank, an MSI takes one pending read, one
pending write and one enable read, and a claim takes the same.

.. list-table:: Slots of one bank in four cycles, MSI and claim in that bank
   :header-rows: 1

   * - cycle
     - pending macro
     - enable macro
   * - 1
     - MSI read
     - MSI read
   * - 2
     - MSI write
     - free
   * - 3
     - claim read
     - claim read
   * - 4
     - claim write
     - free

One MSI and one claim in one bank fill all four pending slots of four
cycles. A partition therefore sustains one MSI and one claim every four
cycles whatever the identities, even when all MSIs and claims fall in one
bank and each claim empties its row. With MSIs spread over the four
partitions, their combined rate of one per cycle matches ingress. Indirect
accesses take further slots, so the rate is given for MSIs and claims alone.

Notice queue and guest switch
-----------------------------

A non-resident MSI pushes bits 29:0 of its MSI-table entry into the notice
queue at the route stage, and ``hyp_irq`` is high while the queue is not
empty. The hypervisor pops entries by reading NOTICE_POP, and an entry leaves
the queue only when the read's R handshake completes.

Before the hypervisor saves or reassigns a guest's file, every MSI that read
the guest's entries while they were still resident must have reached the
file. The procedure is as follows.

#. Write the guest's MSI-table entries with the resident bit clear.
#. Poll DRAINED in STATUS, and pop notices while it is 0.
#. When DRAINED is 1, save or reassign the file. Later MSIs for the guest
   arrive as notices.

Notices must be popped while polling, because an MSI waiting for a full
notice queue holds up all MSIs behind it, and DRAINED would stay 0.

At every MSI-table write the top notes which earlier MSIs are still in
flight. These are the MSIs that have read the table but not yet left the
route stage, and for each partition the credits outstanding. An earlier MSI
that leaves the route stage for a partition adds one to that partition's
count, and each credit that returns takes one off. DRAINED is 1 when no
earlier MSI waits to be routed and all counts are zero. Counting credits is enough only because
they come back in the order the MSIs were sent. The partition takes MSIs from
its queue in order and both banks have the same pipeline depth, which keeps
that order.

Control port
------------

The AXI4-Lite slave runs on ``ctl_clk`` and handles one request at a time. It
reaches the tables, the status and counter registers and, over the
configuration bus, the per-file DELIVERY and THRESHOLD registers of the
partitions. The map is in the Interface document, section "Control port".

Each partition's configuration map keeps a word range for per-hart registers
at word address ``{2'b01, hart[3:0], reg[3:0]}``, 16 words per hart. In the
base revision each word of it answers with ``cfg_rsp_error``. The final
revision defines two of them.

Floorplan
---------

Utilization
~~~~~~~~~~~

Utilization here is standard-cell area, including taps, buffers and clock
cells but not fill, over the core area less the macro footprints. It is
measured on the placed database before the clock tree, by the project's own
script. The sign-off utilization figure counts the macros, so it is higher
and is not the one held to 52%. The spare cells (section "Spare cells") are
left out of the figure that is held to the limit and quoted, and the script
gives the figure with them beside it.

Partition
~~~~~~~~~

The four macros (16.72 x 84 um each) stand flush with the south edge in two
mirrored pairs. Each bank's logic sits in a channel between its pending and
enable macros, with the macro pins facing the channel.

.. list-table:: Partition macro row, west to east
   :header-rows: 1

   * - item
     - width (um)
     - orientation
     - pins
   * - pending, bank 0
     - 16.72
     - MY
     - east
   * - channel A, bank 0 logic
     - 27
     -
     -
   * - enable, bank 0
     - 16.72
     - R0
     - west
   * - pending, bank 1
     - 16.72
     - MY
     - east
   * - channel B, bank 1 logic
     - 27
     -
     -
   * - enable, bank 1
     - 16.72
     - R0
     - west

The row is 4 x 16.72 + 2 x 27 = 120.9 um wide, which sets the partition's
width at 122 um. Its height is the 84 um macros plus a 24 um strip along the
north edge, 108 um in all. The strip holds the row summaries, top identities
and hart port next to the hart pins, and spills into the upper ends of the
channels.

.. list-table:: Partition area, first estimate
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - outline, 122 x 108 um
     - 13,176
   * - four macros
     - 5,618
   * - core area less macros
     - 7,558
   * - standard cells at 52%
     - 3,930

About 3,900 um\ :sup:`2` is what 24,000 cells are expected to take, so the
outline is a first estimate and is fixed at RTL freeze from the placed
utilization. The final revision adds about 8% to the cell area in the same
outline, which brings it to about 57% (section "Final revision").

RTL freeze is declared with runs P9 (partition) and P10 (top), built from
the RTL of the last changes that the gate-level and layout runs called for
(findings I1 and I2 of the design review). From there on the RTL of the base
revision changes only by the final revision's patch. The outline is fixed at 122.04 x 112.32 um, where
placement gave 52.86% by this measure in run P9 (4,142.89 um\ :sup:`2` of
cells over 7,837.67 um\ :sup:`2` of core less macros; 52.97% in run P7 on
the RTL before the change). The top's die is 524.99 x 328.05 um (run P10).

The partition cannot be narrower than its macro row, and its width also
sets, through the top's aspect ratio, the height left for the MSI table.

The hart request, hart response and ``irq`` pins are on the north edge. The
MSI, configuration, scan, reset and clock pins are on the south edge at the
mouths of the two channels.

Top
~~~

The partitions stand in a row along the north edge in cluster order, west to
east, with plain channels of 10 um between them. Each partition's hart pins
lie directly under its cluster ports on the top's north edge. A strip of
rows 5.4 um high between the partitions and the north edge holds the cluster
ports' buffers and the hold cells of their nets, since every port that
switches meets a buffer and the partitions leave no other room near them.

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - size (um)
   * - width: 4 x 122 + 3 x 10 + 2 x 3.5
     - 525
   * - height: 525 / 1.6
     - 328
   * - south region: 328 - 108
     - 220
   * - MSI table, upright
     - 20.33 x 166.6

The MSI table stands upright in the south region in orientation MX, so its
address pins are at its south end facing ingress and the device table, and its
read data leaves at its north end toward the partitions. The device table
(8.36 x 42 um) sits beside the MSI table's address pins, because its read data
feeds the MSI-table address within one cycle. The 53 um of height that the
MSI table leaves in the south region, above and below it, hold ingress,
translation and the route registers, which fan north to each partition's MSI
pins. The transport registers sit next to the
partitions' south edges. The MSI ingress and AXI4-Lite pins, with ``clk``, the
resets, scan, ``hyp_irq`` and ``clk_div_phase``, are on the south edge near
the tables.

.. list-table:: Routing layers
   :header-rows: 1

   * - level
     - signals
     - power
   * - ``imsic_cluster``
     - M1 to M6
     - grid up to M6, power pins on M6
   * - ``imsic_top``
     - M1 to M7
     - M8 and M9 only

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a functional fix after
tapeout needs new metal and vias only. The groups are placed by a flow stage
of their own after scan stitching and before repair, so no spare joins a
scan chain, and each group sits where a fix in the nearby logic can reach it
over a short wire.

A group holds ten spare cells and their tie cell, all LVT. The mix follows
the cells that the placed netlists use most, by kind.

.. list-table:: Contents of a spare group
   :header-rows: 1

   * - cells
     - kind
     - most used cell of the kind, partition / top
   * - 2 ``INVx1``
     - inverter
     - ``INVx1``, 2,812 / 1,100
   * - 1 ``BUFx2``
     - buffer
     - ``BUFx2``, 1,250 / 1,242
   * - 2 ``NAND2x1``, 1 ``NOR2x1``
     - two-input gate
     - ``NAND2x1``, 2,062 / 714, then ``NOR2x1``, 1,103 / 291
   * - 1 ``AOI21x1``, 1 ``OAI21x1``
     - AND-OR and OR-AND inverting
     - ``AOI21x1``, 504 / 98, then ``OAI21x1``, 287 / 42
   * - 1 ``XNOR2x2``
     - XOR
     - ``XNOR2x2``, 25 / 131
   * - 1 ``DFFHQNx1``
     - flop
     - ``SDFHx1``, 5,917 / 2,226, swapped in from ``DFFHQNx1``
   * - 1 ``TIELOx1``
     - tie
     -

Counts are those of the base revision's placed databases without spares.
The kit's libraries have no multiplexer cell, and the netlists build their
multiplexers from ``AO22`` and ``AO221``, which the spare gates can also
build. The XOR function is therefore the one taken. The flop is the
``DFFHQNx1`` that synthesis maps to. The scan flop is barred by the flow's
DONT_USE list, as are the weak ``xp`` and ``x1p`` cells, and no spare is
among the barred cells. A fix that uses the spare flop gets a register
outside the chains.

Every input of a group, the flop's clock pin included, is tied low by the
group's ``TIELOx1`` (the loaded Liberty has ``TIEHIx1`` and ``TIELOx1``), and
every output is left open. One tie cell drives 19 pins, inside the fanout
limit of 32 at which repair would split the net. The combinational spares,
the tie cell and the tie net are ``dont_touch``, so repair, the clock tree,
hold repair, the Vt swaps of the ECO stage and filler placement leave them
as they are. The flop is not ``dont_touch``, because the clock tree builder
stops on a ``dont_touch`` flop. With its clock pin tied it is no sink of the
tree, and the views and the clock balance leave it out of the registers'
mean clock arrival. Group ``N`` is named ``spare_N_`` followed by the cell's
role (``spare_4_nand2_0``, ``spare_4_flop``), with its tie net
``spare_N_tie``.

The stage lists every spare it places in ``spares.txt`` in the run folder.
The floorplan check finds each of them in the database with its master,
its inputs on its group's tie net, its outputs open, the ``dont_touch``
flags as set and no spare on a scan chain. It runs on the placed database
(``make cluster-check``), and on the final one with ``CHECK_ODB`` (``make
cluster-check_settings``), where all but its utilization items apply, since
utilization is measured before the clock tree.

The groups are spaced by their reach, the longest wire from a register to
the nearest group. A fix cuts a net and routes it to a spare and back, so
it adds the spare's delay and two wires up to the reach long. We timed that
detour in OpenSTA at SS with the platform's wire estimate (32 ohm and
0.17 fF per um), a register driving the wire to a spare ``NAND2x1`` and the
spare driving the wire back, both x1 cells. The spare itself takes 11 ps,
and two 20 um wires add 51 ps, two 100 um wires 281 ps. We let a fix take
at most half of the level's median slack at register data inputs.

.. list-table:: Reach of a spare group
   :header-rows: 1

   * - figure
     - partition
     - top
   * - median setup slack at register data inputs, SS, placed (run P23)
     - 135 ps
     - 832 ps
   * - wire length whose detour takes half of it
     - 22 um
     - 137 um
   * - spare's output slew at that length, SS
     - 71 ps
     - 319 ps
   * - reach
     - 20 um
     - 100 um
   * - detour at the reach, spare included
     - 62 ps
     - 291 ps
   * - spare's output slew at the reach, SS
     - 67 ps
     - 239 ps

At the top the slack would allow 137 um, but the spare's output reaches
256 ps of slew at SS from 108 um on. That is the 80% of the Liberty limit of
320 ps at which repair aims, and a longer wire would need a buffer as well,
so the top takes 100 um.

Beside the logic that is most likely to change, groups stand within half
the reach. The stage finds that logic by instance name in the placed
netlist.

.. list-table:: Logic given groups within half the reach
   :header-rows: 1

   * - level
     - logic
     - instances
   * - partition
     - hart port, bank control, moderation (final revision)
     - ``u_hart_port.*``, ``g_bank*.u_bank.*``, ``g_hart*.u_moderation.*``
   * - top
     - translation, notice queue, control slave
     - ``u_translate.*``, ``u_notice_queue.*``, ``u_ctl_slave.*``

The stage samples the rows every twentieth of the reach and covers the
samples with few groups, first the hot instances within half the reach,
then the rows within 90% of it. The 10% left over covers the points between
samples and the moves of detailed placement. The sample that the fewest
places can reach is taken first, and its group goes where it covers the
most samples still open, so that corners and the ends of channels do not
get groups of their own. A group stands only on a row at least twice as
wide as itself, since at the top one in the 1.3 um margin beside a
partition could not be legalized. The narrow channels between the top's
partitions and the margins beside them are therefore covered from their
ends. The count follows from the reach and from where the hot logic lies.

.. list-table:: Spare groups, placed
   :header-rows: 1

   * - level, revision
     - groups (beside hot logic)
     - spare cells, share of the level's cells
     - farthest row point from a group
     - nearest neighbour, median
   * - partition, base
     - 39 (18)
     - 429, 1.66%
     - 18.7 um
     - 12.6 um
   * - partition, final
     - 40 (26)
     - 440, 1.54%
     - 18.7 um
     - 9.6 um
   * - top, base
     - 25 (3)
     - 275, 2.73%
     - 91.7 um
     - 75.3 um

About 1% to 2% of a level's cells is the usual share of spares, and the
partition lies inside it. Its hot logic is spread over most of the rows,
since the hart port's registers reach from the channels to the north strip,
so the groups placed for it also cover much of the reach. The top comes out
at 2.7%, because its 108,000 um\ :sup:`2` of rows hold only 9,800 cells
(1.7% utilization), and the reach, not the cell count, sets the number of
groups. The strip along the north edge and the ends of the channels between
the partitions need about ten of them. Its spares take 29 um\ :sup:`2`, and
we keep them rather than lengthen the reach beyond what a spare can drive.
The floorplan check holds the share between 1% and 2% at the partition and
between 1% and 3.5% at the top, and every row point within the reach, so
that a change in placement that thins the groups out or crowds them is
seen.

.. list-table:: Utilization with and without spares, placed
   :header-rows: 1

   * - level, revision
     - without spares (quoted)
     - with spares
   * - partition, base
     - 52.47%
     - 53.04%
   * - partition, final
     - 57.57%
     - 58.16%
   * - top, base
     - 1.72%
     - 1.75%

The spares add 45 to 46 um\ :sup:`2` to the partition, 0.6 points. The
figure without them is the one held to 52% and 56% and quoted, because that
limit sizes the outline for the design's own logic and its repair, and the
spares take part in neither. With the spares the final revision stands at
58.16%, just outside the two points allowed around 56%.

Power grid
----------

The top's grid on M8 and M9 is fed from bumps on an assumed pitch of 50 um per
rail, which are given to sign-off as points on the M9 straps. It reaches the
partitions' power pins on M6 and the top's own cell rails. The static IR-drop
limit of 3% per rail is shared between the levels, because their drops add:
2% for the top (bumps to partition pins and top cells) and 1% inside the
partition (its pins to its cells).

M8 and M9 carry power only and are thin (0.4 ohm a square), so each rail has
a 2 um strap every 6 um on both, as wide as the deck allows. A bump's 16 um
pad feeds every strap of its rail under it. M7 keeps 0.544 um straps every
10.8 um, so that the top's signals can still use M7 outside the partitions.
With 1.6 um straps every 25 um on M8 and M9 the top's drop was 4.1%, most of
it along M8, M9 and the partitions' M6 pins.

.. list-table:: SRAM power assumed for IR drop
   :header-rows: 1

   * - macro
     - count
     - power (mW each)
   * - ``fakeram_256x128``
     - 4 per partition
     - 4
   * - ``fakeram7_2048x39``
     - 1
     - 6
   * - ``fakeram7_256x32``
     - 1
     - 2

Timing
------

Setup is met at SS (0.63 V, 100 C) and hold at both SS and FF, with 5% OCV.
The clock uncertainty is 35 ps for setup and 8 ps for hold. The fakeram views
are typical-only, so each path through a macro carries a 10% derate and its
figures are estimates.

.. list-table:: Port budgets (input and output delay)
   :header-rows: 1

   * - level
     - ports
     - ``func``
     - ``shift``
   * - top
     - ``msi_*``
     - 640 ps
     - 3 ns
   * - top
     - ``cluster*``
     - 470 ps
     - 3 ns
   * - top
     - ``ctl_*``
     - 1060 ps on ``ctl_clk``
     - 3 ns
   * - top
     - all others
     - 640 ps
     - 3 ns
   * - partition
     - every port
     - 500 ps
     - 3 ns

The cluster ports are wired straight to the partition pins below them, and
every partition port is registered at the pin. The partition budget of 500 ps
is the top's 470 ps plus 30 ps for the short top wire and the clock skew
between the levels. The top's clock tree delivers ``clk`` to each partition's
clock pin early by the partition's own insertion delay, so registers of both
levels are clocked within 30 ps of each other. Port budgets count from the
mean clock arrival at the level's own registers, not from the clock port. At
the top these are the top's registers only, since the partitions stand there
as blocks, and the flat timing script across both levels counts the top's
budgets from the same registers. Counted over the partitions' registers too,
the mean came out 21 ps later at SS on the frozen layout, which would have
moved every top port budget by that much. The SRAM clock pins hang on the
register tree, not on a tree of their own.

The control clock is constrained at 2352 ps, two core periods of 1176 ps. That
is 1 ps tighter than the specification's 2353 ps, which is two periods of
exactly 850 MHz, so nothing is relaxed.

The device-table read feeds the MSI-table address in one cycle, so the two
tables stand side by side.

.. list-table:: Device table to MSI-table address, one cycle
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1176
   * - macro clock to output, 218 ps plus 10%
     - 240
   * - macro address setup, 50 ps plus 10%
     - 55
   * - setup uncertainty
     - 35
   * - left for the 11-bit add, the window compare and the wire
     - 846

The partition's critical path runs from the pending and enable macros through
forwarding, the 128-bit AND and find-first, into the row summaries. It has the
same 1176 - 240 - 35 = 901 ps, less the summary flop's setup. The top
identity follows a cycle later from the eight summaries, so it stays off this
path.

Scan and clock gating
---------------------

Scan is full, with the ASAP7 ``SDFH`` scan flops swapped in after synthesis
and stitched in placement order by the project's own odb script. A partition
has 6 chains and the top 4 of its own. The reset synchronizers' registers
stay out of the chains, because they need the asynchronous reset that the
scan flop lacks.

.. list-table:: Scan chains at the top ports
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
   * - 0 to 3
     - the top's own
   * - 4 + 6n to 9 + 6n
     - chains 0 to 5 of cluster n

For example, chain 5 of cluster 2 is bit 21 at the top.

Clock gates are instantiated in the RTL through ``imsic_clock_gate``, an ICG
cell with its test enable on ``scan_en``. They gate register groups: per-file
state, queue entries, table staging and data registers. The divider's gate is
the same cell.

Cell mix
--------

SLVT cells may make up at most 35% of the cells at each level, and LVT and
RVT are unrestricted. The share is recorded with utilization and WNS before
and after the final revision.

Final revision
--------------

*This section applies to the final revision only.*

The final revision adds interrupt moderation per hart. After a hart claims an
identity, its four lines are held low for a set number of cycles, or until
enough new identities have arrived, so that one run of its handler can take
several interrupts. It is built as a patch in ``eco/moderation/``, applied to
a copy of the base design and implemented on the base floorplan with the same
outline, macros and pins. It is signed off with the same limits and a
``[frozen]`` table that keeps ports, pins, pin order and outline.

Registers
~~~~~~~~~

Two per-hart registers are defined in the range kept for them. The other 14
words of each hart still answer with ``cfg_rsp_error``.

.. list-table:: Per-hart registers
   :header-rows: 1

   * - ``reg``
     - name
     - bits
     - reset
     - meaning
   * - 0
     - HOLDOFF
     - 9:0
     - 0
     - cycles for which a claim holds the hart's lines
   * - 1
     - COUNT_THRESHOLD
     - 3:0
     - 0
     - arrivals that release the hart early, 0 for none

Both registers are reached only over the configuration bus, and both read
back the value last written. Like a write of DELIVERY or THRESHOLD, a write
is staged for one cycle on its way from the configuration port to the files,
so it reaches its register one edge after the partition loads its response,
which is the edge at which the top takes that response. The count and the timer described below cannot be read.

Count, timer and release
~~~~~~~~~~~~~~~~~~~~~~~~

Each hart has a 4-bit count and a 10-bit timer, kept with its line registers
in the north strip.

The count counts arrivals. An arrival is an MSI that finds its identity
enabled and its pending bit clear, in any file of the hart. The count
saturates at 15. An MSI for an identity that is already pending or not
enabled is not an arrival, and indirect writes never change the count.
DELIVERY and THRESHOLD play no part, so an MSI to a file with delivery off
still counts. The count needs no population count, because it counts arrivals
of new pending bits, not pending identities.

A claim that returns a nonzero identity resets the count to 0 and loads the
timer with HOLDOFF. The timer then counts down by one every cycle until it
reaches 0, where it stays. A claim that returns 0, or gets an error response,
sends nothing to the bank and changes neither the count nor the timer. A
handler usually claims until it gets 0, so its last claim leaves the timer
as the claim before it loaded it, and a hart that polls an empty file does
not hold its other lines.

Each hart has a release term, which is 1 while the timer is 0, or while
COUNT_THRESHOLD is not 0 and the count is at least COUNT_THRESHOLD. Each of
the hart's four lines is high when the base rule holds and the release term
is 1. The term is a level, formed every cycle from the current count, timer
and COUNT_THRESHOLD. A count that has passed the threshold therefore keeps
the hart released until the next claim, and a count saturated at 15 meets
every nonzero threshold.

For example, with HOLDOFF = 200 and COUNT_THRESHOLD = 4, after a claim the
hart's lines stay low until four new enabled identities have arrived or the
timer has expired. Expiry alone brings the lines high again at edge 203 after
the claim's handshake. With COUNT_THRESHOLD = 0 the hart is held for the
whole holdoff after every claim, whatever arrives, and COUNT_THRESHOLD has
effect only while the timer runs.

Pipeline edges
~~~~~~~~~~~~~~

The moderation events fall on these edges of the MSI pipeline (section "MSI
path") and the claim pipeline (section "Claims and busy files"), counted as
there for operations that meet no other traffic.

.. list-table:: Moderation events
   :header-rows: 1

   * - event
     - edge
     - where
   * - claim resets the count and loads the timer
     - claim edge 1, row read from the bank
     - hart's count and timer
   * - arrival flag registered
     - MSI edge 7, pending row written back
     - bank, at the edge that loads the credit pulse
   * - count takes the arrival flag
     - MSI edge 8, top identity reloaded
     - hart's count
   * - release term taken into the line registers
     - one edge after the count, the timer or COUNT_THRESHOLD changes
     - line registers of the hart's files

A claim acts at the edge at which its row is read, which is edge 1 when the
claim does not wait. This is the edge at which the hart port sends the claim
to its bank and loads its response. Only a claim with a nonzero top identity
goes to the bank, so the signal that sends it also resets the count and
loads the timer. Edge 0 cannot be used, because the request is decoded only
after the pin register.

An MSI is counted one edge after its pending write-back. In the write-back
cycle the bank has the old pending bit and the enable bit of the identity, as
the read-modify-write sees them after forwarding. At edge 7 the bank
registers a flag that the identity was enabled and not pending, along with
the tag of the file, which it already registers for the top-identity reload.
The hart's count takes the flag at edge 8. We keep the flag in a register
because counting at edge 7 would put the hart decode and the increment after
the macro read, on the partition's critical path (section "Timing"), which
already carries the row from the channels to the summaries in the north
strip. A partition takes at most one MSI per cycle and both banks have the
same depth, so at most one flag is set at each edge and the count steps by
one.

When a claim's edge 1 and an MSI's edge 8 are the same edge, the claim's
reset comes first and the MSI counts after it, so the count becomes 1. An
MSI counted at an earlier edge is cleared by the claim. For example, an MSI
whose handshake is 7 cycles before a claim's handshake is counted at the
claim's edge 1 and leaves a count of 1. One that is 8 cycles before is
counted at the claim's edge 0 and cleared at edge 1.

The count follows the order in which the bank takes operations. An MSI for
the identity that a claim takes is an arrival only when it reaches the bank
after the claim's clear. An MSI and a hart set or clear of the ENABLE or
PENDING word of its identity that reach the bank together are taken in a
free order (Interface document, section "Requests that meet"), so whether
that MSI counts is free too. We leave it free, because a fixed outcome would
need indirect sets to count as well.

The release term is formed from the count, timer and COUNT_THRESHOLD flops in
the cycle before the line register, in parallel with the base rule. It is a
zero detect over the 10 timer bits, a compare of the count against
COUNT_THRESHOLD, a nonzero detect of COUNT_THRESHOLD and an OR, about five
gate levels. That is no deeper than the base rule's compare of the top
identity against THRESHOLD beside it, and all of it starts at flops in the
north strip. The term adds one input to the AND of each line and no stage. A
change of the count, the timer or COUNT_THRESHOLD at edge e is therefore taken
into the line registers at edge e + 1 and seen at the pins at edge e + 2.
This gives the following cycle numbers.

* An MSI that brings the count to COUNT_THRESHOLD is counted at edge 8. The
  hart's released lines are loaded at edge 9 and seen high at edge 10, like
  the MSI's own line in the base design.
* After a claim with HOLDOFF = H of 1 or more, and with no release by the
  count, the timer holds H from edge 1 and reaches 0 at edge H + 1. The
  hart's lines are loaded low at edge 2 and seen low from edge 3, and they
  are loaded high again at edge H + 2 and seen high at edge H + 3.
* The claimed file's own line is masked by its busy flag until edge 4 in any
  case, so with a second identity pending it is seen high again at edge
  H + 3 or edge 5, whichever is later.

Register writes
~~~~~~~~~~~~~~~

A write of HOLDOFF, of any value, also sets the hart's timer to 0 at the edge
at which it reaches the register. A held hart is therefore released at once,
and the new value is first loaded by the hart's next claim. When that edge is
also a claim's edge 1 for the same hart, the write wins and the timer is 0
after it, while the claim still resets the count. We clear the timer on every
write, not only on a write of 0, because that needs no compare. In either
case the timer is 0 whenever HOLDOFF is 0.

A write of COUNT_THRESHOLD changes neither the count nor the timer. The
release term uses the new value from the edge at which it reaches the
register. Lowering the threshold to the count or below releases a held hart,
and raising it above the count holds the hart again while the timer runs.

Moderation is off for a hart while its HOLDOFF is 0, which is the state after
reset. The timer is then 0 and the release term is 1, whatever
COUNT_THRESHOLD holds. From the edge at which a write of HOLDOFF = 0 reaches
the register, every line of the hart follows the base rule on the same edges
as in the base design. An MSI's line is seen high at edge 10 against the
bound of 11, and a claim's next line at edge 5 against the bound of 10, as in
the sections "MSI path" and "Claims and busy files".

Resets
~~~~~~

``rst_n`` clears the count, the timer, HOLDOFF and COUNT_THRESHOLD of every
hart, and the banks' arrival flags, with the synchronous reset of the rest of
the partition's core logic. No hart is held after a core reset, and the
clearing sweep counts nothing, because its writes are not MSIs. All of these
registers have a reset, so no line is unknown after reset in four-state
simulation.

``rst_ctl_n`` does not reach the partitions. A control reset alone changes
none of these registers, and a write of HOLDOFF or COUNT_THRESHOLD that the
core side has already taken still takes effect, as the section "Resets" gives
for every such request.

Area
~~~~

Per hart the revision adds a 4-bit count, a 10-bit timer, the 10-bit HOLDOFF
and the 4-bit COUNT_THRESHOLD. That is 448 scan flops per partition, or
163 um\ :sup:`2` as ASAP7 ``SDFHx1`` cells of 0.3645 um\ :sup:`2`. The logic
around them is a 10-bit decrementer with load and zero detect, a 4-bit
saturating counter, the compare, the AND inputs of four lines and the clock
gates of each hart, about 6.4 um\ :sup:`2` per hart. With the 16-to-1
read-back multiplexer on the configuration bus and the arrival flag in each
bank it comes to about 165 um\ :sup:`2`. The patch is thus about
330 um\ :sup:`2`, or 8% of the base cell area of 4,142.89 um\ :sup:`2` placed
in run P9.

The outline is fixed (section "Partition"), so the patch raises utilization
from 52.86% to about 57%. Each 78 um\ :sup:`2` of cells adds one point. The
floorplan check holds the final revision within two points of the planned
56%, so the patch can grow to about 400 um\ :sup:`2` before it fails that
check. The added cell area and the utilization of the final revision's
placement are recorded next to those of run P9.
