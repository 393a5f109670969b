Runs
====

Each row is one run of the flow at the SS corner with ideal clocks unless the record says otherwise. Overflow and DRC
counts come from global and detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - `rse_bank placement 1 <rse_bank_place_1.rst>`_
     - 612de89
     - legalized placement, scan stitched
     - +165.4
     - 0
     - +9.6
     - not run
     - not run
     - 110.4 x 189 um, 48.8% utilization
