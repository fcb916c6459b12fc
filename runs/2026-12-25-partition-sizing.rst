Partition sizing: LANES at the first synthesis
==============================================

The first synthesis of ``lhe_partition`` at full size set ``LANES``. We ran the same RTL twice at 714 ps with
the slow-corner libraries of all three flavors, once at each supported lane count.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2, macros included)
     - estimate at 714 ps
   * - 4
     - 87,962
     - 20,305
     - 24,126.7
     - met by 2 ps
   * - 2
     - 68,969
     - 15,973
     - 21,311.6
     - missed by 83 ps (valid-bit select of a 1,024-entry lane)

``LANES`` = 2 is 3,031 cells from the planned 72,000 and ``LANES`` = 4 is 15,962 over it, so the default is
2. The reference model gives 1,700 accepted events per 1,000 cycles at both lane counts, so the choice costs
no throughput. The lane's valid-bit select was shortened afterwards; the partition then synthesized to 74,436
cells and placed with positive slack (see the placement record).

Four partitions and the top's own 13,400 to 13,800 cells make about 311,000 cells, against about 315,000 in
the statement of work.
