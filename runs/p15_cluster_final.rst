P15: final revision of the partition, on the base revision's floorplan
======================================================================

P15 is the first physical implementation of the final revision: per-hart
moderation (the final-revision section of the specification), with the RTL
of ``eco/moderation/rtl.patch`` applied by ``make moderation``. It was built
by ``make REVISION=final cluster-views`` with the flow of commit
``ea2ec7a``, at eight threads, and signed off with
``signoff/imsic_cluster_final.toml``.

Choice of method
----------------

We placed the new netlist on the base revision's floorplan rather than
patching the routed base database. No tool computes a functional patch, and
moderation adds logic to the claim and line path of every hart, so a
hand-copied cone patch would touch most of the file state anyway.
``flow/scripts/floorplan_from_base.tcl`` reads the final netlist, checks
that its macros and pins match the base one for one, and takes the outline,
cut rows, tracks, macro placement, pins and blockages from the base's
floorplan database (P13's, which P11 had built), then places the taps as
the base floorplan does and compares all of it with the base. From the power
grid on, every stage is the base revision's script. The grid's special nets
came out identical to the base's.

Results
-------

.. list-table:: Base and final revision of the partition
   :header-rows: 1

   * - figure
     - base (P13)
     - final (P15)
   * - cells at synthesis
     - 25,807
     - 28,776
   * - utilization, placed (cells over core less macros)
     - 52.47%
     - 57.57%
   * - cells, routed
     - 31,500
     - 34,585
   * - SLVT share
     - 0.7% (227)
     - 0.9% (326)
   * - setup WNS at SS, sign-off
     - +10.1 ps
     - +5.5 ps
   * - setup TNS at SS
     - 0
     - 0
   * - hold WNS at FF, sign-off
     - +10.5 ps
     - +13.8 ps
   * - static IR drop, VDD / VSS
     - 0.43% / 0.24%
     - 0.50% / 0.50%
   * - power on the workload
     - 30 mW
     - 30.15 mW
   * - clock slew at TT
     - 50.6 ps
     - **69.6 ps**
   * - port skew at SS
     - 21.5 ps
     - 29.9 ps

Utilization is by the specification's measure on the placed database
(4,512.32 of 7,837.67 um\ :sup:`2`, +400 um\ :sup:`2`), within the plan's
56% and 2 points. Hold repair inserted 353 buffers after the tree and 49
more on global routes, detailed routing took 31.4 minutes on a loaded
machine and ended with no marker, and the swaps moved 224 cells to SLVT
(setup −70.2 ps before them, +5.5 ps after).

Sign-off
--------

The recorded run ended::

    SIGNOFF FAIL imsic_cluster-final (not signed off): 28 passed; failed:
    clocks; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` check against the base revision's final database found no
change in ports, pins, pin order or outline. The bench's twelve runs,
coverage (100% of 284 lines and 137 branches), mutants (29 of 30, and 20 of
20 in control logic), gate-level simulation (24 of 24), equivalence, LVS,
DRC, IR and the line-latency goals (10 and 5 cycles) pass.

The one failure is clock slew: 69.6 ps at TT on 6 of 6,413 clock pins
against 60 ps. The worst pin is ``u_hart_port.request_wdata[24]``, one of
three flops on the clock-gate clone ``u_hart_port.u_request_gate.u_icg_5``.
The tree stage sizes a clone by its number of loads only, so three flops
get an ICGx1, and in the final placement they stand up to 16 um apart. The
fix is to size a clone by its loads' spread as well, which changes the tree
stage of both revisions and needs another run of each. That was not run, so
the item stands in ``signoff/pending`` (added after this run).

The top of the final revision was not built.
