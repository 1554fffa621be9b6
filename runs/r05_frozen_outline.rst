r05: revision A at the frozen outline
=====================================

r04 signed off on the trial die, 2,420.16 um wide, with cells on 45.9% of the rows. The
outline was then frozen at the width that brings them to 50%: ``die_width 2368.6``, which
the floorplan snaps to 2,368.80 x 1,481.76 um with a notch of 947.52 x 665.28 um.

First try at that width
-----------------------

With only the width changed, placement reached 47.7% of the rows and the clock tree met
timing (WNS +1.109 ns, hold +0.100 ns), but global routing stopped:

.. code-block:: text

   [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 35 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (993.6, 633.6) (1022.4, 662.4) um: 121% of what detailed routing can fill
   srcs: ... u_solver.u_multiplier.partial_high[22] u_solver.u_multiplier.partial_low[44] ...
         capacity:13 usage:16 bbox (1065.6,655.2)-(1072.8,662.4)

21 of the 29 overflowing edges lay under the inner corner of the L. Global placement had
packed the solver's 32 x 32 multiplier into the FFT leg's west channel, which the plan keeps
for the sample-port flops and the scan pins: a 113 x 120 um window under the corner held
58.7% of cells, 99.8% of them the multiplier's. Of the 377 nets that crossed y = 650 um in
the route guides, 330 were the multiplier's own. The channel had been 156.7 um wide at 2,420
um and was 126.0 um at the new width, so the same pile-up no longer fitted. The remaining
overflow sat in the 10 um gap between ``u_fft_ram0`` and ``u_fft_ram1``, where the detector's
reads cross the FFT cluster's north row.

Fixes
-----

- The leg's west channel is held to 30% density during global placement and released
  before legalization. A blockage kept through legalization was emptied completely, and one
  on the channel's mouth alone split the multiplier, which lost 0.35 ns against the first try.
- Metal2 gives up 0.30 of its capacity in global routing, and Metal3 0.25 (from 0.35 and
  0.3). Without the channel cap, Metal2 at 0.30 still left 32 tracks over, so the cap is the
  fix and the adjustment only removes single tracks left in the FFT row gap and the solver
  channel.
- Setup repair after the tree had removed five ``scan_in`` port buffers in the new placement,
  which failed sign-off's ``port_buffers``. They are now kept.
- The placed utilization bound of the floorplan check is 47.8%, derived from the measured
  growth from placement to routing (4.1 to 4.5%), in place of an assumed 6%.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial width only
     - with the fixes
   * - Global-route overflow (tracks)
     - 35
     - 0
   * - WNS after the tree (ns)
     - +1.109
     - +1.431
   * - Final WNS / hold, extracted in the flow (ns)
     - not reached
     - +1.456 / +0.135
   * - Utilization placed / routed
     - 47.7% / not reached
     - 47.7% / 49.6%

The router's checker still reports the 7 markers where the sample-port pins meet the notch
edge (r04). The pins must reach the edge, and sign-off's routing check and the DRC deck find
nothing there.

Sign-off
--------

The whole sign-off ran on commit 2a22596 with ``--record``, and its figures replace r04's in
``runs/signoff.csv``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 180 s
   PASS  slack        42 of 42 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 272 s
   PASS  lvs          12 of 12 items passed, 475 s
   PASS  ir           2 of 2 items passed, 585 s
           note: static, with ideal supplies: VDD at the 262 points of power.sources; VSS at the 231 points
   PASS  gatesim      20 of 20 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 758 s
   PASS  drc          3 of 3 items passed, 1305 s
   SIGNOFF PASS gnss_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (2,420.16 um)
     - r05 (2,368.80 um)
   * - Setup slack, worst mode and corner (ns)
     - +0.928
     - +1.550
   * - Hold slack, worst mode and corner (ns)
     - +0.065
     - +0.040 (shift, fast)
   * - Cells placed, cell area (um²)
     - 46,875, 706,311
     - 46,113, 703,641
   * - Utilization of the rows (project's check)
     - 45.9%
     - 49.6%
   * - Power on the workload (mW)
     - 28.86
     - 28.94
   * - Static IR drop, worst rail
     - 0.083%
     - 0.069%

Sign-off's own ``utilisation_pct`` (57.4%) counts cells and macros over the core's bounding
box, notch included. The specification's 50% is the project's figure over the row area.

``make signoff`` then ran from a clean clone of commit a2fa283, which rebuilt the layout from
synthesis in 23 minutes with the whole sign-off. The layout came out the same: the feed
points matched it, and the ``record`` check found every figure within 2% of r05's
(``SIGNOFF PASS gnss_engine: 29 passed``, with ``record`` 18 of 18). The project's own checks
passed after it: the scan shift through all eight chains of the routed netlist, the
four-state reset run, the routed floorplan check and the clock report.

The kit's antenna deck, in a run-time copy that no longer counts a diode which only a higher
metal joins (``make antenna-strict``), found no marker in the GDS of commit 2a22596's layout in
11 minutes. The same deck reports 7 markers on a small planted gate under a bare Metal1
plate (``make antenna-strict-fault``).

Not run: revision B, density rules and fill.
