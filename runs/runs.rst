Runs
====

Every run of the flow that decided something, failed ones included. Timing is
at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup uncertainty, the 10% derate on
the typical-only SRAM views, scan flops and clock gates in, ideal clocks and
placement parasitics, so every figure through an SRAM is an estimate. Hold,
routing overflow and DRC are not measured before the clock tree and routing,
which no run has reached yet. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1
     - ``imsic_cluster``
     - detailed placement
     - −7.0
     - −0.1
     - not run
     - not run
     - not run
     - 4,030
     - ``p1_cluster_first_place.rst``
   * - P2
     - ``imsic_cluster``
     - detailed placement
     - +16.4
     - 0
     - not run
     - not run
     - not run
     - 4,030
     - ``p1_cluster_first_place.rst``
   * - P3
     - ``imsic_top``
     - detailed placement
     - +25.0
     - 0
     - not run
     - not run
     - not run
     - 1,278
     - ``p3_top_first_place.rst``
   * - P4
     - ``imsic_top``
     - detailed placement
     - +108.8
     - 0
     - not run
     - not run
     - not run
     - 1,278
     - ``p3_top_first_place.rst``
   * - P5
     - ``imsic_top``
     - detailed placement
     - +103.3
     - 0
     - not run
     - not run
     - not run
     - 1,854
     - ``p3_top_first_place.rst``
