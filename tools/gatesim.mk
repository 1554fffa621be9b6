# GATE-LEVEL SIMULATION WITH DELAYS
# The routed netlist runs with the kit's cell and SRAM models, their specify blocks and timing checks, and an SDF
# written from sign-off's parasitics at the slow, typical and fast corners. These targets read the routed layout and
# the parasitics as they stand and rebuild neither, so make finish and the sign-off run come first.

GATESIM_DIR = $(STAGE_DIR)/gatesim
GATESIM_NETLIST ?= $(STAGE_DIR)/final.v
GATESIM_ODB ?= $(STAGE_DIR)/final.odb
GATESIM_SPEF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)$(if $(filter B,$(REVISION)),_b)/parasitics
GATESIM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
GATESIM_THREADS ?= 4
GATESIM_SIM ?= poppy sim

# The REVISION register's metal field in release 2.0's base layers
METAL_REVISION ?= 4

# scan_en reaches the last SCE pin 6.7 ns after the port at the slow corner (release 1.3, revision A). A violation
# at a scan data input is passed over only where the port was low from this many ns before it, which leaves room
# for a slower tree in a new layout.
GATESIM_SCAN_EN_SETTLE ?= 50

# Without FUNCTIONAL the kit's SRAM models keep their specify blocks.
GATESIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_MODELS := $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach size,512x64 512x32 64x64,$(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The slow corner runs on the late delays of its file and the fast corner on the early ones. The writer leaves the
# middle value of each triple empty, so the typical corner needs one of the two halves as well. It takes the late
# one, which is what sign-off's setup check at that corner reads. With no OCV derate in the file the halves differ
# only by the slews of early and late paths, and the fast corner's early run is the harder test of hold.
gatesim_delays = $(if $(findstring fast,$(1)),min,max)

.PHONY: gatesim gatesim-sdf gatesim-scan gatesim-func gatesim-fault gatesim-judge-fault
.PRECIOUS: $(GATESIM_DIR)/%.sdf $(GATESIM_DIR)/%.sdf.inputs

# SDF
# One session a corner, from the same layout and parasitics that sign-off timed. The stamp holds the hashes of
# what the writer reads, so a new layout or a new sign-off run writes the file again.
$(GATESIM_DIR)/%.sdf.inputs: FORCE
	@mkdir -p $(GATESIM_DIR)
	@for file in $(GATESIM_ODB) $(GATESIM_SPEF_DIR)/$*.spef; do \
	  [ -s $$file ] || { echo "$$file is missing: the runs need the routed layout and sign-off's parasitics"; exit 1; }; \
	done
	@sha256sum $(GATESIM_ODB) $(GATESIM_SPEF_DIR)/$*.spef scripts/write_sdf.tcl flow/settings.tcl $(FUNC_SDC) \
	  /opt/signoff/sdc.tcl $(GATESIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$*.lib \
	  $(foreach size,512x64 512x32 64x64,$(GATESIM_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(subst m40C,m55C,$*).lib) \
	  | sed 's| .*/| |' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(GATESIM_DIR)/%.sdf: $(GATESIM_DIR)/%.sdf.inputs scripts/write_sdf.tcl
	SDF_CORNER=$* SDF_ODB=$(GATESIM_ODB) SDF_SPEF=$(GATESIM_SPEF_DIR)/$*.spef SDF_FILE=$@.partial THREADS=$(GATESIM_THREADS) \
	  $(PNR) -exit scripts/write_sdf.tcl > $(GATESIM_DIR)/sdf_$*.log 2>&1 || { rm -f $@.partial; tail -20 $(GATESIM_DIR)/sdf_$*.log; exit 1; }
	@mv $@.partial $@
	@grep -h "^SDF" $(GATESIM_DIR)/sdf_$*.log

gatesim-sdf: $(foreach corner,$(GATESIM_CORNERS),$(GATESIM_DIR)/$(corner).sdf)

# NETLIST AND CHAINS
$(GATESIM_DIR)/netlist.inputs: FORCE
	@mkdir -p $(GATESIM_DIR)
	@[ -s $(GATESIM_NETLIST) ] || { echo "$(GATESIM_NETLIST) is missing: the runs need the routed netlist"; exit 1; }
	@sha256sum $(GATESIM_NETLIST) scripts/scan_chains.py scripts/liberty_models.py | sed 's| .*/| |' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(GATESIM_DIR)/chains.args: $(GATESIM_DIR)/netlist.inputs
	python3 scripts/scan_chains.py --liberty $(CELL_LIB) --json $(GATESIM_DIR)/chains.json --plusargs $@.partial \
	  $(GATESIM_NETLIST) > $(GATESIM_DIR)/chains.log || { grep -m 20 FAULT $(GATESIM_DIR)/chains.log; exit 1; }
	@mv $@.partial $@

# ONE RUN
# $(1) run name, $(2) corner, $(3) scope of the block, $(4) sources, tops and plusargs, $(5) the bench's pass line,
# $(6) SDF, $(7) netlist, $(8) a dash where a failed verdict must not stop make, $(9) set in the functional runs,
# whose bench holds scan_en low.
# Port wires take the delays from the last cell to each output pin. Negative limits act, as the kit's models
# expect. Violations are written to a report and not turned into X, and the judge below fails the run on them.
define gatesim_run
	@mkdir -p $(GATESIM_DIR)
	@rm -f $(GATESIM_DIR)/$(1).log $(GATESIM_DIR)/$(1).tchk $(GATESIM_DIR)/$(1).txt
	start=$$(date +%s); \
	$(GATESIM_SIM) --timescale 1ns/1ps --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) \
	  $(GATESIM_MODELS) $(7) $(4) -sdf $(call gatesim_delays,$(2)):$(3)=$(6) -sdf_port_wires +neg_tchk \
	  -tchk_report $(GATESIM_DIR)/$(1).tchk > $(GATESIM_DIR)/$(1).log 2>&1; \
	echo "exit $$? wall $$(( $$(date +%s) - start ))" > $(GATESIM_DIR)/$(1).end
	$(8)$(call gatesim_judge,$(1),$(2),$(5),$(if $(9),$(6)),$(3))
endef

# JUDGE
# A run passes only on a whole log: every SDF cell, path, port wire and check applied, the bench's pass line, no
# error, no timing-check violation in the summary or in the report, and a zero exit. The verdict and the figures
# go to $(1).txt.
# The one exception is a setup or hold violation at the first stage of a two-flop synchronizer (stage1), where an
# asynchronous input lands in the window by design, as the crossings in the sign-off configuration state. Those
# are counted in the verdict. The flop keeps a value, because violations do not make X, which stands for the
# settling that the second stage allows for.
# In a functional run ($(4) names its SDF) a setup or hold violation at a scan data input (SCD) is passed over as
# well, but only where the bench's record shows scan_en low, so that the flop takes D. The kit's models check SCD
# whatever SCE is, and where a chain crosses into another clock domain through a lockup latch, SCD changes at any
# time against the flop's clock. The report does not name the pin, so a violation counts as at SCD when its limit
# is within 1 ps of an SCD limit of that flop in the SDF and of no other limit of it. $(5) is the scope of the block.
define gatesim_judge
	@log=$(GATESIM_DIR)/$(1).log; report=$(GATESIM_DIR)/$(1).tchk; verdict=$(GATESIM_DIR)/$(1).txt; problems=""; \
	fault() { problems="$$problems$$1\n"; }; \
	[ -s $$log ] || fault "the simulator log is missing or empty"; \
	sdf=$$(grep -m 1 '^\[sdf\]' $$log 2>/dev/null); \
	[ -n "$$sdf" ] || fault "the log has no SDF annotation line"; \
	echo "$$sdf" | grep -q '(0 not found, 0 CELLTYPE mismatch)' || fault "SDF cells are not all matched"; \
	echo "$$sdf" | grep -q 'parse errors 0' || fault "the SDF has parse errors"; \
	for kind in IOPATH TIMINGCHECK; do \
	  set -- $$(echo "$$sdf" | sed -n "s|.* $$kind \([0-9]*\) (\([0-9]*\) applied.*|\1 \2|p"); \
	  [ -n "$$1" ] && [ "$$1" -gt 0 ] && [ "$$1" = "$$2" ] || fault "SDF $$kind entries: $${1:-none} read, $${2:-none} applied"; \
	done; \
	set -- $$(echo "$$sdf" | sed -n 's|.* INTERCONNECT/PORT \([0-9]*\) (\([0-9]*\) applied, \([0-9]*\) unresolved.*|\1 \2 \3|p'); \
	[ -n "$$1" ] && [ "$$1" = "$$2" ] && [ "$$3" = 0 ] || fault "SDF wires: $${1:-none} read, $${2:-none} applied"; \
	checks=$$(echo "$$sdf" | sed -n 's|.* TIMINGCHECK [0-9]* (\([0-9]*\) applied.*|\1|p'); \
	cover=$$(echo "$$sdf" | sed -n 's|.*coverage: \([0-9]*\) of \([0-9]*\) annotatable.*|\1 of \2|p'); \
	tail -n 20 $$log 2>/dev/null | grep -qx "$(3)" || fault "the bench did not end with $(3)"; \
	errors=$$(grep -c '^ERROR' $$log 2>/dev/null); \
	[ "$$errors" = 0 ] || fault "$${errors:-unknown} errors, the first: $$(grep -m 1 'FAIL' $$log 2>/dev/null || grep -m 1 '^ERROR' $$log 2>/dev/null)"; \
	summary=$$(grep -m 1 '^\[tchk\]' $$log 2>/dev/null); \
	count=$$(echo "$$summary" | sed -n 's|.*: \([0-9]*\) violation(s).*|\1|p'); \
	[ -n "$$count" ] || { count=unknown; fault "the log has no timing-check summary"; }; \
	echo "$$summary" | grep -q '(report-only, unit 1ps)' || fault "the timing-check report is not in ps"; \
	$(if $(4),grep -q '^scan_en [01xz] at ' $$log 2>/dev/null || fault "the log has no record of scan_en";) \
	rows=missing; crossings=0; scan_data=0; enabled=0; other=""; \
	if [ -f $$report ]; then \
	  classified=$$(awk -F'\t' -v scope='$(5).' -v settle=$(GATESIM_SCAN_EN_SETTLE) '$(gatesim_classify)' \
	    $$report $(or $(4),/dev/null) $(if $(4),$$log)); \
	  rows=$$(echo "$$classified" | grep -c -E '^(crossing|scan|enabled|other)[[:space:]]' || true); \
	  crossings=$$(echo "$$classified" | grep -c '^crossing' || true); \
	  scan_data=$$(echo "$$classified" | grep -c '^scan' || true); \
	  enabled=$$(echo "$$classified" | grep -c '^enabled' || true); \
	  other=$$(echo "$$classified" | grep -m 1 '^other' | cut -f 2-); \
	  unparsed=$$(echo "$$classified" | grep -m 1 '^unparsed' | cut -f 2-); \
	  [ -z "$$unparsed" ] || fault "a record of scan_en that the judge cannot read: $$unparsed"; \
	  [ "$$enabled" = 0 ] || fault "timing-check violations at scan data inputs while scan_en was not held low: $$enabled, the first: $$(echo "$$classified" | grep -m 1 '^enabled' | cut -f 2-)"; \
	fi; \
	[ "$$count" = "$$rows" ] && [ "$$rows" = "$$(( crossings + scan_data + enabled ))" ] || fault "timing-check violations: $$count in the summary, $$rows in the report, $$crossings of them at synchronizer first stages, the first other: $$other"; \
	set -- $$(cat $(GATESIM_DIR)/$(1).end 2>/dev/null); \
	[ "$$2" = 0 ] || fault "the simulator exited with $${2:-no status}"; \
	simulated=$$(grep -h -m 1 -o 'simulated [0-9.]* ns' $$log 2>/dev/null | cut -d' ' -f2); \
	result=$$([ -z "$$problems" ] && echo PASS || echo FAIL); \
	echo "$(1) revision $(REVISION) corner $(2) delays $(call gatesim_delays,$(2)): $$result, simulated $${simulated:-unknown} ns, wall $${4:-unknown} s, timing checks annotated $${checks:-none}, instances fully annotated $${cover:-unknown}, violations $$count ($$crossings at synchronizer first stages$(if $(4),$(comma) $$scan_data at scan data inputs with scan_en low))" \
	  | tee $$verdict; \
	[ -z "$$problems" ] || { printf "$$problems" | sed 's|^|  |' | tee -a $$verdict; exit 1; }
endef

# Each row of a timing-check report, tagged crossing, scan, enabled or other. The SDF, read second, is searched only
# for the flops in the report, and its limits are taken in ps. The log, read third in a functional run, gives the
# bench's record of scan_en at the port, in time order. A violation at SCD is tagged scan only when scan_en was low
# from GATESIM_SCAN_EN_SETTLE ns before the earlier of the row's two times to the later one, and enabled otherwise.
gatesim_classify = \
  FILENAME == ARGV[1] { if (FNR > 1 && NF > 0) { rows++; line[rows] = $$0; name[rows] = $$2; limit[rows] = ($$7 < 0) ? -$$7 : $$7; \
    check[rows] = $$4; first[rows] = ($$5 < $$6) ? $$5 : $$6; last[rows] = ($$5 < $$6) ? $$6 : $$5; \
    timing[rows] = ($$4 ~ /^\$$(setup|hold|setuphold)$$/); if (index($$2, scope) == 1) wanted[substr($$2, length(scope) + 1)] = 1 } next } ; \
  FILENAME == ARGV[3] { if ($$0 ~ /^scan_en /) { if (split($$0, word, " ") == 5 && word[2] ~ /^[01xz]$$/ && word[3] == "at" && \
    word[4] ~ /^[0-9]+\.[0-9]+$$/ && word[5] == "ns" && word[4] * 1000 >= change_time[changes]) { changes++; change_time[changes] = word[4] * 1000; \
    change_value[changes] = word[2]; change_text[changes] = $$0 } else print "unparsed\t" $$0 } next } ; \
  /\(TIMESCALE/ { unit = ($$0 ~ /\(TIMESCALE 1 ?ns\)/) ? 1000 : ($$0 ~ /\(TIMESCALE 1 ?ps\)/) ? 1 : 0 } ; \
  /\(INSTANCE / { flop = $$0; sub(/.*\(INSTANCE /, "", flop); sub(/\) *$$/, "", flop); gsub(/\\/, "", flop); \
    keep = (flop in wanted) && unit > 0; next } ; \
  keep && /\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) [A-Za-z0-9_]+\)/ { \
    pin = $$0; sub(/^[^(]*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) /, "", pin); sub(/\).*/, "", pin); text = $$0; \
    while (match(text, /-?[0-9]+\.[0-9]+/)) { value = substr(text, RSTART, RLENGTH) * unit; \
      limits[flop, int((value < 0 ? -value : value) + 0.5), (pin == "SCD") ? "scan" : "other"] = 1; \
      text = substr(text, RSTART + RLENGTH) } } ; \
  function scan_en_held_low(row,  start, change, reason) { start = first[row] - settle * 1000; reason = ""; \
    for (change = 1; change <= changes; change++) { \
      if (change_time[change] <= start) reason = (change_value[change] == "0") ? "" : change_text[change]; \
      else if (change_time[change] <= last[row] && change_value[change] != "0") { reason = change_text[change]; break } } \
    if (changes == 0 || change_time[1] > start) reason = "no record of scan_en before " start / 1000 " ns"; \
    return reason } ; \
  END { for (row = 1; row <= rows; row++) { kind = "other"; note = ""; \
    if (timing[row] && name[row] ~ /\.stage1(\$$|$$)/) kind = "crossing"; \
    else if (timing[row] && index(name[row], scope) == 1) { flop = substr(name[row], length(scope) + 1); scan = 0; clash = 0; \
      for (delta = -1; delta <= 1; delta++) { scan += ((flop, limit[row] + delta, "scan") in limits); \
        clash += ((flop, limit[row] + delta, "other") in limits) } \
      if (scan && !clash) { note = scan_en_held_low(row); kind = (note == "") ? "scan" : "enabled" } } \
    print kind "\t" ((kind == "enabled") ? name[row] " " check[row] " between " first[row] " and " last[row] " ps, " note : line[row]) } }

# SCAN SHIFT
# The scan bench of the zero-delay run, with the chain lengths traced from this netlist, and a monitor of the
# block's outputs beside it.
GATESIM_SCAN_SOURCES = tests/scan/gnss_scan_tb.sv tests/gatesim/gnss_scan_outputs.sv --top gnss_scan_tb --top gnss_scan_outputs \
  -f $(GATESIM_DIR)/chains.args

gatesim-scan-%: $(GATESIM_DIR)/%.sdf $(GATESIM_DIR)/chains.args
	$(call gatesim_run,scan_$*,$*,gnss_scan_tb.dut,$(GATESIM_SCAN_SOURCES),SCAN PASS,$(GATESIM_DIR)/$*.sdf,$(GATESIM_NETLIST))

gatesim-scan: $(foreach corner,$(GATESIM_CORNERS),gatesim-scan-$(corner))

# FUNCTIONAL RUN
# Register access, the revision field and one Doppler bin of the product case against the model's results, then
# a short solve with table window accesses during it, which must be refused at once with no effect.
GATESIM_FUNC_SOURCES = tests/gatesim/gnss_gatesim_tb.sv --top gnss_gatesim_tb +metal_revision=$(METAL_REVISION)

gatesim-func-%: $(GATESIM_DIR)/%.sdf
	$(call gatesim_run,func_$*,$*,gnss_gatesim_tb.dut,$(GATESIM_FUNC_SOURCES),GATESIM PASS,$(GATESIM_DIR)/$*.sdf,$(GATESIM_NETLIST),,functional)

gatesim-func: $(foreach corner,$(GATESIM_CORNERS),gatesim-func-$(corner))

gatesim: gatesim-sdf gatesim-scan gatesim-func
	@cat $(foreach run,scan func,$(foreach corner,$(GATESIM_CORNERS),$(GATESIM_DIR)/$(run)_$(corner).txt))

# PLANTED FAULTS
# Each copy must fail its run with the message that tests/gatesim/faults.txt gives for it: the setup limit of one
# scan input scaled past the shift period (a timing-check violation), the clock to output delay of one flop
# scaled past it (a shifted pattern), and two swapped data bits of a capture SRAM (a wrong Doppler bin). The
# SDF faults run the scan shift and the netlist fault the functional run, all at the slow corner.
GATESIM_FAULT_DIR = $(GATESIM_DIR)/fault
GATESIM_FAULT_SDF := $(GATESIM_DIR)/slow_1p08V_125C.sdf

gatesim-fault: gatesim-judge-fault $(GATESIM_FAULT_SDF) $(GATESIM_DIR)/chains.args
	@rm -rf $(GATESIM_FAULT_DIR) && mkdir -p $(GATESIM_FAULT_DIR)
	python3 tests/gatesim/plant_fault.py setup $(GATESIM_FAULT_SDF) $(GATESIM_FAULT_DIR)/setup.sdf --chains $(GATESIM_DIR)/chains.json
	python3 tests/gatesim/plant_fault.py delay $(GATESIM_FAULT_SDF) $(GATESIM_FAULT_DIR)/delay.sdf --chains $(GATESIM_DIR)/chains.json
	python3 tests/gatesim/plant_fault.py netlist $(GATESIM_NETLIST) $(GATESIM_FAULT_DIR)/netlist.v
	$(call gatesim_run,fault_setup,slow_1p08V_125C,gnss_scan_tb.dut,$(GATESIM_SCAN_SOURCES),SCAN PASS,$(GATESIM_FAULT_DIR)/setup.sdf,$(GATESIM_NETLIST),-)
	$(call gatesim_run,fault_delay,slow_1p08V_125C,gnss_scan_tb.dut,$(GATESIM_SCAN_SOURCES),SCAN PASS,$(GATESIM_FAULT_DIR)/delay.sdf,$(GATESIM_NETLIST),-)
	$(call gatesim_run,fault_netlist,slow_1p08V_125C,gnss_gatesim_tb.dut,$(GATESIM_FUNC_SOURCES),GATESIM PASS,$(GATESIM_FAULT_SDF),$(GATESIM_FAULT_DIR)/netlist.v,-,functional)
	@while read -r fault pattern; do \
	  verdict=$(GATESIM_DIR)/fault_$$fault.txt; \
	  [ -s $$verdict ] || { echo "planted $$fault fault: the run left no verdict"; exit 1; }; \
	  ! grep -q ": PASS," $$verdict || { echo "planted $$fault fault: the run passed"; exit 1; }; \
	  found=$$(cat $$verdict $(GATESIM_DIR)/fault_$$fault.log | grep -m 1 -oE "$$pattern"); \
	  [ -n "$$found" ] || { echo "planted $$fault fault: the run failed without: $$pattern"; exit 1; }; \
	  echo "planted $$fault fault fails as expected: $$found"; \
	done < tests/gatesim/faults.txt

# JUDGE ON A PLANTED RECORD
# The case holds the bench's lines of a functional run at the slow corner, the rows of its timing-check report and
# the SDF cell of the flop that they name. Two rows are setup violations at that flop's scan data input, and the
# bench's record raises scan_en around the second one. The judge must pass over the first and fail on the second.
# The simulator's summary lines are written here, and no layout is read.
GATESIM_JUDGE_CASE := tests/cases/gatesim_scan_en_bad
GATESIM_JUDGE_RUN = $(GATESIM_DIR)/judge_scan_en

gatesim-judge-fault:
	@mkdir -p $(GATESIM_DIR)
	@rm -f $(GATESIM_JUDGE_RUN).*
	@for file in bench.log violations.tsv cell.sdf expected.txt; do \
	  [ -s $(GATESIM_JUDGE_CASE)/$$file ] || { echo "planted scan_en record: $(GATESIM_JUDGE_CASE)/$$file is missing"; exit 1; }; \
	done
	@rows=$$(grep -c . $(GATESIM_JUDGE_CASE)/violations.tsv); \
	flops=$$(cut -f 2 $(GATESIM_JUDGE_CASE)/violations.tsv | sort -u | grep -c .); \
	{ echo "[sdf] $(GATESIM_JUDGE_CASE)/cell.sdf (Max, scope gnss_gatesim_tb.dut): cells 1/1 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 4 (4 applied); INTERCONNECT/PORT 0 (0 applied, 0 unresolved); TIMINGCHECK 17 (17 applied); parse errors 0; coverage: 1 of 1 annotatable instances fully annotated"; \
	  cat $(GATESIM_JUDGE_CASE)/bench.log; \
	  echo "[tchk] timing checks (report-only, unit 1ps): $$rows violation(s) on $$flops instance(s)"; } > $(GATESIM_JUDGE_RUN).log; \
	{ printf 't\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by\n'; cat $(GATESIM_JUDGE_CASE)/violations.tsv; } \
	  > $(GATESIM_JUDGE_RUN).tchk; \
	echo "exit 0 wall 0" > $(GATESIM_JUDGE_RUN).end
	-$(call gatesim_judge,$(notdir $(GATESIM_JUDGE_RUN)),slow_1p08V_125C,GATESIM PASS,$(GATESIM_JUDGE_CASE)/cell.sdf,gnss_gatesim_tb.dut)
	@verdict=$(GATESIM_JUDGE_RUN).txt; \
	[ -s $$verdict ] || { echo "planted scan_en record: the judge left no verdict"; exit 1; }; \
	! grep -q ": PASS," $$verdict || { echo "planted scan_en record: the judge passed it"; exit 1; }; \
	while read -r pattern; do \
	  grep -qE "$$pattern" $$verdict || { echo "planted scan_en record: the verdict lacks: $$pattern"; exit 1; }; \
	done < $(GATESIM_JUDGE_CASE)/expected.txt; \
	found=$$(grep -m 1 -o 'timing-check violations at scan data inputs while.*' $$verdict); \
	[ -n "$$found" ] || { echo "planted scan_en record: the judge failed for another reason"; exit 1; }; \
	echo "planted scan_en record fails as expected: $$found"
