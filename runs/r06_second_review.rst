r06: revision A after the second review
=======================================

The second review of the plan (findings D14 to D18 in doc/design_review.rst) changed the RTL
after the freeze: ``rst_n`` and ``axi_aresetn`` now act at a clock edge when asserted, and
the AXI slave and the register bank clear their toggles through two link flags. The
constraints add 150 ps of pin skew between ``clk`` and ``axi_clk`` to the uncertainty of the
paths between them, and ``u_capture_ram2`` stands under a 136.7 um band so that revision B's
strip of 15 rows still leaves its pins an 80 um channel. The outline is unchanged.

Before the change
-----------------

Each case was first run on commit 92ec094 and the r05 layout:

- Sign-off timing with the skew in the constraints (``--only timing``) passed: hold +0.033 ns
  against +0.040 ns without it, so the r05 layout met the skew as it stood.
- The floorplan check with the revision B rule failed on r05's placement:

  .. code-block:: text

     FAIL revision B channels: narrowest 54.36 um under a strip of 15 rows
          u_capture.u_capture_ram2.u_macro would face 54.36 um of rows with its pins in revision B

- The new bench checks for held-high readies and one-sided resets passed, and the reset
  timing checks failed (``irq changed 3.478 ns after a rising edge of clk``, ``axi_bvalid fell
  before the second axi_clk edge after axi_aresetn fell``).

Global routing
--------------

Synthesis gave 37,903 cells (r05: 37,918). With the whole north band at 136.7 um the solver
channel narrowed from 162 to 136 um, and global routing left 22 gcell edges over the
router's derated capacity there, with capture, detector and timestamp nets crossing the
channel. Only ``u_capture_ram2``, whose pins face north, now stands under the deeper band,
and every other macro keeps the 110 um band, which restores the 162 um channel.

That left 4 edges, 5 tracks in all, beside ``u_capture_ram3``'s south-west corner, where its
buses turn west and where the gcell column next to the macro shares its vertical tracks with
a TopMetal1 strap's via stacks (capacity 9 against about 20 elsewhere). Three attempts at
that cause did not clear it:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edges over the derated capacity
     - Kept
   * - 40% density at the corner during global placement
     - 24
     - no
   * - 30% density in a 21.6 um lane along the north-east column
     - 10
     - no
   * - the column moved west to cover the strap (6 and 11 um)
     - 5, then 9
     - no
   * - placement density 0.55 in place of 0.60
     - 1, but routed utilization 50.2%
     - no

The router reported every such edge as having free tracks. The route stage now stops at more
than 8 edges, or at any edge more than 3 tracks over, and leaves the rest to detailed
routing. It was seen to stop on an edge with 12 tracks on a derated capacity of 9. With
density 0.60 it passed 6 edges of at most 3 tracks, and detailed routing left only the 7
markers at the notch pins that r04 and r05 had too.

The clock tree stage also met a placement where the builder gave ``fe_clk`` two top buffers,
which stopped the delay chain at the root. It now puts one buffer in front of them.

Sign-off
--------

The whole sign-off ran on commit 43f59b3 with ``--record``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 55 s
   PASS  slack        42 of 42 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 381 s
   PASS  gatesim      22 of 22 items passed, 432 s
   PASS  lvs          12 of 12 items passed, 501 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS gnss_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Setup slack, worst mode and corner (ns)
     - +1.550
     - +1.047 (``u_solver.stage_slot`` to ``u_solver.local_operand``)
   * - Hold slack, worst mode and corner (ns)
     - +0.040 (shift, fast)
     - +0.038 (shift, fast); +0.124 in func, with the 0.20 ns between the two clocks
   * - Cells placed, cell area (um²)
     - 46,113, 703,641
     - 46,465, 708,394
   * - Utilization of the rows (project's check)
     - 49.6% of 1.418 mm²
     - 49.7% of 1.424 mm²
   * - Power on the workload (mW)
     - 28.94
     - 28.98
   * - Static IR drop, worst rail
     - 0.069%
     - 0.075%
   * - Coverage, lines and branches
     - 99.1%, 98.3%
     - 99.2%, 98.4%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20

The new surviving mutant holds ``slave_ready`` at 1 in the slave's ``link_up``. It lets the
slave accept the first address after a reset one cycle earlier, while the bank is already
ready, and the specification leaves that cycle free.

The project's own checks passed on this layout: the scan shift through all eight chains of
the routed netlist, the four-state reset run, the routed floorplan check, the clock report
(SRAM taps 0.76 to 0.98 ns ahead at the slow corner), the hand-off views with their check,
and the strict antenna deck with no marker (7 on its planted fault).

``make signoff`` then ran from a clean clone of commit cac578b, which rebuilt the layout from
synthesis and signed it off in 31.5 minutes: ``SIGNOFF PASS gnss_engine: 30 passed``, with
``record`` 18 of 18 against the figures above, and every own check of the target passed.

Not run: revision B, density rules and fill.
