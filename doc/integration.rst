Integration notes
=================

``gnss_engine`` is delivered as a hard block in two revisions from one netlist, each with
its GDS, LEF, Liberty timing models for the slow, typical and fast corners, netlist, SPEF for
each corner and SDC for each mode (``make views``). This note gives what the chip must
provide around it. Ports and registers are in doc/interface.rst.

Outline and pins
----------------

Both revisions are an L with a notch of 947.52 x 665.28 um at the south-west corner, left to
the front end's ADC and decimator. Nothing of the block is drawn inside the notch. Revision B
is revision A less a strip of 15 rows (56.70 um) along the north edge, which the MCU
subsystem takes.

.. list-table::
   :header-rows: 1

   * - Revision
     - Bounding box
     - Rows used by cells
   * - A
     - 2,368.80 x 1,481.76 um
     - 50%
   * - B
     - 2,368.80 x 1,425.06 um
     - 55%

The placed cells, coloured by unit, with each SRAM's pin edge drawn dark and the spare cells
in magenta (run r10). Revision B holds the lower leg exactly as revision A places it, spreads
the upper leg's cells into the shorter rows, and places the spares again among them.

.. list-table::
   :header-rows: 1

   * - Revision A
     - Revision B
   * - .. image:: images/gnss_engine_A_units.png
          :width: 380
     - .. image:: images/gnss_engine_B_units.png
          :width: 380

Pins are 0.2 x 0.72 um and reach the outline. Every pin on the east, south and notch edges
stands at the same place in both revisions. The north pins keep their order, x positions,
layer and shape, and move down with the edge by exactly 56.70 um (``scripts/pin_compare.py``
holds both revisions' DEFs and abstracts to this). Positions are pin centres, from the die's
lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer, pitch
     - Position
   * - north
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_aresetn``, then every ``axi_*`` port, lowest bit
       first, ending with ``axi_rready``
     - Metal4, 4.8 um
     - x 908.64 to 1,460.64 um; y 1,481.40 um in A, 1,424.70 um in B
   * - east
     - ``trigger``, ``timestamp[31:0]``, ``irq``, facing the solver
     - Metal3, 2.52 um
     - x 2,368.44 um; y 1,049.16 to 1,132.32 um
   * - notch, top edge
     - ``fe_clk``, ``fe_rst_n``, ``fe_valid``, ``fe_i[1:0]``, ``fe_q[1:0]``, between
       ``u_capture_ram0`` and the inner corner
     - Metal4, 4.8 um
     - x 860.64 to 889.44 um; y 665.64 um
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, in the lower leg's west
       channel
     - Metal4, 4.8 um
     - x 973.44 to 1,055.04 um; y 0.36 um

Views
-----

``make views`` writes the views of the revision that ``REVISION`` names to
``build/gnss_engine/A/views`` or ``build/gnss_engine/B/views``, and ``make views-check``
holds them to the netlist. The GDS is ``build/gnss_engine/A/final.gds`` or
``build/gnss_engine/B/final.gds``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Abstract
     - ``gnss_engine.lef``
     - The L on the OVERLAP layer, pins, and obstructions on Metal1 to Metal5 and TopMetal1.
   * - Timing models
     - ``gnss_engine_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - Chip-level timing at each corner, each written in a session with its corner alone. They
       carry no driving cell at the inputs, so the chip's own drivers count once.
   * - Netlist
     - ``gnss_engine.v``
     - The routed netlist with scan, for flat timing and gate-level simulation.
   * - Parasitics
     - ``gnss_engine_<corner>.spef``
     - For flat timing with the netlist, capacitance scaled 1.12 at the slow corner and 0.88 at
       the fast one.
   * - Constraints
     - ``gnss_engine.func.sdc``, ``gnss_engine.shift.sdc``
     - The constraints each mode was signed off with.

The timing models, like sign-off, time the standard cells with the kit's cell Liberty,
revision 0.1.4 (``sg13g2_stdcell_<corner>.lib`` in the kit's ``libs.ref``), and the SRAMs
with the kit's SRAM Liberty. Both revisions also meet setup and hold in both modes at all
three corners with the flow platform's earlier revision 0.1.3 of the same cells (run r10),
so a chip that still uses it can take the block, but its models are not delivered.

The SDC refers the port delays to the register clock pins inside the block, by the sign-off
tool's helper, and names the block's ports as top-level ports. It therefore suits flat timing
of our netlist with its SPEF, to repeat the block's sign-off, and not timing at the chip's
top. At the chip level the timing models stand in for the block, and the chip's own
constraints apply at our pins.

Clocks and resets
-----------------

- ``clk`` is 115 MHz. ``axi_clk`` is ``clk`` divided by two outside the block, and must reach
  our pin with its rising edges aligned to rising edges of ``clk``. The block times the
  crossings between the two as synchronous, with no synchronizer. The skew between the two
  pins must stay within 150 ps either way, at every corner. The block was signed off with
  that skew added to the setup and hold uncertainty of every path between the two clocks,
  and the block's Liberty model does not show these internal paths to chip-level timing.
- ``fe_clk`` (16.384 MHz) is asynchronous to both and crosses through a FIFO.
- Inside the block each clock reaches its registers about 2.1 ns after the pin at the slow
  corner and 1.0 ns at the fast corner, in both revisions. ``axi_clk`` and ``fe_clk`` are
  delayed at their roots to meet ``clk``'s arrival. The SRAM clock pins are tapped 0.83 to
  0.91 ns ahead of the registers in revision A and 0.81 to 0.87 ns in revision B (r10, slow
  corner).
- Each reset is active low and is held low for at least 300 ns. ``rst_n`` and
  ``axi_aresetn`` are synchronized inside the block on both edges, so ``clk`` and ``axi_clk``
  must run while they are low. ``fe_rst_n`` acts at once and is released through its own
  synchronizer.

Port timing
-----------

The block was signed off with these budgets, counted from the mean clock arrival at the
port registers, and with every input driven by ``sg13g2_buf_4`` and every output loading
20 fF:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (max)
   * - ``axi_*``
     - ``axi_clk``
     - 50% of 17.3912 ns
   * - ``trigger``, ``timestamp``, ``irq``
     - ``clk``
     - 45% of 8.6956 ns
   * - ``fe_i``, ``fe_q``, ``fe_valid``
     - ``fe_clk``
     - 35% of 61.035 ns (inputs)

Minimum delays are 0 ns. Every budgeted input is captured by a register at the pin, and
every output comes from a register, except that ``axi_bready`` and ``axi_rready`` pass
through one gate into the response registers (doc/interface.rst).

Scan
----

The chip's clock controller drives the 25 MHz shift clock on all three clock pins at once,
with ``scan_mode`` held high for the whole test and ``scan_en`` high while shifting. There are
eight chains of 659 or 658 flops, from ``scan_in[i]`` to ``scan_out[i]``. Two chains change
clock domain through a lockup latch. ``scan_out`` is low while ``scan_mode`` is low. The
memories' BIST ports are tied off inside the block.

Power
-----

- Supplies ``VDD`` (1.2 V) and ``VSS``. The block's supply pins are vertical TopMetal1 straps,
  4 um wide, 75.6 um apart for each net, ``VSS`` at x = 45.48 + 75.6 k um and ``VDD`` at
  x = 83.28 + 75.6 k um, in both revisions. Over the notch's columns they start above the
  notch. In revision B they end at the lower north edge.
- TopMetal2 is the chip's. The block's IR check assumed chip straps on TopMetal2 every
  151.2 um (40 rows), a ``VDD`` strap at y = 75.6 + 151.2 k um and a ``VSS`` strap at
  y = 151.2 k um, each joined to every TopMetal1 strap of its net that it crosses. The
  feed points are written by ``scripts/feed_points.py`` for each revision.
- With those feed points the block's own static drop is 0.145% of the supply in revision A
  and 0.132% in revision B, on the workload (29.33 mW and 29.74 mW at the typical corner,
  r10). The specification's 3% is for the whole path, so the chip's grid down to our pins
  may take the rest.
- Decap cells fill the gaps between cells: 1,813 pF in revision A and 1,439 pF in revision B,
  from the capacitance of the kit's transistor netlist at 1.2 V (r10).
- Signals use Metal1 to Metal5. The chip may route over the block on TopMetal2 only.

Spare cells and metal revisions
-------------------------------

Both revisions carry spare modules and flop banks in their base layers, and a REVISION register
at 0x02C whose METAL_REVISION field (bits 7:0) reads 4 in release 2.2 (3 in release 2.1, 2 in
release 2.0, 1 in release 1.3, 0 before) and can be changed by wiring alone. A metal fix on
release 2.2 will set it to 5. doc/metal_eco.rst describes them and the stage that makes a
metal-only change. A metal-only revision keeps every cell, the pins and the outline, so the
views change only in timing.

What the chip must still do
---------------------------

- Fill and the density rules. The block's GDS holds no metal or active fill, and the kit's
  density rules were not run on it. Fill and the density check belong to the chip's
  assembly.
- The chip's DRC and LVS with the block's GDS in place, and the seal ring and pads.
- The TopMetal2 grid with feed points at least as dense as the ones assumed above.
- Clock and reset as set out above, with the ``clk`` to ``axi_clk`` skew held to 150 ps.
