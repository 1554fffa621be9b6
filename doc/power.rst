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
