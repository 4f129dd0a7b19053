P6: first clock tree and routing of the partition
=================================================

The partition went on from placement to the clock tree, repair at both
corners, global routing and a first detailed route. The run has not finished
routing in this session, so its figures stop at global routing.

The first global route, on the RTL of P2, missed setup by 52.7 ps at SS. Its
worst path was the one that P1 had already shown: a hart write of DELIVERY or
THRESHOLD went from the request register through the 64:1 read of the
register, the set or clear, and the 64-way slot decode into every file in one
cycle::

    u_hart_port.request_hart[1] -> ... -> place2312 (BUFx2, 10 loads, 139.5 ps)
    -> ... -> g_hart[15].g_file[1]...u_file.threshold[5]/D   slack -52.7 ps

This is an RTL cause, so the fix went into the RTL: the write is now staged
for one cycle before the files load it, and a read of the same register in
that cycle takes the staged value. The testbench passes with the same figures.
With that change the path left the top of the list, and the partition placed
at +19.6 ps with 25,916 cells at synthesis and 51.84% utilization.

After the clock tree and repair at both corners the partition met setup and
hold. The next global route missed setup again, by 54.0 ps, on a different
path: hold repair had put a BUFx2 with 40 loads, behind an HB4xp67 delay cell,
onto the bank's stage register that also starts the find-first path::

    g_bank[0].u_bank.active[55] -> hold3378 (HB4xp67) -> hold3353 (BUFx2, 40 loads)
    -> ... -> g_hart[12].g_file[0]...u_file.row_index[28]/D   slack -54.0 ps

The cause is in the flow: the hold buffer sits on a shared net ahead of the
fan-out, where it delays every setup path, instead of at the hold endpoints.
Global routing itself had no overflow (31.7% of resources used, 265,885 um of
wire). The first detailed route was still reducing its violations (8,686 at
the second iteration) when the session ended.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - detailed placement
     - +19.6
     - not run
     - not run
   * - clock tree, before repair
     - −78.2
     - not run
     - not run
   * - clock tree, after repair
     - +7.9
     - +37.0
     - +18.5
   * - global route
     - −54.0
     - +27.6
     - +10.5

Not done in this run: detailed routing to a clean result, the ECO stage, the
GDS, the views of the routed partition and a full sign-off run.
