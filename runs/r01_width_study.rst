r01: FFT word width from the first synthesis
============================================

The whole engine was synthesized at commit 2992ada at the slow corner, with ``FFT_WIDTH`` at
16, 15 and 14 (one synthesis each, 8 threads, layout estimate of wires on).

.. list-table::
   :header-rows: 1

   * - ``FFT_WIDTH``
     - Cells
     - Registers
     - Total area (um²)
     - Estimated slack (ns)
   * - 16
     - 39,562
     - 5,365
     - 1,858,659
     - -0.30
   * - 15
     - 38,905
     - 5,318
     - 1,849,802
     - -0.28
   * - 14
     - 37,930
     - 5,268
     - 1,837,507
     - -0.26

The width moves the count by only 4%. The excess over the planned 31,000 cells sits in the
solver (about 15,700 cells in its own synthesis, of which 2,047 registers: two 12-entry
register files, the pipelined 32x32 multiplier and the 128 write-data and mask bits of the
table). We set ``FFT_WIDTH`` to 14, the width nearest 31,000, and regenerated the test cases
from the model at that width. The model's checks pass at 14 (a known code delay is found in
the right bin, and the fixed-point transforms agree with a floating-point DFT).

In all three runs the estimated worst path ran from ``axi_aresetn`` into the AXI reset-state
synchronizer, a crossing that the constraints bound separately. It did not decide anything.

Not done: a smaller solver. The count stays over the plan's estimate and is reported against
31,000 in the README.
