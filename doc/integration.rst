Integration notes
=================

``gnss_engine`` is delivered as a hard block with its GDS, LEF, Liberty timing models for
the slow, typical and fast corners, netlist, SPEF and SDC (``make views``). This note gives
what the chip must provide around it. Ports and registers are in doc/interface.rst.

Outline and pins
----------------

Revision A is an L of 2,368.80 x 1,481.76 um with a notch of 947.52 x 665.28 um at its
south-west corner, left to the front end's ADC and decimator. Nothing of the block is drawn
inside the notch. Pins are 0.2 x 0.72 um and reach the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch
   * - north
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_aresetn``, every ``axi_*`` port, centred on the die
     - Metal4
     - 4.8 um
   * - east
     - ``trigger``, ``timestamp[31:0]``, ``irq``, facing the solver, about 430 um below the
       north edge
     - Metal3
     - 2.52 um
   * - notch, top edge
     - ``fe_clk``, ``fe_rst_n``, ``fe_valid``, ``fe_i[1:0]``, ``fe_q[1:0]``, between
       ``u_capture_ram0`` and the inner corner
     - Metal4
     - 4.8 um
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, in the lower leg's west
       channel
     - Metal4
     - 4.8 um

Revision B gives up a strip along the north edge. Its north pins move down with the edge and
keep their order and x positions. Every pin on the other edges stays exactly where it is.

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
  corner and 0.9 ns at the fast corner. ``axi_clk`` and ``fe_clk`` are delayed at their roots
  to meet ``clk``'s arrival. The SRAM clock pins are tapped 0.76 to 0.98 ns ahead of the
  registers.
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
  x = 83.28 + 75.6 k um. Over the notch's columns they start above the notch.
- TopMetal2 is the chip's. The block's IR check assumed chip straps on TopMetal2 every
  151.2 um (40 rows), a ``VDD`` strap at y = 75.6 + 151.2 k um and a ``VSS`` strap at
  y = 151.2 k um, each joined to every TopMetal1 strap of its net that it crosses. The
  feed points are written by ``scripts/feed_points.py``.
- With those feed points the block's own static drop is 0.069% of the supply on the
  workload (28.9 mW at the typical corner). The specification's 3% is for the whole path, so
  the chip's grid down to our pins may take the rest.
- Signals use Metal1 to Metal5. The chip may route over the block on TopMetal2 only.

Known points
------------

- The router's own checker reports the sample port's pins as touching the notch boundary.
  The pins must reach the edge. Sign-off's routing check and the kit's DRC deck are clean.
