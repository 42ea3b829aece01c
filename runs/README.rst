Runs
====

Every run that decided something has a record in this folder. The table gives the stage that each run reached
and its figures. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty,
and hold is the worst of the slow and fast corners. Figures before routing use estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
