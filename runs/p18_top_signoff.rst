P18: top, base revision, signed off and flat timing met
=======================================================

P18 rebuilds the base revision's top from its floorplan with the flow of
commit ``61b88d5`` on P16's partition views, for the three items that P14
left open: port skew at SS (65.1 ps against 58.8), flat hold out of the
partitions (−40.7 ps at FF) and into them in ``shift`` (−23.1 ps at FF), and
the clock balance across the boundary at SS (34.5 ps against 30, own
check).

Causes
------

- Hold out of the partitions: the partition's views gave the latest path to
  each output, so the top's hold repair never saw the misses. P16's early
  views, read for hold (``read_liberty -min``), show them to the top's flow:
  on P14's routed top the FF hold of ``u_router.cfg_req_valid[0]`` read
  −38.3 ps with them, against −40.7 ps flat.
- Hold into the partitions in ``shift``: a fault of the own check. The
  flat run took the top's mean clock arrival for the port budgets while the
  SDC held ``scan_en`` at 1, so the registers behind clock gates had no edge
  and dropped out of the mean (508 of 2,091 counted), which came 23 ps early
  at FF. With the case moved to the scan flops' SE pins for the measure, as
  it is for the timing, P14's own data read −1.3 ps, as in ``func``.
- Clock balance: the top balanced the partitions' flops by the latest
  register of the partition's view (257.8 ps at SS), 14.5 ps after their
  mean. The views now carry the mean.
- Port skew: signoff counts a clock arrival midway between early and late
  (its mean on P14 at SS, 529.1 ps, is that; the late arrivals gave
  576.9 ps), and the flow's balance had counted the late arrival, and had
  left every register with a bracketed name out of the top's mean
  (``findInst`` on STA names). P14's misses were two notice-queue registers
  on a short leaf beside its branch buffer.

Fixes in the flow
-----------------

- ``eco_round.tcl``, first round, on extracted parasitics: each port
  register clocked more than 0.75 of the port skew limit (44.1 ps) before
  its clock's mean gets its clock driver delayed by BUFx12 steps of 23 ps,
  no further than the latest port register on that driver allows (21
  drivers, 23 buffers here, most of them over the MSI ingress registers,
  58 to 73 ps early); then the top's root delay against the partitions'
  mean (+1 buffer) and pads at each partition's clock pin (one taken out at
  ``u_cluster2``).
- ``clock_balance.tcl``: arrivals midway between early and late; registers
  found by ``sta_to_db_inst``.
- ``cts.tcl``: clock gates sized by spread, dummy loads at their drivers
  (97 moved), as in P16.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
   * - clock tree, after repair
     - +16.1
     - +18.9
   * - global route (SS and FF in one session)
     - +8.9
     - not comparable
   * - ECO round 1, SS, balance and repair (global route)
     - +107.0
     - −19.8 at SS
   * - ECO round 2, FF hold repair (extracted after routing)
     - −1.1 (SS, before round 3)
     - +15.0
   * - ECO round 3, SS repair (global route)
     - +71.6
     - not loaded

Hold at global route is read with both corners in one session, where the
divided clock ``ctl_clk`` takes the slow corner's latency at the fast one
too (−244 ps on a crossing into ``ctl_clk`` that sign-off reads met); the
top's hold is repaired one corner a session in the ECO rounds. Detailed
routing took 37.6 minutes, each ECO round 10 to 25 minutes, all with no
marker. The flow's final report, with the three corners in one session,
read −58.4 ps of setup on ``msi_awvalid`` to ``u_ingress.outstanding[3]``,
because the input delay's reference register is chosen across the loaded
corners; sign-off, one corner a session, reads that path +12.9 ps.

Sign-off
--------

The first sign-off run passed every item but one: nothing failed under the
pending row for P14's port skew, which the tool then fails. With the row
removed, the recorded run (``SIGNOFF_RECORD=1 REVISION=base
SIGNOFF_LEVELS=imsic_top scripts/signoff_all.sh``, 7 jobs) ended::

    SIGNOFF PASS imsic_top-base: 29 passed; not applicable: frozen,
    antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P18
     - P14
     - limit
   * - setup at SS
     - +12.9 ps
     - +9.0 ps
     - 0
   * - hold at FF
     - +14.7 ps
     - +13.7 ps
     - 0
   * - port skew at SS, ``clk``
     - 38.4 ps (156 port registers)
     - **65.1 ps**
     - 58.8 ps
   * - port skew at SS, ``ctl_clk``
     - 6.0 ps (114)
     - met
     - 117.6 ps
   * - clock slew at TT
     - 46.3 ps
     - 47.6 ps
     - 60 ps
   * - static IR drop, VDD / VSS
     - 1.43% / 1.46%
     - 1.44% / 1.46%
     - 2%
   * - power on the workload
     - 136.3 mW
     - 136.3 mW
     -
   * - cells placed, SLVT
     - 14,424, 60 (0.4%)
     - 14,616 (0.4%)
     - 35%
   * - gate-level runs
     - 16 of 16
     - 16 of 16
     - all
   * - mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%
     - 85% / 70%
   * - levels
     - pass (P16's run)
     - pass
     -

Own checks on the same data
---------------------------

Run by ``scripts/signoff_all.sh`` after the sign-off run:

.. list-table::
   :header-rows: 1

   * - flat timing (both netlists, extracted, propagated)
     - SS
     - TT
     - FF
     - P14 at FF
   * - setup, ``func``
     - +12.9 ps
     - +154.9 ps
     - +233.6 ps
     - +226.9 ps
   * - hold, ``func``
     - +35.0 ps
     - +20.9 ps
     - +12.2 ps
     - **−40.7 ps**
   * - hold into the partitions, ``func`` / ``shift``
     - +55.3 / +55.3 ps
     - +29.5 / +29.5 ps
     - +15.3 / +15.3 ps
     - −1.3 / **−23.1 ps**
   * - hold out of the partitions
     - +108.3 ps
     - +83.1 ps
     - +48.2 ps
     - **−40.7 ps**
   * - clock balance, partitions against the top (limit 30)
     - 9.1 ps
     - 18.6 ps
     - 23.5 ps
     - 24.1 ps (SS **34.5**)

``FLAT PASS func and shift at SS, TT and FF, extracted parasitics,
propagated clocks``. Scan shift, the four-state check and the figures:
see the README's status, which names this run.

``runs/imsic_top_base_routed.png`` (macros and blocks only) is this layout.
