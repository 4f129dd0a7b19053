P14: top on the signed-off partition, clock balance set on extracted parasitics
================================================================================

P14 builds the top again from its floorplan on the views of P13, the
signed-off partition, with the flow of commit ``1c00a2b`` through detailed
routing and the ECO stage of commits ``fecba8e`` (clock balance in the first
round) and ``8250a92`` (rounds retried in a fresh session), in the order
SS, FF, SS. The outline, macros and pins are those of the RTL freeze.

Clock balance
-------------

P12's partitions' flops were clocked 50.4 ps after the top's registers
(limit 30), because the delay at the root of the top's tree had been sized
on placement parasitics. On P12's routed database the same measure (the
partitions' clock pins plus their views' insertion delay, against the mean
of the top's own registers) read 44.8 ps extracted, about 2 ps on global-route
parasitics and −65 ps on placement parasitics. Neither estimate is good
enough for a 30 ps limit, so the first ECO round now measures it on the
extracted parasitics of the routed top and adds or removes one BUFx12 at
the root for each 23 ps (one buffer's delay at SS). In P14 the clock-tree
stage again delayed the tree by 7 buffers (581.7 ps on placement
parasitics), global routing read the partitions 28.2 ps early, and the
first round read them 35.1 ps late on extracted parasitics and added two
buffers.

ECO rounds
----------

The swaps moved 10 cells to SLVT. The SS round added the two clock buffers,
repaired 5 slew misses and one setup endpoint (−5.1 ps after the clock buffers, by one Vt swap), and
routed to no marker. The FF round's first attempt repaired hold (−8.9 ps
at an MSI-table data input) and then stopped in detailed routing on a scan
enable pin without an access point (DRT-1231,
``u_router.g_cfg[2].request_wdata[0]``), ten minutes in. Routing that net
again in the same session turned into a full reroute that ended on 31
markers, as the partition's hold round had in P11. A round now writes such
a net down and ends, and runs again from its own database with that net's
wires destroyed before routing; the second attempt routed to no marker.

Hold repair in the FF round sees only the FF corner, so it put three
HB4xp67 delay cells on a path from ``msi_awvalid`` to
``u_ingress.aw_form_ok`` whose setup at SS had 2 ps to spare: setup read
−247.6 ps at SS after the round. The last SS round brought it back by
resizing 21 cells (16 of them to SLVT) and cloning one, to +8.8 ps on the
parasitics it had read.

Flat timing
-----------

Flat timing of both levels (``scripts/flat_timing.sh``, both netlists with
the sign-off runs' parasitics) meets setup (+9.0 ps at SS in ``func``) and
now meets hold into the partitions at SS and TT (+47.4 and +17.7 ps; P12
−0.8 and −12.8 ps) and within 1.3 ps at FF. It fails hold out of the
partitions, down to −40.7 ps at FF, where sign-off at the top reads the
same paths with +31.1 ps::

    u_cluster0/u_cfg_port.ready (partition flop, clock 304.6 ps at FF)
      -> u_cluster0/cfg_req_ready -> u_router.cfg_req_valid[0] (clock 409.2 ps)
    flat: -40.7 ps          top sign-off on the partition's views: +31.1 ps

The partition's fast view gives ``clk`` to ``cfg_req_ready`` 265.9 ps,
where the flat path takes 185.8 ps from the partition's clock pin. The
view holds one delay for each output, and OpenSTA writes it from the
latest path to that output, so at the top it serves as the earliest too.
Where an output is not driven straight by a flop (``cfg_req_ready`` is a
NOR of a flop and other logic), the top's hold is optimistic by the
difference between the output's longest and shortest paths. The flat
balance check fails by 4.5 ps: the top's registers have a mean arrival of
535.4 ps at SS and the partitions' flops 500.9 to 537.2 ps, so
``u_cluster1`` is 34.5 ps early (limit 30). The four partitions' clock pins
were padded at the clock-tree stage to within 20 ps of their target on
placement parasitics, and came out 36 ps apart extracted; the ECO's root
buffers moved only the top's own mean, to 17 ps after the partitions'.

Sign-off
--------

The recorded run on this GDS ended::

    SIGNOFF FAIL imsic_top-base (not signed off): 28 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P14
     - P12
     - limit
   * - setup at SS
     - +9.0 ps
     - +20.1 ps
     - 0
   * - hold at FF
     - +13.7 ps
     - **−4.3 ps**
     - 0
   * - slew and capacitance at SS
     - met (worst 289.4 ps, 14.6 fF)
     - **9 pins, 428.8 ps; 24.6 fF**
     - 320 ps, 23.04 fF
   * - clock slew at TT
     - 47.6 ps
     - 44.4 ps
     - 60 ps
   * - port skew at SS
     - **65.1 ps**
     - 47.4 ps
     - 58.8 ps
   * - static IR drop, VDD / VSS
     - 1.44% / 1.46%
     - 1.44% / 1.46%
     - 2%
   * - power on the workload
     - 136.3 mW
     - 136.3 mW
     -
   * - gate-level runs
     - 16 of 16
     - 16 of 16
     - all
   * - mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%
     - 85% / 70%
   * - ``levels``
     - pass (P13 passes)
     - open
     - pass

DRC, LVS, routing, equivalence, structure, crossings, coverage and the
bench's goals pass. The routed top has 14,616 cells, 56 of them (0.4%) in
SLVT. The one failure is port skew at SS: ``u_notice_queue.write_ptr[3]``
and ``[4]`` are clocked at 464.0 ps against a mean of 529.1 ps over the 157
port registers (53.9 ps at TT and 47.0 ps at FF pass). The floorplan and the
tree stage are those of P12, which read 47.4 ps; what moved these two
registers against the rest was not analysed in this run, and the item
stands in ``signoff/pending``.

Own checks
----------

Scan shift through all 28 chains (6 of 990 and 991 flops in each partition,
4 at the top) and the four-state check pass. The figures pass but for the
clock balance at SS (34.5 ps, limit 30; 25.3 and 24.1 ps at TT and FF),
and flat timing fails as described above: hold out of the partitions at
every corner (−21.3, −33.9 and −40.7 ps at SS, TT and FF), hold into the
partitions at FF by 1.3 ps, and in ``shift`` into the partitions by up to
23.1 ps at FF.

The ECO stage was not run as one invocation: after the FF round's first
attempt failed, the ECO script was changed (retry in a fresh session), and
rounds 2 and 3, the final stage and the GDS were run with the stage's own
commands and environment on round 1's database. A clean rebuild runs the
same rounds through ``make``. No layout picture of the top was taken: at
the picture's scale the top shows only its macros.
