Runs
====

One row for each run that reached a stage worth recording. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 3% setup uncertainty, in mode ``func``. Before the clock tree
the clocks are ideal and parasitics are estimated from placement, so hold is not yet
meaningful there. Area is standard-cell area without fill, and utilization is that area
over the area of the placement rows (the L-shaped core less macros and their keep-outs).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um²)
     - Utilization
   * - r01 width study
     - 2992ada
     - synthesis
     - 39,562 (width 16), 38,905 (15), 37,930 (14)
     - -0.30, -0.28, -0.26 (estimate)
     -
     -
     -
     -
     -
     -
   * - r02 placement, wirelength-driven
     - before fb5fe0d
     - global and detailed placement
     - not recorded
     - -2.50
     - -162.5
     - not recorded
     - not recorded
     -
     - not recorded
     - not recorded
   * - r03 placement, timing-driven
     - bf9bc0b
     - global and detailed placement
     - 44,013
     - +0.668
     - 0
     - -0.674 (ideal clocks)
     - 0.099
     -
     - 675,766
     - 43.9%

   * - r04 first full pass, sign-off
     - 7992d41 with ad01b96 to d8cceea
     - GDS, whole sign-off: SIGNOFF PASS
     - 46,875 placed
     - +0.928
     - 0
     - +0.065
     - 0
     - 0 (deck), 7 (router, notch pins)
     - 706,311
     - 45.9%

   * - r05 frozen outline, sign-off
     - 2a22596
     - GDS, whole sign-off: SIGNOFF PASS
     - 46,113 placed
     - +1.550
     - 0
     - +0.040
     - 0
     - 0 (deck), 7 (router, notch pins)
     - 703,641
     - 49.6%
   * - r06 second review, sign-off
     - 43f59b3
     - GDS, whole sign-off: SIGNOFF PASS
     - 46,465 placed
     - +1.047
     - 0
     - +0.038
     - 6 edges over the derated capacity, free tracks
     - 0 (deck), 7 (router, notch pins)
     - 708,394
     - 49.7%

   * - r07 A, flow aligned with sign-off, sign-off
     - dd8f2af
     - GDS, whole sign-off: SIGNOFF PASS
     - 46,495 placed
     - +1.144
     - 0
     - +0.141
     - 3 edges, 1 track each
     - 0 (deck), 0 (router)
     - 710,949
     - 49.9%
   * - r07 B, first build, sign-off
     - dd8f2af
     - GDS, whole sign-off: SIGNOFF FAIL (clock slew)
     - 46,714 placed
     - +0.338
     - 0
     - +0.140
     - 1 edge
     - 0 (deck), 0 (router)
     - 710,682
     - 55.1%
   * - r08 A, release
     - e731735
     - GDS, whole sign-off: SIGNOFF PASS
     - 46,505 placed
     - +1.144
     - 0
     - +0.136
     - 3 edges, 1 track each
     - 0 (deck), 0 (router)
     - 711,111
     - 49.9%
   * - r08 B, release
     - e731735
     - GDS, whole sign-off: SIGNOFF PASS
     - 47,335 placed
     - +0.282
     - 0
     - +0.139
     - 3 edges, 1 track each
     - 0 (deck), 0 (router)
     - 714,703
     - 55.4%
   * - r09 A, first sign-off, hold margin 0.1 ns
     - 5142319
     - GDS, whole sign-off: SIGNOFF PASS
     - 47,267 placed
     - +0.875
     - 0
     - +0.135
     - 6 edges, 1 track each
     - 0 (deck), 0 (router)
     - 718,208
     - 50.4%
   * - r09 B, first sign-off, hold margin 0.1 ns
     - a75dc85
     - GDS, whole sign-off: SIGNOFF PASS; routed floorplan check FAIL (utilization)
     - 48,020 placed
     - +0.724
     - 0
     - +0.133
     - 6 edges, 1 track each
     - 0 (deck), 0 (router)
     - 726,076
     - 56.3%
   * - r09 A, kit's cell Liberty, sign-off
     - 9485285
     - GDS, whole sign-off: SIGNOFF PASS
     - 46,526 placed
     - +1.084
     - 0
     - +0.100
     - 2 edges, 1 track each
     - 0 (deck), 0 (router)
     - 711,361
     - 50.0%
   * - r09 B, kit's cell Liberty, sign-off
     - 9485285
     - GDS, whole sign-off: SIGNOFF PASS
     - 47,218 placed
     - +0.424
     - 0
     - +0.056
     - 2 edges, 1 track each
     - 0 (deck), 0 (router)
     - 714,779
     - 55.4%
   * - r10 A, spares, decap cells, metal revision field, sign-off
     - a94e5f0
     - GDS, whole sign-off: SIGNOFF PASS
     - 45,100 placed
     - +0.849
     - 0
     - +0.049
     - 3 edges, 1 track each
     - 0 (deck), 0 (router)
     - 711,118
     - 49.9%
   * - r10 B, spares placed again, sign-off
     - a94e5f0
     - GDS, whole sign-off: SIGNOFF PASS
     - 45,575 placed
     - +0.127
     - 0
     - +0.067
     - 137 edges, up to 4 tracks
     - 0 (deck), 0 (router)
     - 715,374
     - 55.4%
   * - r10 A, rehearsed metal-only ECO, sign-off (not a release)
     - a94e5f0
     - GDS, whole sign-off: SIGNOFF PASS
     - 45,100 placed, 0 changed
     - +0.849
     - 0
     - +0.049
     - 7 nets routed again
     - 0 (deck), 0 (router)
     - 711,118
     - 49.9%
   * - r11 A, release 1.3, metal-only ECO on r10's base, sign-off
     - 26339b4
     - GDS, whole sign-off and ``--release``: SIGNOFF PASS
     - 45,100 placed, 0 changed
     - +0.849
     - 0
     - +0.049
     - 15 nets routed again
     - 0 (deck), 0 (router)
     - 711,118
     - 49.9%
   * - r11 B, release 1.3, metal-only ECO on r10's base, sign-off
     - 26339b4
     - GDS, whole sign-off and ``--release``: SIGNOFF PASS
     - 45,575 placed, 0 changed
     - +0.127
     - 0
     - +0.068
     - 16 nets routed again (137 edges in the base)
     - 0 (deck), 0 (router)
     - 715,374
     - 55.4%
   * - r12 A, release 2.0, new base layers from the RTL, sign-off
     - 117572f
     - GDS, whole sign-off with ``--record`` and ``--release``: SIGNOFF PASS
     - 44,981 placed
     - +0.426
     - 0
     - +0.089
     - 0 edges
     - 0 (deck), 0 (router)
     - 713,444
     - 50.1%
   * - r12 B, release 2.0, new base layers from the RTL, sign-off
     - 117572f
     - GDS, whole sign-off with ``--record`` and ``--release``: SIGNOFF PASS
     - 45,381 placed
     - +0.397
     - 0
     - +0.059
     - 0 edges
     - 0 (deck), 0 (router)
     - 718,651
     - 55.7%

   * - r13 A, release 2.1, new base layers from the RTL, sign-off
     - 212872f
     - GDS, whole sign-off with ``--record`` and ``--release``: SIGNOFF PASS
     - 45,003 placed
     - +0.601
     - 0
     - +0.091
     - 0 edges
     - 0 (deck), 0 (router)
     - 713,614
     - 50.1%
   * - r13 B, release 2.1, new base layers from the RTL, sign-off
     - 212872f
     - GDS, whole sign-off with ``--record`` and ``--release``: SIGNOFF PASS
     - 45,288 placed
     - +0.869
     - 0
     - +0.083
     - 0 edges
     - 0 (deck), 0 (router)
     - 717,508
     - 55.6%
   * - r14 A, release 2.2, new base layers from the RTL, sign-off
     - cc284d5
     - GDS, whole sign-off with ``--record`` and ``--release``: SIGNOFF PASS
     - 45,588 placed
     - +0.935
     - 0
     - +0.034
     - 0 edges
     - 0 (deck), 0 (router)
     - 722,131
     - 50.7%
   * - r14 B, release 2.2, new base layers from the RTL, sign-off
     - cc284d5
     - GDS, whole sign-off with ``--record`` and ``--release``: SIGNOFF PASS
     - 45,626 placed
     - +0.615
     - 0
     - +0.062
     - 0 edges
     - 0 (deck), 0 (router)
     - 721,039
     - 55.9%

Records of the runs that decided something:

- r01_width_study.rst
- r02_r03_placement.rst
- r04_first_full_pass.rst
- r05_frozen_outline.rst
- r06_second_review.rst
- r07_r08_closure.rst
- r09_release_1_1.rst
- r10_release_1_2.rst
- r11_release_1_3.rst
- r12_release_2_0.rst
- r13_release_2_1.rst
- r14_release_2_2.rst
