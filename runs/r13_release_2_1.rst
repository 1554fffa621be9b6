r13: release 2.1, RTL mends and the first layouts
==================================================

Release 2.0's RTL accepted an AXI address at the third ``axi_clk`` edge after ``rst_n`` fell
while ``axi_clk`` was low, and could store old samples as word 0 of a capture after ``fe_clk``
stopped with a word half packed. r13 mends both, searches every crossing between ``clk``,
``axi_clk`` and ``fe_clk`` for the same two causes, and builds new base layers of both
revisions, which after the trials below were signed off from commit 212872f: SIGNOFF PASS with
``--record`` (29 checks for A, 30 for B) and with ``--release`` (30 and 31). The run used the
working checkout, on a machine whose ``build/`` was empty at the start of the session; both
layouts were built there from the RTL by ``make gds``. It was not repeated in a clean clone.

Tests against release 2.0
-------------------------

Each new test was run on release 2.0's RTL (commit 5a97516) and on release 2.1's:

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.0's RTL
     - Release 2.1's RTL
   * - Bench run ``reset_link``, last sweep (``rst_n`` at ten points of the ``axi_clk`` period)
     - 20 failures, every fall in the low half: address accepted at edge 3, 2.06 to 2.44 cycles
       after the fall
     - passes; 10 accepts at edge 1, 10 at edge 2, none later, in each half
   * - ``make link-bench`` (1,000 falls of each reset, random traffic)
     - a ready rose after the core reset at 60 edges; the bank acted after the slave's reset at
       120 edges
     - passes, 6,960 responses
   * - ``make capture-bench``, write pointer's synchronizer one edge late
     - word 0 0x5fffffffffffffff, 255 of 256 words wrong
     - passes, word 0 0x5555555555555555
   * - ``make capture-bench``, core reset with ``fe_clk`` stopped, write pointer at 3
     - two words of capture 1 stored first, 256 words wrong
     - passes
   * - ``make reset-capture-mutants`` (four mutants, one undoing each mend)
     - not applicable
     - all four killed, the control passes

The bench's other eleven runs gave byte-identical logs with the bench before and after the
sweep was added. ``FIGURE bin_cycles`` stays at 11,443.

The search of the crossings found the second half of D36 (``slave_ready``) and D38. It also
found a case that is not mended: ``fe_clk`` stopping between the first and the third of its
edges after a core reset asserts leaves the write pointer to be cleared only when it restarts.
It is listed, not tested.

Synthesis
---------

Qualifying ``slave_ready`` with the AXI reset itself put the ``axi_aresetn`` pin, through the
reset synchronizer's scan mux, into a path to the register bank. Synthesis does not carry the
case analysis on ``scan_mode`` through that kept cell, so it timed the pin against the AXI input
budget into ``clk`` registers:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Synthesis estimate
   * - ``slave_ready`` qualified with the reset after the scan mux
     - 38,109
     - missed by 1.05 ns, from ``axi_aresetn`` to ``u_regs.window_wdata``
   * - ``slave_ready`` not qualified (trial)
     - 37,562
     - met, 0.14 ns in hand
   * - qualified with the synchronizer's last stage (kept)
     - 37,601
     - met, 0.17 ns in hand

A ``set_false_path`` through the mux's pin input in the synthesis script did not remove the path
from the estimate. With the first netlist, the reset tree's root search, which stopped three
gates after the synchronizer, found no net with more than eight reset pins: synthesis had put
six inverters between the scan mux and the net of 937 reset pins. The search now looks through
inverters and buffers.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over
     - Where, and what followed
   * - A, the 38,109-cell netlist
     - 1
     - The south mouth of the 10 um gap between ``u_fft_ram0`` and ``u_fft_ram1``, after repair
   * - A, the same with the rows under the gap's mouth held to 20%
     - 2
     - The gap's mouth again and ``u_capture_ram2``'s north-east corner. Dropped.
   * - A, the 37,601-cell netlist, release 2.0's flow
     - 2
     - ``u_capture_ram2``'s north-east corner (835, 1,325 and 799, 1,332), after repair
   * - A, routability aim 80%
     - 1
     - At the first global route. Dropped.
   * - A, 60 um east of that corner held to 20% (kept)
     - 0
     - GDS; flow's slack +0.600 ns setup, +0.102 ns hold; no router or antenna violation
   * - B from that A, spread at 65%
     - 11
     - The lower leg's west channel at the notch (950 to 1,087 um, 648 to 669 um) and both
       mouths of the FFT gap, at the first global route
   * - B, spread at 60%
     - 643
     - The west channel and the arm's west edge. Dropped.
   * - B, routability aim 80% in B's spread
     - 7
     - The west channel alone, 520 to 660 um
   * - B, A's west channel blockage (30%) in B's spread too
     - 6
     - The detector channel (1,613 to 1,627 um) and the top mouths of both FFT gaps
   * - B, every held row closed to the spread
     - 13
     - Along the west and east die edges of the upper leg; placed setup -3.2 ns. Dropped.
   * - B, west channel at 30% and the band over the FFT north row closed (or at 50%)
     - 554 (69)
     - Both FFT gaps along their whole height. Dropped.
   * - B, west channel at 30% and routability aim 80%
     - 163
     - Dropped.
   * - B, spread at 70% (with the west channel at 30%)
     - 1 (7)
     - The top mouth of the gap between ``u_fft_ram1`` and ``u_replica_ram0``
   * - B, spread at 70% and routability aim 80%
     - 3
     - Dropped.
   * - B, spread at 75% (kept)
     - 0
     - GDS; flow's slack +0.868 ns setup, +0.086 ns hold; no router or antenna violation

The lower leg and the detector channel are held in B as A placed them, but the spread may still
move free cells into their free room. At 65% it moved 2,076 cells of the upper leg below the
held line at 739.66 um (1,141 into the band over the FFT north row, 502 into the channel between
the FFT rows, 433 into the west channel), whose nets then climbed through the west channel and
the FFT row's gaps. At 70% it moved 1,485, none of them into the channel between the FFT rows.
Closing the held rows altogether left the upper leg too full. A tighter spread, 75%, keeps most
of the upper leg where revision A put it.


Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` found both layouts up to date, signed both revisions off
side by side at ``-j 5``, ran each revision's own checks and then the closing checks, and ended
with exit 0. A's part took 132.8 minutes at a peak of 14.1 GiB and B's 130.6 minutes at 14.2 GiB::

   SIGNOFF PASS gnss_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gnss_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed
           note: survivor 19 (all): rtl/gnss_engine.sv:277: u_search_clock_gate.enable stuck at 1
           note: survivor 24 (all): rtl/gnss_fft.sv:127: u_fft.forward is never reset

``make release-signoff`` started once the record was written, beside the own checks, and passed
on the same layouts (A 55.1 minutes at 11.1 GiB, B 52.0 minutes at 11.6 GiB)::

   SIGNOFF PASS gnss_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gnss_engine_b: 31 passed; not applicable: rebuilt, levels, faults

Figures of sign-off, with release 2.0's (r12):

.. list-table::
   :header-rows: 1

   * - Figure
     - A r12
     - A r13
     - B r12
     - B r13
   * - ``power_mw``
     - 19.389
     - 19.302
     - 19.924
     - 19.418
   * - Setup, slow corner (ns)
     - +0.426
     - +0.601
     - +0.397
     - +0.869
   * - Hold, worst corner and mode (ns)
     - +0.089
     - +0.091
     - +0.059
     - +0.083
   * - Static IR drop
     - 0.499%
     - 0.349% (4.18 mV)
     - 0.254%
     - 0.375% (4.50 mV)
   * - Synthesized cells, placed cells
     - 37,536, 44,981
     - 37,589, 45,003
     - 37,536, 45,381
     - 37,589, 45,288
   * - Coverage of lines, branches; mutants killed (all, control)
     - 99.2%, 97.4%; 28 of 30, 19 of 20
     - 99.2%, 97.4%; 28 of 30, 19 of 20
     - same RTL
     - same RTL

Own checks of both revisions: scan shift in zero delay (5,267 flops on 8 chains) and the six
gate-level runs with delays at three corners, every one passing; the routed floorplan check
(A 50.1% of the rows, B 55.6%); the views check; the strict antenna deck; the flow's slack within
0.001 ns of sign-off's at every mode and corner, and positive with the platform's older cell
Liberty (A +0.714 ns setup, +0.124 ns hold; B +1.029, +0.097); the spare report, passing but for
its listed reach miss (145 registers of A and 41 of B beyond 150 um, the farthest 390 and 352 um
away); the power breakdown (whole runs 19.292 and 19.408 mW, -0.05% against sign-off; idle 3.238
and 3.284 mW); and equivalence of each routed netlist with the RTL (EQUIVALENT, exit 0). The
closing checks compared B's pins with A's and both revisions' with release 1.3's (PINS PASS) and
ran the planted faults of the four-state run, the strict antenna deck, the pin comparisons, the
gate-level judge and the metal-fix stage. Neither revision's router logs hold a crosstalk
warning (RSZ-9971).

Not run
-------

Density rules and fill, dynamic IR drop, crosstalk analysis beyond the router's warning,
gate-level runs of a long solve or of a stopped ``fe_clk``, and a repeat in a clean clone.
