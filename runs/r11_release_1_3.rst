r11: release 1.3, a window fix in metal alone on release 1.2's base layers
==========================================================================

Release 1.2 held a satellite-table window access made during a solve, with no response, until
the solve ended (finding D25). r11 changes the interface so that such an access completes at
once with SLVERR and no effect, and makes the change in both revisions with spare gates and
new metal on release 1.2's base layers. METAL_REVISION reads 1. Both revisions were built
from release 1.2's commit, patched, and signed off by ``make signoff`` in a clean clone of
commit 26339b4. Later commits add checks, pictures and notes, and change no layout.

The change
----------

The register bank's window decode (``_33546_``, an AOI22 whose output is low for a
TABLE_DATA_HI write or a TABLE_DATA_LO read that is being served) is the one place where the
window access exists as a single net. The patch takes its three loads onto a copy gated by
``solve_busy``, so a blocked access is acknowledged by the bank's ordinary path, which already
answers an unmapped address at once and a TABLE_DATA_LO read with 0. A mux sets ``ack_error``
for it, and the upper half of the holding register loses its load while a solve runs. The
RTL says the same (``eco/window_slverr/rtl.patch``), and equivalence ties the two.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare gate
     - Inputs
     - Drives
   * - window access, high
     - ``inv_0``
     - ``_33546_/Y``
     - the NAND2 and the mux select
   * - ~(access & ~solve_busy)
     - ``nand2_1``
     - the inverter, ``rebuffer9040/Y`` (~solve_busy)
     - ``_33564_.B``, ``_65546_.A``, ``_65547_.B1``, which took ``_33546_/Y`` before
   * - solve_busy & rst_n
     - ``nor2_2``
     - ``_33261_/Y`` (~rst_n), ``rebuffer9040/Y``
     - the mux's A1
   * - ack_error's set term
     - ``mux2_6``
     - A0 the old term ``_65734_/Y``, S the window access
     - ``_65735_.B1``
   * - holding register's upper load
     - ``a21oi_3``
     - ``solve_busy`` on A1 and A2, ``_33480_/Y`` (~TABLE_DATA_HI)
     - ``_40397_.A2``, which took the decoded TABLE_DATA_HI before

Revision A uses spare module 19, whose cells stand 5 to 25 um from the decode. In revision B
the nearest module is module 2, about 110 um east of it, and the patch is otherwise the same
netlist edit, since B keeps A's instance names. The fix needs no state, so no spare flop is
used and scan loses nothing. Bit 0 of METAL_REVISION moves from its tie-low cell to the tie-high
cell beside it, and the tie-low cell keeps its output on a net of its own.

Base layers
-----------

``make gds`` first builds release 1.2 from df4582b in ``build/release_1.2`` with that commit's
own make, and compares the routed DEF and GDS of each revision with r10's. The hashes are those
of r10's own files (``runs/release_1_2_base.sha256``, the GDS with its header dates zeroed),
and the rebuilt base matched all four::

   base A/final.def matches: d3ebc6ffe31efa7de4adb29b4c019750eb42a1459dfebbb4a0e57513420856d4
   base A/final.gds matches: dc5473009983387b6c934b30fc92697c6e711d60641ed70c70e5a33175da5019
   base B/final.def matches: 6babdaacc8a984671e7fae4518ec44d5dda20578083d4beb51344ac617ece500
   base B/final.gds matches: 836123d3e9a0d6357e8f5d84a9226237331263e4ec41256b97528ff0276c1ad7

To see the stage stop, revision A's base DEF was copied with ``spare_m19_inv_0`` moved by one
site (0.48 um) and ``make gds REVISION=A`` was pointed at it::

   FAIL A/final.def: .../release_1.2/build/gnss_engine/A/final.def hashes to 28a96056c7f1b01c...,
        the recorded base is d3ebc6ffe31efa7de4adb29b4c019750eb42a1459dfebbb4a0e57513420856d4
   base A/final.gds matches: dc5473009983387b6c934b30fc92697c6e711d60641ed70c70e5a33175da5019
   make: *** [tools/eco.mk:73: .../gnss_engine/A/11_base.odb] Error 1

``make eco-base-fault`` repeats this on a small case in CI.

ECO stage
---------

``flow/metal_eco.tcl`` applies the revision's patch to a copy of the base database, removes the
wires of every net whose pins changed, and routes those nets again by incremental global and
detailed routing, with antennas cured by metal jumpers alone. Each revision took about five
minutes. From the stage's reports (``12_metal_eco_report.txt``, ``12_metal_eco_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Nets routed again (new eco_* nets among them)
     - 15 (5)
     - 15 (5)
   * - Wire of the routed nets
     - 836 um
     - 2,200 um
   * - Spare cells used
     - 5, module 19
     - 5, module 2
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0 (two Metal2 shorts in the first pass)
   * - Cells changed in master, place or orientation, fill included
     - 0 of 121,418
     - 0 of 110,054
   * - Worst setup / hold of the flow, every loaded corner, before and after
     - +0.848 / +0.064 ns, unchanged
     - +0.127 / +0.072 ns, unchanged
   * - Worst slack through the new nets, setup / hold
     - +1.935 / +0.298 ns
     - +1.466 / +0.322 ns

The nets routed again are the five new ones, the inputs that the spare gates now load
(``_00955_``, ``_00889_``, ``_33143_``, ``_00670_``, ``u_solver.solve_busy`` and ~solve_busy),
the decoded TABLE_DATA_HI net that ``_40397_`` left, the two tie nets of the module, and
METAL_REVISION bit 0, whose tie-high driver stands beside the old tie-low one. Revision B's
longest new net, ``eco_ack_error_set``, runs 176 um from the module to ``_65735_``, and
``u_regs.metal_revision[0]`` keeps its 493 um from the tie cells to the read multiplexer. No
repair was needed, so no spare buffer or inverter went into timing, and the stage would have
stopped on a negative slack. ``doc/images/gnss_engine_A_eco.png`` and ``_B_eco.png`` show the
change.

The ECO routed netlist of each revision is EQUIVALENT to the new RTL after resynthesis
(``make eqcheck EQ_DB=build/gnss_engine/A/final.odb``, and B), with ``scan_en`` held at 0 and
the scan outputs taken off both sides, as for every release.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clean clone signed both revisions off side by
side, each with its own configuration, the same locked limits and ``[frozen]`` from that
revision's release 1.2 routed DEF with the base layers, the pins and the outline kept::

   SIGNOFF PASS gnss_engine: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gnss_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, kit's Liberty 0.1.4)
     - A r10
     - A r11
     - B r10
     - B r11
   * - Setup, worst over modes and corners (ns)
     - +0.849
     - +0.849
     - +0.127
     - +0.127
   * - Hold (ns)
     - +0.049
     - +0.049
     - +0.067
     - +0.068
   * - Setup / hold with 0.1.3, the flow's corners (ns)
     - +0.934 / +0.081
     - +0.934 / +0.081
     - +0.400 / +0.095
     - +0.400 / +0.095
   * - Cells added, removed, resized, moved
     - (r10 has no base)
     - 0, 0, 0, 0
     - (frozen against A)
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 15
     -
     - 16
   * - Wire length (um), vias
     - 2,864,514, 353,531
     - 2,864,721, 353,568
     - 2,737,189, 354,251
     - 2,738,824, 354,302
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
   * - DRC and router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Synthesized cells (sign-off's count)
     - 37,878
     - 38,079
     - 37,878
     - 38,079

Sign-off counts 16 nets rerouted in B against the stage's 15, because the detailed router also
moved ``_15564_`` to clear the two Metal2 shorts of its first pass. ``make eco-routes`` now lists
such nets beside the patch's. The synthesized count grew by 201 cells because synthesis of the
changed register bank restructured more than the change itself; it is the reference of the
equivalence checks and does not enter the layouts.

``signoff run --release`` then passed on the same layouts, in the working tree with the record
of the clone's runs, each alone at ``-j 4`` (A 64 minutes at a peak of 10.0 GiB, B 58 minutes
at 10.7 GiB, side by side)::

   SIGNOFF PASS gnss_engine: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gnss_engine_b: 31 passed; not applicable: rebuilt, levels, faults

Bench
-----

The specification changed for a window access during a solve, so the bench's expectations
changed there, and only there:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - Now
   * - ``solver_only``, TABLE_DATA_HI write during a solve
     - held, then OKAY; TABLE_INDEX entry+1; the entry takes the new value
     - SLVERR with SOLVE_BUSY still set; TABLE_INDEX and the entry unchanged; a later
       TABLE_DATA_HI write commits the new value from the kept holding register
   * - ``solver_only``, TABLE_DATA_LO read during a solve
     - held, then OKAY with the entry's low half
     - SLVERR with data 0 and SOLVE_BUSY still set; both halves read back after the solve
   * - ``solver_only``, response limit
     - 200,000 axi_clk cycles for the held accesses
     - the bench's usual 2,000
   * - ``reset_link``: ``axi_aresetn`` during a window write in a solve
       (``axi_reset_in_window_write``, was ``axi_reset_in_held_write``)
     - reset 20 clk cycles after the accept edge, the held write then committed once
     - reset at the accept edge, since the refused write answers within 6 axi_clk cycles;
       TABLE_INDEX and the entry unchanged
   * - ``reset_link``: ``rst_n`` during a window access in a solve
       (``core_reset_in_window_access``, was ``core_reset_in_held_access``)
     - the entry may hold its old or its new value
     - the entry must hold its old value (tighter)
   * - every run
     - METAL_REVISION expected 0 by default
     - ``+metal_revision=1``

The new run ``window_during_solve`` makes, during a solve, a TABLE_DATA_HI write and a
TABLE_DATA_LO read, and expects SLVERR within the 6 axi_clk cycles that an unmapped access
takes in the same run, read data 0, SOLVE_BUSY still set, TABLE_INDEX unchanged, IRQ_STATUS
left at 0 (no COMMAND_ERROR), and, after the solve, all 64 entries unchanged, the holding
register as it was, and the model's solution. A TABLE_DATA_HI read and a TABLE_DATA_LO write
during the same solve keep their behaviour. On release 1.2's RTL (with
``+metal_revision=0``) it fails::

   window_during_solve: BENCH FAIL: write of 0x088 got no response (cycle 8757, 76148000)
   solver_only:         BENCH FAIL: write of 0x088 got no response (cycle 21265, 184917000)
   reset_link:          BENCH FAIL: read of 0x028 got no response (cycle 54731, 475938000)

and all twelve runs pass on the new RTL, with coverage of 99.2% of lines and 98.4% of
branches. Removing the held access left one line uncovered, where an AXI reset catches a
window access inside the register bank. ``reset_axi`` now makes a TABLE_DATA_LO read that
``axi_aresetn`` catches one edge after its accept.

The run ``solve_length`` (not in the default list) measures four solves against the solver's
schedule, which the specification gives. The longest, 12 slots, 64 candidates and 255 sweeps,
took 2,737,476 core cycles in SOLVE_CYCLES, 23.8 ms at 115 MHz, as the schedule predicts, in
21 s of simulation.

Mutants
~~~~~~~

``make window-mutants`` (in CI) runs ``window_during_solve`` and ``solver_only`` on nine
mutants of the new lines of ``rtl/gnss_regs.sv`` (``tests/mutants/window_slverr.txt``) beside an
unchanged control. The control passes and every mutant is killed, in 13 s:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Killed by
   * - ``window_start`` without the busy term, or with busy instead of not busy
     - both runs: the TABLE_DATA_HI write gets no response
   * - ``window_blocked`` stuck at 0, or set when no solve runs; ``ack_error`` without the
       blocked term
     - both runs: response OKAY, SLVERR expected
   * - the holding register's upper half loading during a solve
     - ``window_during_solve``: the holding register is wrong after the solve
   * - the holding register's upper half loading only during a solve
     - both runs: a wrong solution
   * - the lower half refused during a solve as well
     - ``window_during_solve``
   * - ``ack_error`` set by any access during a solve
     - both runs: an IRQ_ENABLE write gets SLVERR

Three more mutants were left out because they are equivalent: ``ack_error`` set by
``window_access`` (it is loaded only where ``window_start`` is low, and there the two agree),
``window_blocked`` as ``window_access`` alone, and the holding register's gate written with
``window_start`` or ``~window_blocked``. A trial run showed all three surviving.

Sign-off's own mutant draw passes at 28 of 30 and 19 of 20 in control logic, with the three
known survivors. No draw of it fell on the new logic. Two further draws (``--seed 2`` and
``--seed 3``), made before the ``reset_axi`` addition, failed at 23 and 25 of 30. None of their
survivors is in the new logic: they lie in the FFT, capture, detector, solver pipeline,
sequencer and AXI slave, and one (``bank_ready`` stuck at 1) is on a line that release 1.2
shares. They are listed as open.

Gate-level runs
---------------

``make gatesim`` ran each ECO netlist with SDF written from sign-off's parasitics of r11, late
delays at the slow corner and early ones at the fast corner, with timing checks on. Every run
annotated all 102,612 timing checks and fully annotated every instance but the 12 SRAMs. The
functional run now ends with a solve: it reads REVISION, starts a solve of five slots, one
candidate and one sweep (``tests/cases/short_solve``, written by
``tests/gatesim/gen_solve_case.py`` from the model), and makes a TABLE_DATA_HI write and a
TABLE_DATA_LO read during it. In every run both were answered after 11 axi_clk cycles, as
ordinary accesses are, with SLVERR, read data 0, SOLVE_BUSY still set, and TABLE_INDEX, the
entry and the holding register unchanged, and the solution matched the model's.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Simulated
     - Wall time (A / B)
     - Result, timing-check violations
   * - Scan shift, 8 chains at 25 MHz
     - slow / fast
     - 31.6 us
     - 9 s, 6 s / 12 s, 6 s
     - PASS, none
   * - Functional at 115 MHz: register access, one Doppler bin, REVISION = 1, a solve of 455
       cycles with the refused window accesses
     - slow
     - 434.4 us (49,949 clk cycles)
     - 81 s / 92 s
     - PASS; A 2 at synchronizer first stages and 1 at a scan data input, B 4 at synchronizer
       first stages
   * - The same
     - fast
     - 434.4 us
     - 75 s / 70 s
     - PASS; A 1 at a synchronizer first stage, B none

The violation at a scan data input is the setup check of ``u_capture.packed_samples[38]``'s SCD
pin (limit 472 ps, short by 29 ps). That SCD comes through a lockup latch from the solver's
multiplier, which toggles during the solve, and with ``scan_en`` low the flop takes D. The kit's
models check SCD whatever SCE is, so the functional judge passes over a setup or hold violation
whose limit is an SCD limit of that flop, and counts it. The scan runs get no such exception.
The same run on release 1.2's netlist of revision A fails on all nine window checks at both
corners, for instance::

   TABLE_DATA_HI write during the solve: response 00, expected SLVERR
   TABLE_DATA_HI write during the solve: answered after 441 cycles, an ordinary write took 11
   TABLE_DATA_LO read during the solve: 0x009590f6, expected 0x00000000

``make gatesim-fault`` still fails its three planted faults as it must (r11, revision A).

Items carried from release 1.2
------------------------------

Correlation
~~~~~~~~~~~

The r10 record put the typical corner's miss of ``make correlation`` on the core reset's
recovery at ``u_fft.replica_run``. That check agrees within 1 ps (6.914 ns in the flow, 6.915 ns
in sign-off). The worst func/typ setup path of both tools is ``u_regs.irq$_DFF_PP0_/CLK`` to
the port ``irq``, and the two differ in the required time alone:

.. list-table::
   :header-rows: 1

   * -
     - Flow
     - Sign-off
   * - Clock arrival taken at the output delay's reference pin
     - 1.328 (early)
     - 1.511 (late)
   * - Reconvergence credit
     - +0.014
     - 0
   * - Required time
     - 5.863
     - 6.033
   * - Slack
     - 3.321
     - 3.490

The port budgets set each output delay from a reference register's clock pin. Sign-off takes
that pin's arrival on the side of the data path, late for setup and early for hold, with no
reconvergence credit. The router's timer took it as a capturing clock, early for setup and late
for hold. Every output of every mode and corner read up to 0.27 ns worse in the flow, and only
func/typ showed it, since there alone the worst path ends at an output. The corners session
(``flow/corners.tcl``, read by no layout stage) now restates each such delay against its clock
less the pin's arrival on the side that it checks. The bound stays at 0.1 ns.

``make correlation`` in the clean clone, the flow's slack beside sign-off's for every mode and
corner, and the flow's with the older library 0.1.3 (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - A flow
     - A sign-off
     - B flow
     - B sign-off
   * - func, slow, setup
     - 0.848
     - 0.849
     - 0.127
     - 0.127
   * - func, typ, setup (r10: A 3.321 against 3.490)
     - 3.489
     - 3.490
     - 3.371
     - 3.372
   * - func, fast, setup
     - 3.783
     - 3.812
     - 3.790
     - 3.820
   * - shift, slow, setup
     - 16.398
     - 16.398
     - 16.053
     - 16.031
   * - hold, worst of both modes and all corners
     - 0.048
     - 0.049
     - 0.067
     - 0.068

Every slack of both revisions is within 0.03 ns of sign-off's, and the check passes on both
(``PASS every slack within 0.1 ns of sign-off's, and none negative with the older cell
library``). The remaining 0.03 ns at func/fast setup is on a half-cycle path into a scan lockup
latch and was not looked into. ``make correlation-fault`` still fails its two planted cases.

Memory and time of ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In r10 the kernel's out-of-memory killer stopped revision B's sign-off, with three sign-off
runs and CI on the machine's 47 GB. ``make signoff`` now wraps each revision's job, its
sign-off and then its own checks, in ``scripts/peak_memory.py``, which samples the resident
memory of the job's whole process tree every second (shared pages count once for each process,
so the figure errs high). It runs the two jobs side by side only when the free memory holds two
at ``SIGNOFF_PEAK_GIB`` (16 GiB, the measured peak rounded up), and one after the other
otherwise.

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 26339b4 ran to its end with no hand
in it, from 02:07 to 04:28, 140 minutes, beside CI for the first half hour and the two
``--release`` runs for the last half:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - Release 1.2's base of A, then of B, from df4582b
     - 7 and 8 minutes
     -
   * - Metal ECO of A and of B, synthesis of the new RTL
     - 2 minutes each, and under a minute
     -
   * - Revision A: sign-off (83 minutes) and its own checks
     - 118 minutes
     - 14.3 GiB
   * - Revision B: sign-off (73 minutes) and its own checks
     - 109 minutes
     - 15.5 GiB
   * - Closing checks: four-state run, pin comparison, planted faults
     - 3 minutes
     -

The free memory held two jobs, so the sign-offs ran side by side. The strict antenna deck took
about 28 minutes of each revision's own checks.

``cells_removed``
~~~~~~~~~~~~~~~~~

The rehearsal's patch disconnected the output of ``u_regs.u_metal_revision.u_bit0_drive``, its
only pin in use. The DEF kept the cell, but the netlist that sign-off writes lists it with no
pin, and the frozen comparison counted it as removed. Sign-off's ``--only frozen`` on the
rehearsal's layout gave ``cells_removed`` 1. On a copy of that DEF in which the cell's output
keeps a net of its own with no load, as synthesis leaves the open output of ``u_bit0_spare``, it
gave 0, with ``cells_added``, ``cells_resized`` and ``cells_moved`` 0 in both. The ECO stage now
leaves a disconnected output on such a net (``eco_open_...``), and removes a net left with no
pin (``_33160_``, the old open net of ``u_bit0_spare``).

Static IR drop
~~~~~~~~~~~~~~

The grid, the feed points and the power run of r10 are those of r09 (``flow/pdn.tcl`` and both
feed-point files are unchanged), and the total power fell from 29.48 to 29.33 mW, so the cause
is local. East of ``u_capture_ram2`` the via-stack keep-out (halo plus 40 um) takes in the
TopMetal1 strap at x = 839.28 um for every rail within 45 um of the macro's height. The VDD rail
at y = 1326.78 um therefore runs 107.5 um from the halo at x = 807.36 um to its first via stack
at x = 914.88 um, fed from one end. In r10 the clock tree placed ``clkbuf_4_2_0_clk``
(``sg13g2_buf_8``, 26.1 uW) 4.3 um from the open end, and 1.63 mV of the 1.74 mV drop lies
along that rail::

   x 811 um  1.19826 V    x 840 um  1.19883 V    x 870 um  1.19928 V    x 912 um  1.19989 V

In r09 the same stretch of row held no clock buffer, drew 0.1 uW, and read 1.199991 V. In
revision B the tree's twins ``clkbuf_leaf_44_clk_twin_69`` and ``_70`` (10.9 and 11.4 uW)
stand at the same open end one rail lower. Decap cells add 0.04 mW of leakage, and spare and
tie cells draw nothing. The drop stays 20 times under the 3% limit, and no fix was tried.

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Worst drop
     - Where
   * - r09 A
     - 29.48
     - 0.849 mV (0.071%), VSS
     - west end of a rail over ``u_capture_ram2``
   * - r10 A
     - 29.33
     - 1.739 mV (0.145%), VDD
     - ``clkbuf_4_2_0_clk`` at (811.7, 1323.0) um
   * - r09 B
     - 29.80
     - 1.185 mV (0.099%), VSS
     - west end of a rail over ``u_capture_ram2``
   * - r10 B
     - 29.74
     - 1.579 mV (0.132%), VDD
     - two tree twins at x 823 to 829 um, y 1224.7 um

The figures of r09 come from its sign-off reports, kept from release 1.1, and release 1.1 was
rebuilt from 01a2c22 to read its layouts: both routed DEFs came out identical to r09's. The
cause was read from the reports, and no IR run was made with the buffer moved.

Worst paths and revision B's setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst paths of r10, from sign-off's timing reports, all end in the solver:

.. list-table::
   :header-rows: 1

   * - Revision
     - Check
     - Mode, corner
     - Start
     - End
     - Slack
   * - A
     - setup
     - func, slow
     - ``u_solver.u_multiplier.multiplier[0]``
     - ``u_solver.u_multiplier.partial_low[45]`` (D)
     - +0.849
   * - A
     - hold
     - shift, fast
     - port ``scan_in[6]``
     - ``u_solver.u_multiplier.multiplicand[28]`` (SCD)
     - +0.049
   * - B
     - setup
     - func, slow
     - ``u_solver.u_multiplier.multiplicand[21]``
     - ``u_solver.u_multiplier.partial_high[46]`` (D)
     - +0.127
   * - B
     - hold
     - shift, fast
     - port ``scan_in[5]``
     - ``u_solver.stage_column[0][0]`` (SCD)
     - +0.067

r09's worst path of revision B (``frequency[2]`` to ``frequency_triple[31]``) has +0.683 ns in
r10. The new worst path lies in the solver's multiplier, which r10's global placement put on
the north edge: its registers are centred at (765, 1335) um, against (1241, 856) um in r09, with
part of the operand logic over ``u_capture_ram2``, 300 um away. Revision B's strip moved
``multiplicand[21]`` 113 um and ``partial_high[46]`` 133 um south while that logic stayed under
the north edge, and the net on ``multiplicand[21]/Q`` grew from 68 to 154 fF. B's setup repair
after the tree, which works on placement estimates, resized 3,435 cells, 1,480 of them down,
among them ``multiplicand[21]`` (``sdfrbpq_2`` to ``_1``) and ``rebuffer9206`` (``buf_2`` to
``_1``, 146 fF). The same path, slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Layout
     - Launch
     - Capture
     - Reconvergence
     - Setup
     - Data (of it wire)
     - Slack
   * - r09 A
     - 2.449
     - 2.092
     - 0.253
     - 0.339
     - 6.048 (0.037)
     - +1.942
   * - r09 B
     - 2.401
     - 2.055
     - 0.248
     - 0.350
     - 6.336 (0.033)
     - +1.651
   * - r10 A
     - 2.402
     - 2.114
     - 0.228
     - 0.341
     - 7.008 (0.064)
     - +1.026
   * - r10 B
     - 2.394
     - 2.082
     - 0.222
     - 0.347
     - 7.871 (0.145)
     - +0.127

Of B's loss of 1.524 ns against r09, the data path accounts for 1.535 ns and the clocks for
about 0.01 ns. No spare, tie or decap cell is on the path. Why global placement moved the
multiplier north, when r10's netlist differs from r09's only by the REVISION register and the
spare and tie cells added at placement, was not traced.

Revision B's global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base layers cannot change, so B's 137 gcell edges over the derated capacity at the east
end of ``u_capture_ram2``'s channel stay. The ECO's incremental global route of B stored no new
congestion marker ("This global route stored no congestion markers. The 137 markers in
category Global route are from an earlier global route"), and detailed routing ended with 0
violations after two shorts on Metal2 in its first pass.

Not run or not checked
----------------------

- Density rules and fill, dynamic IR drop, and crosstalk: no sign-off check covers them, and
  none was run. The router's crosstalk warning on one trunk net of revision B's core reset is
  in the base layers and stays.
- The gate-level runs at the typical corner, with a stopped ``fe_clk``, and of the longest
  solve, which would take hours there. The functional runs make a solve of 455 cycles.
- The bench's ``solve_length`` run is not in the default list and is not part of sign-off.
- The gate-level judge passes over timing-check violations at a flop's scan data input in the
  functional runs, where ``scan_en`` is low and the flop takes D. The kit's models check SCD
  whatever SCE is, and the run of r10's netlist of A had one at ``u_capture.packed_samples[38]``,
  whose SCD comes through a lockup latch from the solver's multiplier. Scan runs get no such
  exception.
- The hand-off views were written by ``flow/views.tcl``, which reads the output delays from a
  reference pin as the router's timer does. Whether that reading reaches the views' timing
  models was not checked; the views check passes.
- Sign-off's extra mutant draws with ``--seed 2`` and ``--seed 3`` fail (23 and 25 of 30), with
  survivors outside the new logic. No test was added for them in this release.
- The IR cause was read from the reports, and no IR run was made with the buffer moved. Why
  r10's global placement put the solver's multiplier on the north edge was not traced.
