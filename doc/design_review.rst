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

Final revision review
---------------------

A review of the section "Final revision" of the specification by an
engineer who had no part in writing it worked concrete cases through the
section, against the rest of the specification and the Interface document.
It found nine faults, and the specification and the Interface document now carry
every fix below. The ``+test=moderation_*`` runs in the last column belong to
the final revision's bench, which is not built yet. Edges are counted as in
the specification's pipeline tables.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Hart 0 has HOLDOFF = 1000 and claims, so its timer runs. Software
       writes HOLDOFF = 0, waits for the B response and sends an MSI at edge
       100. Under the rule that a HOLDOFF write acts at the next claim, the
       timer ran on and the line was seen high near edge 1003 against the
       bound of 11, while the sentence that moderation is off whenever
       HOLDOFF is 0 gave edge 110. A HOLDOFF write and a claim at one edge
       had no order.
     - serious
     - A write of HOLDOFF, of any value, sets the timer to 0 at the edge at
       which it reaches the register, and the new value is loaded from the
       next claim. A write at a claim's edge 1 wins. The timer is then 0
       whenever HOLDOFF is 0, and moderation is off while HOLDOFF is 0.
     - ``+test=moderation_holdoff``: HOLDOFF = 1000, a claim, HOLDOFF = 0
       written and answered, then an MSI whose line must be seen within 11
       cycles. A partition-level run lands a HOLDOFF write on a claim's
       edge 1 and checks that the hart's other lines stay released.
   * - M2
     - Hart 3 has COUNT_THRESHOLD = 1 and HOLDOFF = 1000. It claims file 0
       while an MSI for an enabled identity of file 1 is written back one
       edge after the claim's handshake. If the claim acted at its row read,
       the MSI counted after the reset and file 1's line rose at once. If it
       acted at its write-back or when the file stopped being busy, the
       reset cleared the MSI and the line waited about 1000 cycles.
     - serious
     - A claim resets the count and loads the timer at claim edge 1, when
       its row is read. The bank registers the arrival flag at the MSI's
       write-back (edge 7), and the count takes it at edge 8. At one edge the
       reset comes first, so the count becomes 1.
     - ``+test=moderation_edges``: the MSI's handshake swept from 10 cycles
       before the claim's handshake to 2 after it, with file 1's line
       released or held at the edge the rule gives, across the cut between
       8 and 7 cycles before
   * - M3
     - Hart 0 has HOLDOFF = 200 and a pending identity in file 0 with its
       line high, and it polls the empty file 2 every 100 cycles. If every
       claim loaded the timer, irq[0] stayed low for as long as the polling
       went on. Every handler that claims until it gets 0 ends with such a
       claim.
     - serious
     - Only a claim that returns a nonzero identity resets the count and
       loads the timer. A claim that returns 0 or gets an error response
       sends nothing to the bank and changes neither.
     - ``+test=moderation_empty_claim``: claims of the empty file every 100
       cycles for 2,000 cycles with irq[0] high throughout, then a claim of
       the pending identity, after which the hart is held for the holdoff
   * - M4
     - Hart 1 has COUNT_THRESHOLD = 2 and HOLDOFF = 1000, and three arrivals
       follow its claim. Read as equality, the third arrival held the hart
       again until the timer expired, and a saturated count lost every
       threshold below 15. Read as an event latched at the claim, a write of
       COUNT_THRESHOLD had no effect until the next claim.
     - serious
     - The hart is released while the timer is 0, or while COUNT_THRESHOLD
       is not 0 and the count is at least COUNT_THRESHOLD. This is a level
       formed every cycle, so a write of COUNT_THRESHOLD acts in either
       direction from the edge at which it reaches the register.
     - ``+test=moderation_count``: three arrivals after a claim, with the
       line high from the second one on. Then count 5 with
       COUNT_THRESHOLD = 8, a write of 4 that releases the hart and a write
       of 8 that holds it again until the timer expires.
   * - M5
     - The release compare was said to use the line register's spare gate
       level, but it is about five levels, and no stage was given. With
       HOLDOFF = 200 the line register was loaded high at edge 202 when the
       term was formed in the cycle before, and at edge 203 when it was held
       in a flop of its own.
     - minor
     - The term is formed from the count, timer and COUNT_THRESHOLD flops in
       the cycle before the line register, in parallel with the base rule,
       and adds one AND input per line and no stage. A change at edge e is
       seen on the lines at edge e + 2, so an arrival that reaches the
       threshold is seen at edge 10, and the end of a holdoff H after a
       claim at edge H + 3.
     - ``+test=moderation_release``: claims with HOLDOFF of 1, 2, 3, 200 and
       1023 and an identity pending in another file of the hart, whose line
       is seen low from edge 3 and high again at edge H + 3 exactly. An
       arrival that reaches COUNT_THRESHOLD is seen on every released line
       at edge 10.
   * - M6
     - The section took the base at 52%, while run P9 placed 4,142.89
       um\ :sup:`2` of cells in 7,837.67 um\ :sup:`2`, 52.86%. The patch,
       448 scan flops (163 um\ :sup:`2`) and about 165 um\ :sup:`2` of
       logic, is 7.9% of the cell area and brings the frozen outline to
       57.1%, not the 56% stated, and the 8% was not derived.
     - minor
     - The area is derived in the section, about 330 um\ :sup:`2` or 8% of
       the base cell area. The outline is fixed, and the expected
       utilization is about 57%, within the floorplan check's two points
       around 56% for a patch of up to about 400 um\ :sup:`2`.
     - No bench run. The final revision's placement, recorded with its
       added cell area and utilization next to run P9, and
       ``scripts/check_floorplan.py``
   * - M7
     - Hart 2 has HOLDOFF = 1000 and a running timer when ``rst_n`` is
       asserted alone. The reset tables named only per-file state, so the
       timer could run on after the sweep while both registers read 0 and
       hold an MSI for about 600 cycles, or come out unknown in four-state
       simulation.
     - minor
     - ``rst_n`` clears the count, the timer, HOLDOFF, COUNT_THRESHOLD and
       the banks' arrival flags. ``rst_ctl_n`` does not reach the
       partitions, so it changes none of them, and a write that the core
       side has taken still takes effect.
     - ``+test=moderation_reset``: ``rst_n`` alone while the timer runs,
       then both registers read 0 and an MSI is seen within 11 cycles.
       ``rst_ctl_n`` alone while the timer runs, with the release at the
       edge computed before the reset. The four-state run
       (``scripts/fourstate.sh``) on the final revision shows no unknown
       line after reset.
   * - M8
     - Hart 2 has COUNT_THRESHOLD = 1 and HOLDOFF = 1000. An MSI for
       identity 37 of file 0 and the hart's set of its ENABLE bit reach the
       bank together. Taken after the set, the MSI counted and irq[8] rose
       at about edge 10. Taken before it, the MSI did not count and the
       hart stayed held for the holdoff. No document said that this outcome
       is free.
     - minor
     - The count uses the bits that the MSI's read-modify-write sees after
       forwarding, so it follows the bank's order. Where that order is
       free, whether the MSI counts is free too, and the Interface document
       says so. A fixed outcome would need indirect sets to count as well.
     - ``+test=moderation_race``: the MSI two cycles before, in the same
       cycle as and two cycles after the ENABLE set at the bank. The hart is
       held in the first case and released in the third, and in the second
       the line agrees with whichever order was taken.
   * - M9
     - A bench written from the Interface document alone failed on a correct
       final revision. Per-hart word 0 answered OKAY where the document
       gave ``cfg_rsp_error``, an MSI after a claim with HOLDOFF = 200 took
       about 200 cycles against the bound of 11, and a read of HOLDOFF
       before the next claim had two readings.
     - minor
     - The Interface document gives the per-hart registers with widths,
       reset values, read-back and addresses, the moderation rules and
       edges, the requests that meet, and the condition "with moderation
       off" on the latency bounds.
     - ``+test=moderation_registers``: all-ones writes read back as 0x3FF
       and 0xF, per-hart words 2 to 15 get an error, and HOLDOFF written
       from 300 to 50 reads 50 before any claim. ``+test=latency`` is run on
       the final revision with both registers 0.

The review also worked these cases and found no fault in them:

* A count saturated at 15 meets every nonzero COUNT_THRESHOLD under the level
  compare, so no release is lost.
* With count 3, threshold 4 and the fourth arrival counted at the claim's
  edge, the count becomes 1 and the new holdoff holds the hart.
* An MSI and a claim of one hart in one cycle leave a count of 1, and the
  claimed file's line is masked by its busy flag until claim edge 4.
* With COUNT_THRESHOLD = 0 and HOLDOFF not 0 the hart is held for the whole
  holdoff after every claim, and the timer always ends the hold.
* A reset of ``rst_ctl_n`` alone leaves the partitions, their registers and
  the lines running.
* With moderation off the release term is constant 1 and adds no stage, so
  the MSI line is seen at edge 10 and the claim's next line at edge 5.
* At most one MSI per cycle is written back in a partition, so the count
  steps by one and needs no population count.
* A second MSI for a pending identity, and an MSI that merges with the
  pending bit before a claim's clear, are not arrivals.
* Indirect writes change neither the count nor the timer, so software that
  reads TOPID and clears PENDING moderates only at its claims.
* MSIs to a file with delivery off or above its threshold count.
* The configuration bus carries whole words, and the reserved bits of both
  registers read 0 and are ignored on write.
* Both registers of every hart fall within the 10-bit configuration address
  that CLUSTER[p] already passes, so the top and the pins need no change.
