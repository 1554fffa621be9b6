Release 2.2
===========

Release 2.2 of ``gnss_engine`` is new base layers of revision A and revision B, built by the flow
from the RTL, with release 2.1's outline, pins and power. It mends the sample FIFO's restart
after a core reset during which ``fe_clk`` stops, and brings every logic register back within
150 um of a spare of each kind. It drops into the chip in place of release 2.1. METAL_REVISION
reads 4. Both revisions were built from commit cc284d5 and signed off by ``make signoff
SIGNOFF_FLAGS=--record`` (run r14), with ``signoff`` 1.6d and the kit's cell Liberty, revision
0.1.4: SIGNOFF PASS for both, with every own check and closing check passing, and ``make
release-signoff`` passed on both revisions on the same layouts. The run used the working
checkout on a machine whose ``build/`` was empty at the start of the session, and was not
repeated in a clean clone. Release 2.2 is commit 8657d48, which holds this note, the run record
and ``runs/signoff.csv``.

What changed from 2.1
---------------------

RTL:

- The FIFO's two sides restart together after any reset. Either reset holds the read side
  cleared and withdraws the write side's release. The write side clears its pointer at an
  ``fe_clk`` edge and answers, and the read side opens only after the write side has been let
  go again. In release 2.1 a core reset during which ``fe_clk`` stopped after the first or second
  of its edges that follow the reset's effect left the write pointer to be cleared after the
  restart, and a capture triggered meanwhile stored up to seven old words first, with every
  sample stored up to 112 places late (finding D39).
- ``fe_rst_n`` no longer clears the write pointer directly. It empties the FIFO through the same
  handshake, and samples are dropped (doc/interface.rst, Resets).
- METAL_REVISION reads 4 (bit 2 on its tie-high cell).

The interface specification's Capture section now gives the condition under which the first
stored sample moves to the fifth ``fe_clk`` edge: a trigger taken before the previous capture's
packing has stopped (D41). The design is unchanged by it.

Tests: the bench's ``reset_core`` run stops ``fe_clk`` after the first and after the second edge
that follows the core reset's effect, with the write pointer at 1 and the trigger taken before
the restart. It fails on release 2.1's RTL (the search results put the samples about 112 places
late, and CAPTURE_DONE comes at edge 3,986) and passes on release 2.2's. ``make capture-bench``
runs the same cases on the capture unit, word by word, and checks the edge of the first stored
sample after an ``fe_clk`` stop. It also stops ``fe_clk`` around an ``fe_rst_n`` alone, after
one or two edges or before it. ``make reset-capture-mutants`` gained four mutants of the
handshake that its runs kill, and a fifth, which drops its answer to ``fe_rst_n`` altogether,
listed as equivalent.

Layout (doc/plan.rst, Floorplan; doc/metal_eco.rst; run record r14):

- Global placement holds the west mouth of the north band over ``u_capture_ram3`` to 20%. With
  the new netlist, global routing otherwise ran 28 edges over the derated capacity there.
- Spare modules also take places in the highest spare row where a macro's keep-out covers a
  grid column's highest place, their cells are set centred on their place, and none stands
  within 70 um of ``u_capture_ram2``'s north-east corner. The spare report passes on both
  revisions with no listed miss (D33, D40).
- The hold round of shift mode, which sees the fast corners alone, adds buffers and sizes no
  cell. In a first build it sized a buffer in B down and broke a slew limit at the slow corner.

Before and after
----------------

.. list-table:: Release 2.1 (r13) and release 2.2 (r14)
   :header-rows: 1

   * - Figure
     - A 2.1
     - A 2.2
     - B 2.1
     - B 2.2
   * - Power on the workload, typical corner (sign-off's ``power_mw``)
     - 19.30 mW
     - 19.64 mW
     - 19.42 mW
     - 19.80 mW
   * - Idle power (doc/power.rst)
     - 3.24 mW
     - 3.36 mW
     - 3.28 mW
     - 3.39 mW
   * - Setup at the slow corner, kit Liberty 0.1.4; with the platform's 0.1.3
     - +0.601; +0.714 ns
     - +0.935; +0.985 ns
     - +0.869; +1.029 ns
     - +0.615; +0.843 ns
   * - Hold, worst of three corners and two modes, 0.1.4; 0.1.3
     - +0.091; +0.124 ns
     - +0.034; +0.068 ns
     - +0.083; +0.097 ns
     - +0.062; +0.089 ns
   * - Static IR drop
     - 0.349%
     - 0.468%
     - 0.375%
     - 0.372%
   * - Utilization of the rows, routed
     - 50.1%
     - 50.7%
     - 55.6%
     - 55.9%
   * - Cells synthesized; routed without fill, decap or taps (spares included)
     - 37,589; 45,003
     - 37,713; 45,588
     - 37,589; 45,288
     - 37,713; 45,626
   * - Registers beyond 150 um of a spare of one kind, the farthest
     - 145, 390 um
     - 0, 144.3 um
     - 41, 352 um
     - 0, 142.3 um
   * - Throughput (core cycles per Doppler bin and millisecond)
     - 11,443
     - 11,443
     - 11,443
     - 11,443

Release 2.0's spare figures were 152 registers of A and 61 of B beyond 150 um, the farthest
362 um and 337 um away.

Known limitations
-----------------

- The bench's ``reset_core`` run judges the capture after an ``fe_clk`` stop through the search
  results and the edge of CAPTURE_DONE, not sample by sample, since the capture RAMs are not
  readable at the ports. ``make capture-bench`` compares every word on the capture unit alone.
- An ``fe_rst_n`` alone with ``fe_clk`` stopped is run on the capture unit only, with its port
  driven directly, not through the engine's front-end reset synchronizer.
- The mutant that lets the capture enable ignore the FIFO (release 2.1's mend of D38) survives:
  with the handshake the FIFO is empty whenever the enable can rise. It is listed with that
  reason.
- Revision B's router logs warn that switching neighbours could move a trunk net of the core
  reset tree by 0.64 of the supply, from the route stage to the last ECO round, and a tree net by
  0.69 at placement and the clock tree only (D35). Release 2.1's had none. No sign-off check
  covers crosstalk.
- The block routes with little in hand: A needs the corner of ``u_capture_ram2`` and the mouth
  of the band over ``u_capture_ram3`` held, and B its spread at 75%.
- Static IR drop is 0.468% (A) and 0.372% (B) at the assumed feed points, under the 3% limit.
- Two mutants of sign-off's default draw survive, where release 2.1 had three: sign-off proved
  the third equivalent. Coverage is 99.2% of lines and 97.4% of branches.
- The placement check's placed bound does not hold revision B; B is held at the routed stage.
- The detector's saturating add cannot be reached from the ports, and the functional gate-level
  judge passes over timing-check violations at synchronizer first stages by name.
- Not run: density rules and fill, dynamic IR drop, crosstalk analysis, gate-level runs of a
  long solve or of a stopped ``fe_clk``, and a repeat of r14 in a clean clone.
