Interface
=========

This is what can be seen at the ports and registers of ``imsic_top`` and
``imsic_cluster``. A testbench can be written from it alone. Sizes are given for
``GUEST_FILES`` = 3, which is the built configuration. Every register is 32 bits,
reserved bits read 0 and are ignored on write, and every count is of rising
edges of ``clk`` unless stated otherwise. The final revision adds per-hart
interrupt moderation (section "Moderation") and differs from the base
revision only where this is stated.

Clocks and resets
-----------------

``clk`` runs at 850 MHz (1176 ps). The control clock ``ctl_clk`` is made inside
the top by gating ``clk`` on alternate cycles, so it runs at 425 MHz with every
edge on a core edge. The output ``clk_div_phase`` is high in the core cycle that
ends with a rising edge of ``ctl_clk``, so a control master in the core clock
domain can find the phase at the boundary. Every ``ctl_`` port is sampled and
driven on rising edges of ``ctl_clk``.

Both resets are active low and asynchronous at the port, and each level
synchronizes them in two registers before use. Release is therefore seen two or
three cycles after the port rises.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domain
     - what a reset of this domain alone does
   * - ``rst_n``
     - ``clk``: the top's core logic and all four partitions
     - Clears every pipeline, queue, credit counter, error counter, the
       doorbell address and every per-file register. After release each level
       sweeps its own SRAMs, writing every row to zero: 2048 cycles at the top
       (the MSI table sets the length) and 256 cycles in each partition.
       ``msi_awready`` stays low until the top's sweep ends, and each
       ``req_ready`` until its partition's sweep ends. A control request that
       the core side had not answered when the reset was asserted is answered
       with SLVERR. A control request that needs the core side waits while the
       core side is in reset or sweeping, and then completes normally. A write
       of DOORBELL or a counter waits only while the core side is in reset, and
       then takes effect. ``ctl_clk`` and ``clk_div_phase`` keep their period
       and phase. A hart request or MSI that was in flight is dropped without a
       response. In the final revision it also clears every hart's HOLDOFF,
       COUNT_THRESHOLD, count and timer, so no hart is held after the reset.
   * - ``rst_ctl_n``
     - ``ctl_clk``: the AXI4-Lite slave of the top
     - Resets the slave only. MSI translation and delivery go on. A request
       that the core side had already taken completes in the core side, but
       its response is discarded (a notice pop whose R handshake has not
       happened pops nothing). After release, ``ctl_awready`` and
       ``ctl_arready`` stay low until no such request is outstanding.
       ``ctl_clk`` and ``clk_div_phase`` keep their period and phase.

The phase register of ``ctl_clk`` restarts only while both resets are asserted,
counting each reset as asserted until its release is seen, two or three cycles
after its port rises. Meanwhile ``ctl_clk`` follows every edge of ``clk`` so
that the control side takes its reset; ``clk_div_phase`` is 0 then.
Every ready output is forced low by its domain's synchronized reset after the
output register, so no handshake completes on the first edge of an active
reset. The first accepted transfer after a reset can come in the first cycle
in which the ready output is high. The interrupt lines ``irq`` are forced low
the same way by the core side's synchronized reset, so they are low from the
first cycle of a core reset.

Top ports
---------

.. list-table:: ``imsic_top`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``, ``rst_ctl_n``
     - in
     - 1
     - south
     - core and control resets, active low
   * - ``clk_div_phase``
     - out
     - 1
     - south
     - phase of ``ctl_clk``
   * - ``hyp_irq``
     - out
     - 1
     - south
     - high while the notice queue is not empty
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28
     - south
     - chains 0 to 3 are the top's own, chains 4+6n to 9+6n are cluster n's
   * - ``msi_aw*``
     - in/out
     -
     - south
     - AXI4 write address: ``awvalid``, ``awready``, ``awid[7:0]``,
       ``awaddr[63:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awuser[7:0]``
       (device index)
   * - ``msi_w*``
     - in/out
     -
     - south
     - AXI4 write data: ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``,
       ``wlast``
   * - ``msi_b*``
     - in/out
     -
     - south
     - AXI4 write response: ``bvalid``, ``bready``, ``bid[7:0]``, ``bresp[1:0]``
   * - ``ctl_aw*``, ``ctl_w*``, ``ctl_b*``
     - in/out
     -
     - south
     - AXI4-Lite write: ``awvalid``, ``awready``, ``awaddr[19:0]``, ``wvalid``,
       ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``,
       ``bresp[1:0]``
   * - ``ctl_ar*``, ``ctl_r*``
     - in/out
     -
     - south
     - AXI4-Lite read: ``arvalid``, ``arready``, ``araddr[19:0]``, ``rvalid``,
       ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``clusterN_req_*``
     - in/out
     -
     - north
     - hart request of cluster N (0 to 3, west to east): ``req_valid``,
       ``req_ready``, ``req_op[1:0]``, ``req_hart[3:0]``, ``req_file[1:0]``,
       ``req_sel[7:0]``, ``req_wdata[31:0]``
   * - ``clusterN_rsp_*``
     - in/out
     -
     - north
     - hart response of cluster N: ``rsp_valid``, ``rsp_ready``,
       ``rsp_data[31:0]``, ``rsp_error``
   * - ``clusterN_irq``
     - out
     - 64
     - north
     - interrupt lines of cluster N; ``irq[4h+f]`` belongs to hart h, file f

The cluster ports are wired straight to the partition of that cluster, so
their behaviour is the partition's, described below.

MSI ingress
-----------

An MSI is a single-beat 32-bit AXI4 write to the doorbell address. The write
data is the event number, and ``msi_awuser`` is the device index. The top can
accept one MSI in every cycle. ``msi_awready`` and ``msi_wready`` are high
together for a write whose AW and first W beat are both present, so AW and W
are taken in the same cycle, except while 8 writes are outstanding, when the W
beat can be taken alone and waits for its AW.

A write is malformed when any of these holds: ``awaddr`` is not the doorbell
address (DOORBELL_HI and DOORBELL_LO), ``awlen`` is not 0, ``awsize`` is not 2,
``wstrb`` is not 4'hF, or ``wlast`` is not 1 on the beat that ``awlen`` makes
the last. A burst (``awlen`` above 0) is taken in whole, one W beat a cycle,
and answered with one SLVERR after its last beat, so the next AW always pairs
with its own first beat. A malformed write increments FORM_COUNT and delivers
nothing.

Write responses come in the order of the writes, with ``bid`` equal to
``awid``. ``bresp`` is OKAY when the MSI was routed to its partition or pushed
into the notice queue, and SLVERR when it was malformed or rejected by
translation. At most 8 writes can be outstanding between their AW handshake
and their B handshake, and ``msi_awready`` is low while 8 are. With
``msi_bready`` held high this never limits the rate. A W beat that arrives
before its AW is taken into the ingress register and waits there for it. An
AW that arrives before its W beat is taken and waits for it in the same way.

Translation
-----------

The device table has 256 entries, indexed by ``awuser``. The MSI table has
2048 entries. An MSI with event ``e`` from device ``d`` reads entry ``d`` of
the device table and then entry ``base + e`` of the MSI table.

.. list-table:: Device-table entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 10:0
     - base
     - first MSI-table index of the device's window
   * - 22:11
     - size
     - number of entries in the window, 0 to 2048; a larger value acts as 2048
   * - 29:23
     -
     - reserved
   * - 31:30
     - mode
     - 0 off, 1 translate, 2 and 3 reserved (treated as off)

.. list-table:: MSI-table entry (39 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - identity
     - interrupt identity, 1 to 1023
   * - 11:10
     - file
     - 0 supervisor, 1 to 3 guest file
   * - 15:12
     - hart
     - hart within the cluster
   * - 17:16
     - partition
     - cluster 0 to 3
   * - 29:18
     - guest
     - guest number, carried into the notice queue
   * - 36:30
     -
     - reserved
   * - 37
     - resident
     - the guest's file is loaded in the hart
   * - 38
     - valid
     - the entry is in use

An MSI is rejected, answered with SLVERR and counted in REJECT_COUNT, when its
device's mode is not 1, when ``e`` is not below the window size, when
``base + e`` computed in 12 bits exceeds 2047, when the entry is not valid,
when its identity is 0, or when its file is above ``GUEST_FILES``. Otherwise a
resident entry sends the MSI to its partition, and a non-resident one pushes a
notice. While the notice queue is full, an MSI that needs it waits in the
route stage and holds up every MSI behind it. While a partition has no credit,
an MSI for it waits in the same way.

A table write from the control port waits for a cycle in which ingress accepts
nothing, for at most 16 cycles, and then takes one cycle from ingress. An MSI
whose table read comes before the write sees the old entry, and one whose read
comes after sees the new entry. An MSI-table entry is always written whole, so
no MSI sees half of an update. A table read from the control port waits for an
idle ingress cycle and takes one in the same way.

The status bit DRAINED is 1 when every MSI whose MSI-table read came before the
most recent MSI-table write has set its pending bit, been pushed into the
notice queue, or been rejected. DRAINED is 1 after ``rst_n``. Software uses it
before it saves or reassigns a file: it marks the guest's entries non-resident,
then polls DRAINED, popping notices while it waits, and only then saves the
file.

MSI latency is counted from the rising edge at which the later of the AW and W
handshakes of a single-beat MSI completes to the first rising edge at which the
hart's line is seen high. The line is sampled just before each edge, so a line
register loaded at edge 9 is seen high at edge 10. It is at most 11 cycles when
the MSI meets no other traffic, the file's line was low, the identity is
enabled, delivery is on and the threshold is 0. In the final revision the bound
holds with moderation off, that is, while the hart's HOLDOFF is 0 (section
"Moderation").

Control port
------------

The AXI4-Lite slave handles one request at a time. While it serves a request it
can take one more read and one more write into its channel registers, unless
the core side holds a request. When a read and a write are both waiting, the
one that did not go last goes first, so the order between the two channels is
free. A write with ``wstrb`` other than 4'hF, a write to a read-only register,
and any access outside the map get SLVERR, change nothing and read 0. The
address is a byte address and bits 1:0 are ignored.

.. list-table:: Control-port map
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00000
     - ID
     - RO
     - 0x494D_5300 plus ``GUEST_FILES``
   * - 0x00004
     - STATUS
     - RO
     - [0] READY, the clearing sweep has ended; [1] DRAINED; [2] notice queue
       not empty; [13:8] notice count, 0 to 32
   * - 0x00008
     - DOORBELL_LO
     - RW
     - doorbell address bits 31:0, reset 0
   * - 0x0000C
     - DOORBELL_HI
     - RW
     - doorbell address bits 63:32, reset 0
   * - 0x00010
     - NOTICE_POP
     - RO
     - [31] valid, [29:0] bits 29:0 of the MSI-table entry of the oldest
       notice. The entry leaves the queue when the R handshake completes. An
       empty queue reads 0.
   * - 0x00014
     - FORM_COUNT
     - RW
     - malformed MSI writes, saturating at 0xFFFF_FFFF; any write clears it
   * - 0x00018
     - REJECT_COUNT
     - RW
     - MSIs rejected by translation, saturating; any write clears it
   * - 0x08000 + 4d
     - DEVICE[d]
     - RW
     - device-table entry d, 0 to 255
   * - 0x10000 + 8i
     - MSI_LO[i]
     - RW
     - a write fills the staging register; a read returns bits 31:0 of entry i
   * - 0x10004 + 8i
     - MSI_HI[i]
     - RW
     - a write stores {``wdata[6:0]``, staging} into entry i; a read returns
       bits 38:32 of entry i in [6:0]
   * - 0x40000 + 0x1000p + 4a
     - CLUSTER[p]
     - RW
     - word ``a`` (0 to 1023) of the configuration map of partition p

STATUS, ID, DOORBELL and the counters are answered at once, except that a write
of DOORBELL or a counter that arrives while the core side is in reset waits in
the channel registers until the reset ends, and then takes effect and is
answered. Reads are served while it waits, so STATUS shows when the reset has
ended. Table and partition accesses wait for the sweep to end and, for table
accesses, for the idle ingress cycle described above. The staging register is
shared by all MSI entries, and a write of MSI_HI[i] uses whatever MSI_LO write
came last. ``rst_n`` clears it, and ``rst_ctl_n`` does not.

Partition ports
---------------

Every partition port is registered at the pin. Sizes are for one partition.

.. list-table:: ``imsic_cluster`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``hart_req_valid``, ``hart_req_ready``
     - in, out
     - 1
     - north
     - request handshake
   * - ``hart_req_op``
     - in
     - 2
     - north
     - 0 claim, 1 read, 2 set bits, 3 clear bits
   * - ``hart_req_hart``, ``hart_req_file``
     - in
     - 4, 2
     - north
     - the file addressed
   * - ``hart_req_sel``
     - in
     - 8
     - north
     - indirect register, see below; ignored by a claim
   * - ``hart_req_wdata``
     - in
     - 32
     - north
     - bit mask of a set or clear
   * - ``hart_rsp_valid``, ``hart_rsp_ready``
     - out, in
     - 1
     - north
     - response handshake
   * - ``hart_rsp_data``, ``hart_rsp_error``
     - out
     - 32, 1
     - north
     - read data or claimed identity, and the error flag
   * - ``irq``
     - out
     - 64
     - north
     - ``irq[4h+f]``, the line of hart h, file f
   * - ``msi_valid``
     - in
     - 1
     - south
     - one MSI, sent only against a credit
   * - ``msi_hart``, ``msi_file``, ``msi_id``
     - in
     - 4, 2, 10
     - south
     - its file and identity
   * - ``msi_credit``
     - out
     - 1
     - south
     - one-cycle pulse for each MSI whose pending bit has been written
   * - ``cfg_req_valid``, ``cfg_req_ready``
     - in, out
     - 1
     - south
     - configuration request handshake
   * - ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``
     - in
     - 1, 10, 32
     - south
     - a whole-word write or a read of word ``cfg_req_addr``
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``, ``cfg_rsp_error``
     - out
     - 1, 32, 1
     - south
     - one-cycle response; the top always takes it
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - south
     - clock, reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - south
     - scan chains 0 to 5

The top starts with 8 credits for each partition. A credit is used when the
top sends an MSI and comes back as a ``msi_credit`` pulse once that MSI's
pending bit has been written. The partition's MSI queue holds 8 MSIs.

Interrupt files
---------------

Each hart has a supervisor file (file 0) and ``GUEST_FILES`` guest files. Each
file has 1024 pending bits, 1024 enable bits, a delivery bit, a 10-bit
threshold and a top identity. Identity 0 is never pending. The top identity is
the lowest identity that is both pending and enabled, or 0 when there is none.
The line ``irq[4h+f]`` is high when the top identity is not 0, the file is not
busy, delivery is 1, and the threshold is 0 or above the top identity. Lines
of files above ``GUEST_FILES`` are always low. In the final revision the line
is also low while its hart is held by moderation (section "Moderation").

A file is busy from the cycle its request is taken until its top identity has
been reloaded, for a claim and for a set or clear of a pending or enable word.
A request to a busy file is taken into the pin register and waits there, with
``hart_req_ready`` low, until the file is no longer busy, so a claim that
follows an indirect write always sees its effect.

.. list-table:: Hart operations
   :header-rows: 1

   * - op
     - effect
     - response
   * - 0 claim
     - takes the top identity and clears its pending bit; with top identity 0,
       nothing changes
     - data: the identity, or 0
   * - 1 read
     - none
     - data: the register selected by ``hart_req_sel``
   * - 2 set bits
     - register OR ``hart_req_wdata``
     - data 0
   * - 3 clear bits
     - register AND NOT ``hart_req_wdata``
     - data 0

A set or clear is applied inside the bank's read-modify-write, so an MSI that
sets another bit of the same word between the hart's read and its write is
never lost. A set or clear of a read-only register, a select outside the
table, or a file above ``GUEST_FILES`` gets ``hart_rsp_error`` = 1, data 0, and
changes nothing. A read of a select outside the table, and any request to a
file above ``GUEST_FILES``, also gets ``hart_rsp_error`` = 1 and data 0.
Responses come in the order of the requests.

.. list-table:: Indirect registers (``hart_req_sel``)
   :header-rows: 1

   * - select
     - name
     - access
     - contents
   * - 0x00
     - DELIVERY
     - RW
     - [0] delivery on, reset 0
   * - 0x01
     - THRESHOLD
     - RW
     - [9:0] threshold, reset 0
   * - 0x02
     - TOPID
     - RO
     - [9:0] top identity, without claiming it
   * - 0x40 + k
     - PENDING[k]
     - RW
     - pending bits of identities 32k to 32k+31, k = 0 to 31; bit 0 of word 0
       reads 0 and cannot be set
   * - 0x60 + k
     - ENABLE[k]
     - RW
     - enable bits of identities 32k to 32k+31; bit 0 of word 0 is writable
       and has no effect

Configuration map
-----------------

The control port reaches these registers through CLUSTER[p]. The word address
``a`` is ``{2'b00, hart[3:0], file[1:0], reg[1:0]}`` for per-file registers and
``{2'b01, hart[3:0], reg[3:0]}`` for per-hart registers.

.. list-table:: Configuration registers
   :header-rows: 1

   * - reg
     - name
     - access
     - contents
   * - per-file 0
     - DELIVERY
     - RW
     - the same register as the hart's DELIVERY
   * - per-file 1
     - THRESHOLD
     - RW
     - the same register as the hart's THRESHOLD
   * - per-file 2
     - TOPID
     - RO
     - the top identity
   * - per-file 3
     - 
     - error
     - reserved
   * - per-hart 0 to 15
     - 
     - error
     - reserved for per-hart moderation in the base revision

Every other word, a write to TOPID, and a file above ``GUEST_FILES`` get
``cfg_rsp_error`` = 1 and data 0 and change nothing. The control port answers
such an access with SLVERR and read data 0.

In the final revision two of the per-hart words are registers. The others
still get ``cfg_rsp_error``.

.. list-table:: Per-hart registers, final revision
   :header-rows: 1

   * - reg
     - name
     - access
     - contents
   * - per-hart 0
     - HOLDOFF
     - RW
     - [9:0] holdoff in cycles of ``clk``, 0 to 1023, reset 0
   * - per-hart 1
     - COUNT_THRESHOLD
     - RW
     - [3:0] arrivals that release the hart, 0 for none, reset 0
   * - per-hart 2 to 15
     - 
     - error
     - reserved

Both registers read back the value last written, also before the hart's next
claim, and their reserved bits read 0. A write of 0xFFFF_FFFF therefore
reads back 0x3FF from HOLDOFF and 0xF from COUNT_THRESHOLD. The hart's count
and timer cannot be read. At the control port, HOLDOFF of hart h in
partition p is at byte address 0x40000 + 0x1000p + 0x400 + 0x40h, and
COUNT_THRESHOLD is 4 bytes above it. For example, HOLDOFF of hart 3 in
partition 1 is at 0x414C0.

Moderation
----------

*This section applies to the final revision only.*

Each hart has a 4-bit count of arrivals and a 10-bit holdoff timer. An
arrival is an MSI that finds its identity enabled and its pending bit clear,
in any file of the hart, in the order in which the bank takes operations.
Indirect writes are not arrivals, and DELIVERY and THRESHOLD play no part.
The count adds one for each arrival and saturates at 15.

A claim that returns a nonzero identity resets the count to 0 and loads the
timer with HOLDOFF. The timer counts down by one every cycle to 0 and stays
there. A claim that returns 0, or gets ``hart_rsp_error`` = 1, changes
neither the count nor the timer. Every write of HOLDOFF, whatever its value,
sets the timer to 0, and the new value is loaded from the hart's next claim.
A write of COUNT_THRESHOLD changes neither the count nor the timer.

A hart is released while its timer is 0, or while COUNT_THRESHOLD is not 0
and the count is at least COUNT_THRESHOLD, and it is held otherwise. This is
a level, so a count saturated at 15 meets every nonzero threshold, and a
write of COUNT_THRESHOLD acts in either direction without a claim. While a
hart is held its four lines are low, and while it is released they follow the
rule of section "Interrupt files".

Moderation is off for a hart while its HOLDOFF is 0. Its timer is then 0 and
the hart is released whatever COUNT_THRESHOLD holds, so its lines behave as in
the base revision and the latency bounds of sections "Translation" and
"Throughput" hold. HOLDOFF is 0 after ``rst_n``. A reset of ``rst_ctl_n``
alone changes neither the registers nor the count and timer, and a write of
them that the core side had already taken still takes effect.

.. list-table:: Moderation edges, for operations that meet no other traffic
   :header-rows: 1

   * - event
     - edge
   * - a claim that returns a nonzero identity resets the count and loads the
       timer
     - 1 after the claim's request handshake
   * - an arrival is counted
     - 8 after the MSI's AW and W handshake at the top, which is 3 after the
       edge at which the partition samples ``msi_valid``
   * - a write of HOLDOFF or COUNT_THRESHOLD takes effect, and a write of
       HOLDOFF sets the timer to 0
     - the edge at which the write's ``cfg_rsp_valid`` is sampled high, so
       before the control port's B response
   * - a timer loaded with H at edge e reaches 0
     - e + H
   * - a change of the count, the timer or COUNT_THRESHOLD at edge e is seen
       on the hart's lines
     - e + 2

.. list-table:: Lines after a claim or an arrival, edges counted from its handshake
   :header-rows: 1

   * - case
     - lines seen
   * - claim with HOLDOFF = H of 1 or more, and no release by the count
     - the hart's other lines that the base rule makes high, low from edge 3
       and high again at edge H + 3
   * - the claimed file's own line in that case, with a second identity
       pending and enabled
     - high again at edge H + 3 or edge 5, whichever is later
   * - MSI whose arrival brings the count to COUNT_THRESHOLD
     - every line of the hart that the base rule makes high, high at edge 10
   * - write of HOLDOFF, or of COUNT_THRESHOLD, that releases a held hart
     - high 2 edges after the write takes effect

For example, with HOLDOFF = 200 and COUNT_THRESHOLD = 4, a claim at edge 0
holds the hart's other lines low from edge 3 until edge 203, unless four
arrivals come first. If the fourth arrival is an MSI whose handshake is at
edge 50, it is counted at edge 58 and the lines are seen high at edge 60.

Requests that meet
------------------

.. list-table:: Outcomes where requests meet on one resource
   :header-rows: 1

   * - requests
     - outcome
   * - hart and control writes of one DELIVERY or THRESHOLD in one cycle
     - both are applied, the control write last, so its value stays
   * - MSI, claim and indirect set or clear on one row
     - each is applied whole, in the order in which the bank takes them.
       Between an MSI and a hart request that reach the bank together the
       order is free; from one source the order is kept
   * - MSI for the identity that a claim takes
     - an MSI that reaches the bank before the claim's clear merges with the
       pending bit and is answered by that claim; one that reaches it after
       sets the bit again and is delivered again. In the final revision the
       first is not an arrival and the second is
   * - second claim of a file while its first is in flight
     - waits until the top identity has been reloaded, so no identity is
       returned twice
   * - table write against translation
     - ordered by the cycle of the table read, as above
   * - notice push against pop in one cycle
     - both happen; a pop of an empty queue returns 0 even if a push comes in
       the same cycle
   * - MSI for a full notice queue
     - waits in the route stage; ingress stalls until a pop
   * - MSI and claim of one hart (final revision)
     - the claim resets the count at its edge 1 and the MSI is counted at its
       edge 8. At one edge the reset comes first, so the count is 1, and an
       arrival counted earlier is cleared. With no other traffic, an MSI whose
       handshake is at most 7 cycles before the claim's, in the same cycle or
       later, therefore counts after the claim
   * - MSI and a hart set or clear of the ENABLE or PENDING word of its
       identity (final revision)
     - the MSI is an arrival if, in the order in which the bank takes the
       two, it finds the identity enabled and not pending. Between requests
       that reach the bank together that order is free, so whether the MSI
       counts is free too
   * - control write of HOLDOFF that takes effect at a claim's edge 1 for
       the same hart (final revision)
     - the write wins. The timer is 0 after that edge, the claim still resets
       the count, and the new HOLDOFF is loaded from the hart's next claim
   * - control write of COUNT_THRESHOLD at the edge of a claim or an arrival
       of the same hart (final revision)
     - all take effect. The write changes neither the count nor the timer,
       and the release uses the new threshold from that edge
   * - each reset
     - as in the reset table above

Throughput
----------

Each partition sustains one MSI and one claim every four cycles, whatever the
identities, including the case in which every MSI and claim falls in one bank
and every claim empties its row. ``cluster_cycles_per_msi`` and
``cluster_cycles_per_claim`` are measured on one partition fed only with MSIs
for it and claims to it at full rate: the cycles from the first to the last
credit-limited MSI handshake at the top, and from the first to the last claim
response, each divided by the count less one. ``ingress_cycles_per_msi`` is
measured with MSIs spread over all four partitions and ``msi_bready`` held
high: the cycles from the first to the last AW handshake divided by the count
less one. ``claim_to_top_cycles`` is counted from the rising edge at which a
claim's request handshake completes to the first rising edge at which the
file's line is seen high again, with a second identity pending and enabled; it
is at most 10. In the final revision this bound holds with moderation off for
the hart (section "Moderation").
