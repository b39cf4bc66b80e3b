# Equivalence of a netlist of the flow with the RTL (eqcheck), included by the top Makefile after synth.mk

EQUIV_NETLIST ?= $(SYNTH_DIR)/pyrrhotite_ec.v
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
EQUIV_PHYSICAL := TAPCELL_* FILLER* DECAP*
EQUIV_LIBS = $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib $(MACRO_LIBS)

.PHONY: equiv

equiv: $(EQUIV_DIR)/equivalent
	@cat $<

# The stamp follows the content of the netlist, the RTL, the stages and the
# libraries, so a pass stands until one of them changes.
$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(SYNTH_DIR)/pyrrhotite_ec.v FORCE
	@mkdir -p $(@D)
	@test -f $(RTL_FILES) || { echo "equiv: file list $(RTL_FILES) is missing"; exit 1; }
	@{ echo "LANES=$(LANES) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_WALL_S=$(EQUIV_WALL_S)" && \
		gatesyn --version && eqcheck --version && \
		sha256sum tools/equiv.mk tools/equiv_job.py $(EQUIV_NETLIST) $(EQUIV_RENAME) $(RTL_FILES) \
		$$(sed -e 's/[#].*//' -e 's|//.*||' $(RTL_FILES)) \
		$(SYNTH_DIR)/stages/hints.lec $(SYNTH_DIR)/stages/ladder.txt $(EQUIV_LIBS); } > $@.new
	@$(update_stamp)

# eqcheck refuses inputs in its working folder and paths through links, so it
# runs in the real folder with its inputs in in/ below. Only exit 0 passes: 1
# is a difference, 2 no answer within the budget, 3 to 5 a refused input.
$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256
	@rm -rf $@ $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/eqcheck.* $(EQUIV_DIR)/report.json $(EQUIV_DIR)/time.txt
	@mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top pyrrhotite_ec -G LANES=$(LANES) $$(printf -- '--lib %s ' $(EQUIV_LIBS)) --ignore-assertions \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v -f $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/equiv_job.py --netlist $(EQUIV_NETLIST) --reference $(EQUIV_DIR)/in/ref.v \
		--stages $(SYNTH_DIR)/stages --liberty $(EQUIV_LIBS) --clock clk ring_clk --constant scan_en=0 \
		--remove-port scan_out --physical $(foreach pattern,$(EQUIV_PHYSICAL),'$(pattern)') \
		$(if $(EQUIV_RENAME),--rename $(EQUIV_RENAME)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --out $(EQUIV_DIR)
	@dir=$$(realpath -e $(EQUIV_DIR)) && cd "$$dir" || exit 1; \
		start=$$(date +%s); status=0; \
		timeout --kill-after=30 $$(( $(EQUIV_WALL_S) + 120 )) nice eqcheck --config job.yaml > eqcheck.out 2>&1 \
			|| status=$$?; \
		echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" > time.txt; \
		if [ $$status -ne 0 ]; then \
			tail -n 30 eqcheck.out; cat time.txt; \
			[ $$status -lt 124 ] || echo "equiv: eqcheck ran out of time or was killed"; \
			echo "equiv: FAIL on $(EQUIV_NETLIST), see $(EQUIV_DIR)/eqcheck.out"; exit 1; \
		fi
	@{ echo "equiv: PASS on $(EQUIV_NETLIST), $$(cat $(EQUIV_DIR)/time.txt)"; \
		grep -h "Verdict: EQUIVALENT (exit 0)" $(EQUIV_DIR)/eqcheck.out | sed 's/^.*\] //'; } > $@.new
	@grep -q "Verdict: EQUIVALENT" $@.new && mv -f $@.new $@
