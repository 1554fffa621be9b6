r12: release 2.0, new base layers with a third less power
=========================================================

Release 1.3 drew 29.33 mW (A) and 29.74 mW (B) on the workload, and its base layers were release
1.2's, with B's global routes 137 edges over the derated capacity, the solver's multiplier on the
north edge, a rail fed from one end, spares within 160 um and a listed crossing for ``rst_n``. r12
builds new base layers of both revisions from the release 2.0 RTL and signs them off. Both
revisions were built in a clean clone of commit 117572f (``make synth``, then ``make gds`` for A
and B) and signed off there by ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 29 checks
for A and 30 for B (B's frozen check against A's layout). Revision A's own checks then passed.
Revision B's gate-level functional run at the slow corner failed (below, Gate-level runs), which
stopped ``make signoff``. With the bench corrected (commit 0b05c34, pulled into the same clone),
B's own checks ran by their make targets in the order of the Makefile's ``signoff-revision``
recipe, then the closing checks of ``make signoff``, all passing, and ``make release-signoff`` ran
``signoff run --release`` on both revisions on the same layouts: SIGNOFF PASS, 30 checks for A and
31 for B, record included (sign-off does not take ``--record`` and ``--release`` together). A
second clean clone of 7c38577 rebuilt both layouts with the same DEF, byte for byte, and ``make
signoff SIGNOFF_FLAGS=--record`` ran there to its end with no hand in it, in 150 minutes after
the layouts (A's part 146 minutes at a peak of 13.3 GiB, B's 129 at 16.8 GiB, beside a
CI run for its first 16 minutes): SIGNOFF PASS for both, every own check and closing check
passing, and ``runs/signoff.csv`` written with the same figures. The flow gave
the same DEF for revision A at 8 and 10 threads.

Power
-----

The breakdown of release 1.3 (doc/power.rst, ``make power-breakdown`` on r11's layouts) agreed
with sign-off's ``power_mw`` within 0.11%. It put 10.5 mW of A's 29.3 in register clock pins and
2.1 mW in the registers' data, 7.3 mW in the four FFT RAMs, and 6.8 mW in ``u_capture`` and
``u_regs`` in every phase. Idle drew 8.7 mW, 97% of it clock. Two RTL changes follow from it (the
release note gives them): 22 register clock gates, and SRAM reads only on a read.

A first layout of revision A with this RTL, by release 1.3's flow, measured 19.45 mW in sign-off's
``power`` check, against 29.33 mW. The SRAMs fell from 8.33 to 5.59 mW, registers from 12.54 to
7.25 mW and the clock tree from 5.14 to 3.08 mW.

The released layouts measure 19.389 mW (A) and 19.924 mW (B) in sign-off's ``power`` check,
against 29.334 and 29.738 mW in r11: 33.9% and 33.0% less, with release 1.3's ``[power]`` settings
and the typical corner. The limits were 24.93 and 25.28 mW. The project's breakdown on the same
layouts and parasitics (``make power-breakdown power-idle``, doc/power.rst) comes to 19.380 and
19.915 mW, 0.05% under sign-off's in each revision. In A, release 1.3 against 2.0, mW:

.. list-table::
   :header-rows: 1

   * - Line of the breakdown
     - 1.3
     - 2.0
   * - Register clock pins
     - 10.487
     - 5.156
   * - Clock tree buffers and inverters, clock gates
     - 5.813
     - 3.870
   * - Registers without clock pins, combinational logic
     - 4.645
     - 4.721
   * - SRAMs (FFT RAMs each)
     - 8.309 (1.819)
     - 5.580 (1.336)
   * - ``u_capture`` and ``u_regs``
     - 6.821
     - 1.886
   * - ``u_detector``
     - 3.220
     - 0.836
   * - Setup, capture, search and solve windows
     - 12.4, 8.8, 40.9, 20.4
     - 7.0, 3.3, 31.0, 14.9
   * - Idle (the project's own run)
     - 8.737
     - 3.233

B moved alike (doc/power.rst gives both revisions by class, unit and phase). The clock network
is still 47% of the workload and 97% of idle: the registers that still take every edge in idle
are named there with their reasons.

Global routing
--------------

The route stage now stops on any gcell edge over the derated capacity, in both revisions. Each
trial below was judged at global routing, on revision A unless it says B:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over
     - Where, and what followed
   * - Release 1.3's RTL and flow
     - 5, 7 after repair
     - ``u_capture_ram3``'s corners. The multiplier was placed at (1140, 858), far from the table.
   * - Solver and multiplier fenced apart
     - not routed
     - The solver's fence pushed the detector out: placed setup -2.05 ns. Only the multiplier is
       fenced from here on.
   * - Multiplier fenced across the solver channel
     - 53
     - Rail via stacks in the channel's gcell columns, and its west mouth, which some 530 nets cross
   * - Stacks kept off channels between macros and 85 um from macro sides
     - 15
     - All at the west mouth: the demand of the nets that leave the channel
   * - Fence at 70% density, new RTL
     - 173
     - The mouth's Metal3 and Metal5, under the Metal5 straps
   * - Metal5 straps cut back over channels, mouth held to 30% density, routability aim 90%
     - 0
     - The Metal5 cut also took the rail stacks' top vias, and the grid's estimate read 134 mV. Fixed,
       A routed with no edge over, and B ran one track over in the 10 um gap between ``u_fft_ram0``
       and ``u_fft_ram1``.
   * - Rail stacks every fourth strap inside the channel, for the drop
     - 40
     - Two stack columns near the mouth took a fifth of the horizontal tracks. Dropped.
   * - Mouth at 20%, aim 85%, one to three more trials of fence density (55%, 85%) and rounds
     - 0 to 3
     - One to three single edges in the channel or at its mouth in every trial: the 153 um channel
       held no margin.
   * - North band 84.5 um, channel 188.9 um, still counted as a channel
     - 0
     - Tightest area 111% of what detailed routing can fill, 0.7% of the die over 100%
   * - B, upper leg spread again with the lower leg held
     - 2
     - The solver channel's top row and ``u_capture_ram2``'s east corner
   * - B, with A's routability aim
     - 1
     - The FFT row's gap. A 15 um gap there moved the trouble into A at the new gap.
   * - B, with the detector's channel held too
     - 0
     - Tightest area 109%

The FFT gap and the channel's mouth show that the block now routes with a few percent in hand,
not more. A change that moves many cells can tip one edge over, and the stage then stops.

Solver placement
----------------

The fence holds the multiplier at the table. Its 224 cells that keep the multiplier's name lie
around (1,902, 1,132) in A and (1,891, 1,130) in B, 57 and 68 um west and 123 and 121 um north
of the middle of ``u_satellite_ram``'s pin edge (1,959, 1,009), against (1,140, 858) in the
first trial with release 1.3's flow. Sign-off's worst setup path at the slow corner is now
inside the multiplier in A, from its operand register ``multiplier[0]`` to the partial product
``partial_low[45]`` (+0.426 ns), and no operand path from the table is among the worst. In B the
worst runs in the detector, from ``u_detector.step[0]`` to ``left[26]`` (+0.397 ns); release 1.3's
B had its worst through the multiplier (+0.127 ns). The flow's own slack after the route stage
was +0.424 ns (A) and +0.397 ns (B).

Static IR drop
--------------

Sign-off's static drop, at the assumed feed points: A 0.499% (5.99 mV on VDD), B 0.254%
(3.05 mV), against 0.145% and 0.132% in release 1.3. A's worst VDD point is a decap cell at
(1,708, 676), 12 um above ``u_fft_ram1`` in the 80.8 um detector channel under ``u_sum_ram``, and
B's at (1,684, 676) in the same channel; the worst VSS points (3.3 mV in A) are clock buffers
in the capture channel between ``u_capture_ram0`` and ``u_capture_ram1``. Since release 2.0,
via stacks stay off the channels between macros (finding D31) and every rail keeps the stack
nearest each of its ends (finding D32), so the rails along such a channel are fed only at its
two ends. The drop stays under a sixth of the 3% limit.

Crossings, crosstalk and spares
-------------------------------

Sign-off's crossing check passes with no entry for ``rst_n``, now that each synchronizer's scan
multiplexer is a kit cell that synthesis keeps: the check sees ``rst_n`` reach the registers only
through the multiplexer, held by ``scan_mode`` in ``func``.

Revision A's router logs hold no RSZ-9971 warning. In revision B, the AXI reset tree's root, set
at the centre of its loads, left its scan mux's output net warning at 0.67 of the supply. Each
root now stands beside its mux and each trunk repeater of the upper leg halfway between its driver
and loads. Two trunk nets of the core reset tree, both in the held lower leg and routed as in A,
still warn at 0.63 to 0.65 in B. A repeater on every trunk net over 300 um took B to nine gcell
edges over the derated capacity, so it was not kept. The warning stays open in B.

The spare report (``make spare-report``) finds 985 spare cells with inputs tied and outputs
open, and at least 32 spare flops in each unit's region, in both revisions. Its reach item
fails as a listed miss: 152 registers of A (61 of B) lie beyond 150 um of a spare of one kind,
the farthest ``u_solver.quotient[20]`` at 362 um in A and ``u_solver.inverse_norm[2][28]`` at
337 um in B. They stand in the solver channel's rows under ``u_capture_ram3``, where the 84.5 um
north band leaves no place of the spare grid outside the macro's keep-out. A candidate place of
their own closed the reach in a trial, but left a gcell edge over the derated capacity, so it
was not kept (finding D33, open).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clean clone signed both revisions off side by side
at ``-j 5``, each with its own configuration and the same locked limits; B's ``[frozen]`` compares
its logic and pin order with A's routed layout::

   SIGNOFF PASS gnss_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gnss_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 262 points of power.sources; VSS at the 231 points of power.sources
   PASS  mutants      2 of 2 items passed
           note: survivor 19 (all): rtl/gnss_engine.sv:272: u_search_clock_gate.enable stuck at 1
           note: survivor 24 (all): rtl/gnss_fft.sv:127: u_fft.forward is never reset

``make release-signoff`` then ran ``signoff run --release`` on the same layouts, each revision into
a folder of its own, side by side at ``-j 5`` (A 62 minutes, B 60, each at a peak of 10.8 GiB)::

   SIGNOFF PASS gnss_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gnss_engine_b: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, kit's Liberty 0.1.4)
     - A r11
     - A r12
     - B r11
     - B r12
   * - Setup, worst over modes and corners (ns)
     - +0.849
     - +0.426
     - +0.127
     - +0.397
   * - Hold (ns)
     - +0.049
     - +0.089
     - +0.068
     - +0.059
   * - Setup / hold with 0.1.3, the flow's corners (ns)
     - +0.934 / +0.081
     - +0.707 / +0.113
     - +0.400 / +0.095
     - +0.569 / +0.091
   * - Clock skew, port skew (ns)
     - not recorded here
     - 0.503, 0.137
     - not recorded here
     - 0.724, 0.267
   * - Wire length (um), vias
     - 2,864,721, 353,568
     - 2,911,090, 355,502
     - 2,738,824, 354,302
     - 2,833,392, 361,703
   * - Power on the workload (mW)
     - 29.334
     - 19.389
     - 29.738
     - 19.924
   * - Static IR drop
     - 0.145%
     - 0.499%
     - 0.132%
     - 0.254%
   * - DRC and router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Synthesized cells (sign-off's count), placed cells
     - 38,079, 45,100
     - 37,536, 44,981
     - 38,079, 45,575
     - 37,536, 45,381
   * - Coverage of lines, branches; mutants killed (all, control)
     - not recorded here
     - 99.2%, 97.4%; 28 of 30, 19 of 20
     - not recorded here
     - same RTL

The timed endpoints rose from 24,696 to 24,740, and the endpoints under a timing exception fell
from 3,068 to 176 with the same twelve exceptions. That fits finding D28: ``rst_n``, whose paths
carry a maximum delay, now reaches the core's registers only through the scan multiplexer's
input that ``scan_mode`` holds off in ``func``. The endpoint lists were not compared one by one.

Gate-level runs
---------------

In the record run, revision B's functional gate-level run at the slow corner failed with eight
setup violations besides three at synchronizer first stages, all between 6.4 and 6.7 ns: the
capture's ``ram_enable[1]``, ``capture_data`` and ``u_capture_ram0`` read registers took the
first clock edge while their D inputs were still settling from the netlist's time-zero state,
during the power-on reset. Sign-off's timing gives those paths over 1.8 ns of slack. The
project's gate-level bench now starts its clocks 20 ns into the run, with every reset low
(commit 0b05c34), and judges every check after that, those in reset too. B's run then passed
with only the three synchronizer violations, and the rest of both revisions' own checks ran on
the same layouts and sign-off parasitics by their make targets, in the same clone. Revision
A's gate-level runs, still queued in its part of ``make signoff``, started after the correction
was pulled and ran on the corrected bench (their logs give 434,375 ns simulated, against 434,355
before it); all six passed.

Not run
-------

Density rules and fill, dynamic IR drop, crosstalk analysis beyond the router's warning, and
gate-level runs of a long solve or of a stopped ``fe_clk``.
