r02 and r03: timing-driven global placement
===========================================

The first placement of the whole engine (r02, 37,930 synthesized cells, ``FFT_WIDTH`` 14) ran
with the placement stage as first written, before it was committed in fb5fe0d. Global
placement was wirelength-driven. It met the utilization bound but missed setup badly:

.. code-block:: text

   worst slack max -2.50
   tns max -162.5
   path: u_detector step -> compare chain -> u_detector.left / right   10.57 ns

All the failing endpoints were the detector's LEFT and RIGHT registers. We read this as a
placement problem first, because synthesis's estimate had put the worst path elsewhere (the
AXI reset-state crossing, at -0.26 ns), and the chain feeds registers along the sum RAM's
784 um pin edge. r03 turned on
timing-driven global placement, which weights the nets of critical paths and inflates the
cells on them. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - WNS (ns)
     - -2.50
     - +0.668
   * - TNS (ns)
     - -162.5
     - 0
   * - Final overflow of global placement
     - not recorded
     - 0.099
   * - Cell area (um²)
     - not recorded
     - 675,766 (43.9% of the rows)

In r03 the worst path is inside the solver's multiplier. Hold reads -0.674 ns, into the SRAM
inputs, with ideal clocks, and is left to the clock tree and hold repair.

Not yet known: whether the detector path returns once the clock tree and its skew are in.
The detector's compare chain is the first candidate for a pipeline stage in the RTL if it
does.
