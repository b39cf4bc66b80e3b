# Four-state reset simulation of the RTL (poppy), included by the top Makefile

BUILD ?= build
RTL_FILES ?= rtl/files.f
FLOW_HOME ?= /opt/orfs/flow
XSTATE_DIR ?= $(BUILD)/xstate
XSTATE_TB := tb/reset_xstate_tb.sv
XSTATE_MODELS := sim/sram_backdoor.sv sim/fakeram_256x64.sv sim/fakeram7_256x256.sv
XSTATE_KIT_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XSTATE_TIMEOUT_S ?= 300

.PHONY: xstate

# The kit has simulation models of its RVT cells only. The clock gates of the
# RTL are LVT cells of the same function, so a run-time copy of the models is
# renamed to the LVT suffix.
xstate:
	@mkdir -p $(XSTATE_DIR)
	@test -f $(RTL_FILES) || { echo "xstate: file list $(RTL_FILES) is missing"; exit 1; }
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(XSTATE_KIT_MODEL) > $(XSTATE_DIR)/asap7_seq_lvt.v
	@grep -q "module ICGx1_ASAP7_75t_L" $(XSTATE_DIR)/asap7_seq_lvt.v \
		|| { echo "xstate: no clock gate model in $(XSTATE_KIT_MODEL)"; exit 1; }
	@status=0; \
	timeout $(XSTATE_TIMEOUT_S) nice poppy sim -f $(RTL_FILES) $(XSTATE_MODELS) -v $(XSTATE_DIR)/asap7_seq_lvt.v \
		$(XSTATE_TB) --top reset_xstate_tb -nospecify --seed 1 --cache $(XSTATE_DIR)/cache \
		> $(XSTATE_DIR)/xstate.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL) " $(XSTATE_DIR)/xstate.log; \
	if [ $$status -ne 0 ] || ! grep -q "^XSTATE PASS" $(XSTATE_DIR)/xstate.log; then \
		grep -v -E "^(PASS|FAIL) " $(XSTATE_DIR)/xstate.log | tail -n 5; echo "xstate: FAIL (exit $$status), see $(XSTATE_DIR)/xstate.log"; exit 1; \
	fi; \
	echo "xstate: PASS"
