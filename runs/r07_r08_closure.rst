r07 and r08: revision A closed, revision B built
================================================

r07 (commit dd8f2af) is revision A after the flow's timing was aligned with sign-off, the
notch markers were cleared and the grid's via stacks were kept away from macro sides. It gave
SIGNOFF PASS, 29 checks. Revision B's first sign-off on the same commit failed the clock slew,
and two more B runs (513066d, 4f87ac2) led to the last changes. r08 is the released pair, both
revisions built and signed off on commit e731735. The RTL did not change.

Flow against sign-off
---------------------

On r06's layout the flow's own slack read up to 0.31 ns below sign-off's. Four causes were
found and fixed in the flow:

- The layout stages timed cells with the kit's Liberty, revision 0.1.4. Sign-off reads the
  flow platform's copy, revision 0.1.3, whose tables are faster. The layout stages now read
  the platform's cell Liberty, and the kit's SRAM views, whose capacitance limits are given in
  the library's unit. Synthesis keeps the kit's files.
- The flow's RC came from the platform's fitted script, which sets every via to 2 ohm. The
  flow now takes layer and via resistance from the technology LEF (vias 20 ohm, TopVia1 4 ohm)
  and keeps the fitted capacitance, since the LEF's has no coupling term.
- Both corners read one nominal SPEF. Each corner now reads a copy scaled by 1.12 (slow) or
  0.88 (fast), as sign-off's extraction does.
- The shift constraints were never repaired. A second ECO round (``10_shift``) repairs hold
  under them. Before it the flow read +0.001 ns at the fast corner in ``shift``.
- On revision B (4f87ac2) the flow still read setup 0.121 ns below sign-off's at the slow
  corner, on a path of 37 cells that each read about 1.5% slower. Sign-off's SPEF read into the
  flow's own timer gave sign-off's slack (+0.395 ns) exactly, so the difference was the
  extraction: the router's own extractor reads 2.2% more capacitance than OpenROAD's with the
  same rules, and 7% more on the median net. The ECO rounds and the finish stage now write a
  DEF and extract it in OpenROAD (``flow/extract.tcl``), and the views scale that final SPEF
  for each corner.

``scripts/correlation.py`` sets the flow's slack for each mode and corner (``flow/corners.tcl``,
one session each) beside sign-off's and fails over 0.1 ns. The r06 figures are its planted
case.

.. list-table:: Flow minus sign-off, ns
   :header-rows: 1

   * - Mode, corner
     - r06 setup
     - r06 hold
     - 4f87ac2 B setup
     - r08 A setup
     - r08 A hold
     - r08 B setup
     - r08 B hold
   * - func slow
     - -0.095
     - -0.104
     - -0.121
     - -0.001
     - +0.001
     - -0.001
     - 0.000
   * - func typ
     - -0.062
     - -0.031
     - -0.064
     - -0.012
     - +0.001
     - -0.001
     - 0.000
   * - func fast
     - -0.065
     - -0.009
     - -0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - shift slow
     - -0.314
     - -0.125
     - -0.055
     - +0.006
     - +0.001
     - +0.002
     - 0.000
   * - shift typ
     - -0.089
     - -0.102
     - +0.014
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - shift fast
     - -0.083
     - -0.041
     - +0.007
     - 0.000
     - 0.000
     - 0.000
     - 0.000

With the flow's own extraction (4f87ac2) A read up to 0.079 ns and B 0.121 ns below
sign-off in setup. With OpenROAD's extraction (r08) both read within 0.012 ns.

Router markers at the sample port
---------------------------------

The floorplan covers the notch with an obstruction on every layer. The router keeps each
layer's full spacing from an obstruction and counts touching as a short, so each Metal4
sample pin, whose lower edge lies on the notch edge at y 665.28 um, gave a marker
(``Short ... net:fe_clk obstruction: bbox (860.54, 665.279) - (860.74, 665.281)``). The kit's
rules have no spacing between metal and the cell boundary, and a pin must reach the edge. The
route stage now gives the notch obstructions a spacing of zero. Metal inside the notch is
still a short, and the router reports it as outside the die. Markers went from 7 to 0 with
the same wires, and the deck's DRC is clean.

Congestion beside the macros
----------------------------

Every Metal1 rail joined each TopMetal1 strap it crossed by a via stack through Metal2 to
Metal5, which cuts the vertical capacity of its gcell column from 23 tracks to 9 and the
horizontal one by a fifth. The grid stage now keeps stacks out of 45 um either side of each
macro's vertical sides. Those rails meet the straps farther along their rows, and the IR
drop stayed at 0.07%.

.. list-table::
   :header-rows: 1

   * - Attempt
     - A: edges over, first route then after repair
     - B
     - Kept
   * - none (r06)
     - 6, tracks 6
     - 27 at the capture channel's mouth (first build)
     - 
   * - no stacks 45 um either side of macro sides
     - 1, then 3, each 1 track (r08)
     - 3, then 3 (r08)
     - yes
   * - straps shifted by 18.9 um
     - 5
     - not run
     - no
   * - narrower stacks, two columns
     - 21, with the placement held 9
     - not run
     - no
   * - the north-east column 30 um west
     - 3, the spot moved with the macro
     - not run
     - no
   * - 20 um between the macros and the core's west and east edges
     - 7, rows down to 50.5%
     - 3, utilization 55.9%
     - no

The edges left lie beside ``u_capture_ram3``'s south-west corner and ``u_capture_ram2``'s
north-east corner, where routes between the solver channel and the north band turn round the
macros, at gcells that the macro or its keep-out cuts. In B they move with small changes of
placement between the capture channel's mouth and the 5 um gap west of ``u_capture_ram1``,
between 1 and 9 edges of one track. A wider gap there costs rows that B's 55% cannot give,
so the route stage keeps its tolerance of 8 edges of at most 3 tracks. Detailed routing
cleared every such edge.

Revision B
----------

B is made from A's routed database by the same stage scripts, with ``REVISION=B`` (doc/plan.rst,
Revision B). Its first build spread the strip's cells by a routability-driven incremental
placement, which left 36 gcell edges over capacity, and plain density spreading at 0.65 took
that to 1. A's clock-tree cells stay where they were.

Its first sign-off (r07, dd8f2af) failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 281.62 ps (at most 150), u_detector.first_sum[11]$_DFFE_PP_/CLK; 31 of 5268 pins over

Registers had moved away from their leaf cells, some across ``u_capture_ram3``. The tree
stage now moves a leaf cell to its registers when it stands over 60 um from them, and gives
registers that moved away from the rest of their leaf a twin of the leaf cell. The run on
513066d passed the clocks and failed electrical: the twins, hung from their leaf's own source
net, put up to 13 loads on 18 tree nets, and setup repair had taken out the port buffer of
``fe_rst_n``. Twins behind full nets then hung behind the leaf cell, and B's port buffers became
dont_touch. That run (4f87ac2) gave SIGNOFF PASS, 30 checks, but buffers behind leaf cells left
4 register clock pins at up to 192 ps in the flow's own reading once the extraction changed.
Each twin now hangs from the nearest tree net of the leaf's depth, phase and clock gate that
has room under the fanout of 8, so that its latency is the leaf's: 99 twins, none behind a
leaf, worst register clock slew 66 ps at the typical corner.

Revision B gives up 133,440 um² of rows (1,424,115 to 1,290,675 um²), 9.4% of A's rows and
18.7% of A's free row area (rows less cells, 713,004 um²). Its cells take 55.4% of its rows.

Holding every register in place during B's placement as well was tried and left an edge 13
tracks over, so it was dropped. Routability-driven placement left 36 edges.

Cells added by the flow
-----------------------

``make cell-breakdown`` on r08 (revision A; B in brackets):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um²)
     - Share
   * - repair buffers inside timing-driven global placement
     - 4,814 (4,565)
     - 34,684
     - 42.0%
   * - tie cells
     - 2,503 (2,491)
     - 18,166
     - 21.8%
   * - hold buffers
     - 1,444 (1,843)
     - 12,245
     - 12.6%
   * - setup repair buffers and inverters
     - 879 (911)
     - 6,419
     - 7.7%
   * - clock tree buffers and inverters, B's leaf twins included
     - 877 (976)
     - 15,578
     - 7.7%
   * - fanout repair buffers
     - 507 (1,134)
     - 3,783
     - 4.4%
   * - port buffers
     - 160 (159)
     - 2,212
     - 1.4%
   * - slew and capacitance repair buffers
     - 145 (177)
     - 1,454
     - 1.3%
   * - SRAM clock taps and tree delay buffers
     - 91 (91)
     - 1,912
     - 0.8%
   * - antenna diodes, scan output gates, lockup latches
     - 44 (44)
     - 319
     - 0.4%
   * - added in all
     - 11,464 (12,391)
     - 96,773
     - 100%
   * - removed synthesis buffers and ties
     - -2,862 (-2,959)
     - -24,379
     - 

Synthesis gives 37,903 cells, and the routed A holds 46,505 without fill (B 47,335). Scan
flops replace 5,266 flops in place and add 76,798 um² of area without adding cells. Area is
revision A's.

The largest share is the repair that timing-driven global placement runs, after synthesis's
2,414 buffers were taken out. 3,659 of its cells sit on 660 nets of more than 8 loads, where
the libraries' fanout limit of 8 needs at least 3,596: the trees are at the floor. The
largest are ``scan_en`` (778 cells for 5,268 pins), which appears only at the scan swap, the
core reset after its scan-mode mux (194 cells) and wide selects and enables such as the SRAM
wrappers' ``read_pending`` and the solver's register-file write enables. A buffer tree built
at synthesis would not make these smaller, and synthesis already keeps its own fanout within
8. The remaining 950 are repeaters on long wires, most of them on ``u_capture.ram_write_data``
to the four capture RAMs that stand apart. The tie cells come second: 4,269 flops have no
reset in the RTL, and every flop of the library has a reset pin, which is tied high. Hold
buffers against the early SRAM clock tap are about 288, mostly on ``u_solver.table_wdata`` and
``table_mask``.

Surviving mutants
-----------------

The bench now checks the ``axi_clk`` edge at which the first address after each reset is
accepted, which doc/interface.rst fixes, so ``slave_ready`` stuck at 1 in ``link_up`` is
caught (run ``reset_core``: accepted at edge 3, expected edge 4). Control mutants rose from 18
to 19 of 20. A reset inside an inverse transform, followed by the whole case against the
model, was added to run ``product`` and does not catch ``u_fft.forward`` never reset, nor does
the four-state run. The flag is loaded at every transform start before it is read and is 0
when idle. The two clock-gate enables change no port value in any run. tb/README.rst keeps
the three as listed misses with these arguments.

Sign-off, r08
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A (e731735)
     - B (e731735)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack
     - +1.144 ns
     - +0.282 ns
   * - Hold slack
     - +0.136 ns (func, fast)
     - +0.139 ns (shift, fast)
   * - Utilization (project's)
     - 49.9%
     - 55.4%
   * - Placed cells
     - 46,505
     - 47,335
   * - Power
     - 29.40 mW
     - 29.73 mW
   * - IR drop
     - 0.070%
     - 0.067%
   * - Router markers, DRC
     - 0, 0
     - 0, 0
   * - Frozen logic and pin order against A
     - 
     - logic and pin order: 0 changes; 2,573 cells added, 1,743 removed, 1,565 resized

.. code-block:: text

   gnss_engine (A), --release:
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gnss_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

   gnss_engine_b (B), --record:
   PASS  frozen       2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   SIGNOFF PASS gnss_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` then passed for both: A with 30 checks and B with 31, the record
check included. At a release of over 10,000 cells sign-off leaves out the kit's extra DRC
rules, which ran and passed in the recorded runs.

Own checks on r08: scan shift through all eight chains, the routed floorplan check, the
views check, the strict antenna deck (0 markers) and equivalence of each routed netlist to the
RTL passed, and so did the pin comparison. The clock report puts revision A's SRAM clock taps
0.80 to 0.90 ns ahead of the registers, within the 0.75 to 1.00 ns target. In revision B the
four capture RAMs stand 0.67 to 0.73 ns ahead, below the target, and the other eight 0.81 to
0.85 ns. Four of B's leaf twins hang from nets of the SRAM tap chain (``sram_clock_*``), whose
loads then delay the capture RAMs' clock. Sign-off's timing of B, the SRAM pins included, is
met. Leaving those nets out of the twins' choice was tried, and global routing then left 9
edges over the derated capacity, so r08 keeps the twins as they are and the item stays open.

.. code-block:: text

   u_capture.u_capture_ram0.u_macro         1.455     0.670     0.760     0.236  OUTSIDE
   u_capture.u_capture_ram2.u_macro         1.400     0.725     0.705     0.291  OUTSIDE
   u_capture.u_capture_ram3.u_macro         1.435     0.690     0.665     0.331  OUTSIDE

The pin comparison:

.. code-block:: text

   PINS PASS (DEF and LEF): 59 pins on the east, south and notch edges identical (east 34, notch 7, south 18), 116 north pins in the same order, x, layer and shape, 56.70 um lower

Not run: the kit's cell Liberty 0.1.4 on r08, density rules and fill.

``make signoff`` from a clean clone of b862442 rebuilt both layouts with the same cell counts
(46,505 and 47,335), signed both off again with the record check (A 30 checks, B 31) and
passed every own check, in 2,662 s.
