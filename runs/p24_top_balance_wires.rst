P24: top clock balance with the extracted wires of edited nets
==============================================================

This run rebuilds the ECO and final stages of both tops from P23's routed
databases (``7_3_drt``), with the first ECO round's clock balance changed
in ``flow/scripts/eco_round.tcl``. Every earlier stage and both partitions
are P23's. Both tops were timed by signoff's timing group alone, and both
revisions by the flat timing check.

Cause
-----

P23's flat timing read the base top's clock balance across the boundary as
29.4 ps at SS (limit 30), where the first ECO round had predicted 19.1 ps.
The round's partitions were right and its top was not. Measured the way the
round measures (each partition's clock pin plus its view's register
arrival, against the mean of the top's registers), P23's routed base top
reads as follows at SS:

.. list-table::
   :header-rows: 1

   * - mean clock arrival at SS
     - top
     - ``u_cluster0``
     - ``u_cluster1``
     - ``u_cluster2``
     - ``u_cluster3``
   * - first round's prediction
     - 532.0 ps
     - 531.2 ps
     - 548.0 ps
     - 517.1 ps
     - 527.8 ps
   * - extracted, final database
     - 550.1 ps
     - 531.4 ps
     - 549.6 ps
     - 518.4 ps
     - 527.8 ps
   * - flat timing
     - 550.1 ps
     - 533.7 ps
     - 552.1 ps
     - 520.8 ps
     - 530.4 ps

The round has extracted parasitics only for the nets of the SPEF it reads.
A buffer that takes over a load gets a new output net with no wire, and its
input joins the old net at no node of that net's wire, so it is timed as if
it stood at the driver with no wire at all. P23 put its root buffers behind
the last buffer of the root chain, which drives 78 um of wire to the top's
tree (8.4 ps of wire delay, 34.0 ps of slew at the far end). The session
lost that wire and read its trial root buffer as 11.3 ps, where a BUFx12 in
the chain takes 22.0 ps. The final top lost 16.3 ps the same way, and its
``u_cluster3``, whose bare pin got a pad at the far end of a wire that
took 24.9 ps, came out 14.7 ps later than predicted. The port registers'
delayed clock drivers stand at the far end of branch wires too (19.9 ps of
wire and 74.6 ps of slew ahead of ``clkbuf_leaf_4_clk_regs``).

Fix
---

New root buffers now go in behind the first buffer of the root chain,
beside the clock port, and come out there, so every net that they make or
change is short. For any net that the balance edits and the SPEF holds, we
read its SPEF entry again with the new buffer's pin in place of the pin
that it took over, so the old wire keeps its delay and slew. A pad at a
bare pin keeps the wire's change of delay unscaled when the round predicts
TT and FF, because wire delay does not follow the cells across corners.

On P23's base database the trial root buffer now reads 22.0 ps and the
trial pad 21.0 ps.

Results
-------

The round's predictions against the new routed databases at SS:

.. list-table::
   :header-rows: 1

   * - top, SS
     - top
     - ``u_cluster0``
     - ``u_cluster1``
     - ``u_cluster2``
     - ``u_cluster3``
   * - base, predicted
     - 545.7 ps
     - 531.2 ps
     - 548.4 ps
     - 540.3 ps
     - 527.8 ps
   * - base, extracted
     - 548.0 ps
     - 531.3 ps
     - 549.6 ps
     - 540.3 ps
     - 527.8 ps
   * - final, predicted
     - 570.5 ps
     - 552.8 ps
     - 561.0 ps
     - 561.5 ps
     - 557.2 ps
   * - final, extracted
     - 571.1 ps
     - 554.1 ps
     - 562.1 ps
     - 563.3 ps
     - 552.2 ps

The final top's ``u_cluster3`` came out 5.0 ps early, because the ECO's
detailed routing gave its pad a new wire (10.1 ps where the carried wire
took 14.1). The base round chose one root buffer beside the trial pair, the
final round four root buffers and six pads beside the bare pin's pad.

.. list-table::
   :header-rows: 1

   * - figure
     - base, P23
     - base, now
     - final, P23
     - final, now
     - limit
   * - balance at SS / TT / FF (flat timing)
     - 29.4 / 12.2 / 6.8 ps
     - 17.6 / 6.9 / 11.0 ps
     - 26.5 / 17.0 / 16.3 ps
     - 15.3 / 7.2 / 14.9 ps
     - 30 ps
   * - port register skew at SS (signoff)
     - 43.4 ps
     - 43.4 ps
     - 35.4 ps
     - 35.4 ps
     - 58.8 ps
   * - setup at SS (signoff)
     - +32.8 ps
     - +22.9 ps
     - +17.2 ps
     - +16.1 ps
     - 0
   * - hold at FF (signoff)
     - +7.5 ps
     - +9.8 ps
     - +6.9 ps
     - +8.0 ps
     - 0
   * - setup / hold, flat timing
     - +14.7 / +7.8 ps
     - +14.7 / +9.8 ps
     - +11.2 / +6.9 ps
     - +11.2 / +8.0 ps
     - 0
   * - clock slew at TT (signoff)
     - 46.3 ps
     - 46.3 ps
     - 47.0 ps
     - 47.0 ps
     - 60 ps
   * - final stage, SS setup (flow mode)
     - −38.5 ps
     - −48.4 ps
     - +18.5 ps
     - +18.3 ps
     -

Flat timing passed in ``func`` and ``shift`` at all three corners for both
revisions::

    flat_timing: func SS setup=14.7 hold=33.4 ... balance=17.6 top_latency=548.0 ... partition_latency=539.7
    flat_timing: func SS setup=11.2 hold=23.1 ... balance=15.3 top_latency=571.1 ... partition_latency=561.3
    FLAT PASS func and shift at SS, TT and FF, extracted parasitics, propagated clocks

The base top's setup at SS fell by 9.9 ps. Its FF round now put an
``HB4xp67`` on ``msi_awvalid`` and on ``msi_bready`` (P23's worst hold
paths, +7.5 ps at FF), and the worst setup path is now ``msi_bready`` to
``u_ingress.msi_bvalid`` through that cell (+22.9 ps).

Not checked
-----------

- Only signoff's timing group ran, for both tops and both partitions. DRC,
  LVS, gate-level simulation, IR drop and the other groups did not run on
  these databases, and neither did the scan shift, four-state and figures
  checks.
- The flows ran at 4 threads, not the 8 that ``config.mk`` pins, so they
  need not repeat P23's routing.
- The later SS and FF rounds read the same SPEF as the first, in which the
  delayed port registers' branch nets still end at the leaf buffers, so
  those rounds read those registers early by up to the branch wire's delay.
- The lowest widest gap that one BUFx12 step allows was 17.9 ps (base) and
  18.4 ps (final) in the round's own terms, since each partition's gap to
  the top differs by up to 29 ps between SS and FF.
