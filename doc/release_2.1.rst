Release 2.1
===========

Release 2.1 of ``gnss_engine`` mends three defects of release 2.0's RTL against the interface
specification, to be carried in new base layers of both revisions with release 2.0's outline and
pins. METAL_REVISION reads 3. The RTL, its tests and the documents are done. The layouts are not:
revision A reaches GDS with the flow, revision B does not yet route, and no layout of release 2.1
has been through sign-off (run r13). Until then release 2.0 (commit 5a97516) is the signed-off
release, and it holds the three defects.

What changed from 2.0
---------------------

RTL:

- The AXI slave learned of the core reset through ``bank_ready``, which the register bank clears
  one ``clk`` edge after the core reset asserts. With ``rst_n`` falling while ``axi_clk`` is low,
  the slave raised ``axi_arready`` at an edge at which the core was already in reset and accepted
  the address at the third ``axi_clk`` edge after the fall, where the specification allows two.
  The slave now sees ``bank_ready`` qualified with the core reset (finding D36).
- The register bank learned of the AXI reset the same way, through ``slave_ready``, one
  ``axi_clk`` edge late, and could serve a request in the two ``clk`` cycles after the slave had
  entered reset. It now sees ``slave_ready`` qualified with the AXI reset synchronizer's last
  stage, taken before the scan bypass (D36). The specification allowed the old behaviour too.
- After ``fe_clk`` stopped with a word half packed, a restart under a pending capture could
  store 15 old samples and one new one as word 0, and every later sample 16 places late, when
  the write pointer's synchronizer resolved one ``clk`` edge after ``packing``'s. The copy of
  ``packing`` that returns to ``clk`` now falls one ``fe_clk`` edge after ``packing`` (D37).
- After a core reset through which ``fe_clk`` stayed stopped, a trigger right after the release
  stored the FIFO's old words. The capture enable now also waits for the FIFO to be empty (D38).
- The first stored sample lies at the second or third ``fe_clk`` edge after the trigger's
  ``clk`` edge, and at the fifth (sixth with a late synchronizer) for a trigger within 20 cycles
  of the end of the previous capture, one ``fe_clk`` cycle later than in release 2.0 in that
  case (doc/interface.rst, Capture).

Tests: the ``reset_link`` run of the bench ends with a sweep of ``rst_n`` falls in both halves of
``axi_clk``; ``make capture-bench`` and ``make link-bench`` run the capture unit and the AXI link
alone; ``make reset-capture-mutants`` undoes each mend and needs every mutant killed. Each test
fails on release 2.0's RTL and passes on release 2.1's (r13).

Flow: the reset tree's root search looks through inverter chains, and global placement holds
the rows east of ``u_capture_ram2``'s north-east corner to 20% (run record r13).

Known limitations
-----------------

- No layout of release 2.1 is signed off. Revision B's global routing leaves 7 to 11 gcell edges
  over the derated capacity in the lower leg's west channel and at the mouths of the gap between
  ``u_fft_ram0`` and ``u_fft_ram1``.
- A core reset during which ``fe_clk`` stops after the first of the three edges that the write
  side needs to clear its pointer, and stays stopped through the release, can still let a
  capture store old words when ``fe_clk`` restarts. Found by reasoning, not tested.
- Release 2.0's limitations stand (doc/release_2.0.rst).
