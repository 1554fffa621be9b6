Interface specification
=======================

``gnss_engine`` is the snapshot GNSS positioning engine of the asset-tracker chip. The host
configures it and reads its results over a 32-bit AXI4-Lite slave. A trigger from the
always-on timer starts a capture of 1 to 8 ms of 2-bit I/Q samples from the RF front end. A
search then correlates each listed satellite over a list of Doppler bins and writes the best
code phase of each satellite into the satellite table. A solve computes position, clock bias
and coarse time from that table.

This document states what is seen at the ports and in the registers. Arithmetic that the
results depend on is given in the plan (doc/plan.rst, sections "Arithmetic" and "Solver").

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 115 MHz (8.6956 ns).
   * - ``rst_n``
     - in
     - async
     - Core reset, active low.
   * - ``axi_clk``
     - in
     -
     - AXI clock, 57.5 MHz. Made outside the block by dividing ``clk`` by two, rising edges
       aligned with rising edges of ``clk``.
   * - ``axi_aresetn``
     - in
     - async
     - AXI reset, active low.
   * - ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_awvalid``, ``axi_awready``
     - in/out
     - ``axi_clk``
     - Write address channel. ``axi_awprot`` is ignored.
   * - ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``
     - in/out
     - ``axi_clk``
     - Write data channel.
   * - ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
     - out/in
     - ``axi_clk``
     - Write response channel.
   * - ``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_arvalid``, ``axi_arready``
     - in/out
     - ``axi_clk``
     - Read address channel. ``axi_arprot`` is ignored.
   * - ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``, ``axi_rready``
     - out/in
     - ``axi_clk``
     - Read data channel.
   * - ``trigger``
     - in
     - ``clk``
     - Capture trigger from the always-on timer.
   * - ``timestamp[31:0]``
     - in
     - ``clk``
     - Always-on timer value, latched when a trigger is taken.
   * - ``irq``
     - out
     - ``clk``
     - Interrupt, active high, level.
   * - ``fe_clk``
     - in
     -
     - Front-end sample clock, 16.384 MHz, asynchronous to ``clk``.
   * - ``fe_rst_n``
     - in
     - async
     - Front-end reset, active low.
   * - ``fe_i[1:0]``, ``fe_q[1:0]``
     - in
     - ``fe_clk``
     - Sample, sign and magnitude: bit 1 set means negative, bit 0 set means magnitude 3
       (else 1).
   * - ``fe_valid``
     - in
     - ``fe_clk``
     - The sample is valid in this ``fe_clk`` cycle. At 4.096 Msps it is high in one
       ``fe_clk`` cycle of four, but it may be high in any cycle.
   * - ``scan_en``, ``scan_mode``
     - in
     - static
     - Scan shift enable and scan test mode. Held low in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - ``scan_clk``
     - Scan chains. ``scan_out`` is held low while ``scan_mode`` is low.

All inputs with a timing budget are captured by a register at the block edge, and all such
outputs come straight from a register.

AXI4-Lite slave
---------------

- Addresses are byte addresses of 32-bit registers. ``axi_awaddr[1:0]`` and
  ``axi_araddr[1:0]`` are ignored.
- One transfer is served at a time, and a new address is accepted only after the previous
  transfer's response handshake. A write is accepted when address and data are both valid,
  and ``axi_awready`` and ``axi_wready`` are asserted together.
- A write is waiting once both its address and its data are valid, so a read that waits
  while only one of them is valid is served first. When a write and a read are both waiting
  in the same cycle, the write is served first. Otherwise transfers are served in the order
  in which they were accepted.
- Every AXI input but ``axi_bready`` and ``axi_rready`` is registered at the pin. A ready is
  asserted for one cycle at a time, so that back-to-back transfers see at least one cycle
  without ready between them. ``axi_bready`` and ``axi_rready`` pass through one gate into the
  ``axi_bvalid`` and ``axi_rvalid`` registers, because a registered copy would learn of the
  response handshake one cycle late and repeat the response to a master that holds its
  ready high.
- All 12 address bits are decoded. A write to an unmapped address has no effect and returns
  SLVERR. A read of an unmapped address returns 0 with SLVERR. A write to a read-only
  register has no effect and returns OKAY. All other accesses return OKAY, except as stated
  under Resets.
- ``axi_wstrb`` is honoured byte by byte. In a read-write register a byte whose strobe is low
  keeps its value. In COMMAND and IRQ_STATUS such a byte acts as zeros. The table window has
  no byte mask: a TABLE_DATA_LO or TABLE_DATA_HI write updates the strobed bytes of its half
  of a 64-bit write holding register, and a TABLE_DATA_HI write then commits all 64 bits.
- A satellite-table window access (TABLE_DATA_HI write, TABLE_DATA_LO read) made while
  SOLVE_BUSY is set completes at once with SLVERR and has no effect: a TABLE_DATA_HI write
  commits nothing, a TABLE_DATA_LO read returns 0, and the table, the write holding register
  and TABLE_INDEX keep their values. COMMAND_ERROR is not set, since the access is not a
  command and SLVERR already tells the master that made it. A TABLE_DATA_LO write and a
  TABLE_DATA_HI read do not reach the table and keep their behaviour during a solve. From
  metal revision 1 on; see "Window access during a solve" below.

Registers
---------

Reset values are 0 unless stated. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 65

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x474E5353.
   * - 0x004
     - CTRL
     - RW
     - [2:0] CAPTURE_MS, capture length in ms minus one (0 to 7 for 1 to 8 ms).
       [4] TRIGGER_ENABLE.
   * - 0x008
     - COMMAND
     - WO
     - Write 1 to start. [0] START_SEARCH, [1] START_SOLVE. Reads 0.
   * - 0x00C
     - STATUS
     - RO
     - [0] CAPTURE_BUSY, [1] SEARCH_BUSY, [2] SOLVE_BUSY, [3] FE_ACTIVE (the front end is out
       of reset, as seen through the synchronizer).
   * - 0x010
     - IRQ_STATUS
     - W1C
     - [0] CAPTURE_DONE, [1] CAPTURE_ABORT, [2] BIN_DONE, [3] SEARCH_DONE, [4] SOLVE_DONE,
       [5] TRIGGER_ERROR, [6] COMMAND_ERROR.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - [6:0], one enable for each IRQ_STATUS bit.
   * - 0x018
     - TIMESTAMP
     - RO
     - ``timestamp`` as sampled at the clock edge at which the last capture's trigger was
       taken.
   * - 0x01C
     - CAPTURE_INFO
     - RO
     - [1:0] ABORT_CAUSE of the last capture: 0 none, 1 front-end reset, 2 no sample word
       for 2,048 cycles.
   * - 0x020
     - SEARCH_CFG
     - RW
     - [3:0] SAT_COUNT, satellites searched (slots 0 to SAT_COUNT-1). [12:8] BIN_COUNT,
       Doppler bins. A written 0 is stored as 1, and a SAT_COUNT over 12 is stored as 12.
       Reset value 0x0101.
   * - 0x024
     - DOPPLER_START
     - RW
     - Carrier NCO word of bin 0, two's complement, in units of 4.096 MHz / 2^32.
   * - 0x028
     - DOPPLER_STEP
     - RW
     - NCO word added for each further bin, two's complement, same unit.
   * - 0x02C
     - REVISION
     - RO
     - [7:0] METAL_REVISION, the metal spin of the layout: 0 in release 1.2, 1 in release 1.3
       (a metal fix on release 1.2's base layers), 2 in release 2.0, 3 in release 2.1 and 4 in
       release 2.2 (new base layers each). A metal fix on release 2.2 will take 5. Bits [31:8]
       read 0.
   * - 0x030, 0x034, 0x038
     - PRN_LIST0..2
     - RW
     - Byte k of PRN_LISTn holds the PRN of slot 4n+k in bits [4:0], as PRN number minus one
       (0 to 31 for PRN 1 to 32).
   * - 0x040
     - SOLVE_CFG
     - RW
     - [11:0] SAT_MASK, slots that the solve uses. [18:16] CANDIDATE_LOG2, 0 to 6; a written 7
       is stored as 6. [31:24] ITERATIONS, sweeps for each candidate; a written 0 is stored
       as 1. Reset value 0x0100_0000.
   * - 0x044
     - SEARCH_CYCLES
     - RO
     - Core cycles in which SEARCH_BUSY was set during the last search. Cleared when a search
       starts.
   * - 0x048
     - BINS_DONE
     - RO
     - [8:0] bins completed since the last START_SEARCH was taken.
   * - 0x04C
     - SOLVE_CYCLES
     - RO
     - Core cycles in which SOLVE_BUSY was set during the last solve. Cleared when a solve
       starts.
   * - 0x080
     - TABLE_INDEX
     - RW
     - [5:0] entry of the satellite table that the window addresses.
   * - 0x084
     - TABLE_DATA_LO
     - RW
     - Write: stores bits [31:0] of the entry in the write holding register; the table is
       not touched. Read: reads entry TABLE_INDEX from the table, returns its bits [31:0] and
       keeps bits [63:32] in the read holding register.
   * - 0x088
     - TABLE_DATA_HI
     - RW
     - Write: writes {this word, write holding register} to entry TABLE_INDEX as one 64-bit
       write, then increments TABLE_INDEX (63 wraps to 0). Read: returns the read holding
       register, then increments TABLE_INDEX.
   * - 0x0C0 to 0x0D0
     - SOLUTION_X, _Y, _Z, CLOCK_BIAS, COARSE_TIME
     - RO
     - Solver corrections to the a-priori position, clock bias and time, two's complement
       Q7.24 (light-milliseconds, milliseconds, and the unit of the RATE column).
   * - 0x0D4
     - SOLUTION_COST
     - RO
     - Bits [47:16] of the best candidate's residual sum of squares.
   * - 0x0D8
     - SOLUTION_CANDIDATE
     - RO
     - [5:0] index of the best candidate.

Each bit of METAL_REVISION has a pair of tie cells, one high and one low, of which only one
drives the bit. A metal-only revision sets a new value by moving the wire of each changed bit to
the other cell of its pair, with no change to the base layers.

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. It comes from a register,
so it follows IRQ_STATUS one cycle later.

Satellite table
---------------

The table is 64 entries of 64 bits. Slot s (0 to 11) uses entries 4s to 4s+3. Entries 48 to
63 are free for the host. The host loads the first two entries of each slot. The search
writes the rest. In entry 4s+1 it writes only CODE_INDEX and BEST_BIN, with a bit mask, so
PREDICTED and bits [47:42] and [63:53] keep what the host wrote.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Entry
     - Bits
     - Written by
     - Field
   * - 4s
     - [15:0], [31:16], [47:32]
     - host
     - LOS_X, LOS_Y, LOS_Z: unit vector from the a-priori position to the satellite,
       two's complement Q1.14. Each component lies within plus and minus 1.0 (16,384).
   * - 4s
     - [63:48]
     - host
     - RATE: the satellite's range rate in the coarse-time unit, Q1.14. It must lie within
       plus and minus 1.0 (16,384), which the host ensures by its choice of the coarse-time
       unit.
   * - 4s+1
     - [31:0]
     - host
     - PREDICTED: code delay predicted at the a-priori position, clock bias and time, Q7.24
       ms. Only its fraction of a millisecond is used.
   * - 4s+1
     - [41:32]
     - search
     - CODE_INDEX: correlation peak position, 0 to 1023, in 1/1024 ms.
   * - 4s+1
     - [52:48]
     - search
     - BEST_BIN: Doppler bin of the peak.
   * - 4s+2
     - [31:0], [63:32]
     - search
     - PEAK, LEFT: non-coherent sum at CODE_INDEX and at CODE_INDEX-1 (mod 1024).
   * - 4s+3
     - [31:0], [63:32]
     - search
     - RIGHT, NOISE: sum at CODE_INDEX+1 (mod 1024), and the mean of all 1,024 sums of the
       best bin.

Operation
---------

Capture
~~~~~~~

The trigger is sampled at each rising edge of ``clk``. It is taken at the first edge at
which it is sampled high after being sampled low, when TRIGGER_ENABLE is set. While
TRIGGER_ENABLE is clear, ``trigger`` is ignored.

- If no capture, search or solve is busy and FE_ACTIVE is set, the trigger starts a capture.
  TIMESTAMP takes ``timestamp`` as sampled at the same edge, CAPTURE_BUSY is set and
  ABORT_CAUSE is cleared.
- Otherwise TRIGGER_ERROR is set and nothing else changes.

A capture stores (CAPTURE_MS+1) x 4,096 samples, with CAPTURE_MS taken at the trigger. The
first one stored is the first sample with ``fe_valid`` high that is registered at the port at
or after the second or third rising edge of ``fe_clk`` after the ``clk`` edge at which the
trigger is taken, by the phase of the two clocks. A synchronizer that resolves one edge late
stays within that range. A trigger taken before the previous capture's packing has stopped
waits for it, which can move that edge to the fifth, or to the sixth where a synchronizer
resolves late. Packing stops within 20 cycles after the edge at which CAPTURE_BUSY clears,
or, where ``fe_clk`` stops before then, by the third rising edge of ``fe_clk`` after it
restarts. When the last one is in memory, CAPTURE_BUSY clears and CAPTURE_DONE is set. The
capture aborts, clears CAPTURE_BUSY and sets CAPTURE_ABORT, when the front end is in reset
(ABORT_CAUSE 1), or when no 16-sample word has reached the core domain for 2,048 core cycles
(ABORT_CAUSE 2). At 4.096 Msps words arrive every 449 cycles. After an abort the capture
memory content is undefined.

Search
~~~~~~

START_SEARCH starts a search when no capture, search or solve is busy. Otherwise
COMMAND_ERROR is set and the command is ignored. If START_SEARCH and START_SOLVE are written
together, COMMAND_ERROR is set and neither starts.

For each slot s below SAT_COUNT, for each bin b below BIN_COUNT, with carrier word
DOPPLER_START + b x DOPPLER_STEP, the search correlates each of the CAPTURE_MS+1 milliseconds
of the capture with the slot's C/A code and sums the squared magnitudes. BIN_DONE is set
when a bin's sum is complete. The bin with the highest peak gives CODE_INDEX, BEST_BIN,
PEAK, LEFT, RIGHT and NOISE, which are written to the slot's entries once its last bin is
done. Of bins with equal peaks the first is kept, and of equal sums within a bin the lowest
index. SEARCH_BUSY then clears and SEARCH_DONE is set.

In steady state one bin takes at most 11,500 core cycles for each millisecond of the
capture.

The search reads its configuration while it runs, so SEARCH_CFG, CAPTURE_MS, PRN_LIST0..2,
DOPPLER_START and DOPPLER_STEP must not be changed while SEARCH_BUSY is set. SAT_COUNT,
BIN_COUNT and CAPTURE_MS are compared with the slot, bin and millisecond in hand at the end of
every millisecond's correlation. A slot's PRN and DOPPLER_START are taken when the slot starts,
and DOPPLER_STEP when each further bin starts.

Solve
~~~~~

START_SOLVE starts a solve when no capture, search or solve is busy (else COMMAND_ERROR).
The solve uses the slots in SAT_MASK, tries 2^CANDIDATE_LOG2 clock-bias candidates with
ITERATIONS sweeps each, and writes SOLUTION_* of the candidate with the least cost. The
first candidate is kept among equal costs. SOLVE_BUSY then clears and SOLVE_DONE is set.
SOLVE_CFG is taken at START_SOLVE.

The sweeps correct one unknown at a time and converge slowly where clock bias and the
vertical are nearly dependent, so in some geometries 255 sweeps stop short of the fit. A
further solve from the a-priori values corrected by the solution continues the descent.
SOLUTION_COST need not show a fit cut short, because the residuals change little along that
direction and the register keeps only bits [47:16] of the cost.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write waiting in the same cycle
     - The write is served first, then the read.
   * - IRQ_STATUS write of 1 in the same cycle as the event that sets the bit
     - The bit stays set. The event is never lost.
   * - A trigger while a capture, search or solve is busy
     - TRIGGER_ERROR is set. The running operation is not disturbed.
   * - A trigger while the front end is in reset
     - TRIGGER_ERROR is set. No capture starts.
   * - A command while a capture, search or solve is busy
     - COMMAND_ERROR is set. The command is ignored.
   * - A trigger taken at the edge at which a command would start a search or solve
     - The capture starts. COMMAND_ERROR is set and the command is ignored.
   * - A window access during a solve
     - Completes at once with SLVERR and no effect. The solve reads the table as it was at
       its start.
   * - A solve started between the two halves of a table write
     - The entry keeps its old 64-bit value until TABLE_DATA_HI is written. The solve never
       sees a half-written entry.
   * - A search result write and a window access in the same cycle
     - The search result is written first. The window access is served in the next cycle.
   * - A window write to an entry that the search writes later
     - The search's bits win where both write. Host fields in entry 4s+1 are kept.

Window access during a solve
----------------------------

The solver owns the satellite table's single port from START_SOLVE until SOLVE_BUSY clears,
so a window access cannot be served in that time. Up to metal revision 0 (releases 1.0 to
1.2) the register bank held such an access without a response until the solve ended. A solve
with n slots in SAT_MASK, for n from 1 to 12, C = 2^CANDIDATE_LOG2 candidates and
N = ITERATIONS sweeps takes

   28n + 197 + C (2n + 8 + 5Nk) + r (n + 8 + 5Nk - s) core cycles,

where a column of a sweep takes k = 2n + 9 + s cycles, s = max(0, 6 - n) is the wait of a
slot's gradient for its update, and r is 1 when the best candidate is not the last one, which
then runs once more without its cost. A solve with an empty SAT_MASK takes 2 cycles and
writes 0 to every register from SOLUTION_X to SOLUTION_CANDIDATE. The longest, 12 slots,
64 candidates and 255 sweeps, takes 2,737,476 core cycles (23.8 ms at 115 MHz), as
SOLVE_CYCLES read in the bench run ``solve_length`` (``+test=solve_length``, not in the
default list). A host whose interconnect times out a silent slave, or a debugger that reads
the table during a solve, would see a bus fault or a hang for that long. From metal revision
1 on, the access therefore completes in the cycle in which the register bank takes it, as an
unmapped address does, with SLVERR and no effect. The host learns of the refusal from the
response, so COMMAND_ERROR, which reports refused commands, is left alone. Accesses that do
not reach the table (TABLE_DATA_LO writes, TABLE_DATA_HI reads and TABLE_INDEX) are served as
before.

Resets
------

Each of the three resets acts alone and must be held low for at least 300 ns. ``rst_n`` and
``axi_aresetn`` take effect at the second rising edge of their own clock after the pin
changes, when asserted as well as when released, so ``clk`` and ``axi_clk`` must run while
they are low. ``fe_rst_n`` is asserted asynchronously and released at the second rising edge
of ``fe_clk``. While ``scan_mode`` is high the synchronizers are bypassed and the pins act
directly.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets the register bank, the engine and the read side of the sample FIFO. Every
       register returns to its reset value, the window's write and read holding registers
       are cleared to 0, and ``irq`` goes low. A capture, search or solve in progress is
       lost. The FIFO's write side is held in reset until the core has left reset. The AXI
       slave accepts no new address while the core is in reset, and a transfer that it had
       accepted completes with SLVERR (read data 0). The satellite table keeps its content,
       so a TABLE_DATA_HI write among those transfers may already have been committed,
       whole.
   * - ``axi_aresetn``
     - Resets the AXI slave alone. All AXI outputs go low. A transfer in progress is dropped
       without a response. A write that had already been passed to the register bank takes
       effect exactly once, or not at all if it had not. A satellite-table window access
       that had been passed to the register bank completes once, without a response. The engine keeps running,
       and the registers and ``irq`` keep their state.
   * - ``fe_rst_n``
     - Empties the sample FIFO. Samples are dropped. A capture in progress aborts with ABORT_CAUSE 1. FE_ACTIVE reads 0, and a
       trigger sets TRIGGER_ERROR.

No port accepts a transfer while the logic behind it is in reset. An access in the first
cycle after a reset ends waits, without error, until both sides of the AXI slave's link to the
register bank are out of reset. An address that is already waiting when a reset pin rises,
while no earlier transfer waits for its response handshake, is then accepted at a fixed rising
edge of ``axi_clk``. This is the first edge at which its valid and its ready are high together,
and the ready is low at every edge before it. The first rising edge of ``axi_clk`` after the pin
rises is counted as edge 1. When ``axi_aresetn`` rises alone, the address is accepted at edge 5.
It is also accepted at edge 5 when ``axi_aresetn`` and ``rst_n`` rise between the same two
rising edges of ``clk``. When ``rst_n`` rises alone, the address is accepted at edge 4 if
``rst_n`` rises while ``axi_clk`` is high, and at edge 5 if it rises while ``axi_clk`` is low.
A reset pin rises alone when the other one has been high for at least five ``axi_clk`` cycles.
A pin that changes inside the setup or hold window of a clock edge may be seen one edge later,
and the address is then accepted up to one ``axi_clk`` cycle later. After a reset of either
side, alone, no access is repeated and none is invented, whatever the number of accesses
before it.
For up to two ``axi_clk`` cycles after ``rst_n`` falls, before the core's reset reaches the
AXI slave, an address can still be accepted. That transfer completes with SLVERR.
