Design review
=============

Before design work, the plan was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. Only faults that could
be shown with a failing case were kept. The specification already carries
every fix below, and the last column names the check that shows the fix
holds.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Identities 5 and 300 of one file lie in rows 0 and 2, both in bank 0.
       When a claim empties row 0 it had to read row 2 to find the next
       identity, so an MSI and a claim needed five pending slots in four
       cycles. All identities below 128 also fell in one bank.
     - serious
     - Row summaries in flops give the next identity without a second read.
       The bank is ``row[0]`` XOR ``file[0]``.
     - ``+test=workload``: every MSI and claim in one bank and every claim
       emptying its row, ``cluster_cycles_per_msi`` and
       ``cluster_cycles_per_claim`` at most 4
   * - R2
     - With 5 and 9 pending and enabled, the hart clears enable bit 5. The
       top identity stayed 5, so the line stayed high and the next claim
       returned a masked identity.
     - serious
     - Every write reloads its row's summary by find-first over the new row,
       and the top identity follows the summaries.
     - ``+test=files``: indirect clear of the top identity's enable bit and pending bit,
       after which the line moves to the next identity or drops and the next
       claim returns the next identity
   * - R3
     - Top identity 5 only. A repeat MSI for 5 is written back just before the
       claim of 5 clears it, and the old merge of summaries brought 5 back, so
       it was delivered twice.
     - serious
     - Summaries follow the macro contents in pipeline order, with forwarding
       on one row. A file is busy, with its line masked, while its claim is in
       flight.
     - ``+test=race``: MSI for the top identity in each cycle from eleven
       before to six after its claim. No identity is returned twice, and an MSI after the
       clear is delivered again.
   * - R4
     - A write with ``awlen`` = 1 was paired with its first W beat only. The
       next AW took the second beat, and every later MSI carried the data of
       the write before it.
     - serious
     - A burst is taken in whole against ``awlen`` and answered with one
       SLVERR after its last beat.
     - ``+test=translate``: a two-beat write, then W ahead of AW, then a good MSI that must
       deliver its own identity
   * - R5
     - The divider's toggle register was reset by ``rst_n``. A core reset
       alone held the gate enable constant, so ``ctl_clk`` stopped or ran at
       850 MHz, and its phase moved after release.
     - serious
     - The toggle register is reset only while both resets are asserted.
     - ``+test=ctl_reset,core_reset``: core reset alone in mid-traffic, with
       ``clk_div_phase`` checked in every cycle of every run. The four-state
       run (``scripts/fourstate.sh``) shows no unknown control output after
       reset.
   * - R6
     - A core reset during a partition register read left RVALID low for
       good. A control reset during a notice pop lost the notice. A late
       answer after a control reset was taken for the next read.
     - serious
     - The core side counts the control requests it holds. A core reset
       answers each with SLVERR, and after a control reset the slave takes no
       request until the count is zero. A pop takes effect at its R
       handshake.
     - ``+test=ctl_reset,core_reset``: each reset alone with a configuration
       read and a notice pop in flight, then an access in the first cycle
       after the reset ends
   * - R7
     - Taking 52% with the macros counted gave a 126 x 136 um partition, but
       the requirements' step from 52% to 56% for 8% more cells only holds for
       cell area over the core area less macros.
     - serious
     - Utilization is measured as cell area over core area less macro
       footprints by the project's script. The outline was re-estimated at
       about 122 x 108 um.
     - ``scripts/check_floorplan.py`` in CI, and the placed run that fixes
       the outline at RTL freeze
   * - R8
     - A claim held valid across the first edge of an active reset completed
       its handshake into a register being cleared, and no response came.
     - minor
     - Ready outputs are forced low by the synchronized reset after the pin
       register.
     - ``+test=ctl_reset,core_reset``, and in every run a check that no ready
       output is high during a reset: a request held valid across the start
       of each reset is not accepted
   * - R9
     - An MSI-table entry with identity 0, or an all-ones write to enable
       word 0, made find-first return 0, which hid the rest of row 0.
     - minor
     - Translation rejects identity 0, and bit 0 of row 0 is held at zero.
     - ``+test=translate``: an entry with identity 0 gets SLVERR.
       ``+test=files``: an all-ones enable word 0 leaves the line low
   * - R10
     - A device window with base 2000 and size 100, hit with event 60, gave
       index 12, which is another device's entry.
     - minor
     - The index is a 12-bit sum, and a carry or an index above 2047 is
       rejected.
     - ``+test=translate``: that case gets SLVERR
   * - R11
     - Bulk table writes, one entry every four core cycles, cut ingress to
       three MSIs in four cycles.
     - minor
     - A table write waits up to 16 cycles for an idle ingress cycle before
       it takes one.
     - ``+test=notice,tables``: table writes during a full-rate MSI stream,
       each within its bound and taking at most one ingress cycle
   * - R12
     - With the top's registers balanced to the partitions' insertion delay
       (400 ps or more), south-edge outputs with 640 ps budgets seemed to be
       timed from the clock port's edge.
     - not a fault
     - None needed. Port budgets count from the mean clock arrival at the
       level's registers, not from the clock port, and the balance between
       levels stays.
     - The flat timing script across both levels
       (``scripts/flat_timing.sh``, in ``make signoff``), which reports the
       south-edge outputs and the balance between levels on the final
       netlists and extracted parasitics of both.

Second review
-------------

A second review of the plan found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The hypervisor marks a guest non-resident and saves its file at once.
       An MSI that read the old, resident entry is still in the route stage or
       the partition's queue, and sets its pending bit in a file that now
       belongs to another guest.
     - serious
     - STATUS has a DRAINED bit. In the guest-switch procedure the resident
       bits are cleared first, DRAINED is polled while notices are popped,
       and the file is saved only once DRAINED is 1.
     - ``+test=notice,tables``: the notice queue is full, a non-resident MSI
       waits in the route stage and a resident one follows it. Its entry is
       then made non-resident. DRAINED stays 0 until that MSI has set its
       pending bit, which happens only after a notice is popped.
   * - S2
     - The hart clears the enable bit of the top identity by an indirect
       write and claims in the next cycle. The claim read the top identity
       before the write's summary reload and returned the masked identity.
     - serious
     - A set or clear of a pending or enable word makes the file busy until
       its top identity has been reloaded, so the claim waits.
     - ``+test=files``: claim in the first cycle after an indirect clear of the top
       identity's enable bit, which must return the next identity
   * - S3
     - The hart read a pending word, cleared one bit and wrote the whole word
       back. An MSI that set another bit of that word in between was lost.
     - serious
     - The hart operations are claim, read, set bits and clear bits, with
       ``req_wdata`` as a mask applied inside the bank's read-modify-write.
     - ``+test=race``: clear bits on a pending word with an MSI for another bit of the
       word in each cycle around it. The MSI's bit survives.
   * - S4
     - The pending count of the moderation rules was undefined. Counting
       pending identities would need a population count over 1,024 bits per
       file, which neither the 8% area nor the line's spare gate level can
       hold, and no test could be written.
     - serious, final revision
     - The rule is defined in the specification's final revision section. It
       counts arrivals of new enabled pending bits, saturating at 15, and a
       claim resets it.
     - The final revision's tests. Not built yet.

Implementation findings
-----------------------

Faults that the first gate-level and layout runs showed, with the RTL change
each called for. RTL freeze follows the last of them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - I1
     - The line register of each file has no reset, and the line only fell
       at the second edge of an asserted ``rst_n`` (delivery is cleared at
       the first). Gate-level simulation of both levels from random and
       all-ones starts showed ``irq`` high at cycle 1 (runs P7 and P8),
       where the RTL, which starts at zero, did not.
     - minor
     - The line is forced low by the synchronized reset after its register,
       as the ready outputs are, so it is low from the first edge of a
       reset whatever the register powered up with. That alone did not
       clear the gate-level runs (P9): the bench judged the lines at the
       first sample after ``rst_n`` fell, before any clock edge had passed
       with it low, and there the gate-level runs still showed the lines'
       power-up values (sign-off judges no output before reset has acted).
       The bench now judges no output, and takes no handshake, before the
       sample after the first edge taken with ``rst_n`` low, where it had
       judged responses and lines from cycle 1 (the ready outputs only
       from cycle 10), and it keeps the design's assertions off until then:
       at the top's gate level the partitions run as RTL, and from an
       all-ones start their assertions judged power-up state at the first
       edge (P10).
     - Sign-off's gate-level simulation of both levels from random and
       all-ones starts (16 of 16 runs pass at each level on the layouts of
       P9 and P10; at the top in a run after the recorded one)
   * - I2
     - Both resets asserted together and released together, as the bench
       does at start-up. The divider holds its phase, and so the gate of
       ``ctl_clk``, closed while both are asserted, so the control slave's
       registers, which all have synchronous resets, saw no edge in reset.
       Gate-level runs from random starts showed control write and read
       responses with nothing outstanding at cycle 24, once the bench no
       longer stopped at cycle 1 (I1).
     - serious
     - While both resets are asserted the divider holds the gate open, so
       ``ctl_clk`` follows every edge of ``clk`` and the control side takes
       its reset; ``clk_div_phase`` stays 0 as before.
     - Sign-off's gate-level simulation from random starts; the bench's
       start-up releases both resets together
