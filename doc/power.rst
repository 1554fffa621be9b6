Power
=====

The block's power is judged on the workload run of the testbench (``+test=workload``), on the
routed netlist, at the typical corner (1.2 V, 25 C). Sign-off's ``power_mw`` is that figure for
the whole run. The breakdown below is the project's own: ``make power-breakdown`` runs the same
workload on the routed netlist in the simulator without delays, writes the activity of every pin
for each window of the run, and computes each instance's power with the kit's cell and SRAM
Liberty and sign-off's typical parasitics (``scripts/power_breakdown.py``). Its whole-run total
must come within 2% of sign-off's figure.

Classes, units and phases
-------------------------

- The clock network is the clock tree's buffers and inverters, the clock gates, and each
  register's clock-pin share. That share is the register's power with its clock toggling and
  every other pin held at its measured level. The rest of a register's power is its data.
- Each SRAM is a line of its own. Decap, fill, antenna, tie and spare cells are shown apart.
- A cell belongs to the unit that its instance name starts with. Clock cells go to the unit
  that they clock, or to "clock tree" where several units share them. Cells that synthesis or
  layout named freely go to the unit that most of their loads lead to.
- The phases come from the run itself: setup from time 0 to the trigger at the port, capture to
  the bench's ``search_start_ns``, search to its ``search_end_ns``, and solve to the end.
- Idle is the project's own bench (``tests/power/gnss_idle_tb.sv``, ``make power-idle``): the
  three resets, the workload's register writes, then 200 us with ``clk``, ``axi_clk`` and
  ``fe_clk`` running and samples arriving, with no trigger and no AXI traffic.

The activity has no delays, so glitch power is left out, as in sign-off. An SRAM's access power
is computed from each pin's own level, so enables that are high together are undercounted over
a long window. Taken window by window, release 1.3's SRAMs come to 11.1 mW in A against 8.3 mW
over the whole run, which is why the four phases add up to 9.4% more energy than the whole run.
SRAM changes are therefore also judged on the search window.

Release 1.3
-----------

Run on release 1.3's routed layouts and sign-off parasitics (run r11), with ``METAL_REVISION=1``.

.. list-table:: Whole workload, by class (mW)
   :header-rows: 1

   * - Class
     - A
     - B
   * - Clock tree buffers and inverters (961 in A)
     - 5.805
     - 6.216
   * - Clock gates (2)
     - 0.008
     - 0.008
   * - Register clock pins (5,268 registers)
     - 10.487
     - 10.490
   * - Clock network
     - 16.300 (55.6%)
     - 16.714 (56.3%)
   * - Registers without their clock pins
     - 2.053
     - 2.039
   * - Combinational logic
     - 2.592
     - 2.599
   * - ``u_fft_ram0`` to ``u_fft_ram3``, each
     - 1.819
     - 1.819
   * - ``u_sum_ram``
     - 0.276
     - 0.276
   * - ``u_replica_ram0`` and ``u_replica_ram1``, each
     - 0.228
     - 0.228
   * - ``u_capture_ram0``, then ``u_capture_ram1`` to ``3`` each
     - 0.172, 0.042
     - 0.172, 0.042
   * - ``u_satellite_ram``
     - 0.001
     - 0.001
   * - SRAMs
     - 8.309 (28.4%)
     - 8.309 (28.0%)
   * - Leakage, decap cells
     - 0.012, 0.040
     - 0.012, 0.032
   * - Total (sign-off's ``power_mw``)
     - 29.306 (29.334)
     - 29.705 (29.738)

.. list-table:: Whole workload, by unit (mW, clock part in brackets)
   :header-rows: 1

   * - Unit
     - A
     - B
   * - ``u_fft``
     - 15.650 (3.571)
     - 15.696 (3.630)
   * - ``u_capture``
     - 4.418 (4.046)
     - 4.608 (4.232)
   * - ``u_detector``
     - 3.220 (2.833)
     - 3.271 (2.884)
   * - ``u_regs``
     - 2.403 (2.384)
     - 2.471 (2.452)
   * - ``u_wipeoff``
     - 0.982
     - 1.038
   * - ``u_axi_slave``
     - 0.519
     - 0.532
   * - ``u_sequencer``
     - 0.343
     - 0.353
   * - ``u_solver``
     - 0.184
     - 0.187
   * - Clock tree shared by units
     - 1.517
     - 1.488

.. list-table:: By phase
   :header-rows: 1

   * - Phase
     - From, to (us)
     - A (mW, nJ)
     - B (mW, nJ)
   * - Setup
     - 0, 3.371
     - 12.438, 41.9
     - 12.763, 43.0
   * - Capture
     - 3.371, 506.495
     - 8.768, 4,411
     - 9.014, 4,535
   * - Search
     - 506.495, 1,872.341
     - 40.940, 55,918
     - 41.395, 56,539
   * - Solve
     - 1,872.341, 1,900.690
     - 20.381, 578
     - 20.839, 591
   * - Whole run
     - 0, 1,900.690
     - 29.306, 55,701
     - 29.705, 56,460

Idle draws 8.737 mW in A and 8.980 mW in B, 97% of it in the clock network. Every register of
``u_capture``, ``u_regs``, ``u_axi_slave`` and ``u_sequencer`` (1,478 of 5,268) and all four
capture RAMs are clocked in every cycle. The largest groups are the sample FIFO (256 registers
on ``fe_clk``), the four capture RAMs' output registers and the capture's write data (64
each), the PRN lists (60) and the register bank's configuration, holding and acknowledgement
registers (32 each).

What the breakdown shows:

- The clock network is over half the power. Register clock pins alone take 10.5 mW, while the
  registers' own data draws 2.1 mW: most registers hold their value for many cycles.
- ``u_capture`` and ``u_regs`` draw the same in every phase, 6.8 mW together, nearly all of it
  clock pins of registers that load once a capture, once a word or once a host access.
- The four FFT RAMs take 7.3 mW. Every wrapper holds A_REN high whenever it does not write, so
  each idle clock edge and each write is charged as a read as well.

Release 2.0
-----------

Run on release 2.0's routed layouts and sign-off parasitics (run r12, commit 117572f), with
``METAL_REVISION=2``, against release 1.3 above. The whole-run totals come within 0.05% of
sign-off's ``power_mw`` in both revisions. Each change of the release names the line that it
attacks: the register clock pins and the per-phase draw of ``u_capture`` and ``u_regs`` (the
22 register clock gates, finding D26), and the FFT RAMs (reads only on a read, finding D27).

.. list-table:: Whole workload, by class (mW), release 1.3 and release 2.0
   :header-rows: 1

   * - Class
     - A 1.3
     - A 2.0
     - B 1.3
     - B 2.0
   * - Clock tree buffers and inverters (1,028 in A 2.0, 1,152 in B 2.0)
     - 5.805
     - 3.823
     - 6.216
     - 4.332
   * - Clock gates (2 in 1.3, 24 in 2.0)
     - 0.008
     - 0.047
     - 0.008
     - 0.047
   * - Register clock pins (5,268 registers)
     - 10.487
     - 5.156
     - 10.490
     - 5.157
   * - Clock network
     - 16.300
     - 9.026 (46.6%)
     - 16.714
     - 9.536 (47.9%)
   * - Registers without their clock pins
     - 2.053
     - 2.009
     - 2.039
     - 2.009
   * - Combinational logic
     - 2.592
     - 2.712
     - 2.599
     - 2.745
   * - ``u_fft_ram0`` to ``u_fft_ram3``, each
     - 1.819
     - 1.336
     - 1.819
     - 1.336
   * - ``u_sum_ram``
     - 0.276
     - 0.022
     - 0.276
     - 0.022
   * - ``u_replica_ram0`` and ``u_replica_ram1``, each
     - 0.228
     - 0.103
     - 0.228
     - 0.103
   * - ``u_capture_ram0``, then ``u_capture_ram1`` to ``3`` each
     - 0.172, 0.042
     - 0.005, 0.002
     - 0.172, 0.042
     - 0.005, 0.002
   * - ``u_satellite_ram``
     - 0.001
     - 0.000
     - 0.001
     - 0.000
   * - SRAMs
     - 8.309
     - 5.580 (28.8%)
     - 8.309
     - 5.580 (28.0%)
   * - Leakage, decap cells
     - 0.012, 0.040
     - 0.012, 0.041
     - 0.012, 0.032
     - 0.012, 0.032
   * - Total (sign-off's ``power_mw``)
     - 29.306 (29.334)
     - 19.380 (19.389)
     - 29.705 (29.738)
     - 19.915 (19.924)

.. list-table:: Whole workload, by unit (mW, clock part in brackets), release 1.3 and release 2.0
   :header-rows: 1

   * - Unit
     - A 1.3
     - A 2.0
     - B 1.3
     - B 2.0
   * - ``u_fft``
     - 15.650 (3.571)
     - 13.100 (3.133)
     - 15.696 (3.630)
     - 13.166 (3.192)
   * - ``u_capture``
     - 4.418 (4.046)
     - 1.453 (1.363)
     - 4.608 (4.232)
     - 1.629 (1.517)
   * - ``u_detector``
     - 3.220 (2.833)
     - 0.836 (0.700)
     - 3.271 (2.884)
     - 0.908 (0.772)
   * - ``u_regs``
     - 2.403 (2.384)
     - 0.433 (0.413)
     - 2.471 (2.452)
     - 0.480 (0.460)
   * - ``u_wipeoff``
     - 0.982
     - 0.994
     - 1.038
     - 1.051
   * - ``u_axi_slave``
     - 0.519
     - 0.499
     - 0.532
     - 0.501
   * - ``u_sequencer``
     - 0.343
     - 0.392
     - 0.353
     - 0.487
   * - ``u_solver``
     - 0.184
     - 0.182
     - 0.187
     - 0.183
   * - Reset and crossing synchronizers (five units)
     - not listed above
     - 0.028
     - not listed above
     - 0.028
   * - Clock tree shared by units
     - 1.517
     - 1.421
     - 1.488
     - 1.447

.. list-table:: By phase (mW, nJ), release 1.3 and release 2.0; the windows are the same
   :header-rows: 1

   * - Phase
     - A 1.3
     - A 2.0
     - B 1.3
     - B 2.0
   * - Setup
     - 12.438, 41.9
     - 7.032, 23.7
     - 12.763, 43.0
     - 7.471, 25.2
   * - Capture
     - 8.768, 4,411
     - 3.264, 1,642
     - 9.014, 4,535
     - 3.604, 1,813
   * - Search
     - 40.940, 55,918
     - 30.952, 42,276
     - 41.395, 56,539
     - 31.561, 43,108
   * - Solve
     - 20.381, 578
     - 14.854, 421
     - 20.839, 591
     - 15.257, 433
   * - Whole run
     - 29.306, 55,701
     - 19.380, 36,835
     - 29.705, 56,460
     - 19.915, 37,852

The four windows add up to 20.4% (A) and 19.9% (B) more energy than the whole run, against
9.4% in release 1.3: the SRAMs' access power, undercounted over the whole run (see above), is
now a larger share of it. Taken window by window, A's SRAMs come to 9.62 mW against 11.1 mW in
release 1.3 (13.38 mW in the search window), and 5.58 against 8.31 mW over the whole run.

What the two changes did, in A:

- Register clock pins fell from 10.5 to 5.2 mW and the tree from 5.8 to 3.8 mW, since the
  tree below each new gate stops with it. ``u_capture`` and ``u_regs`` fell from 6.8 mW to
  1.9 mW; ``u_detector`` from 3.2 to 0.8 mW.
- The FFT RAMs fell from 1.82 to 1.34 mW each, the sum RAM from 0.28 to 0.02 mW and the
  replica RAMs from 0.23 to 0.10 mW: idle edges and writes are no longer charged as reads.
- Registers' data and the combinational logic barely moved (2.05 and 2.59 mW before, 2.01 and
  2.71 mW after); the combinational rise of 0.12 mW holds the gates' enable logic and a
  different netlist after synthesis and repair, which were not told apart.

Release 2.1
-----------

Run on release 2.1's routed layouts and sign-off parasitics (run r13, commit 212872f), with
``METAL_REVISION=3``. The RTL changes of the release add one register on ``fe_clk`` and a few
gates to the AXI link and the capture enable, and the layouts are new. The whole run draws
19.292 mW in A and 19.408 mW in B, within 0.05% of sign-off's 19.302 and 19.418 mW. In A the
clock tree's buffers, inverters and gates take 3.704 mW (3.870 in release 2.0), the register
clock pins 5.151 mW (5.156), the registers' data 2.006 mW, the combinational logic 2.799 mW and
the SRAMs 5.580 mW, as in release 2.0. Idle draws 3.238 mW in A and 3.284 mW in B (3.233 and
3.571 in release 2.0).

Release 2.2
-----------

Run on release 2.2's routed layouts and sign-off parasitics (run r14, commit cc284d5), with
``METAL_REVISION=4``. The RTL change of the release, the FIFO's reset handshake, adds five
registers net, and the layouts are new. The whole run draws 19.631 mW in A and 19.793 mW in B,
within 0.04% of sign-off's 19.639 and 19.800 mW. In A the clock tree's buffers, inverters and
gates take 4.068 mW (3.704 in release 2.1), the register clock pins 5.178 mW, the registers'
data 2.044 mW, the combinational logic 2.710 mW and the SRAMs 5.580 mW. B's tree takes 4.252 mW.
The rise of 0.34 mW (A) and 0.38 mW (B) over release 2.1 lies in the tree, which the new
placement built again with 1,027 buffers and inverters in A and 1,111 in B. Idle draws 3.363 mW
in A and 3.386 mW in B. The lists below are release 2.0's (r12); neither release 2.1's nor 2.2's
idle run was read group by group.

Idle
----

Idle, the project's own run above, draws 3.233 mW in A and 3.571 mW in B, against 8.737 and
8.980 mW in release 1.3 (r12 against r11, both ``make power-idle``). 97% of it is still the
clock network: 1.59 mW (A) in the tree buffers up to the gates and to the ungated registers,
1.54 mW in register clock pins. In idle the clock still reaches 684 of 5,268 register clock
pins (1,478 in release 1.3), the clock pins of the four capture RAMs, and 13 of the 24 clock
gates. Each group that still toggles, with its reason (``build/power/<revision>/idle/``,
table "Toggling clock loads by register"):

- ``u_capture.u_fifo.memory``, 256 registers on ``fe_clk`` (0.18 mW), and the FIFO's Gray
  pointers: they load only on a push, but the release adds no clock gate in the front-end
  domain; a gate there is a candidate for a later release.
- ``u_capture.timestamp_sample`` (32), ``trigger_sample`` and ``trigger_previous``: the engine
  waits for a trigger between jobs, and the interface stamps a trigger with the timestamp of
  the edge that saw it, so they take every edge (0.16 mW).
- The capture's control and packing registers on the free clocks (``word_address``,
  ``idle_cycles``, ``ram_address``, ``packed_samples``, ``read_select``, ``ram_enable`` and
  their like, 129 registers): they change only during a capture or a read of it, and were not
  gated.
- ``u_sequencer``, all 69 registers (0.42 mW), among them ``frequency`` (32, 0.16 mW): they load
  only during a search and were not gated in this release.
- ``u_axi_slave``, all 151 registers on ``axi_clk`` (0.55 mW), among them three 32-bit data
  registers: the slave answers a host access in any cycle; its data registers load only on a
  transfer and were not gated.
- ``u_regs``: ``irq``, ``irq_status`` (7), ``search_command``, ``solve_command``,
  ``window_request`` and ``window_write``, which can change in any cycle; the other 378 are
  behind the register bank's four gates.
- Every synchronizer's two stages (resets and crossings, 26 registers): they pass a signal in
  any cycle.
- The four capture RAMs' clock pins: they stand on the SRAM tree with no gate ahead, and draw
  next to nothing with their chip enable low (0.003 mW for all twelve SRAMs).
- The clock pins of the 13 gates that take a free clock: the search and solve gates, the
  capture's three and its RAMs' four read gates, and the register bank's four.
- ``scan_lockup_0_0``, the lockup latch at the head of chain 0, on the free clock.
