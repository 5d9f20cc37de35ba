Runs
====

Each row is one run that reached a stage worth recording. Slacks are in ps, setup at SS
and hold at FF in the functional mode, from the run's own timing unless the row says
sign-off. Overflow counts gcell edges over the router's derated capacity after global
routing. A record of each run that decided something is in the file named in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Cells, area
     - Record
   * - LANES trial
     - 6933795
     - synthesis at LANES 2, 4, 8
     - −62, −54, −46 (estimate)
     -
     -
     -
     -
     - 52,325, 53,119, 59,354 cells
     - lanes.rst
   * - place-1
     - netlist of 23:07 (LANES 4); the exact commit was not recorded
     - global placement, ideal clocks
     - −6.8
     - −6.8
     - −12.7 (676 SRAM inputs)
     - 0 in a trial route
     -
     - 51,827 cells, utilization 53.6%
     - layout-1.rst (placed timing)
   * - layout-1
     - RTL dd4b0db, flow f46782e
     - merged GDS
     - +23.8 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 1
     - 0
     - 60,604 cells placed
     - layout-1.rst
