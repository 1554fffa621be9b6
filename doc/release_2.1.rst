Release 2.1
===========

Release 2.1 of ``gnss_engine`` is new base layers of revision A and revision B, built by the flow
from the RTL, with release 2.0's outline, pins and power, and three defects of release 2.0's RTL
against the interface specification mended. It drops into the chip in place of release 2.0.
METAL_REVISION reads 3. Both revisions were built from commit 212872f and signed off by ``make
signoff SIGNOFF_FLAGS=--record`` (run r13), with ``signoff`` 1.6d and the kit's cell Liberty,
revision 0.1.4: SIGNOFF PASS for both, with every own check and closing check passing, and
``make release-signoff`` passed on both revisions on the same layouts. The run used the working
checkout on a machine whose ``build/`` was empty at the start of the session, and was not
repeated in a clean clone. Release 2.1 is commit b97e091, which holds this note, the run record
and ``runs/signoff.csv``.

What changed from 2.0
---------------------

RTL:

- The AXI slave learned of the core reset through ``bank_ready``, which the register bank clears
  one ``clk`` edge after the core reset asserts. With ``rst_n`` falling while ``axi_clk`` is low,
  the slave raised ``axi_arready`` at an edge at which the core was already in reset and accepted
  the address at the third ``axi_clk`` edge after the fall, where the specification allows two.
  The slave now sees ``bank_ready`` qualified with the core reset (finding D36).
- The register bank learned of the AXI reset the same way, through ``slave_ready``, one
  ``axi_clk`` edge late, and could serve a request in the two ``clk`` cycles after the slave had
  entered reset. It now sees ``slave_ready`` qualified with the AXI reset synchronizer's last
  stage, taken before the scan bypass (D36). The specification allowed the old behaviour too.
- After ``fe_clk`` stopped with a word half packed, a restart under a pending capture could
  store 15 old samples and one new one as word 0, and every later sample 16 places late, when
  the write pointer's synchronizer resolved one ``clk`` edge after ``packing``'s. The copy of
  ``packing`` that returns to ``clk`` now falls one ``fe_clk`` edge after ``packing`` (D37).
- After a core reset through which ``fe_clk`` stayed stopped, a trigger right after the release
  stored the FIFO's old words. The capture enable now also waits for the FIFO to be empty (D38).
- A trigger within 20 cycles of the end of the previous capture now has its first stored sample
  at the fifth ``fe_clk`` edge (sixth with a late synchronizer), one cycle later than before.
  A trigger with the front end idle is unchanged (doc/interface.rst, Capture).
- METAL_REVISION reads 3 (bits 0 and 1 on their tie-high cells).

Tests: the ``reset_link`` run of the bench ends with a sweep of ``rst_n`` falls in both halves of
``axi_clk``; ``make capture-bench`` and ``make link-bench`` run the capture unit and the AXI link
alone; ``make reset-capture-mutants`` undoes each mend and needs every mutant killed. Each test
fails on release 2.0's RTL and passes on release 2.1's.

Layout (doc/plan.rst, Floorplan and Revision B; run record r13):

- Global placement holds a 60 um square of rows east of ``u_capture_ram2``'s north-east corner
  to 20%, where revision A's global routing otherwise ran two edges over the derated capacity.
- Revision B spreads its upper leg at 75%, which keeps its cells out of the held rows of the
  lower leg; at 65% some 2,000 moved there, and global routing ran 11 edges over.
- The reset tree's root search looks through inverter chains that synthesis may put between the
  scan mux and the tree's root.
- Neither revision's router logs hold a crosstalk warning; release 2.0's B had two (D35).

Before and after
----------------

.. list-table:: Release 2.0 (r12) and release 2.1 (r13)
   :header-rows: 1

   * - Figure
     - A 2.0
     - A 2.1
     - B 2.0
     - B 2.1
   * - Power on the workload, typical corner (sign-off's ``power_mw``)
     - 19.39 mW
     - 19.30 mW
     - 19.92 mW
     - 19.42 mW
   * - Idle power (doc/power.rst)
     - 3.23 mW
     - 3.24 mW
     - 3.57 mW
     - 3.28 mW
   * - Setup at the slow corner, kit Liberty 0.1.4; with the platform's 0.1.3
     - +0.426; +0.707 ns
     - +0.601; +0.714 ns
     - +0.397; +0.569 ns
     - +0.869; +1.029 ns
   * - Hold, worst of three corners and two modes, 0.1.4; 0.1.3
     - +0.089; +0.113 ns
     - +0.091; +0.124 ns
     - +0.059; +0.091 ns
     - +0.083; +0.097 ns
   * - Static IR drop
     - 0.499%
     - 0.349%
     - 0.254%
     - 0.375%
   * - Utilization of the rows, routed
     - 50.1%
     - 50.1%
     - 55.7%
     - 55.6%
   * - Cells synthesized; routed without fill, decap or taps (spares included)
     - 37,536; 44,981
     - 37,589; 45,003
     - 37,536; 45,381
     - 37,589; 45,288
   * - Registers beyond 150 um of a spare of one kind, the farthest
     - 152, 362 um
     - 145, 390 um
     - 61, 337 um
     - 41, 352 um
   * - Throughput (core cycles per Doppler bin and millisecond)
     - 11,443
     - 11,443
     - 11,443
     - 11,443

Known limitations
-----------------

- A core reset during which ``fe_clk`` stops after the first or second of its edges that follow
  the reset's effect lets a capture triggered before the restart store up to seven old FIFO
  words first (D39). Release 2.2 mends it.
- Spare reach over ``u_capture_ram3`` (D33): 145 registers of A and 41 of B lie beyond 150 um of
  a spare of one kind, the farthest 390 um (A) and 352 um (B) away, in the rows under the 84.5 um
  north band. The spare report lists it as a known miss. Release 2.2 closes it (D40).
- The block routes with little in hand: A needed a corner of ``u_capture_ram2`` held, and B's
  spread ran 11 and one edges over at 65% and 70% before 75% routed.
- Static IR drop is 0.349% (A) and 0.375% (B) at the assumed feed points, under the 3% limit.
- Three mutants of sign-off's default draw survive, as in release 2.0. Coverage is 99.2% of
  lines and 97.4% of branches.
- The placement check's placed bound does not hold revision B (55.4% against 53.79%); B is held
  at the routed stage.
- The detector's saturating add cannot be reached from the ports, and the functional gate-level
  judge passes over timing-check violations at synchronizer first stages by name.
- Not run: density rules and fill, dynamic IR drop, crosstalk analysis, gate-level runs of a
  long solve or of a stopped ``fe_clk``, and a repeat of r13 in a clean clone.
