r04: first full pass of revision A to GDS and sign-off
======================================================

The placed design of r03 took the new clock-tree, routing, ECO and finishing stages, and the
GDS was merged with the kit's cells and SRAMs. Quick sign-off runs (``--only
slack,electrical,clocks``, two minutes each) judged each layout before a whole run.

First quick run (q1)
--------------------

Functional mode met setup (+1.398 ns) and hold at every corner. Shift mode did not:

.. code-block:: text

   FAIL  slack   hold/shift/slow_1p08V_125C: -0.88357 ns, u_capture.u_fifo.write_gray[2]
                 to u_capture.u_fifo.g_write_pointer_sync[2].u_sync.stage1; 68 of 11308 endpoints
   FAIL  clocks  port_skew/shift/slow_1p08V_125C/scan_clk: 1.2871 ns (at most 1.2),
                 u_core_active_fe.stage1 at 0.8199, mean 2.107
   FAIL  electrical  port_buffers: 16 ports meet logic with no buffer, scan_in[0] ...

In ``shift`` one clock drives all three clock pins. The ``fe_clk`` tree, with 34 sinks, had
0.77 ns of insertion against 2.1 ns for ``clk``, so every path from a ``fe_clk`` register
into the core domain (the FIFO pointers and words) was a hold race in shift. The fix put
delay at the roots of ``fe_clk`` and ``axi_clk`` so that both meet ``clk``'s mean arrival,
which also brings the port registers of every domain within the skew bound. The stitching
step had left ``scan_in`` and ``scan_out`` without port buffers, and the tree stage now
adds them.

Routing
-------

Global routing with the layer adjustments for large IHP blocks (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) left 1,330 tracks over the adjusted capacity, and 0.4 on Metal2 still
left one. Metal2 0.35, Metal3 0.3, Metal4 and Metal5 0.1 routed without overflow. The route
stage now stops on any entry in the congestion report.

The router reports 7 violations, Metal4 pins of the sample port that touch the notch's
edge. Sign-off's own routing check and the kit's DRC deck find nothing there. They are left
for a one-track move of those pins.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
   * - clock tree (placement estimate)
     - +1.188
     - 0
     - +0.100
     -
     -
   * - global route, after repair
     - +0.953
     - 0
     - +0.100
     - 0
     -
   * - ECO, extracted
     - +1.110
     - 0
     - +0.131
     - 0
     - 7
   * - sign-off, slow corner / all corners
     - +0.928
     - 0
     - +0.065
     -
     - 0 (deck)

The SRAM clock pins are tapped 0.817 to 0.997 ns ahead of the register mean at the slow
corner (finding D10), by the clock report. The ECO stage added 872 hold buffers. Cells fill
45.9% of the rows (706,311 um²), and 50% at the routed stage would need a box of about
2,368.6 x 1,480.4 um.

The whole sign-off ran three times on this layout. The first failed only ``record``, since
``runs/signoff.csv`` had no row yet. The second and third, the last on commit 7992d41 with the
ten-run bench and the stages that were then committed as ad01b96 to d8cceea, gave SIGNOFF
PASS:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 299 s
   PASS  lvs          12 of 12 items passed, 550 s
   PASS  gatesim      20 of 20 items passed, 583 s
   PASS  rtl          7 of 7 items passed, 599 s
           note: not a full proof: 199 of 18482 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 609 s
   PASS  mutants      2 of 2 items passed, 713 s
   PASS  drc          3 of 3 items passed, 1471 s
           note: density was not checked
   SIGNOFF PASS gnss_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same layout, rebuilt from commit 7be8c84 in the project's own build folder, passed again
with the ``record`` check comparing against those figures (``SIGNOFF PASS gnss_engine: 30
passed``).

Not run in this pass: revision B, the stricter antenna deck, density rules and metal fill,
and the scan shift simulation on the routed netlist.
