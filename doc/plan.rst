Snapshot GNSS engine: specification
===================================

``gnss_engine`` is one flat hard block in IHP SG13G2. It captures up to 8 ms of 2-bit I/Q
samples, correlates each satellite against its C/A replica by 1,024-point FFTs for a list of
Doppler bins, and solves position, clock bias and coarse time. It runs at 115 MHz, holds
37,903 standard cells after synthesis (first estimated at about 31,000, see Size) and 12
SRAM macros, and is delivered as revision A (base outline) and revision B (a north strip
given up), both from one frozen netlist.

Ports, registers and what the host sees are in doc/interface.rst. This document fixes the
arithmetic, the units and their interfaces, the memories, the clocks and the floorplan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Registers
   * - ``clk``
     - 8.6956 ns
     - 0.261 ns
     - 0.05 ns
     - engine, register bank, FIFO read side
   * - ``axi_clk``
     - 17.3912 ns
     - 0.522 ns
     - 0.05 ns
     - AXI slave
   * - ``fe_clk``
     - 61.035 ns
     - 1.831 ns
     - 0.05 ns
     - sample port, FIFO write side
   * - ``scan_clk`` (mode ``shift``)
     - 40 ns
     - 1.2 ns
     - 0.05 ns
     - every flop, on the ports ``clk``, ``axi_clk`` and ``fe_clk``

``axi_clk`` is ``clk`` divided by two outside the block, with rising edges aligned. The
crossings between ``axi_clk`` and ``clk`` are timed by STA and have no synchronizer. A
one-cycle ``axi_clk`` pulse is seen by two ``clk`` edges, so every request and
acknowledgement between the two domains is a toggle, and data beside it is held until the
toggle is answered. ``fe_clk`` is asynchronous: the sample FIFO crosses by Gray pointers and
two-flop synchronizers.

The two pins are driven by separate branches of the chip's tree, so ``axi_clk`` may reach its
pin up to 150 ps before or after ``clk``. Paths between the two clocks carry that skew as
extra uncertainty in both directions: 0.672 ns for setup (the larger clock's 0.522 ns plus
0.15 ns) and 0.20 ns for hold. Without it a path that signs off at zero hold slack would fail
by the skew at any frequency, and chip-level timing with the block's Liberty model cannot see
the path.

``rst_n`` and ``axi_aresetn`` are sampled by a two-flop ``gnss_reset_sync`` in their own
domain and act at a clock edge when asserted as well as when released. Every register of
``clk`` and ``axi_clk`` then changes only just after a clock edge, in reset too, so no
handshake flop, request address or SRAM enable sees its input change inside its setup
window. An asynchronous assertion would do that, and STA does not time it. The clocks must
therefore run while these resets are low. ``fe_rst_n`` is asserted asynchronously, because
``fe_clk`` can stop, and is released through its own synchronizer. The front end's reset
state reaches the core through ``gnss_sync``. The core's reaches ``fe_clk`` only through the
sample FIFO's reset handshake. Either reset, once seen in ``clk``, holds the FIFO's read side
cleared and withdraws ``write_release``. The write side clears its pointer at each ``fe_clk``
edge at which it sees the release withdrawn, and answers with ``write_held``. The core lets the
write side go once it sees the answer, and opens the read side when the answer has fallen again.
A stop of ``fe_clk`` anywhere in a reset only delays the restart, and the write pointer is never
cleared while the read side is open.

Each synchronizer's output reaches its registers through a planned buffer tree, built in
placement: at most 8 loads a buffer, leaves within 150 um and the level above within 400 um,
no group round a macro, and the nets at twice the least spacing. The core reset's tree has 4
levels and releases its 930 registers about 4.2 ns after the clock edge at the slow corner,
well inside the 8.7 ns recovery window.

Between ``clk`` and ``axi_clk`` the reset state crosses as two link flags, ``slave_ready``
and ``bank_ready``, timed by STA like the toggles (see "AXI slave to register bank"). A
synchronized copy of each reset would let one side start again before the other had cleared
its toggle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Made by
     - Domain
     - Meaning
   * - ``core_rst_n``
     - ``u_core_reset``
     - ``clk``
     - core reset, asserted and released at a clock edge
   * - ``axi_rst_n``
     - ``u_axi_reset``
     - ``axi_clk``
     - AXI reset, asserted and released at a clock edge
   * - ``fe_core_rst_n``
     - ``u_fe_reset``
     - ``fe_clk``
     - front-end reset, asserted at once, released at a clock edge
   * - ``write_enable``
     - ``u_capture.u_write_release_sync``
     - ``fe_clk``
     - the core lets the FIFO's write side run
   * - ``fe_active_core``
     - ``u_fe_active_core``
     - ``clk``
     - the front end is out of reset (STATUS.FE_ACTIVE)
   * - ``slave_ready``
     - ``u_axi_slave``
     - ``axi_clk``
     - the slave's request toggle is cleared and aligned with the bank
   * - ``bank_ready``
     - ``u_regs``
     - ``clk``
     - the bank's acknowledgement toggle is cleared and aligned with the slave

Data flow and schedule
----------------------

A capture and a search never overlap. The search runs this loop, in the sequencer:

.. code-block:: text

   for slot s in 0 .. SAT_COUNT-1
       replica pass: code generator -> FFT load, 10 forward stages -> replica RAMs
       for bin b in 0 .. BIN_COUNT-1
           for millisecond m in 0 .. CAPTURE_MS
               load phase: wipe-off of ms m -> ping-pong buffer L
                           detector reads the previous result from buffer not L
               FFT phase:  20 stages on buffer L (result in natural order in L)
               L = not L
   final detector pass

Every load phase carries the detector pass of the millisecond before it, when there is one,
so that the detector never needs cycles of its own. The replica pass loads the buffer L too,
and its load phase also carries a pending detector pass. After the last millisecond of the
search one detector pass runs alone.

Cycle budget of one millisecond of one bin:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - wipe-off, one point a cycle, with capture read and pipeline latency
     - 1,024 + about 12
   * - 20 stages of 512 butterflies
     - 10,240
   * - pipeline drain between stages, at most 8 cycles each
     - 160
   * - handshakes
     - about 8
   * - total
     - about 11,444, against 11,500

A drain longer than 10 cycles a stage breaks the budget.

Size
----

``FFT_WIDTH`` (package ``gnss_pkg``) is 14. The first synthesis of the whole engine gave
39,562 cells at width 16, 38,905 at 15 and 37,930 at 14, so 14 comes nearest the planned
31,000 (r01).

The planned size is now the synthesized count of the frozen RTL: 37,903 standard cells, of
which 5,266 are registers, with 560,533 um² of cell area, and 12 SRAM macros. The first
estimate of 31,000 cells was made for the whole engine, with no figure for each unit.

The figures for each unit come from a second synthesis with the same settings, which
optimizes the whole design at once and then sorts its cells into the modules of the RTL
(``tools/synth_unit.tcl``). Its netlist has as many cells of each type as the flat one, but
for 290 more ``sg13g2_buf_1`` at module borders, so it counts 38,193 standard cells where
the flat netlist has 37,903. Those buffers are spread over the units, whose figures are
therefore high by 290 cells in all. A unit includes its submodules and its SRAM wrappers (the read-data registers and their
control). The macros are counted apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - SRAM macros
   * - ``u_solver``
     - 16,906
     - 2,047
     - 1
   * - ``u_fft``
     - 8,382
     - 886
     - 6
   * - ``u_detector``
     - 3,940
     - 642
     - 1
   * - ``u_capture``
     - 3,306
     - 857
     - 4
   * - ``u_regs``
     - 2,302
     - 390
     -
   * - ``u_wipeoff``
     - 2,290
     - 214
     -
   * - ``u_axi_slave``
     - 481
     - 151
     -
   * - ``u_sequencer``
     - 428
     - 69
     -
   * - reset synchronizers, ``u_fe_active_core``, clock gates
     - 15
     - 10
     -
   * - logic between the units
     - 143
     -
     -
   * - total
     - 38,193
     - 5,266
     - 12

Synthesized alone as its own top, with the same settings, the solver gives 16,569 cells and
the same 2,047 registers.

Inside ``gnss_solver`` we split the cells by the registers that they feed. Each
combinational cell counts to every register group in whose input cone it lies, in equal
shares where it feeds several (712 of the 9,208 combinational cells). Cells that feed only
the multiplier's inputs count with operand selection. A read multiplexer
therefore counts with the registers that take its output, not with the register file that
it reads.

.. list-table::
   :header-rows: 1

   * - Part of ``u_solver``
     - Cells
     - Registers
   * - 32 x 32 multiplier (``u_multiplier``)
     - 5,699
     - 224
   * - register files: 12 residuals, 12 code errors, 5 inverse norms, 5 corrections
     - 5,622
     - 987
   * - operand selection, accumulator and bypass
     - 1,731
     - 128
   * - serial divider and triangle fit
     - 1,131
     - 104
   * - candidate search (best cost and candidate) and solution registers
     - 1,017
     - 254
   * - sequencer and pipeline control
     - 843
     - 146
   * - table port: write data, mask, address and arbitration
     - 622
     - 139
   * - satellite table wrapper (``u_satellite_ram``)
     - 241
     - 65
   * - total
     - 16,906
     - 2,047

The solver is the largest unit, with 44% of the cells, because its working values sit in
flops and not in the satellite table. The register files hold 987 flops, which take 5,622
cells with their write logic, and the pipelined multiplier takes another 5,699.

Layout adds 8,562 cells, and the routed design of r06 holds 46,465 without fill. Buffer
trees for the libraries' fanout limit of 8, tie cells, hold buffers and the clock tree take
most of them. ``scripts/cell_breakdown.py`` counts them by kind from the synthesized and the
routed netlists.

Arithmetic
----------

Every rule below is bit-exact. ``FW`` is ``FFT_WIDTH``. ``>>>`` is an arithmetic shift,
``sat_N(x)`` clamps x to the range of an N-bit two's complement number, and
``round_N(x) = (x + 2^(N-1)) >>> N``.

Capture memory
~~~~~~~~~~~~~~

Sample j of a capture (0 to 32,767) is the nibble ``{fe_i[1], fe_i[0], fe_q[1], fe_q[0]}``
at bits [4(j mod 16)+3 : 4(j mod 16)] of word j / 16. Word w (0 to 2,047) is row w mod 512
of ``u_capture_ram`` w / 512. Millisecond m holds words 256m to 256m+255. A sample's value is
-1 or +1 for bit 0 clear, -3 or +3 for bit 0 set, negative for bit 1 set.

Wipe-off
~~~~~~~~

For bin frequency word ``f`` (32 bits), sample n of the millisecond (0 to 4,095) has carrier
phase ``p(n) = (n * f) mod 2^32``; the phase starts at 0 in every millisecond. The carrier
table index is ``k = p(n)[31:28]``, with

.. code-block:: text

   COS[k] = round(15 cos(2 pi (k + 0.5) / 16)),  SIN[k] = round(15 sin(2 pi (k + 0.5) / 16))
   k      0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15
   COS   15  12   8   3  -3  -8 -12 -15 -15 -12  -8  -3   3   8  12  15
   SIN    3   8  12  15  15  12   8   3  -3  -8 -12 -15 -15 -12  -8  -3

The mix removes the carrier: ``y_re = I*COS[k] + Q*SIN[k]``, ``y_im = Q*COS[k] - I*SIN[k]``.
Point t (0 to 1,023) of the millisecond sums samples 4t to 4t+3, and is shifted into the FFT
word: ``x_re(t) = (sum of y_re) << (FW - 10)``, likewise ``x_im``. The sum lies within
+-254, so no saturation is needed.

Replica
~~~~~~~

The C/A code of PRN P is the standard Gold code: G1 = 1 + x^3 + x^10, G2 = 1 + x^2 + x^3 +
x^6 + x^8 + x^9 + x^10, both starting at all ones, and chip = G1 output XOR the two G2 phase
selector taps of PRN P (the GPS interface specification's code phase assignment table). The
first ten chips of PRN 1 are octal 1440. A chip of 0 is +1, a chip of 1 is -1.

The code phase starts at chip 0 with fraction 0 at sample 0 and advances by ``1023 << 20``
in a 32-bit fraction for each sample. When the fraction wraps, the chip index advances, and
after chip 1,022 comes chip 0. Replica point t sums the code values of samples 4t to 4t+3
(so lies in -4, -2, 0, 2, 4) and is shifted: ``r_re(t) = sum << (FW - 5)``, ``r_im(t) = 0``.

FFT
~~~

Points are complex, each part FW bits, and stored as ``{im, re}`` in one 32-bit SRAM word
(bits [FW-1:0] and [16+FW-1:16], sign-extended to 16 bits each).

Twiddles: ``WR[k] = round((2^(FW-1) - 1) cos(2 pi k / 1024))`` and
``WI[k] = -round((2^(FW-1) - 1) sin(2 pi k / 1024))`` for k = 0 to 511, rounding half away
from zero. ``W[k] = WR[k] + j WI[k]``.

Forward transform, decimation in frequency, stages s = 0 to 9, span ``h = 512 >> s``. For
every index i with bit (9-s) clear, a = X[i], b = X[i+h], ``k = (i mod h) << s``:

.. code-block:: text

   sum  = a + b                 (FW+1 bits, no rounding yet)
   diff = a - b
   stages 0 to 8:   X[i]   = sat_FW(round_1(sum))
                    X[i+h] = sat_FW(round_FW(diff * W[k]))     complex product, full precision
   stage 9 (h = 1): X[i]   = sat_FW(round_1(sum))                      plain transform
                    X[i+1] = sat_FW(round_1(diff))

Each part of a complex product is formed in full precision (``re = dr*WR - di*WI``,
``im = dr*WI + di*WR``) before the rounding shift. Stage 9 in correlation mode routes the
sum leg through the multiplier instead (finding D2):

.. code-block:: text

   stage 9, correlation:  X[2m]   = sat_FW(round_(S+1)(sum * C[2m]))
                          X[2m+1] = sat_FW(round_1(diff))

with ``S = 2 FW - 19`` (13 at FW 16) and ``C`` the conjugate replica spectrum. The output is
in bit-reversed order: address 2m holds spectrum index bitrev(2m), 0 to 511, and address
2m+1 holds index bitrev(2m+1), 512 to 1,023.

Replica spectrum: the replica points take the ten stages of the plain transform, and the
outputs of stage 9 are conjugated on the way to memory, ``C = re + j sat_FW(-im)``.
``u_replica_ram0`` row m holds C[2m] and ``u_replica_ram1`` row m holds C[2m+1].

Inverse transform, decimation in time, on the bit-reversed result, stages t = 0 to 9, span
``h = 1 << t``. For every index i with bit t clear, a = X[i], b = X[i+h],
``k = (i mod h) << (9 - t)``:

.. code-block:: text

   stage 0, correlation:  b' = round_S(b * C[i+1])                  (i = 2m)
   stages 1 to 9:         b' = round_(FW-1)(b * conj(W[k]))
   all stages:            X[i] = sat_FW(a + b'),  X[i+h] = sat_FW(a - b')

``b'`` is kept at FW+2 bits without saturation. The inverse has no scaling; its output is in
natural order and is the circular correlation of the millisecond with the replica: a code
delay of d points gives a peak at index d.

Memory layout: ping-pong buffer 0 is ``u_fft_ram0`` and ``u_fft_ram1``, buffer 1 is
``u_fft_ram2`` and ``u_fft_ram3``. Address i (10 bits) lies in the buffer's second RAM when
the XOR of its ten bits is 1, at row ``i >> 1``. The two operands of a butterfly differ in one
bit, so they always lie in different RAMs. Each stage reads one buffer and writes the other,
so the 20 stages of a correlation end in the buffer that was loaded.

Detector
~~~~~~~~

For each point of the inverse result, ``q = (re^2 + im^2) >> D`` with ``D = max(0, 2 FW - 29)``
(3 at FW 16, 1 at 15), as a 32-bit unsigned number. The sum memory ``u_sum_ram`` row j holds
the sums of points 2j (bits [31:0]) and 2j+1 (bits [63:32]). In the first millisecond of a
bin the sum is written as q. In later ones ``sum = min(sum + q, 2^32 - 1)`` (finding D3).
With the shift, q stays below 2^28 at every width from 14 to 16, so eight milliseconds stay
below 2^31 and no input at the ports makes a sum saturate. The saturating add is kept as the
plan states. The top-level bench cannot reach it, so a mutant there can survive.

In the pass of a bin's last millisecond the detector also finds, over the final sums:
PEAK, the largest sum, with CODE_INDEX its lowest index; LEFT and RIGHT, the sums at
CODE_INDEX-1 and +1 modulo 1,024; and NOISE, the sum of all 1,024 final sums shifted right by
10. A bin replaces the slot's best bin when its PEAK is strictly larger, or when it is bin 0.
After the slot's last bin the best bin is written to the table (doc/interface.rst).

Solver
~~~~~~

All values are two's complement. Unknowns are ``x = (dx, dy, dz, db, dt)`` in Q7.24; rows of
the geometry are ``H[s] = (-LOS_X, -LOS_Y, -LOS_Z, 2^14, RATE)`` in Q1.14. Only slots in
SAT_MASK take part, in increasing slot order.

Triangle fit, for each slot, with y0 = PEAK, yl = LEFT, yr = RIGHT (unsigned 32 bits):

.. code-block:: text

   m     = min(yl, yr);   den = y0 - m;   num = yr - yl     (33-bit signed)
   delta = 0 when den = 0 or y0 < max(yl, yr),
           else sign(num) * floor((|num| << 15) / den)      (Q.16 of a point, |delta| <= 2^15)
   tau   = (CODE_INDEX << 14) + (delta >>> 2)               (Q7.24 ms)

Column norms and their reciprocals, once per solve, for j = 0 to 4:

.. code-block:: text

   d[j]   = sum over s of H[s][j]^2                          (32-bit unsigned, Q2.28)
   inv[j] = 0 when d[j] = 0, else min(2^31 - 1, floor(2^59 / d[j]))

Every entry of H lies within plus and minus 2^14, because the host keeps LOS and RATE within
plus and minus 1.0 (Interface specification, Satellite table). d[j] is then at most 12 x 2^28
and fits in 32 bits. Twelve rows with RATE above about 1.15 in magnitude would wrap it, and the
solve would then be wrong.

For each candidate c from 0 to 2^CANDIDATE_LOG2 - 1, with ``off = c << (24 - CANDIDATE_LOG2)``:

.. code-block:: text

   e[s] = wrap(tau[s] - PREDICTED[s] - off) + off           wrap(v) = v[23:0] sign-extended
   x    = 0
   repeat ITERATIONS times, for j = 0 to 4:
       g     = sum over s of H[s][j] * e[s]                 (64-bit accumulate)
       gq    = sat_32(g >>> 14)
       step  = (gq * inv[j]) >>> 31                         (64-bit product, low 32 bits kept)
       x[j]  = x[j] + step                                  (32 bits, wrapping)
       e[s]  = e[s] - ((H[s][j] * step) >>> 14)             (for each s, 32 bits, wrapping)
   cost = sum over s of (e[s] >>> 8)^2                      (64-bit)

The candidate with the least cost (the first among equals) gives SOLUTION_X to COARSE_TIME
(x), SOLUTION_COST (cost bits [47:16]) and SOLUTION_CANDIDATE.

Every product runs on one pipelined 32 x 32 multiplier with a 64-bit accumulator. A
dependent operation sees its result at most 7 cycles after its operand is read from the
satellite table: read address (cycle 0), SRAM (1), operand register (2), three multiplier
stages (3 to 5), accumulate (6), result on the bypass (7). The accumulator feeds back in one
cycle, through a parallel-prefix adder. Quotients come from a serial divider.

Units and interfaces
--------------------

All unit signals are on ``clk`` unless stated. A pulse is one ``clk`` cycle high. Buses that
carry a request are held until the request is acknowledged.

.. list-table::
   :header-rows: 1

   * - Unit
     - Memories
     - Clock
   * - ``gnss_axi_slave``
     -
     - ``axi_clk``
   * - ``gnss_regs``
     -
     - ``clk``
   * - ``gnss_capture``
     - ``u_capture_ram0..3`` (512x64)
     - ``fe_clk`` and ``clk``
   * - ``gnss_wipeoff``
     -
     - ``clk``, gated while no search runs
   * - ``gnss_fft``
     - ``u_fft_ram0..3``, ``u_replica_ram0..1`` (512x32)
     - ``clk``, gated while no search runs
   * - ``gnss_detector``
     - ``u_sum_ram`` (512x64)
     - ``clk``, gated while no search runs
   * - ``gnss_solver``
     - ``u_satellite_ram`` (64x64)
     - ``clk``, gated while idle
   * - ``gnss_sequencer``
     -
     - ``clk``

AXI slave to register bank
~~~~~~~~~~~~~~~~~~~~~~~~~~

``req_toggle`` (``axi_clk``) changes once for each request. ``req_write``, ``req_addr[11:0]``,
``req_wdata[31:0]`` and ``req_wstrb[3:0]`` are held with it. The register bank serves the
request and changes ``ack_toggle`` (``clk``), with ``ack_rdata[31:0]`` and ``ack_error`` held
beside it.

Each side also keeps a link flag, ``slave_ready`` in the slave and ``bank_ready`` in the bank.
Each domain's reset clears its own toggle and flag at a clock edge. Then:

- While ``bank_ready`` is low, the slave accepts no address, clears ``req_toggle`` and
  ``slave_ready``, and answers a transfer that it had accepted with SLVERR.
- While ``slave_ready`` is low, the bank serves nothing, clears ``ack_toggle`` and sets
  ``bank_ready``. A window access that the bank had passed to the solver still completes
  there, once, but is not acknowledged.
- The slave sets ``slave_ready`` when it sees ``bank_ready`` high.
- The bank serves a request only while both flags are high and the toggles differ. The slave
  accepts a new address only while both flags are high and the toggles are equal.

After a reset of either side both toggles are therefore 0 before any new request, whatever
the reset's length and the number of accesses before it, so no access is repeated or
invented. ``slave_ready`` stays low for at least one ``axi_clk`` cycle, which holds two
``clk`` edges, so the bank always sees it.

Register bank to engine
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``cfg_capture_ms[2:0]``, ``cfg_trigger_enable``
     - regs
     - CTRL fields
   * - ``cfg_sat_count[3:0]``, ``cfg_bin_count[4:0]``
     - regs
     - SEARCH_CFG fields, already clamped
   * - ``cfg_doppler_start[31:0]``, ``cfg_doppler_step[31:0]``
     - regs
     - carrier words
   * - ``cfg_prn_list[59:0]``
     - regs
     - PRN minus one of slot s at bits [5s+4:5s]
   * - ``cfg_sat_mask[11:0]``, ``cfg_candidate_log2[2:0]``, ``cfg_iterations[7:0]``
     - regs
     - SOLVE_CFG fields, already clamped
   * - ``start_search``, ``start_solve``
     - regs
     - pulses, given only when the engine is idle
   * - ``capture_busy``, ``search_busy``, ``solve_busy``
     - units
     - levels
   * - ``event_capture_done``, ``event_capture_abort``, ``event_trigger_error``
     - capture
     - pulses
   * - ``event_bin_done``, ``event_search_done``
     - sequencer
     - pulses
   * - ``event_solve_done``
     - solver
     - pulse
   * - ``capture_timestamp[31:0]``, ``capture_abort_cause[1:0]``
     - capture
     - held
   * - ``solution_x/y/z/bias/time[31:0]``, ``solution_cost[31:0]``, ``solution_candidate[5:0]``
     - solver
     - held

Satellite table ports of the solver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Window (from the register bank): ``window_request`` (level), ``window_write``,
``window_index[5:0]``, ``window_wdata[63:0]``; ``window_ack`` (pulse) and
``window_rdata[63:0]`` (valid with the ack). Result writes (from the detector):
``result_request`` (level), ``result_index[5:0]``, ``result_wdata[63:0]``,
``result_mask[63:0]``; ``result_ack`` (pulse). The solver serves its own reads first while it
runs, then result writes, then the window, which waits while ``solve_busy`` is set.

Capture read port
~~~~~~~~~~~~~~~~~

``capture_read`` and ``capture_word[10:0]`` from the wipe-off, ``capture_data[63:0]`` back,
valid exactly ``CAPTURE_READ_LATENCY`` = 4 cycles after the request, and held until the
next read's data replaces it. The wipe-off uses each word for four cycles.

Sequencer to wipe-off
~~~~~~~~~~~~~~~~~~~~~

``wipe_start`` (pulse), ``wipe_replica`` (1 for a replica pass), ``wipe_frequency[31:0]``,
``wipe_ms[2:0]``, ``wipe_prn[4:0]`` (held during the pass); ``wipe_done`` (pulse, after the
last point). The wipe-off sends ``point_valid``, ``point_index[9:0]``, ``point_re[FW-1:0]`` and
``point_im[FW-1:0]`` to the FFT, one point a cycle at most, in index order.

Sequencer to FFT
~~~~~~~~~~~~~~~~

``fft_load_buffer`` (held during a load phase): the buffer that points go to.
``fft_start`` (pulse), ``fft_replica`` (1: ten forward stages to the replica RAMs; 0: the
20-stage correlation), ``fft_buffer``; ``fft_done`` (pulse, when the last write of the last
stage is in memory).

Sequencer to detector
~~~~~~~~~~~~~~~~~~~~~

``detect_start`` (pulse), ``detect_first``, ``detect_last``, ``detect_slot_last``,
``detect_bin[4:0]``, ``detect_slot[3:0]``, ``detect_buffer`` (held during the pass);
``detect_done`` (pulse, after the pass and, for a slot's last bin, after the table writes).
The detector reads the FFT by ``detect_read``, ``detect_index[9:0]`` and ``detect_buffer``,
and gets ``detect_re``, ``detect_im`` exactly ``DETECT_READ_LATENCY`` = 4 cycles later.

During a load phase the wipe-off writes buffer L and the detector reads the other buffer
only. During an FFT phase neither touches the FFT memories.

Clock gates
~~~~~~~~~~~

``gnss_clock_gate`` wraps ``sg13g2_slgcp_1``, with ``scan_en`` on its test enable. The
FFT, wipe-off and detector clocks run while ``search_busy`` is set or ``start_search`` is
high. The solver's clock runs while ``solve_busy``, ``start_solve``, ``window_request`` or
``result_request`` is high.

Behind these unit clocks, register groups that hold their value for many cycles have gates of
their own (release 2.0). Each group keeps its own load condition in the RTL, so a gate that
opens more often than needed changes no value, only power.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open while
   * - ``u_read_gate`` in every SRAM wrapper
     - ``read_data``
     - ``read_pending``, the cycle after a read
   * - ``u_regs.u_config_gate``
     - configuration, PRN lists, write holding register
     - a register write is served, or ``rst_n`` is low
   * - ``u_regs.u_counter_gate``
     - SEARCH_CYCLES, BINS_DONE, SOLVE_CYCLES
     - a search or solve starts or runs, a bin ends, or ``rst_n`` is low
   * - ``u_regs.u_window_gate``
     - TABLE_INDEX, read holding register
     - a request is served or a window access runs, or ``rst_n`` is low
   * - ``u_regs.u_ack_gate``
     - acknowledgement and read data to the AXI slave
     - a request is served, a window access ends, the slave is not ready, or ``rst_n`` is low
   * - ``u_capture.u_start_gate``
     - capture timestamp
     - a capture starts, or ``rst_n`` is low
   * - ``u_capture.u_store_gate``
     - SRAM write data
     - a word is stored, or ``rst_n`` is low
   * - ``u_capture.u_data_gate``
     - word to the wipe-off
     - a read returns
   * - ``u_detector.u_sum_data_gate``
     - sum write data
     - a sum is written, or ``rst_n`` is low
   * - ``u_detector.u_sweep_gate``
     - peak, neighbours, first sum, noise total
     - the last millisecond's sums are swept
   * - ``u_detector.u_best_gate``
     - best bin of the slot
     - a pass of the last millisecond ends

The gates of registers with a reset also open while the reset is low, so that a reset that is
already low at power-on, with no falling edge, clears them at a clock edge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Wrapper
     - Unit
   * - ``u_capture_ram0..3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``gnss_sram_512x64``
     - ``u_capture``
   * - ``u_fft_ram0..3``, ``u_replica_ram0..1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``gnss_sram_512x32``
     - ``u_fft``
   * - ``u_sum_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``gnss_sram_512x64``
     - ``u_detector``
   * - ``u_satellite_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``gnss_sram_64x64``
     - ``u_solver``

A wrapper takes ``enable``, ``write``, ``address``, ``write_data`` and ``write_mask`` (bit
mask, 1 writes), and gives ``read_data`` from a register in the wrapper, two cycles after the
request. Its inputs come straight from registers of the unit. ``A_MEN`` is ``enable``,
``A_WEN`` is ``write`` and ``A_REN`` is ``enable`` and not ``write``, so that the macro reads
only on a read (release 2.0; before, ``A_REN`` was high in every idle cycle and during writes).
``A_DLY`` is tied to 1 and the BIST inputs to 0.

RTL freeze
----------

The RTL is frozen from the first full pass on (r04). Its runs called for no RTL change. A
later change needs a reason from a report, a review or a failing test, and from the freeze
on coverage runs in CI. The second review (findings D15 and D18) changed the AXI slave, the
register bank and the reset synchronizers, and the freeze holds again from r06 on. The
closure of revision A and the build of revision B (r07) called for no RTL change.

Floorplan
---------

The outline is a box of 1.6:1 less a south-west notch of 40% of its width and 45% of its
height, left to the front end's ADC and decimator. The box's width is the one free figure.

- The first full synthesis gave about 0.56 mm² of standard cells at ``FFT_WIDTH`` 14 (r01).
  Scan flops, the clock tree and repair add about 30% (finding D8), so 50% at the routed stage
  needs about 1.45 mm² of rows.
- The 12 macros take 1.28 mm². Their 5 um keep-outs, the core margins and the row pieces
  under 20 um that are dropped beside them take about 0.18 mm² more.
- The L must then hold about 2.9 to 3.0 mm², which is 82% of a box 2,420 um wide. The trial
  die is 2,420.16 x 1,512.00 um with a notch of 968.16 x 680.40 um, and the placed design
  uses 43.9% of its 1.538 mm² of rows (r03).

The outline is frozen from the routed cell area of the first full pass (r04). Cells filled
45.9% of the rows of the trial die, and 50% at the routed stage needs a box of about
2,368.6 x 1,480.4 um with the same macros, keep-outs and margins. The floorplan snaps that
to 2,368.80 x 1,481.76 um with a notch of 947.52 x 665.28 um, which is the outline from RTL
freeze on. There the routed cells fill 49.6% of the 1.418 mm² of rows (r05).

At the frozen width the FFT leg's west channel, between the notch and ``u_fft_ram2``, is
126 um wide. It is held to 30% density during global placement, so that it stays free for
the sample port's flops, the scan pins and the buses that turn into the leg, which would
otherwise overflow global routing at the inner corner of the L (r05).

Macros are placed by bandwidth, by the floorplan stage's own queries on the instance names.

- The FFT cluster fills the lower leg. ``u_fft_ram2``, ``u_fft_ram3`` and ``u_replica_ram1``
  stand along the south edge (MX, pins up), and ``u_fft_ram0``, ``u_fft_ram1`` and
  ``u_replica_ram0`` along the top of the leg (R0, pins down). The butterfly sits in the
  channel between them, at least 250 um high. Only the wipe-off's point stream and the
  detector's reads cross the corner of the L.
- One column in the north-east holds ``u_sum_ram`` (R0, pins down to the detector above the
  FFT cluster), ``u_satellite_ram`` (MX, back to back with it, pins up to the solver) and
  ``u_capture_ram3`` (R0, pins down into the solver's channel).
- The solver's multiplier, with the table's read registers and every cell whose loads lead only
  to them, is fenced during global placement into a box centred on ``u_satellite_ram``'s pin
  edge, the full height of the solver channel, at 70% density (finding D11, release 2.0). No
  operand wire from the table is then longer than half the macro's width. The rest of the
  solver follows it to the channel's west mouth. Every net between the two, and those of the
  table's and ``u_capture_ram3``'s pins, about 530 in all, leave the channel by that mouth, so
  the 80 um west of the column and the channel up to the fence are held to 20% density during
  global placement. Fencing the whole solver pushed the detector out of its place, and it
  missed setup by 2 ns.
- The west arm holds ``u_capture_ram0`` (MX) and ``u_capture_ram1`` (R0) facing each other
  across the capture channel, with ``u_capture_ram2`` (MX) back to back with
  ``u_capture_ram1`` and facing the north band.
- The capture's read buses and the trunks between the arm and the north band turn at
  ``u_capture_ram2``'s north-east corner, so a 60 um square of rows east of it is held to 20%
  density during global placement (release 2.1).
- Cells in the north band over ``u_capture_ram3`` reach the solver channel only round the
  macro's west end, so a 60 um square either side of that end, from the macro up to the north
  edge, is held to 20% density during global placement (release 2.2). Without it, global
  routing ran 28 gcell edges over the derated capacity at the band's mouth.
- A channel that pins face is at least 80 um wide, and macro edges without pins stand 10 um
  apart. In each FFT row the gap between the first two macros is 15 um and the row ends 5 um
  from the leg's east edge (release 2.0), because the gaps are the butterfly channel's only way
  to the detector but for the leg's west channel.
- Revision B gives up the top 15 rows (56.7 um, about 9.4% of the rows), which brings the
  routed cells from about 50% to about 55%. A north band of at least 84.5 um (110 um up to
  release 1.3) holds no macro, so that revision B moves none. Over ``u_capture_ram2``, whose pins face the north edge, the
  band is 136.7 um deep, so that its pins still face 80 um of rows in revision B.
- The west arm is 801.36 um high above the notch. Its three macros (574.02 um), the capture
  channel and that band leave 10.64 um, so there the pinless edges stand about 5 um apart,
  which is the keep-out alone. On the row grid ``u_capture_ram0`` stands one row (3.78 um)
  above the notch and ``u_capture_ram1`` 5.22 um below ``u_capture_ram2``.
- Macros keep R0 or MX, so that their upright Metal4 supply pins cross the Metal5 straps.

Pins are placed by edge: the AXI port and the clock and reset pins on the north edge, the
trigger, timestamp and interrupt on the east edge below the revision B strip, the sample
port on the top edge of the notch, and the scan port on the south edge. Every pin keeps the
place that it had in release 1.3, so each release is a drop-in for the last. The scan row
therefore starts 25.92 um east of the notch, where it stood centred in the leg's west channel,
rather than following the FFT macros.

The grid has Metal1 rails, Metal5 straps (2 um wide, every eight rows over the core and every
four rows over the macros, joining their Metal4 supply pins) and TopMetal1 straps (4 um wide,
75.6 um apart), which are the block's supply pins. TopMetal2 is left to the chip. Nothing is
drawn in the notch. A rail joins a TopMetal1 strap by a via stack through Metal2 to Metal5,
which takes a fifth of the horizontal and over half of the vertical routing capacity of its
gcell column. No stack stands within 85 um either side of a macro's vertical sides, where
routes turn round macro corners, nor over a channel between two macros of one column and its
mouths, where the channel's nets leave (release 2.0). Every rail still keeps the stack on the
strap of its net nearest each of its ends, so that it is fed from both ends. In release 1.3 a
keep-out left a rail beside ``u_capture_ram2`` fed from one end for 107 um, and a clock buffer
at the open end doubled the static drop. The Metal5 straps join only TopMetal1 straps, so they
are cut back over those channels and their mouths, which gives their routes Metal5 too.

Revision B
~~~~~~~~~~

Revision B is made from revision A's routed database by the same stage scripts, with the
revision as a parameter, and keeps A's netlist but for buffers and cell sizes.

- The north edge moves down by the strip, 15 rows or 56.70 um, to a die of 2,368.80 x
  1,425.06 um. The notch and every macro stay where they are, and the rows are cut round the
  macros again. Over ``u_capture_ram2`` 80.82 um of rows remain, and over ``u_capture_ram3``
  27.9 um (seven rows).
- Every pin is placed by revision A's rules, so that only the north pins move, down with the
  edge, with their order, x positions, layer and shape.
- The grid is built again on the smaller core. Its straps end at the new edge.
- The lower leg, below the notch's top edge, keeps revision A's placement, and so does the
  detector's channel above it (release 2.0), whose nets to the butterfly cross the FFT's north
  row through its gaps. The upper leg's other cells, the strip's among them, are spread into its
  shorter rows by a global placement that starts from revision A's places, at a target density
  of 0.75, with A's routability aim, so that the upper leg's cells stay out of the held rows
  (release 2.1). At 0.65 some 2,000 of them moved into the lower leg's free room, and its west
  channel and the FFT row's gaps ran over the derated capacity. The
  clock trees' cells stay where A put them, but for those in the strip.
- The reset trees' buffers of the upper leg go to the centre of their loads, the roots beside
  their synchronizer's scan mux, and the trunk repeaters halfway between driver and loads.
- The trees are kept. A leaf cell more than 60 um from its registers moves to them, and
  registers that moved more than 60 um away from the rest of their leaf get a twin of the
  leaf cell beside them. The twin hangs from a tree net of the leaf's depth, phase and clock
  gate within 120 um, never from an SRAM tap chain, or else from a ``sg13g2_buf_8`` beside the
  leaf cell. Every port keeps its buffer.
- Setup, hold, slew and capacitance are repaired by buffering and sizing alone, without
  rebuilding logic or swapping pins. Routing, the two ECO rounds, fill and the GDS follow as
  for A. In both revisions the functional ECO round measures each SRAM's clock lead on the
  routed wires, and adds or takes out one of the SRAM's own tap buffers where the lead is
  within 0.05 ns of either end of its target.

Scan
----

Every flop is swapped for its scan twin after the floorplan and stitched by location into
eight chains after global placement, balanced to within one flop (659 and 658 flops in r03).
A chain changes clock domain only through a lockup latch (``sg13g2_dllrq_1``), and no chain
ends on a synchronizer's first stage. ``scan_mode`` is held high through a whole scan test
and bypasses the reset synchronizers. ``scan_en`` selects shift. The scan outputs are gated
by ``scan_mode``, so they are constant in functional operation.
