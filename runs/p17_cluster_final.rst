P17: final revision's partition signed off
=========================================

P17 rebuilds the final revision's partition (moderation patch applied) on
the base revision's floorplan with the flow of P16 (commit ``61b88d5``), side
by side with P16 at eight threads each. The floorplan stage takes outline,
rows, tracks, macros, pins, blockages and taps from the base revision's
database and compares them, as in P15.

Cause and fix
-------------

P15 missed clock slew at TT: 69.6 ps (limit 60) at six pins behind the clock
gate clone ``u_hart_port.u_request_gate.u_icg_5``, an ICGx1 whose three
registers stood up to 16 um apart. The tree stage sized a gate by its
register count alone. It now counts 0.3 of a register for each um of the
registers' half-perimeter around the gate, and moves the builder's dummy
loads to their drivers (196 moved here); see P16 for both.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
   * - clock tree, after repair
     - +13.9
     - +18.5
   * - global route, after hold repair
     - −65.3
     - +20.0
   * - after the ECO swaps (extracted)
     - +11.2
     - +9.7

Detailed routing took 29.8 minutes and ended with no marker; the swaps moved
211 cells to SLVT.

The first sign-off run on this GDS passed every item but one: nothing failed
under the pending row for P15's clock slew, which the tool then fails. With
the row removed, the recorded run (``signoff run
signoff/imsic_cluster_final.toml -D revision=final -j 3 --record``) ended::

    SIGNOFF PASS imsic_cluster-final: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P17 (final)
     - P15 (final)
     - P16 (base)
     - limit
   * - setup at SS
     - +11.2 ps
     - +5.5 ps
     - +14.6 ps
     - 0
   * - hold at FF
     - +9.7 ps
     - +13.8 ps
     - +11.4 ps
     - 0
   * - clock slew at TT
     - 26.2 ps
     - **69.6 ps**
     - 23.8 ps
     - 60 ps
   * - port skew at SS
     - 22.5 ps
     - not recorded
     - 18.9 ps
     - 58.8 ps
   * - static IR drop, VDD / VSS
     - 0.51% / 0.52%
     - 0.50% / 0.50%
     - 0.44% / 0.26%
     - 1%
   * - utilization, placed (specification's measure)
     - 57.57%
     - 57.57%
     - 52.47%
     - 56% ± 2 final, 52% ± 2 base
   * - cells placed, SLVT
     - 34,632, 281 (0.8%)
     - 34,585 (0.9%)
     - 31,515, 205 (0.7%)
     - 35%
   * - cells at synthesis
     - 28,776
     - 28,776
     - 25,807
     - about 24,000
   * - power on the workload
     - 30.1 mW
     - not recorded
     - 30.0 mW
     -
   * - gate-level runs
     - 24 of 24
     - 24 of 24
     - 16 of 16
     - all
   * - mutants, all / control
     - 96.7% / 100%
     - 96.7% / 100%
     - 100% / 90%
     - 85% / 70%
   * - frozen ports, pins, pin order, outline
     - 0 changes
     - 0 changes
     - (base)
     - 0

Utilization and the SLVT share are the project's own figures
(``make REVISION=final cluster-figures``, FIGURES PASS); the others are from
``runs/signoff.csv`` (``--record``) and the run's report.
