Release 1.3
===========

Release 1.3 of ``gnss_engine`` is release 1.2's base layers of revision A and revision B with
one interface fix made in metal and vias alone. A satellite-table window access made while
SOLVE_BUSY is set now completes at once with SLVERR and no effect, where release 1.2 held it
with no response until the solve ended, up to 23.8 ms. METAL_REVISION reads 1. Both
revisions were built and signed off by ``make signoff`` in a clean clone of commit
26339b4 (run r11), with ``signoff`` 1.6d and the kit's cell Liberty, revision 0.1.4.
Release 1.3 is commit cd4550d, which holds this note, the run record and ``runs/signoff.csv``;
the commit after it only names it here and in the README. ``signoff run --release`` passed for revision A and for revision B on
the same layouts (31 checks each, record included).

What changed from 1.2
---------------------

- Interface (the interface specification, AXI4-Lite slave and Window access during a solve). A
  TABLE_DATA_HI write or TABLE_DATA_LO read during a solve gets SLVERR in the cycle in which
  the register bank takes it, as an unmapped address does. The write commits nothing, the read
  returns 0, and the table, the write holding register and TABLE_INDEX keep their values.
  COMMAND_ERROR is not set, since the access is not a command and the response already tells
  the master. Every other access behaves as before. The reason is finding D25 of
  the design review: a host whose interconnect times out a silent slave, or a debugger
  that reads the table during a solve, saw a bus fault or a hang.
- METAL_REVISION (REVISION, 0x02C) reads 1 in both revisions.
- Layers changed: Metal1 to Metal5 and Via1 to Via4 around the register bank's window decode,
  on 15 nets in A and 16 in B. Every cell, fill and decap cell, pin and the outline are release
  1.2's (sign-off's frozen check against each revision's release 1.2 DEF).
- Five spare gates of one module in each revision: an inverter, NAND2, NOR2, AOI21 and MUX2.
  No spare flop is used. The metal ECO notes and the run record r11 give the patches.

Before and after
----------------

Release 1.2 is run r10, release 1.3 run r11. Timing is sign-off's with the kit's cell Liberty
0.1.4 and the flow's corner timing with 0.1.3 (``make corners``), worst over both modes and
all three corners, in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.2
     - A, 1.3
     - B, 1.2
     - B, 1.3
   * - Setup, 0.1.4 / 0.1.3
     - +0.849 / +0.934
     - +0.849 / +0.934
     - +0.127 / +0.400
     - +0.127 / +0.400
   * - Hold, 0.1.4 / 0.1.3
     - +0.049 / +0.081
     - +0.049 / +0.081
     - +0.067 / +0.095
     - +0.068 / +0.095
   * - Worst slack through the new nets, setup / hold (the flow's)
     -
     - +1.935 / +0.298
     -
     - +1.466 / +0.322
   * - Nets routed again (sign-off's count)
     -
     - 15
     -
     - 16, one moved by the router alone
   * - Spares used / left
     - 0 / 871
     - 5 / 866
     - 0 / 871
     - 5 / 866
   * - Power on the workload (mW)
     - 29.334
     - 29.334
     - 29.737
     - 29.738
   * - Static IR drop
     - 0.145%
     - 0.145%
     - 0.132%
     - 0.132%
   * - Cells changed (added, removed, resized, moved)
     -
     - none
     -
     - none
   * - Wire length (um)
     - 2,864,514
     - 2,864,721
     - 2,737,189
     - 2,738,824

Known limitations
-----------------

Release 1.3 keeps release 1.2's base layers, so every limitation of the base stays.

- Revision B's global routing leaves 137 gcell edges up to 4 tracks over the router's derated
  capacity at the east end of ``u_capture_ram2``'s pin channel, and the route stage accepts
  up to 256 there. Detailed routing is clean, and the ECO's nets added no congestion marker.
- The router warns that switching neighbours could move one trunk net of revision B's core
  reset tree by 0.67 of the supply. No sign-off check covers crosstalk, and dynamic IR drop
  is not analysed.
- Static IR drop doubled from r09 to r10 because the clock tree put a buffer at the open end
  of a rail that a via-stack keep-out beside ``u_capture_ram2`` feeds from one end
  (run record r11). It is 0.145% in A, against the 3% limit.
- Revision B's setup slack is +0.127 ns, on a path in the solver's multiplier, which r10's
  placement put on the north edge, over ``u_capture_ram2``.
- The spares were placed within 160 um of every register, reading the statement of work's
  "about 150 um" as 160 um. After the ECO, 10 registers of A and up to 80 of B lie
  beyond 160 um of a spare of one kind left, near the register bank.
- Sign-off's crossing check sees ``rst_n`` reach the core's registers through a term that
  synthesis built into the core reset's scan mux. It is listed with its reason, and
  equivalence proves the function.
- Three of sign-off's mutants survive in its default draw (two clock-gate enables and
  ``u_fft.forward``), and two further draws with other seeds leave 7 and 5 survivors outside
  the window logic. Every mutant of the window logic is killed.
- The detector's saturating add cannot be reached from the ports, and the solver's multiplier
  is not placed at the middle of the satellite table's pin edge (finding D11).
- A new placement of this release's RTL fills 48.5% of the rows, over the 48.3% bound that
  predicts the 50% routed target, and the placement check lists it as a known miss. A release
  with new base layers must cure it first.
- Not run: density rules and fill, gate-level runs at the typical corner or with a stopped
  ``fe_clk``, and a gate-level run of a long solve. The functional gate-level judge passes
  over timing-check violations at scan data inputs, which the flop ignores while ``scan_en``
  is low.

Rebuilding
----------

``make signoff`` rebuilds this release from a clean checkout: it builds release 1.2 from its
commit in ``build/release_1.2``, checks its layouts against r10's hashes, applies each
revision's patch, and signs both off. Earlier releases are rebuilt from their own commits, as
the README says.
