P19: top, final revision, routed, not finished
==============================================

P19 builds the final revision's top on the base revision's floorplan
(``floorplan_from_base.tcl``) with P17's partition views and the flow of
commit ``61b88d5``. It was run after P18's detailed routing, one top at a
time: run beside P18's detailed routing, P18's router had been killed for
memory (each took 20 to 22 GB on the 47 GB machine).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
   * - clock tree, after repair
     - not recorded
     - +19.2
   * - global route (SS and FF in one session)
     - −118.9
     - not comparable
   * - detailed route, ECO swaps (extracted)
     - +28.3
     - −2.7 (SS session)

The setup miss at global route is the MSI input ``msi_awvalid`` to
``u_ingress.wready_q`` through two hold delay cells (HB4xp67, 77 to 79 ps
each at SS), the path that P14's and P18's ECO rounds bring back. Detailed
routing ended with no marker. The first ECO round (clock balance: +2 root
buffers, a pad at ``u_cluster0``) reached detailed routing and was killed
for memory while P18's sign-off run (DRC) and flat timing ran beside it, so
P19 has no final database, no sign-off run and no flat timing. The flow of
``make signoff`` now runs a top beside nothing heavier than a partition's
sign-off run.
