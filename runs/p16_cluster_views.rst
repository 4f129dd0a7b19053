P16: partition, views for hold at the top, clock gates sized by spread
=====================================================================

P16 rebuilds the base revision's partition from its floorplan with the flow
of commit ``61b88d5``, for three changes that P13 and P14 left open:

- The partition's timing views gave the top the latest path to each output,
  so the top read hold out of the partition from it. P14's flat timing
  missed hold by 40.7 ps at FF from ``u_cfg_port.ready`` (185.8 ps from the
  partition's clock pin) to ``u_router.cfg_req_valid[0]``, where the top's
  sign-off read +31.1 ps from the view's 265.9 ps.
- The final revision's partition (P15) missed clock slew at TT by 9.6 ps
  behind an ICGx1 clone whose three registers stood up to 16 um apart: the
  tree stage sized a clock gate by its register count alone.
- The tree builder's dummy loads stayed where the builder had put them
  after the leaf buffers above them moved: 11 of 150 stood over 20 um from
  their driver in P11, up to 74 um.

Changes
-------

Views (``flow/scripts/views.tcl``, ``flow/scripts/early_arcs.py``), one
corner a session as before:

- The model is written without the SDC's derates. With them its arcs
  matched neither the derated nor the plain timing (``cfg_req_ready`` at FF:
  265.9 ps in the model, 285.0 ps derated, 273.0 ps plain), and the top
  derates a partition's arcs as its own cells.
- The inputs' setup and hold constraints are raised to their derated
  values, from the worst path from each input, since the top derates no
  constraint: the hold of ``hart_req_wdata[10]`` at FF went from 72.2 ps to
  83.3 ps, its setup from −55.7 to −35.8 ps. All 385 constraints rose.
- An early view beside each view has each output's clock-to-output arc
  lowered to the earliest path (by up to 210.8, 298.6 and 239.9 ps at SS, TT
  and FF; the interrupt lines' latest paths run from the SRAMs). The top's
  flow reads the view with ``read_liberty -max`` and the early view with
  ``-min``. (Two parallel arcs in one view were tried first: OpenSTA used
  the first only.) On P14's routed top the FF hold of
  ``u_router.cfg_req_valid[0]`` then reads −38.3 ps, against −40.7 ps flat.
  The sign-off configuration of the top still names the views, which keep
  the latest arcs, so the top's sign-off cannot see these misses; flat
  timing is the check for them.
- The mean clock arrival at the partition's registers, midway between early
  and late as signoff counts clock arrivals, is written beside each view
  for the top's clock balance (243.3 ps at SS against the model's latest
  register at 257.8 ps).

Clock tree (``flow/scripts/cts.tcl``):

- A clock gate is sized by its registers plus 0.3 for each um of their
  half-perimeter around it (about 0.2 fF a um of wire against 0.6 fF a
  clock pin), with ICGx5 above 12.
- Each dummy load is moved to its driver before legalisation (193 moved).

Results
-------

Synthesis, floorplan, grid, scan and placement repeat P13's (their inputs'
content is unchanged but for ``load.tcl``). The flow's own figures:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - P13 setup SS (ps)
     - P13 hold FF (ps)
   * - clock tree, after repair
     - +16.0
     - +18.0
     - +10.5
     - +16.7
   * - global route, after hold repair
     - −47.4
     - +19.0
     - −32.4
     - +19.9
   * - after the ECO swaps (extracted)
     - +14.6
     - +11.4
     - +10.1
     - +10.5

The worst path at global route is a clock-gating check into
``g_bank[1].u_bank.u_active_gate.u_icg_4`` (ICGx3); the ICG sizes have the
same setup times (40.6 to 46.1 ps for the first table entry at SS), so the
15 ps against P13 is placement and routing, recovered by the swaps (119
cells to SLVT). Detailed routing took 29.8 minutes at eight threads beside
the final revision's partition and ended with no marker.

The recorded run on this GDS (``signoff run signoff/imsic_cluster.toml -D
revision=base -j 3 --record``) ended::

    SIGNOFF PASS imsic_cluster-base: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P16
     - P13
     - limit
   * - setup at SS
     - +14.6 ps
     - +10.1 ps
     - 0
   * - hold at FF
     - +11.4 ps
     - +10.5 ps
     - 0
   * - port skew at SS
     - 18.9 ps
     - 21.5 ps
     - 58.8 ps
   * - clock slew at TT
     - 23.8 ps
     - 50.6 ps
     - 60 ps
   * - worst slew at SS
     - 269.1 ps
     - 272.9 ps
     - 320 ps
   * - static IR drop, VDD / VSS
     - 0.44% / 0.26%
     - 0.43% / 0.24%
     - 1%
   * - power on the workload
     - 30.0 mW
     - 30.0 mW
     -
   * - cells placed, SLVT
     - 31,515, 205 (0.7%)
     - 31,500, 227 (0.7%)
     - 35%
   * - gate-level runs
     - 16 of 16
     - 16 of 16
     - all
   * - mutants, all / control
     - 100% / 90%
     - 100% / 90%
     - 85% / 70%

The clock slew at TT fell from 50.6 to 23.8 ps with the gates sized by
spread and the dummy loads at their drivers. The figures are from
``runs/signoff.csv`` (``--record``) and the run's report, and
``runs/imsic_cluster_base_routed.png`` is this layout.
