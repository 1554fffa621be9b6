r14: release 2.2, the sample FIFO's reset handshake and the spare reach
=======================================================================

Release 2.1's capture could store old FIFO words after a core reset during which ``fe_clk``
stopped after the first or second of its edges that follow the reset's effect (D39), and its
layouts left registers farther from a spare than release 2.0's (D40). r14 mends the first in the
RTL, places the spares again, and builds new base layers of both revisions from commit cc284d5,
signed off with ``--record`` and ``--release``: SIGNOFF PASS for both. METAL_REVISION reads 4.
The run used the working checkout, on a machine whose ``build/`` was empty at the start of the
session; both layouts were built there from the RTL by ``make gds``.

Cause and fix
-------------

The FIFO's read side was cleared by ``rst_n`` at once, and its write side learned of the core
reset through a two-stage synchronizer into ``fe_clk`` and cleared its pointer at the third
``fe_clk`` edge after the reset took effect. With ``fe_clk`` stopped after the first or second
of those edges, the reset stayed inside the synchronizer through the release, and the write
pointer was cleared only after the restart. The read side, running again from zero, took that
backward step as up to seven words, and a capture triggered before the restart stored them
first: with the pointer at 1, capture words 0 to 6 were old, every sample was stored 112 places
late, and CAPTURE_DONE came 112 samples early.

No reset now clears the write pointer by itself. Either reset holds the read side cleared and
withdraws the write side's release (``write_release``, synchronized into ``fe_clk`` as
``write_enable``). The write side clears its pointer at an ``fe_clk`` edge while the release is
withdrawn and answers with ``write_held``, which returns to ``clk``. The core gives the release
again only after that answer, and opens the read side (``read_open``) once the answer has
cleared. The separate core-active synchronizer into ``fe_clk`` is gone, and sign-off's crossing
list names ``write_release`` and ``write_held`` in its place.

We read every other crossing of the RTL for the same cause under each of the three resets. The
FIFO's read pointer crosses into ``fe_clk`` only to make ``full``, and the write side runs
again only after the handshake, by which time that copy has settled. ``fe_rst_n`` now empties
the FIFO through the same handshake, since ``fe_active`` falls with it and withdraws the
release. The capture enable and ``packing``'s return both start at the value that holds the
capture back (``packing_seen`` resets to 1), so a stop on either side only delays the next
capture. The AXI link's flags cross between ``clk`` and ``axi_clk``, which run through every
reset, and were mended for this cause in release 2.1 (D36). This reading was not checked by a
proof. The bench and the capture unit's bench run the ``fe_clk`` stops around a core reset, and
the capture unit's bench also stops ``fe_clk`` after one or two edges of an ``fe_rst_n`` alone,
or before it, with the write pointer at 1: all three runs store only new samples, and two new
mutants, each undoing half of the handshake's answer to FE_ACTIVE, fail them. A third, which
drops that answer altogether, survives every run and is listed as equivalent (after
``fe_rst_n`` alone both pointers stay equal). The unit bench drives ``fe_rst_n`` directly, not
through the engine's front-end reset synchronizer.

Tests against release 2.1
-------------------------

The bench's ``reset_core`` run gained two cases, ``fe_clk`` stopped after the first and after the
second edge that follows the core reset's effect, with the write pointer at 1 and the trigger
taken before the restart. It was run on release 2.1's RTL (commit b97e091, METAL_REVISION 3)
and on release 2.2's::

   release 2.1:
   BENCH FAIL: fe_clk stopped 1 edge into rst_n: the search results match neither a capture from
     fe_clk edge 2 after the restart nor one from edge 3, and CODE_INDEX 760 of slot 0 puts the
     samples about 112 places late
   BENCH FAIL: fe_clk stopped 1 edge into rst_n: CAPTURE_DONE came at fe_clk edge 3986 after the
     restart, before the last of 4,096 samples from edge 2 reached the port
   (the same two for "stopped 2 edges")

   release 2.2:
   reset_core: fe_clk stopped 1 edge into rst_n: the capture holds the samples from fe_clk edge 2
     after the restart, done at edge 4098
   reset_core: fe_clk stopped 2 edges into rst_n: the capture holds the samples from fe_clk edge 2
     after the restart, done at edge 4098
   BENCH PASS

The bench judges the capture through the search results, against reference captures from
edge 2 and from edge 3, and through the edge at which CAPTURE_DONE rises. It does not read the
4,096 samples back one by one, since the capture RAMs are not readable at the ports.

``make capture-bench`` runs the same two cases on the capture unit, where every word is
compared, and checks the edge of the first stored sample in three runs after an ``fe_clk`` stop
(edge 5 with the write pointer's synchronizer aligned and one edge late, edge 4 after a trigger
taken between the first and second edges). ``make reset-capture-mutants`` gained two mutants of
the handshake::

   read_side_not_held killed by capture: core reset: capture 2 word 0 is 0x7c7a67155f6dd2a5,
     expected 0x5555555555555555
   release_without_answer killed by capture: core reset: capture 2 word 0 is 0xffffffffffffffff,
     a word of capture 1
   enable_ignores_fifo SURVIVED as listed

``enable_ignores_fifo`` undoes release 2.1's mend of D38, the capture enable's wait for an empty
FIFO. With the handshake the read side opens only after the write pointer is cleared, so the
FIFO is empty whenever the enable can rise, and the mutant is equivalent. It is listed as a
survivor with that reason, and the target fails if it is killed. The bench's other eleven runs
pass, and ``FIGURE bin_cycles`` stays at 11,443.

Layout
------

The new netlist has 37,713 standard cells, 5,272 of them registers, and synthesis met the clock
by 0.09 ns on its layout estimate. Each trial was a ``make gds`` of revision A at 7 threads, judged
at the first global route after the clock tree and at the spare report:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over
     - Where, and what followed
   * - Release 2.1's flow
     - 28
     - The west mouth of the north band over ``u_capture_ram3`` (1,555 to 1,584 um, 1,390 to
       1,482 um). Cells at the band's west end reach the solver channel round the macro's end.
   * - The whole band over ``u_capture_ram3`` held to 10%
     - 35
     - The band over ``u_capture_ram2`` (568 to 655 um), which took the cells. Dropped.
   * - The whole band held to 30%
     - 1
     - Dropped.
   * - A 60 um square each side of the band's west mouth held to 20% (kept)
     - 0
     - A and B routed clean (setup +0.786 and +0.547 ns). Spare report of A: 64 registers
       beyond 150 um, farthest 374.5 um, in the band, and ``u_detector``'s region short of
       flops, as a bin near the 15% share left it after the tree.
   * - Flop banks only in bins where their unit holds 30% of the registers
     - 1
     - ``u_capture_ram2``'s north-east corner (799 to 806 um, 1,332 to 1,339 um), capacity 12,
       usage 13, from read buses that turn round the corner
   * - A candidate in the highest spare row for each grid column whose highest place is in a
       keep-out, and no module within 70 um of that corner
     - 0
     - Routed clean. Spare report of A: four registers beyond 150 um of a spare flop, one of a
       buffer, the farthest ``u_wipeoff.mixed_im[3][4]`` at 166.4 um; B passed
   * - A module's cells in rows centred on its place (kept)
     - 0
     - A and B routed clean, spare report passes on both with no listed miss

The farthest register of the sixth trial lay 133 um from its module's place, but the module's
rows started at the place and ran 30 um east, which put the flop 166 um away. Revision B already
moved each module's centre to its place. With the rows centred, the farthest register lies
144.3 um from a spare in A and 138.8 um in B:

.. list-table::
   :header-rows: 1

   * - Registers beyond 150 um of a spare of one kind, the farthest
     - A
     - B
   * - Release 2.0 (r12)
     - 152, 362 um
     - 61, 337 um
   * - Release 2.1 (r13)
     - 145, 390 um
     - 41, 352 um
   * - Release 2.2 (r14)
     - 0, 144.3 um
     - 0, 138.8 um

The kept flow then routed both revisions clean, and ``make spare-report`` passed on both with
no listed miss: every register within 150 um of a spare of each kind, 142.3 um in B after the
rebuild below.

Sign-off
--------

The first ``make signoff SIGNOFF_FLAGS=--record``, on the layouts of commit dac25d4, failed B's
electrical check on one pin, and was stopped::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_solver.u_satellite_ram.u_macro/A_BM[25]
     0.7132 ns (at most 0.5952)

The pin's driver, ``load_slew57556``, was a ``buf_4`` after the functional ECO round and a
``buf_1`` after the shift round, whose hold repair loads the fast corners alone and so cannot
see the slow corner's slew. Its option against smaller sizes did not stop it. The shift round
now holds every existing cell's size, so that it only adds hold buffers: A's round inserted 194
and B's 32, and no cell of either revision changed its master between the two rounds. A
rebuilt with the same routes up to the ECO stage, and B was built again from it.

``make signoff SIGNOFF_FLAGS=--record`` then built nothing new, signed both revisions off side
by side at ``-j 5``, ran each revision's own checks and then the closing checks, and ended with
exit 0 after 61 minutes. A's part took 59.2 minutes at a peak of 13.6 GiB and B's 57.2 minutes
at 13.5 GiB::

   SIGNOFF PASS gnss_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gnss_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed
           note: survivor 19 (all): rtl/gnss_engine.sv:269: u_search_clock_gate.enable stuck at 1
           note: survivor 109 (control): rtl/gnss_engine.sv:414: u_detector.result_request stuck
             at 1 in the logic of u_solver_clock_gate.enable

``make release-signoff`` started once the record was written, beside the own checks, and passed
on the same layouts (A 29.2 minutes at 11.3 GiB, B 28.2 minutes at 11.0 GiB)::

   SIGNOFF PASS gnss_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gnss_engine_b: 31 passed; not applicable: rebuilt, levels, faults

Figures of sign-off, with release 2.1's (r13):

.. list-table::
   :header-rows: 1

   * - Figure
     - A r13
     - A r14
     - B r13
     - B r14
   * - ``power_mw``
     - 19.302
     - 19.639
     - 19.418
     - 19.800
   * - Setup, slow corner (ns)
     - +0.601
     - +0.935
     - +0.869
     - +0.615
   * - Hold, worst corner and mode (ns)
     - +0.091
     - +0.034 (shift, fast)
     - +0.083
     - +0.062 (shift, fast)
   * - Static IR drop
     - 0.349% (4.18 mV)
     - 0.468% (5.61 mV)
     - 0.375% (4.50 mV)
     - 0.372% (4.46 mV)
   * - Synthesized cells, placed cells
     - 37,589, 45,003
     - 37,713, 45,588
     - 37,589, 45,288
     - 37,713, 45,626
   * - Coverage of lines, branches; mutants caught (all, control)
     - 99.2%, 97.4%; 28 of 30, 19 of 20
     - 99.2%, 97.4%; 29 of 30, 19 of 20
     - same RTL
     - same RTL

Sign-off proved mutant 24 (``u_fft.forward`` never reset), a survivor of r13, equivalent. The
power rose by 0.34 mW (A) and 0.38 mW (B), all in the clock tree that the new placement built
again (doc/power.rst, Release 2.2), and stays a third under release 1.3's. A's hold of
+0.034 ns is the path from ``scan_in[1]`` to the first flop of its chain
(``u_fft.twiddle_im[9]``) at the fast corner in shift mode. The flow's final timing agrees with
sign-off's there, but the shift round, which loads the fast corners alone and so takes its port
budgets from other registers, had ended at +0.106 ns. r13's A held +0.091 ns.

Own checks of both revisions: scan shift in zero delay (5,272 flops on 8 chains of 659) and the
six gate-level runs with delays at three corners, every one passing; the routed floorplan check
(A 50.7% of the rows, B 55.9%); the views check; the strict antenna deck; the flow's slack within
0.01 ns of sign-off's at every mode and corner, and positive with the platform's older cell
Liberty (A +0.985 ns setup, +0.068 ns hold; B +0.843, +0.089); the spare report, passing with no
listed miss; the power breakdown (whole runs 19.631 and 19.793 mW, -0.04% against sign-off; idle
3.363 and 3.386 mW); and equivalence of each routed netlist with the RTL (EQUIVALENT, exit 0).
The closing checks compared B's pins with A's and both revisions' with release 1.3's (PINS
PASS) and ran the planted faults of the four-state run, the strict antenna deck, the pin
comparisons, the gate-level judge and the metal-fix stage. Revision A's router logs hold no
crosstalk warning (RSZ-9971). B's warn on two nets of the core reset tree::

   place, cts:           core_reset_tree_net_1_3755378 may move by 0.69 of the supply.
   route, eco_shift:     core_reset_trunk_12_net55397 may move by 0.64 of the supply.
   eco:                  core_reset_trunk_12_net55397 may move by 0.63 of the supply.

The tree net's warning goes once the route stage has global routes. The trunk net's stays to the
last round. Their drivers are already ``buf_8`` and ``buf_16``, and the nets run about 350 um,
the trunk in the held lower leg and the tree net from it into the upper leg. A trial in a copy
of the flow gave the 17 reset trunk nets twice the spacing from the route stage on: A routed
clean with no warning, but B's trunk net still warned at 0.62 and its global route ended one
edge over the derated capacity, so it was not kept. D35 stays open in B.

Not run
-------

Density rules and fill, dynamic IR drop, crosstalk analysis beyond the router's warning,
gate-level runs of a long solve or of a stopped ``fe_clk``, the new bench cases and mutants on
release 2.1's RTL but for ``reset_core``, and a repeat in a clean clone.
