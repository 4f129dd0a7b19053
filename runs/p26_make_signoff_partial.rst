P26: ``make signoff`` with spare cells, stopped after the partitions' sign-off
==============================================================================

This run is ``make signoff`` in a fresh clone of commit ``f933307`` with
``build/`` linked to an empty folder, started at 02:53 and stopped at
04:55, once the tops had reached their ECO stage. Commit ``f933307`` held
the ECO stage's routing of changed nets only, which was taken out again
afterwards (``fbb586d``, sign-off's DRC found corner-to-corner spacing
faults in its wires), so the run's tops would not have been the flow of
the later commits. Everything up to the tops' ECO stage is the same in
both. Other jobs shared the machine, so the times below are longer than
the run would take alone.

Partitions
----------

Both partitions were built from synthesis at 8 threads with the spare-cell
stage, and both sign-off runs passed.

.. list-table::
   :header-rows: 1

   * - figure
     - base, P23
     - base, P26
     - final, P23
     - final, P26
   * - spare groups, cells
     - none
     - 39, 429
     - none
     - 40, 440
   * - final stage, setup at SS (func)
     - +14.6 ps
     - +5.3 ps
     - +11.2 ps
     - +9.6 ps
   * - final stage, hold at FF (func)
     - +11.4 ps
     - +11.8 ps
     - +9.7 ps
     - +14.3 ps
   * - sign-off, setup at SS / hold at FF
     - +14.6 / +11.4 ps
     - +5.3 / +11.8 ps
     - +11.2 / +9.7 ps
     - +9.6 / +14.3 ps
   * - cell area
     - 4,623 um2
     - 4,664 um2
     - 5,045 um2
     - 5,092 um2
   * - sign-off verdict
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 30

The base partition's figures equal P25's, which was built at 4 threads.
The final stage's per-mode figures equal sign-off's at both partitions.
Detailed routing took 36 and 44 minutes side by side (peak 11.9 and
13.4 GB); the largest process of a partition's sign-off run took 7.2 GB.

Tops
----

The base top's detailed routing took 36 minutes with no router marker and
a peak of 23.7 GB. The final top's detailed routing waited 2,109 s on the
memory lock while the base top's ran, and then started, as intended. The
run was stopped during the final top's routing, with the base top's ECO
stage waiting for the lock.

Not run
-------

Both tops' ECO, final and sign-off stages, their own checks, and the
release runs.
