====
Runs
====

Each row is one run of the flow that decided something; its record is the
file named in the last column. Figures are from the flow's own reports at the
stage reached (slow corner for setup, ideal clocks before the clock tree).
Cells count placed standard cells without taps, fill and decap.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 10 10 10 8 10 8

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - P1
     - f152f96 (``TAPS`` 16)
     - detailed placement
     - -49.3
     - -136.9
     - -4.9
     - 10 edges (trial global route)
     - not run
     - 50,263
     - p1-first-placement.rst
