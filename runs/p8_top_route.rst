P8: top routed to GDS
=====================

The top went from RTL to a clean detailed route and GDS against the views of
the routed partition of P7: LEF, and Liberty written one corner a session
from the SDC without driving cells. It is the top's first run past
placement.

Clock tree
----------

The partitions' clock pins are fed by repeater chains of their own from the
clock port, and the top's own tree is delayed at its root (ten BUFx12) until
no chain is late. The partition's views give an insertion delay of 300.5 ps
at SS and 189.4 ps at FF, and the pins came out near it at both corners:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers' mean (ps)
     - partition pins (ps)
     - lead on the mean (ps)
     - partition insertion (ps)
   * - SS
     - 639.7
     - 313.6 to 328.0
     - 311.7 to 326.0
     - 300.5
   * - FF
     - 398.8
     - 200.7 to 217.7
     - 181.1 to 198.1
     - 189.4

A trial on stand-in views from before the partition's hold repair had shown
FF leads 49 ps short of the insertion; with the routed partition's views the
balance holds within 11 to 26 ps at SS and 9 ps at FF.

Repair and routing
------------------

The top repairs in two sessions, SS and then FF, because with both corners
loaded the ``ctl_clk`` latency mixes the corners. The 596 nets that run from
a north-edge port straight down to the partition pin under it are kept free
of buffers: in the trial, hold buffers on them were legalized into the
channels 30 um away, and global routing overflowed by 16,990 on 322 nets.
Global routing then had no overflow, with under 2.3% of every layer used.
Detailed routing took 57.7 minutes at eight threads, with 3,424, 274, 150, 2
and 0 markers after its iterations.

Timing, one corner a session:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - detailed placement (ideal clocks)
     - +96.8
     - not run
     - not run
     - not run
   * - global route (placement parasitics)
     - −176.4
     - +23.9
     - +156.0
     - +11.4
   * - detailed route, extracted
     - −162.1
     - +31.8
     - +202.0
     - −15.9
   * - after the ECO round
     - −48.5
     - +31.8
     - +202.0
     - −15.9

The setup miss is on the MSI inputs. Hold repair in the FF session put four
HB4xp67 delay cells on ``msi_awvalid``'s path, the first on the port's net
ahead of its seven loads, because the MSI inputs are timed from the
registers' mean arrival (330 ps at FF after the tree) and the ingress
registers that they reach are clocked up to 64 ps after it (hold −49.8 ps at
``u_ingress.fire_device[0]`` before repair). At SS the same cells take
330 ps::

    msi_awvalid (in, 640 ps budget) -> hold4379 (HB4xp67, 102.4 ps) -> ... -> hold4306
    -> hold4307 -> hold2929 -> u_ingress.aw_form_ok/D   slack -176.4 (global route)

The ECO moved 22 cells of that path to SLVT in three rounds and then had
nothing left to swap, leaving −48.5 ps.

Sign-off
--------

The full ``signoff`` run on the GDS of this run, recorded, passed 19 checks::

    SIGNOFF FAIL imsic_top-base (not signed off): 19 passed; failed: gatesim,
    structure, crossings, power, ir, lvs, slack, clocks, electrical; open: levels

Routing has no marker, the DRC deck found nothing it judges, and the bench,
coverage (100%), mutants, equivalence and the RTL comparison pass. What
failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup −49.8 ps at SS (1 endpoint), hold −15.3 ps at FF in both modes
       (26 endpoints, 136.6 ps in all)
     - the MSI input path above, and partition inputs on nets kept free of
       buffers
   * - clocks
     - clock slew 103.4 ps at TT (limit 60) on 578 of 2,262 pins
     - clock gates drive up to 24 registers with no tree
   * - electrical
     - 12 pins over the 320 ps slew limit at SS (worst 436.7 ps); 697 ports
       without a buffer
     - the cluster ports are wired straight to partition pins, and those
       nets are kept free of buffers
   * - lvs
     - four shorts a partition between ``cfg_rsp_data`` bits 10 to 13
     - the partition ties its constant outputs from shared nets
   * - gatesim
     - every run fails at cycle 1 from random and all-ones starts
     - the partitions' line registers, as in P7
   * - structure, crossings
     - 3 constant outputs and 4 unread inputs; ``rst_n`` reaching the
       partition pins
     - configuration entries were missing; with them added
       (``[[allow]]`` with reasons, and a crossing of scheme ``other`` for
       the partition pins) a run of these two checks alone passed
   * - power, ir
     - not run
     - the configuration gave the partition's SRAM a power of its own at the
       top, which is an error there. Without it, power passed in a run of
       its own (133.6 mW, each partition counted at the 29.5 mW of its run).
       IR then stopped on a malformed bump point: the log had split the long
       line of sources, so ``bumps.tcl`` now prints a point a line. A run of
       IR with the corrected sources had not finished when these figures were
       taken, so the top's drop is not measured.
   * - levels
     - open
     - the partition's run is OPEN

Own checks on the final data
----------------------------

Flat timing of the top with its four partitions in OpenSTA (both levels'
final netlists from the sign-off runs, their extracted SPEF, every corner):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - hold into the partitions (ps)
     - balance (ps)
   * - func SS
     - −38.6
     - −1.0
     - −1.0
     - 12.4
   * - func TT
     - +113.1
     - −17.8
     - −17.8
     - 21.4
   * - func FF
     - +181.1
     - −16.3
     - −16.3
     - 29.1
   * - shift SS
     - +232.9
     - +5.2
     - +33.6
     - 12.4
   * - shift TT
     - +291.5
     - +1.8
     - +12.5
     - 21.4
   * - shift FF
     - +321.3
     - −27.3
     - −27.3
     - 29.1

The clock reaches the top's registers at 514.0 ps and the partitions'
registers at 509.5 ps at SS (skew 154.3 and 101.1 ps), 319.2 and 330.9 ps at
FF. The scan shift simulation passed through all 28 chains of the final
databases (564 to 991 flops), the four-state run passed, and the figures
script passed: channels of 9.72 um, aspect 1.60, SLVT 0.5% of the top's
12,363 cells.

Open after this run
-------------------

- Setup on the MSI inputs at SS (−48.5 ps) and hold at FF (−15.9 ps). Hold
  repair needs a buffer for each load short of hold, not one on the port's
  net, and the registers at the MSI port need a clock near the mean arrival.
- The ECO cannot insert buffers on a routed database (see P7), so hold
  misses have no repair after routing.
