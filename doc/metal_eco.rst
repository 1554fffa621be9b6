Metal-only ECO
==============

Both revisions carry spare cells and a metal revision field in their base layers, so that a
late fix can be made by new metal and via masks alone. This note describes what the base
layers hold, how a change is written, and how the stage that applies it is run.

Base layers
-----------

Spare modules are placed by ``flow/spares.tcl`` after global placement, so that timing-driven
placement does not push them away from the logic they serve. Each module holds one cell of
every kind below. Every input is tied low by the module's own tie cells, which holds the flop
in reset, and every output is open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Instance name
   * - Inverter
     - ``sg13g2_inv_2``
     - ``spare_mNN_inv_0``
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - ``spare_mNN_nand2_1``, ``spare_mNN_nor2_2``
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - ``spare_mNN_a21oi_3``, ``spare_mNN_o21ai_4``
   * - XOR2, MUX2
     - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - ``spare_mNN_xor2_5``, ``spare_mNN_mux2_6``
   * - Buffer
     - ``sg13g2_buf_2``
     - ``spare_mNN_buf_7``
   * - Flop with reset and scan input
     - ``sg13g2_sdfrbpq_1``
     - ``spare_mNN_flop_0``
   * - Tie cells of the inputs
     - ``sg13g2_tielo``
     - ``spare_mNN_tie_loK``

The modules are chosen by a greedy cover, so that every logic register of revision A lies
within 130 um of a module's place. The places are a 50 um grid clear of the notch and of every
macro's keep-out by 10 um, below the rows that revision B gives up. A grid column whose highest
place falls in a keep-out also gets a place in the highest of those rows, which covers a band
over a macro narrower than the grid, and no module goes within 70 um of ``u_capture_ram2``'s
north-east corner, round which its read buses turn. A module's cells are set in rows centred
on its place. ``make spare-report`` checks that every logic register lies within 150 um of a
spare of each kind, which leaves 20 um for legalization and later repair. Revision B moves
its upper leg's registers and places the same modules and banks again by the same rules on its
own registers (``flow/spares_b.tcl``). Banks of four flops (``spare_bNN_flop_K``) are then added
until each unit's region holds 36 spare flops: a new 32-bit register and a bank in hand. A
unit's region is every 100 um bin in which at least 15% of the logic registers are the unit's,
and in revision A a bank goes only to a bin where the unit holds 30%, since the clock tree and
repair can move a bin near 15% out of the region. Spare gates and tie cells are dont_touch.
The flops are not, because the clock tree builder refuses a dont_touch register. Their clock
pin is tied, so they stay off the scan chains.

The REVISION register at 0x02C (interface specification, Registers) reads an 8-bit METAL_REVISION field. Each
bit is driven by one of two tie cells of opposite value, ``u_regs.u_metal_revision.u_bitN_drive``
and ``u_bitN_spare``, which stand side by side, and the other cell's output is open. Release
2.2's base layers drive bit 2 from ``u_bit2_spare`` (tie-high) and the other bits from their
``_drive`` cells (tie-low), so the field reads 4. Synthesis and the
layout stages keep all sixteen cells.

Patch files
-----------

A change is a folder under ``eco/`` with a layout patch for each revision,
``layout_A.patch`` and ``layout_B.patch``, since the cells of revision B stand elsewhere, and
``rtl.patch``, the one RTL change. A layout patch lists the edits of the routed netlist, one a
line, and ``#`` starts a comment:

.. list-table::
   :header-rows: 1

   * - Line
     - Effect
   * - ``net NET``
     - creates a net
   * - ``connect INSTANCE PIN NET``
     - moves the pin from its net, if it has one, to NET
   * - ``disconnect INSTANCE PIN``
     - takes the pin off its net. An output keeps a net of its own with no load
       (``eco_open_...``), as synthesis leaves an unused output.

NET may also be written ``INSTANCE/PIN``, the net on that pin when the line is applied, which
keeps a patch valid where buffer and net names change between layouts. A line that would add,
remove, move or resize a cell is refused with the whole patch. A net that the edits leave with
no pin is removed. ``rtl.patch`` is the RTL change as a diff of ``rtl/`` against the base's
commit, and ``make eco-rtl-check`` fails when it is not.

Before the stage kept an open output on a net, the rehearsal of release 1.2 left the tie-low
cell of METAL_REVISION bit 0 with no net at all. The netlist that sign-off writes then lists
that cell with no pin, and the frozen comparison counted it as removed (``cells_removed`` 1)
although the DEF still placed it. The same layout with the output on a net of its own gave
``cells_removed`` 0.

Stage
-----

A release made in metal alone builds with ``LAYOUT=eco``, as release 1.3 did; since release
2.0 the default is ``LAYOUT=flow``. For release 1.3, release 1.2's layouts are first built from its commit (df4582b) in ``build/release_1.2`` by that
commit's own make and scripts. The DEF and GDS of each revision are then compared with those of
run r10 by the hashes in ``runs/release_1_2_base.sha256`` (``scripts/layout_hash.py``, which
zeroes the dates in the GDS headers), and a mismatch stops the build. ``make eco-base-fault``
shows the check refusing a DEF with one cell moved by one site.

``make gds REVISION=A`` (or B) then copies the base database into ``build/gnss_engine/A``,
applies the revision's patch (``flow/metal_eco.tcl``), removes the wires of every net whose
pins changed, and routes them again by incremental global and detailed routing, with antennas
cured by metal jumpers alone. It fails on a router or antenna violation, on any cell that
differs from the start in master, place or orientation, fill included, and on a negative setup
or hold slack in any loaded corner. The stage's report
(``12_metal_eco_report.txt``) lists every net routed again with its wire length and every spare
cell used with its nets. ``make spare-report`` gives the spares left by kind and unit region.

Each revision is then signed off with its own configuration: the same locked limits, the new
RTL, and ``[frozen]`` from that revision's release 1.2 routed DEF with the base layers, the pins
and the outline kept. The ECO's routed netlist is proved equal to the new RTL after resynthesis
(``make eqcheck EQ_DB=build/gnss_engine/A/final.odb``).
