Design review
=============

The plan was reviewed before design work, against the statement of work alone, in three
independent readings: ordinary operation, limits and mode changes, and budgets. Each finding
below came with a failing case worked through the plan with the kit's LEF and Liberty
figures. The plan carries every fix. The last column names the test or run that covers the
finding, and the status of that test is kept in the README's table of results.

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
     - Each reset's state reaches other domains through a two-flop synchronizer. Request,
       address and SRAM pin registers are cleared at a clock edge.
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
