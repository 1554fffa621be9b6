Design review
=============

The plan was reviewed before design work, against the statement of work alone, in three
independent readings: ordinary operation, limits and mode changes, and budgets. Each finding
below came with a failing case worked through the plan with the kit's LEF and Liberty
figures. The plan carries every fix. The last column names the test or run that covers the
finding, and the status of that test is kept in the README's table of results.

A second reading of the plan and the statement of work, after the first full pass, found D14
to D18. Each case was first run on the design as it then stood (commit 92ec094, layout r05),
and the last column gives that result beside the test that now covers the case.

A reading of release 1.1 as a block about to go to tapeout found D19 to D24. They concern what
the base layers must hold for a late fix, and what had been analysed in zero delay or not at
all. Release 1.2 (run r10) carries the fixes.

A reading of the interface as an integrator would use it found D25. Release 1.3 fixes it in
metal alone on release 1.2's base layers.

A reading of release 1.3's power breakdown and of its known limitations, before new base layers,
found D26 to D35. Release 2.0 (run r12) carries the fixes, but for parts of D33 and D35.

A reading of release 2.0's RTL against the interface specification found D36 and D37, and a
search of every crossing between ``clk``, ``axi_clk`` and ``fe_clk`` for the same two causes
found D38 and the second half of D36. Release 2.1 (run r13) carries the fixes in new base layers.

A reading of release 2.1 at its ports found D39, its spare report D40, and a reading of the
interface specification against the design found D41. Release 2.2 (run r14) carries the fixes in
new base layers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The detector at the inverse transform's output needs 1,024 accesses of the
       single-port sum memory in 512 cycles. Streaming costs 11,936 cycles a bin-ms and a
       separate pass 12,448, both over 11,500.
     - high
     - The detector runs during the next millisecond's wipe-off, one point a cycle, with
       reads and writes of the sum memory alternating. The wipe-off alternates ping-pong
       buffers. 11,444 cycles.
     - ``FIGURE bin_cycles`` of the bench run ``workload`` (goal at most 11,500), and the
       sequencer's assertion that no load targets a buffer with an unread result.
   * - D2
     - A folded product that multiplies the difference leg of the last forward stage and the
       lower input of the first inverse stage multiplies address 2k+1 twice and 2k never.
       No correlation peak forms.
     - high
     - The last forward stage routes its sum leg through the multiplier with C[2m]. The
       first inverse stage multiplies the odd input by C[2m+1]. The replica RAMs hold the
       even and odd halves.
     - Bench runs ``workload`` and ``product`` against the bit-exact model: a known code
       delay that is odd in points, with Doppler, and two PRNs in turn.
   * - D3
     - At ``FFT_WIDTH`` 16, \|X\|² reaches 2^31 and eight milliseconds need 34 bits. A
       strong peak wraps after three milliseconds and the triangle fit sees a dip.
     - high
     - \|X\|² is shifted right by 3 (1 at width 15) before the sum, and the sum saturates.
     - Bench run ``fullscale8``: an 8 ms full-scale capture against the model.
   * - D4
     - A one-cycle ``axi_clk`` clear is seen by two ``clk`` edges and can wipe an event set
       at the first. A one-cycle ``clk`` pulse can fall between ``axi_clk`` edges.
     - high
     - Every request and acknowledgement between the two domains is a toggle with held data.
       A clear and a set in the same cycle leave the bit set.
     - Bench run ``registers_race``: a clear that meets an event in the same ``axi_clk``
       cycle, back-to-back writes, and reads of every status register.
   * - D5
     - A reset asserted asynchronously can cut the AXI handshake or an SRAM write in half,
       and a raw reset read by another domain's accept logic can lose a transfer.
     - high
     - Each reset's state reaches other domains through a two-flop synchronizer, and since
       D15 the AXI slave's through the link flags. Request, address and SRAM pin registers
       are cleared at a clock edge, and since D18 the ``clk`` and ``axi_clk`` resets assert
       at an edge too.
     - Bench runs ``reset_core``, ``reset_axi`` and ``reset_fe``: each reset alone in
       mid-traffic, and an access in the first cycle after it ends.
   * - D6
     - A trigger while the front end is in reset, or with ``fe_clk`` stopped, starts a
       capture that never ends, and every later trigger is refused.
     - medium
     - A trigger is refused while the synchronized front-end reset is asserted. A capture
       aborts on that reset or after 2,048 cycles without a word.
     - Bench run ``reset_fe``: a trigger with ``fe_rst_n`` low, and ``fe_clk`` stopped in
       mid-capture.
   * - D7
     - A closed solver clock gate drops window writes. A window access in the solver's read
       cycle feeds the host's word to the multiplier. A solve between the two halves of an
       entry uses half an old position.
     - medium
     - Window requests enable the solver's clock gate and wait while the solver runs.
       Entries are committed whole from a holding register.
     - Bench run ``solver_only``: window accesses during a solve, and a solve started
       between the halves of an entry.
   * - D8
     - Rows sized for 50% of the synthesized area leave out the scan flops and the tree and
       repair buffers, so the routed design lands at 64 to 68%.
     - high
     - The trial outline uses the synthesized area times 1.3. The outline is frozen from the
       routed cell area of the first full pass.
     - The project's utilization check on every placed and routed run, in runs/.
   * - D9
     - Three capture macros stacked with 40 um gaps leave a 72 um channel for 696 pins, and a
       north row of three 784 um macros needs 2,433 um on a 2,370 um die.
     - medium
     - Pin-facing channels are at least 80 um, pinless edges about 10 um. ``u_sum_ram``,
       ``u_satellite_ram`` and ``u_capture_ram3`` stand in one column.
     - The floorplan check in CI, and global routing without overflow in the first full
       pass.
   * - D10
     - An SRAM clock tap 0.5 ns ahead of the register leaves leaves about -0.2 ns of hold on
       A_BM and A_DIN at the slow corner.
     - medium
     - The tap is 0.75 to 1.0 ns ahead, or hold buffers cover the rest.
     - Hold at both corners in the first full pass's sign-off run.
   * - D11
     - A transport register on the solver's operand path would add a cycle and break the
       7-cycle dependency.
     - low
     - No transport stage there. The multiplier sits at the middle of the table's pin edge.
     - Placed timing of that path, and the solver's assertion on the 7-cycle dependency.
   * - D12
     - Revision B's frozen check cannot judge pin order from a netlist start.
     - low
     - Revision A's routed DEF is the frozen start, with ``logic`` and ``pin_order``. A
       project script compares the pin positions.
     - Revision B's sign-off run and the pin comparison script.
   * - D13
     - The locked ceiling of 62,000 cells lets synthesis hold twice the specified size.
     - medium
     - No change. The ceiling allows for synthesis settings. The specified size is held by
       ``FFT_WIDTH`` and by the placed cell count reported against 31,000.
     - The placed cell count in runs/ from the first synthesis on.
   * - D14
     - With ``axi_bready`` and ``axi_rready`` registered at the pin, a master that holds them
       high sees every response twice, because the valid register learns of the handshake a
       cycle late. A master that raises ready for one cycle does not show it.
     - high
     - Already in the design: both readies act on the valid registers through one gate, an
       exception to the pin rule that doc/interface.rst states. No change.
     - Bench run ``registers_race`` (both seeds): about 80 transfers with both readies high in
       every cycle, one response handshake for each accepted address. Passed on 92ec094.
       Fails on a slave that learns of the handshake late (163 handshakes for 81 addresses).
   * - D15
     - A reset of one side of the toggle handshake alone can leave the two toggles unequal,
       so the other side repeats the last access or serves one that nobody sent.
     - high
     - At the specified reset length the design already cleared both toggles, through
       synchronized reset copies. It still depended on that length, and after
       ``axi_aresetn`` the bank could serve a read of address 0 before its copy of the AXI
       reset arrived, which no port shows. The copies are replaced by two link flags
       (doc/plan.rst, AXI slave to register bank): each side holds its toggle at 0 until the
       other is ready.
     - Bench run ``reset_link``: each reset alone, held 300 ns, right after the search
       command and across a held window access, after odd and even access counts, then the
       first access and the whole register map. Passed on 92ec094. Each case fails on its
       own planted fault.
   * - D16
     - ``axi_clk`` reaches its pin through its own chip-level branch, but the block was timed
       with both clocks at time 0. A skew of 150 ps would fail a zero-slack hold path
       between the two clocks at any frequency, and chip-level timing with the block's
       Liberty model cannot see that path.
     - medium
     - The integration notes allow 150 ps of skew between the two pins either way, and the
       constraints add it to the setup and hold uncertainty of every path between the two
       clocks, in both directions.
     - Sign-off timing in ``func`` with the skew. On the r05 layout it gave hold +0.033 ns
       (without it +0.040), so the layout already met it. r06 is signed off with it.
   * - D17
     - Revision B removes about 15 rows (56.7 um) from a 110 um north band, which leaves
       ``u_capture_ram2``'s north-facing pins about 54 um of rows, under the 80 um channel
       rule. Revision A passes first, and moving the macro later means a new floorplan.
     - medium
     - The band over ``u_capture_ram2`` is 136.7 um (the channel and the strip). The west
       arm's pinless gaps shrink to the keep-out to make room. Revision B is not built yet, so
       its strip of 15 rows is fixed in doc/plan.rst.
     - The floorplan check's items ``north band`` and ``revision B channels``, in CI. On r05's
       placement the second failed with 54.36 um. r06 keeps 80.82 um.
   * - D18
     - With resets asserted at once, the AXI slave's state registers clear mid-cycle while
       its request and address registers, which ``clk`` samples without a synchronizer, are
       cleared only at the next edge. Their inputs then change inside the setup window. The
       same holds for SRAM enables and addresses under ``rst_n``.
     - high
     - ``rst_n`` and ``axi_aresetn`` are sampled by their synchronizers and act at a clock
       edge when asserted too, so every register of ``clk`` and ``axi_clk`` changes only just
       after an edge. ``fe_rst_n`` still acts at once, because ``fe_clk`` can stop.
     - Bench run ``reset_link`` drops each pin between edges and checks that ``irq`` and the
       AXI outputs hold until the second edge, and a monitor in every run fails on any
       output change away from a clock edge. Failed on 92ec094 (``irq`` changed 3.478 ns
       after a ``clk`` edge). Zero-delay simulation cannot show metastability itself.
   * - D19
     - No spare cells stand in the layout, so any logic change after tapeout needs new base
       layers in both revisions.
     - high
     - Spare modules (one gate of each kind and a reset and scan flop) lie within 150 um of
       every logic register, and flop banks give each unit's region 32 spare flops
       (``flow/spares.tcl``). A metal-only ECO stage reconnects them from a reviewed patch
       (``flow/metal_eco.tcl``, ``eco/``).
     - ``make spare-report`` for each revision, and the rehearsed metal-only ECO of revision A
       in r10 with its own sign-off, ``[frozen]`` base layers, equivalence and bench.
   * - D20
     - Software cannot tell one metal spin from another, since the ID register is a fixed
       constant.
     - medium
     - REVISION at 0x02C reads an 8-bit METAL_REVISION field. Each bit is a tie cell with its
       partner of the other value placed beside it, both kept by synthesis and layout.
     - Bench run ``registers_race`` with ``+metal_revision``, the functional gate-level run,
       and the rehearsal, which flips the field to 1 by wiring alone.
   * - D21
     - The gaps between cells hold plain fill alone, with no decoupling capacitance, and only
       static IR drop is analysed.
     - medium
     - Decap cells fill every gap that takes one before detailed routing, and the ECO rounds
       set them back around new cells. Their capacitance comes from a transistor-level run of
       the kit's netlist.
     - ``make cell-breakdown`` gives the decap cells and their capacitance for each revision;
       sign-off's drc checks Metal1 around them. Dynamic IR drop is still not analysed.
   * - D22
     - The router's repair warns that switching neighbours could move the root net of the core
       reset tree in revision A by 0.63 of the supply. The tree drives asynchronous ``RESET_B``
       pins, and no sign-off check covers crosstalk.
     - high
     - Trunk nets of the reset trees get repeaters every 400 um and three times the least
       spacing. The port buffer of each reset input is held at ``buf_8`` under dont_touch,
       after the warning moved to that net once the trunk was cured.
     - The router's logs of both revisions, searched for the warning by the run record.
   * - D23
     - In ``shift`` the worst path is ``rst_n`` into the capture and FFT registers through 24
       to 31 buffers of repair chains rather than through the planned reset tree.
     - medium
     - In r09 the scan mux already fed the planned tree in both modes, and the 24 to 31 cells
       of those path reports count the clock path too. Between the port buffer and the mux,
       though, stood four repair buffers. That way is now planned as well, with its buffers
       under dont_touch.
     - ``make reset-report`` in ``func`` and in ``shift``, for each revision.
   * - D24
     - Scan shift and the routed netlists have been simulated in zero delay only.
     - medium
     - Gate-level runs of both revisions with SDF from sign-off's parasitics at the slow and
       fast corners, with timing checks on.
     - ``make gatesim`` (scan shift through all chains at 25 MHz, and a functional run at
       115 MHz with the revision field and one Doppler bin) and ``make gatesim-fault``.
   * - D25
     - A satellite-table window access made while SOLVE_BUSY is set is held with no
       response until the solve ends, up to 2.7 million core cycles (23.8 ms). An interconnect that
       times out a silent slave, or a debugger that reads the table during a solve, sees a
       bus fault or a hang.
     - high
     - Such an access completes at once with SLVERR and no effect, and COMMAND_ERROR is
       not set. Release 1.3 makes the change with five spare gates in each revision.
     - The bench run ``window_during_solve`` (it fails on release 1.2's RTL), the changed
       cases ``solver_only`` and the reset cases, and the functional gate-level run of both
       ECO netlists.
   * - D26
     - The workload draws 29.33 mW in A and 29.74 mW in B at the typical corner, for a block
       on a battery. Registers take 12.5 mW of it, and most of that is the clock pins of
       enabled registers whose value seldom changes: the SRAM wrappers' output registers, the
       register bank, the capture's write data and timestamp, and the detector's sums and
       peaks. Their clocks run in every cycle, so the tree's leaves toggle behind them too.
     - high
     - 22 clock gates (``gnss_clock_gate``), one in each SRAM wrapper, four in the register
       bank, three in the capture and three in the detector, clock those groups only in the
       cycles that can load them, and open in reset. Each group keeps its own load condition, so an extra
       edge changes nothing.
     - ``make power-breakdown`` before and after, sign-off's ``power`` on the workload (r12),
       the bench, sign-off's mutants, equivalence of the routed netlists, and the scan shift
       runs through the gated flops.
   * - D27
     - Every SRAM wrapper holds A_REN at the inverse of A_WEN, so REN is high in every idle
       cycle and during writes. The kit's model then charges 0.32 pJ for each idle clock edge
       and 47.6 pJ for a write, which is 42.3 pJ with REN low. The FFT's four ping-pong RAMs
       write in half of their 1.4 million accesses a millisecond.
     - medium
     - A_REN is ``enable & ~write``, so it is high only on a read.
     - The SRAM lines of ``make power-breakdown`` before and after, the bench, and the
       gate-level functional runs with the kit's SRAM models.
   * - D28
     - Synthesis built the core reset's scan multiplexer partly as a term NAND(stage2,
       ``rst_n``) that no gate of ``scan_mode`` blocks, so sign-off's crossing check sees
       ``rst_n`` reach the core's registers past the synchronizer in ``func``. Release 1.3
       listed it as a crossing of its own.
     - medium
     - Each reset synchronizer's scan multiplexer is the kit cell ``sg13g2_mux2_1``, placed by
       the RTL and kept by synthesis, and the crossing entry is gone.
     - Sign-off's ``crossings`` with the entry removed (r12), equivalence, and the reset
       report in ``func`` and ``shift``.
   * - D29
     - The functional gate-level judge passes over every timing-check violation at a scan data
       input, on the ground that ``scan_en`` is low. Nothing checks that it was.
     - low
     - The bench logs ``scan_en``, and a violation at SCD is passed over only where the port
       was low from 50 ns before it.
     - ``make gatesim-judge-fault`` in CI, on a planted violation inside a ``scan_en`` pulse.
   * - D30
     - The solver's multiplier sits on the north edge in release 1.2's placement, far from the
       satellite table whose operands it takes, and revision B's worst setup path runs
       through it (+0.127 ns). Finding D11 wanted it at the middle of the table's pin edge.
     - medium
     - The multiplier is fenced in the solver channel at the table's pin edge during global
       placement, and the channel's west mouth, through which some 530 nets leave, is held
       to 20% density. The north band gives the channel 25.5 um (110 to 84.5 um; revision B still
       moves no macro and keeps seven rows over ``u_capture_ram3``), since at 153 um the
       channel's global routes ran one to three edges over the derated capacity. The east
       and south pins keep release 1.3's places.
     - Sign-off's setup at the slow corner with both Liberty revisions (r12), the worst paths
       in the run record, and the floorplan check's ``north band`` item in CI.
   * - D31
     - Revision B's global routing left 137 edges over the derated capacity at the east end of
       ``u_capture_ram2``'s pin channel, and the route stage accepted up to 256 in B and 32
       in A.
     - medium
     - The route stage stops on any edge over the derated capacity in both revisions. Via
       stacks keep 85 um from macro sides and off the channels between macros, the Metal5
       straps are cut back over those channels, and global placement aims its routability
       at 85% of the capacity, since the tree and repair add routes later.
     - The route stage of both revisions (r12).
   * - D32
     - A via-stack keep-out beside ``u_capture_ram2`` cut a rail off its TopMetal1 strap, so
       the rail was fed from one end for 107 um, and a clock buffer at the open end doubled
       the static drop.
     - low
     - Every rail keeps the stack of its net nearest each of its ends, outside the keep-outs.
     - Sign-off's ``ir`` on both revisions, with the worst instance in the run record (r12).
   * - D33
     - The spares reached every register within 160 um, where the statement of work asks for
       about 150 um, and the metal fix of release 1.3 used up spares near the register bank.
     - low
     - Spare modules are placed to a 130 um cover, and the spare report holds every register
       within 150 um of a spare of each kind, flop banks included. A column of the candidate
       grid whose highest place falls in a keep-out gets a place in the highest spare row,
       which covers the north band over ``u_capture_ram3`` (D40).
     - ``make spare-report`` on both revisions (r14), and its planted cases in CI.
   * - D34
     - The placed utilization bound of the placement check (48.3%) predicted release 1.2's
       routed 50%, and release 1.3's RTL placed over it, which stood as a known miss.
     - low
     - The bound is derived again from release 2.0's growth from placement to routing.
     - The placement check in CI, with no known miss.
   * - D35
     - The router's repair warns that switching neighbours could move a trunk net of revision
       B's core reset tree by 0.67 of the supply, ahead of the registers' reset pins.
     - medium
     - In revision B each tree root goes back beside its synchronizer's scan mux and each trunk
       repeater of the upper leg halfway between its driver and its loads. The AXI tree's root
       net warned at 0.67 before the first. An extra repeater on every trunk net over 300 um
       left nine gcell edges over the derated capacity, so it was not kept. Revision A shows no
       warning. Release 2.2's B warns on a trunk net of the held lower leg at 0.63 to 0.64 and
       on a tree net that climbs from the lower leg into the upper at 0.69.
     - The router's logs of both revisions, searched by the run record (r14); open in B.
   * - D36
     - The AXI slave learns of the core reset through ``bank_ready``, which the register bank
       clears one ``clk`` edge after the core reset asserts. With ``rst_n`` falling while
       ``axi_clk`` is low, the slave raises ``axi_arready`` at an edge at which the core is
       already in reset, and accepts the address at the third ``axi_clk`` edge after the fall,
       2.06 to 2.44 cycles after it. The bank learns of the AXI reset through ``slave_ready`` in
       the same way, one ``axi_clk`` edge late.
     - medium
     - The slave sees ``bank_ready`` qualified with the core reset, and the bank sees
       ``slave_ready`` qualified with the AXI reset synchronizer's last stage, so each side stops
       at the edge at which the other enters reset. The timing at release is unchanged.
     - Bench run ``reset_link`` (its last sweep, both halves of ``axi_clk``), ``make link-bench``
       and ``make reset-capture-mutants``.
   * - D37
     - After ``fe_clk`` stops with a word half packed, a restart under a pending capture pushes
       the old word at the edge at which ``packing`` falls. The write pointer and ``packing``
       cross to ``clk`` through separate synchronizers, and when the pointer's resolves one
       edge later, word 0 of the capture holds 15 old samples and every later sample is stored
       16 places late.
     - medium
     - The copy of ``packing`` that returns to ``clk`` falls one ``fe_clk`` edge after
       ``packing``, so such a word crosses a whole ``fe_clk`` period ahead of it and is drained
       before the enable rises.
     - ``make capture-bench`` (the write pointer's synchronizer held one edge late) and ``make
       reset-capture-mutants``.
   * - D38
     - After a core reset through which ``fe_clk`` stays stopped, the FIFO's write side keeps
       its pointer while the read side restarts from zero, and the synchronized pointer and
       ``fe_active`` arrive at the same ``clk`` edge. A trigger right after the release opens
       the capture while the old words are popped, and stores them first.
     - low
     - The capture enable also waits for the FIFO to be empty.
     - ``make capture-bench`` (its core reset case) and ``make reset-capture-mutants``.
   * - D39
     - After a core reset during which ``fe_clk`` stops after the first or second of its edges
       that follow the reset's effect, the FIFO's write side keeps its pointer through the
       release and clears it only when ``fe_clk`` restarts, while the read side has restarted
       from zero. The read side takes that backward step as up to seven words, and a capture
       triggered before the restart stores them first: with the write pointer at 1, old words
       fill capture words 0 to 6 and every sample is stored 112 places late.
     - medium
     - The FIFO's two sides restart together by a handshake. Either reset holds the read side
       cleared and withdraws the write side's release. The write side clears its pointer at an
       ``fe_clk`` edge and answers, and the read side opens only after the write side has been
       let go again. No reset alone clears the write pointer.
     - Bench run ``reset_core`` (``fe_clk`` stopped after the first and after the second edge),
       ``make capture-bench`` and ``make reset-capture-mutants``.
   * - D40
     - Release 2.1's layouts left 145 registers of A and 41 of B beyond 150 um of a spare of
       one kind, the farthest 390 um and 352 um away, where release 2.0 had 152 and 61, the
       farthest 362 um and 337 um. The solver registers in the north band over
       ``u_capture_ram3`` had no candidate place, since the band between that macro's keep-out
       and the highest spare row is narrower than the 50 um grid.
     - medium
     - Each grid column whose highest place falls in a keep-out gets a candidate in the highest
       spare row, and a module's cells are set centred on its place. No module goes within
       70 um of ``u_capture_ram2``'s north-east corner, round which its read buses turn, and
       global placement holds the west mouth of the band over ``u_capture_ram3`` to 20%.
     - ``make spare-report`` on both revisions, with no listed miss: every register within
       150 um of a spare of each kind, the farthest 144.3 um (A) and 138.8 um (B) away (r14).
   * - D41
     - The interface specification moved the first stored sample to the fifth edge only for a
       trigger taken less than 20 cycles after CAPTURE_BUSY clears. After ``fe_clk`` stops
       during a capture, packing stops only by the third edge after the restart, so a trigger
       taken while it is stopped, hundreds of cycles after the abort, also stores from the
       fifth edge.
     - low
     - The specification's Capture section gives the condition that the design uses: a trigger
       taken before the previous capture's packing has stopped.
     - ``make capture-bench`` (its first case: edge 5 after the restart with the write pointer
       aligned and late, and edge 4 after a trigger taken between the first and second edges).
