P13: partition, hold at the SRAM inputs, signed off
===================================================

P13 rebuilds the partition from P11's placement with the frozen RTL and
outline to close the last item of P11: one hold miss at FF. Synthesis,
floorplan, grid, scan swap, global placement and the clock tree came out as
in P11. Everything from global routing on was run again with the flow of
commit ``1c00a2b``.

Cause and fix
-------------

P11 missed hold at FF by 14.0 ps at the write enable of bank 0's enable
SRAM. Hold repair after the clock tree had met that pin by 16.7 ps on
placement parasitics, global routing read −7.7 ps and extraction −14.0 ps.
The routed wire to the SRAM's clock pin was the difference, and a hold round
on the routed level had failed in three attempts (DRT-1231, then 31 shorts
at the clock root).

Hold is now repaired a second time at global routing, on global-route
parasitics, with the 20 ps margin of the clock-tree stage and inside
incremental routing (``flow/scripts/global_route.tcl``). Before detailed
routing the hold buffers are plain placement, so nothing of the ECO's
access-point trouble applies. A level with a generated clock (the top) skips
it, because two corners in one session mix that clock's latency. The step
found 139 endpoints under the margin and inserted 90 buffers in 91 s::

    0 |  0 |  0 | 0 | +0.0% |  -7.742 | -7.742 | g_bank[0].u_bank.u_enable.u_ram/we_in
    final |  1 | 90 | 0 | +0.1% | 20.001 |  0.000 | ...row_found[7]$_DFF_P_/SI

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - P11 setup SS (ps)
     - P11 hold FF (ps)
   * - clock tree, after repair
     - +10.5
     - +16.7
     - +10.5
     - +16.7
   * - global route, after hold repair
     - −32.4
     - +19.9
     - −32.4
     - −7.7
   * - detailed route (extracted)
     - −39.0
     - +10.5
     - not recorded
     - not recorded
   * - after the ECO swaps (extracted)
     - +10.1
     - +10.5
     - +6.6
     - −14.0

Detailed routing took 21.5 minutes at eight threads and ended with no
marker. The swaps moved 143 cells to SLVT. The routed level has 31,500
cells, 227 of them (0.7%) in SLVT, and placed utilization stays 52.47%.

Sign-off
--------

The recorded run on this GDS ended::

    SIGNOFF PASS imsic_cluster-base: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P13
     - P11
     - limit
   * - setup at SS
     - +10.1 ps
     - +6.6 ps
     - 0
   * - hold at FF
     - +10.5 ps
     - **−14.0 ps**
     - 0
   * - port skew at SS
     - 21.5 ps
     - 21.3 ps
     - 58.8 ps
   * - clock slew at TT
     - 50.6 ps
     - 50.2 ps
     - 60 ps
   * - worst slew at SS
     - 272.9 ps
     - met
     - 320 ps
   * - static IR drop, VDD / VSS
     - 0.43% / 0.24%
     - 0.44% / 0.24%
     - 1%
   * - power on the workload
     - 30 mW
     - 30.0 mW
     -
   * - gate-level runs
     - 16 of 16
     - 16 of 16
     - all
   * - mutants, all / control
     - 100% / 90%
     - 100% / 90%
     - 85% / 70%

The worst hold endpoint is now a data input of bank 0's pending SRAM
(``wd_in[108]``) at +10.5 ps. Flat timing across both levels reads hold
inside a partition a few ps worse than the partition alone, which the
20 ps repair margin was set for. DRC, LVS, equivalence, structure,
crossings, coverage (100% of lines and branches) and the bench's goals
pass. The P11 partition's views have the same insertion delay at SS
(257.8 ps against 258.2 ps), so the top's clock balance does not move with
this run.

The figures are from ``runs/signoff.csv`` (``--record``) and the run's
report. ``runs/imsic_cluster_base_routed.png`` showed this layout until P16's
replaced it.
