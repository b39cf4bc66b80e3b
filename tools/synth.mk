# Cell list and synthesis rules (gatesyn), included by the top Makefile

LANES ?= 4
BUILD ?= build
RTL_FILES ?= rtl/files.f
SYNTH_THREADS ?= 4
SYNTH_KEEP ?=
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LIB_DIR ?= $(BUILD)/lib
SYNTH_DIR ?= $(BUILD)/synth
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_256x256.lib
KIT_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach corner,SS TT FF,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(flavour)_$(corner)_nldm_2*)))

.PHONY: lib synth FORCE
FORCE:

lib: $(LIB_DIR)/dont_use.txt

synth: $(SYNTH_DIR)/pyrrhotite_ec.v

# Each stage hashes the content of its inputs into a stamp that is rewritten
# only when the hash changes, so that new dates alone redo nothing.
define update_stamp
cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

# cell list and run-time Liberty. With LIB_READY set, makes that run side by
# side take the cell list as built and leave its stamp alone.
$(LIB_DIR)/inputs.sha256: $(if $(LIB_READY),,FORCE)
	@mkdir -p $(@D)
	@sha256sum tools/synth.mk flow/cell_list.py $(KIT_LIBS) $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) > $@.new
	@$(update_stamp)

$(LIB_DIR)/dont_use.txt $(LIB_DIR)/allowed.txt &: $(LIB_DIR)/inputs.sha256
	$(PYTHON) flow/cell_list.py --out $(LIB_DIR) --jobs $(SYNTH_THREADS)
	@touch $(LIB_DIR)/dont_use.txt $(LIB_DIR)/allowed.txt

# synthesis
$(SYNTH_DIR)/inputs.sha256: $(LIB_DIR)/dont_use.txt FORCE
	@mkdir -p $(@D)
	@test -f $(RTL_FILES) || { echo "synth: file list $(RTL_FILES) is missing"; exit 1; }
	@{ echo "LANES=$(LANES) SYNTH_KEEP=$(SYNTH_KEEP)" && gatesyn --version && \
		sha256sum tools/synth.mk tools/synth.tcl constraints/pyrrhotite_ec.sdc /opt/signoff/sdc.tcl $(RTL_FILES) \
		$$(sed -e 's/[#].*//' -e 's|//.*||' $(RTL_FILES)) \
		$(LIB_DIR)/dont_use.txt $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib)) $(MACRO_LIBS); } > $@.new
	@$(update_stamp)

# The log is no target, so that a failed run keeps it.
$(SYNTH_DIR)/pyrrhotite_ec.v $(SYNTH_DIR)/cells.txt &: $(SYNTH_DIR)/inputs.sha256
	@rm -f $(SYNTH_DIR)/pyrrhotite_ec.v
	nice gatesyn tools/synth.tcl $(LANES) $(RTL_FILES) $(LIB_DIR) $(SYNTH_DIR) $(SYNTH_THREADS) "$(SYNTH_KEEP)" \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true
	@if grep "SDC-002" $(SYNTH_DIR)/synth.log; then \
		rm -f $(SYNTH_DIR)/pyrrhotite_ec.v; echo "synth: a constraint failed, see $(SYNTH_DIR)/synth.log"; exit 1; fi
	@touch $(SYNTH_DIR)/pyrrhotite_ec.v $(SYNTH_DIR)/cells.txt
