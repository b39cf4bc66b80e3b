# Pyrrhotite-EC: synthesis and layout

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow
TOP := pyrrhotite_ec

include tools/synth.mk
include tools/pnr.mk
include tools/scan.mk
include tools/equiv.mk
include tools/xstate.mk

NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SDC := constraints/$(TOP).sdc
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x256.lef
FLOW_COMMON := flow/common.tcl $(SDC) /opt/signoff/sdc.tcl $(LIB_DIR)/dont_use.txt $(KIT_LEFS) \
	$(PLATFORM)/setRC.tcl $(PLATFORM)/openRoad/make_tracks.tcl $(wildcard tools/hooks/*.tcl)

export FLOW_HOME BUILD LIB_DIR NETLIST SDC
export FLOW_DIR := flow

.DELETE_ON_ERROR:
.PHONY: floorplan place scan-sim cts route final views grt ir picture picture-routed check-floorplan gate flow equiv xstate reset-random lane-clocks ci signoff clean-layout

# A stage's stamp holds the hash of its inputs and is rewritten only when that
# changes, so a new date alone redoes nothing.
define stage_stamp
	@mkdir -p $(@D)
	@{ echo "threads=$(THREADS) $(PNR_VERSION)"; sha256sum $(1); } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

# floorplan: outline, macros, pins, taps, power grid, scan flops
FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_INPUTS := $(FLOW_COMMON) $(NETLIST) flow/floorplan.py flow/bumps.py flow/floorplan.tcl \
	flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl
BUMPS_TOML := signoff/$(TOP).bumps.toml

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stage_stamp,$(FLOORPLAN_INPUTS))

ifeq ($(ECO_BUILD),)
$(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/$(TOP).def $(BUMPS_TOML) &: $(FLOORPLAN_DIR)/inputs.sha256
	@rm -f $(FLOORPLAN_DIR)/$(TOP).odb
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) --lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) \
		--out $(FLOORPLAN_DIR)
	$(PYTHON) flow/bumps.py --floorplan $(FLOORPLAN_DIR)/floorplan.json --toml $(BUMPS_TOML) \
		--out $(FLOORPLAN_DIR)
	$(call pnr_run,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
endif

# placement and placed timing at SS
PLACE_DIR := $(BUILD)/place
PLACE_INPUTS := $(FLOW_COMMON) $(FLOORPLAN_DIR)/$(TOP).odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl

place: $(PLACE_DIR)/$(TOP).odb

$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call stage_stamp,$(PLACE_INPUTS))

ifeq ($(ECO_BUILD),)
$(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).v $(PLACE_DIR)/scan_chains.txt &: $(PLACE_DIR)/inputs.sha256
	@rm -f $(PLACE_DIR)/$(TOP).odb
	$(call pnr_run,flow/place.tcl,$(PLACE_DIR)/place.log)
	@grep -E "^(worst slack|tns)" $(PLACE_DIR)/place.log
endif

# first global route
GRT_DIR := $(BUILD)/grt
GRT_INPUTS := $(FLOW_COMMON) $(PLACE_DIR)/$(TOP).odb flow/global_route.tcl

grt: $(GRT_DIR)/$(TOP).odb

$(GRT_DIR)/inputs.sha256: $(GRT_INPUTS) FORCE
	$(call stage_stamp,$(GRT_INPUTS))

ifeq ($(ECO_BUILD),)
$(GRT_DIR)/$(TOP).odb $(GRT_DIR)/$(TOP).def &: $(GRT_DIR)/inputs.sha256
	@rm -f $(GRT_DIR)/$(TOP).odb
	$(call pnr_run,flow/global_route.tcl,$(GRT_DIR)/global_route.log)
endif

# scan shift through every chain of a netlist, by default the placed one
SCAN_NETLIST ?= $(PLACE_DIR)/$(TOP).v
SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.txt
SCAN_SIM_DIR ?= $(BUILD)/scan_sim

scan-sim: $(SCAN_CHAINS) $(SCAN_NETLIST)
	$(call scan_sim_run,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_SIM_DIR))

# clock tree, with repair at the slow and fast corners
CTS_DIR := $(BUILD)/cts
CTS_INPUTS := $(FLOW_COMMON) $(PLACE_DIR)/$(TOP).odb flow/cts.tcl

cts: $(CTS_DIR)/$(TOP).odb

$(CTS_DIR)/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call stage_stamp,$(CTS_INPUTS))

ifeq ($(ECO_BUILD),)
$(CTS_DIR)/$(TOP).odb $(CTS_DIR)/$(TOP).def &: $(CTS_DIR)/inputs.sha256
	@rm -f $(CTS_DIR)/$(TOP).odb
	$(call pnr_run,flow/cts.tcl,$(CTS_DIR)/cts.log)
endif

# global and detailed routing, fillers
ROUTE_DIR := $(BUILD)/route
ROUTE_INPUTS := $(FLOW_COMMON) $(CTS_DIR)/$(TOP).odb flow/route.tcl

route: $(ROUTE_DIR)/$(TOP).odb

$(ROUTE_DIR)/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call stage_stamp,$(ROUTE_INPUTS))

ifeq ($(ECO_BUILD),)
$(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).def &: $(ROUTE_DIR)/inputs.sha256
	@rm -f $(ROUTE_DIR)/$(TOP).odb
	$(call pnr_run,flow/route.tcl,$(ROUTE_DIR)/route.log)
endif

# the layout stages that a build folder holds
LAYOUT_STAGES := $(if $(ECO_BUILD),route,floorplan place cts route)

ifneq ($(ECO_BUILD),)
# In the ECO's build folder the routed database comes from the ECO stage, and
# the floorplan files and scan chains are copies: nothing here rebuilds them.
$(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).def \
$(PLACE_DIR)/$(TOP).v $(PLACE_DIR)/scan_chains.txt $(GRT_DIR)/$(TOP).odb $(GRT_DIR)/$(TOP).def \
$(CTS_DIR)/$(TOP).odb $(CTS_DIR)/$(TOP).def $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).def:
	@test -f $@ || { echo "$@ is not in the ECO's build folder, and only the ECO stage makes it"; exit 1; }
endif

# final views: DEF, netlist, abstract, constraints, parasitics; then the GDS
FINAL_DIR := $(BUILD)/final
FINAL_INPUTS := $(FLOW_COMMON) $(ROUTE_DIR)/$(TOP).odb flow/final.tcl

final: $(FINAL_DIR)/$(TOP).gds

$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call stage_stamp,$(FINAL_INPUTS))

$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef &: $(FINAL_DIR)/inputs.sha256
	@rm -f $(FINAL_DIR)/$(TOP).def
	$(call pnr_run,flow/final.tcl,$(FINAL_DIR)/final.log)

CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DIR)/$(TOP).def --lef $(KIT_LEFS) --gds $(CELL_GDS) \
		--tech $(PLATFORM)/KLayout/asap7.lyt --empty fakeram_256x64 fakeram7_256x256 --top $(TOP) --out $@

# timing views of the routed block, one session per corner: the model as
# written, the block's own timing at its input ports, and the model with
# every setup or hold table that lay below that timing raised to it
VIEW_CORNERS := SS TT FF
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(TOP)_$(corner).lib)

views: $(VIEWS)

$(FINAL_DIR)/$(TOP)_%.lib: export CORNER = $*
$(FINAL_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP).def flow/views.tcl flow/model_calibrate.py
	$(call pnr_run,flow/views.tcl,$(FINAL_DIR)/views_$*.log)
	$(PYTHON) flow/model_calibrate.py $(FINAL_DIR)/$(TOP)_$*_model.lib $(FINAL_DIR)/$(TOP)_$*_ports.tsv \
		--out $@ --report $(FINAL_DIR)/model_calibrate_$*.rpt

# static IR drop of the routed block at the typical corner
IR_DIR := $(BUILD)/ir
IR_INPUTS := $(FLOW_COMMON) $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef $(BUMPS_TOML) flow/ir.tcl

ir: $(IR_DIR)/VSS.rpt
	$(PYTHON) flow/ir_check.py --reports $(IR_DIR) --power-record runs/signoff.csv

$(IR_DIR)/inputs.sha256: $(IR_INPUTS) FORCE
	$(call stage_stamp,$(IR_INPUTS))

$(IR_DIR)/VDD.rpt $(IR_DIR)/VSS.rpt: export CORNER := TT
$(IR_DIR)/VDD.rpt $(IR_DIR)/VSS.rpt: export BUMPS_TOML := $(BUMPS_TOML)
$(IR_DIR)/VDD.rpt $(IR_DIR)/VSS.rpt &: $(IR_DIR)/inputs.sha256
	@rm -f $(IR_DIR)/VSS.rpt
	$(call pnr_run,flow/ir.tcl,$(IR_DIR)/ir.log)

# pictures of the placed layout and of its congestion
PICTURE_DIR := $(BUILD)/picture
PICTURE_INPUTS := $(PLACE_DIR)/$(TOP).def flow/picture.tcl $(KIT_LEFS)

RUNS_DIR ?= runs

picture: $(PICTURE_DIR)/placed.png
	@mkdir -p $(RUNS_DIR)
	cp $(PICTURE_DIR)/placed.png $(RUNS_DIR)/$(TOP)_placed.png
	cp $(PICTURE_DIR)/congestion.png $(RUNS_DIR)/$(TOP)_congestion.png

$(PICTURE_DIR)/inputs.sha256: $(PICTURE_INPUTS) FORCE
	$(call stage_stamp,$(PICTURE_INPUTS))

$(PICTURE_DIR)/placed.png $(PICTURE_DIR)/congestion.png &: $(PICTURE_DIR)/inputs.sha256
	@rm -f $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/congestion.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/$(TOP).def PICTURE_DIR=$(PICTURE_DIR) \
		nice openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(PICTURE_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(PICTURE_DIR)/picture.log; exit 1; }

# picture of the routed layout
picture-routed: $(FINAL_DIR)/$(TOP).def flow/picture.tcl
	@mkdir -p $(PICTURE_DIR) $(RUNS_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_DIR=$(PICTURE_DIR) PICTURE_ROUTED=1 \
		nice openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(PICTURE_DIR)/routed.log 2>&1 \
		|| { tail -n 20 $(PICTURE_DIR)/routed.log; exit 1; }
	cp $(PICTURE_DIR)/routed.png $(RUNS_DIR)/$(TOP)_routed.png

# floorplan and scan targets on the placed design, or on another DEF
CHECK_DEF ?= $(PLACE_DIR)/$(TOP).def

check-floorplan: $(CHECK_DEF)
	$(PYTHON) flow/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.json \
		--def $(CHECK_DEF) --lef $(KIT_LEFS) --settings flow/common.tcl flow/pdn.tcl

# the routed flow's own bars, less the listed open items
gate: $(FINAL_DIR)/$(TOP).def
	$(PYTHON) flow/gate.py --final $(FINAL_DIR) --drc $(ROUTE_DIR)/drc.rpt --pending signoff/pending

flow: final views check-floorplan gate
	$(MAKE) check-floorplan CHECK_DEF=$(FINAL_DIR)/$(TOP).def
	$(PYTHON) flow/cell_report.py $(FINAL_DIR)/$(TOP).def
	$(PYTHON) flow/clock_report.py --final $(FINAL_DIR)
	$(PYTHON) flow/stage_report.py --build $(BUILD) --stages $(LAYOUT_STAGES)
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v SCAN_SIM_DIR=$(BUILD)/scan_sim_final
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_DIR)/$(TOP).v

# Spare cells of the routed block: groups and contents, the reach from every
# site, the regions that need two groups near them, and the ties. SPARE_ARGS
# takes --eco for a layout that reuses spares.
SPARE_DEF ?= $(FINAL_DIR)/$(TOP).def
SPARE_REPORT ?= $(FINAL_DIR)/spares.rpt
SPARE_ARGS ?=

.PHONY: spare-check

spare-check: $(SPARE_DEF) flow/spare_report.py
	@mkdir -p $(dir $(SPARE_REPORT))
	$(PYTHON) flow/spare_report.py --def $(SPARE_DEF) --lef $(KIT_LEFS) -o $(SPARE_REPORT) $(SPARE_ARGS)

# Hold buffers of a routed block by path kind and binding mode and corner,
# and the SRAM clock lead, each mode and corner in a session of its own. The
# routed views are no prerequisite, since the sessions' corner and mode
# would pass down to the stages that made them.
ROUTED_FINAL ?= $(FINAL_DIR)
ROUTED_VIEWS := $(ROUTED_FINAL)/$(TOP).odb $(ROUTED_FINAL)/$(TOP).spef
HOLD_SORT_DIR := $(ROUTED_FINAL)/hold_sort
HOLD_SESSIONS := func_SS func_FF shift_SS shift_FF
MACRO_LEAD_DIR := $(ROUTED_FINAL)/macro_lead
LEAD_CORNERS := SS FF
LEAD_ARGS ?=

.PHONY: hold-sort macro-lead

hold-sort: $(foreach session,$(HOLD_SESSIONS),$(HOLD_SORT_DIR)/$(session).tsv)
	$(PYTHON) flow/hold_sort.py --sessions $(HOLD_SORT_DIR) --final $(ROUTED_FINAL) --pending signoff/pending

$(HOLD_SORT_DIR)/%.tsv: export ROUTED_FINAL := $(ROUTED_FINAL)
$(HOLD_SORT_DIR)/%.tsv: export SIGNOFF_MODE = $(firstword $(subst _, ,$*))
$(HOLD_SORT_DIR)/%.tsv: export CORNER = $(lastword $(subst _, ,$*))
$(HOLD_SORT_DIR)/%.tsv: export HOLD_SESSION = $@
$(HOLD_SORT_DIR)/%.tsv: flow/hold_sort.tcl flow/common.tcl $(SDC) FORCE
	@for view in $(ROUTED_VIEWS); do test -f $$view || { echo "hold-sort: $$view is missing"; exit 1; }; done
	@mkdir -p $(@D)
	$(call pnr_run,flow/hold_sort.tcl,$(HOLD_SORT_DIR)/$*.log)

macro-lead: $(foreach corner,$(LEAD_CORNERS),$(MACRO_LEAD_DIR)/$(corner).tsv)
	$(PYTHON) flow/macro_lead.py --sessions $(MACRO_LEAD_DIR) --final $(ROUTED_FINAL) --corners $(LEAD_CORNERS) \
		--pending signoff/pending $(LEAD_ARGS)

$(MACRO_LEAD_DIR)/%.tsv: export ROUTED_FINAL := $(ROUTED_FINAL)
$(MACRO_LEAD_DIR)/%.tsv: export CORNER = $*
$(MACRO_LEAD_DIR)/%.tsv: export LEAD_SESSION = $@
$(MACRO_LEAD_DIR)/%.tsv: flow/macro_lead.tcl flow/common.tcl $(SDC) FORCE
	@for view in $(ROUTED_VIEWS); do test -f $$view || { echo "macro-lead: $$view is missing"; exit 1; }; done
	@mkdir -p $(@D)
	$(call pnr_run,flow/macro_lead.tcl,$(MACRO_LEAD_DIR)/$*.log)

# The bench in Verilator, as the sign-off builds it, for runs that the sign-off
# list cannot hold: the resets at their minimum lengths from several random
# start states, and the probe bench, which watches the gated lane and SRAM
# clocks inside the design where the sign-off bench may not reach.
BENCH_DIR := $(BUILD)/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS := 0.952
BENCH_KIT_MODEL := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TB_DIR ?= tb
BENCH_MODELS ?= sim/sram_backdoor.sv sim/fakeram_256x64.sv sim/fakeram7_256x256.sv
BENCH_SOURCES := $(shell sed -e 's/[#].*//' -e 's|//.*||' $(RTL_FILES)) $(BENCH_MODELS) \
	$(BENCH_DIR)/asap7_seq_lvt.v $(BENCH_TB_DIR)/pyrrhotite_ec_tb.sv
VERILATE := verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique
RESET_SEEDS ?= 1 2 3 4 5 6 7 8
PROBE_TESTS ?= clock_gate disable reset_core,reset_ports reset_min,reset_both

# A run passes when it prints BENCH PASS, no BENCH FAIL, and exits with 0.
define bench_verdict
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(2) || ! grep -q "^BENCH PASS" $(2); then \
		grep -m 5 -E "BENCH FAIL|%Error" $(2); echo "$(1) FAIL (exit $$status), see $(2)"; exit 1; \
	fi; \
	echo "$(1) PASS"
endef

# The macro clock checker prints its summary when the run ends. A run that
# lacks it had no checker bound, and fails.
define probe_verdict
	grep "^macro clocks: " $(2) || echo "BENCH FAIL no macro clock summary" >> $(2); \
	$(call bench_verdict,$(1),$(2))
endef

# The kit models only its RVT cells, and the lane clock gates are the LVT cell
# of the same function.
$(BENCH_DIR)/asap7_seq_lvt.v: $(BENCH_KIT_MODEL)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(BENCH_DIR)/plain/bench: $(BENCH_SOURCES)
	$(VERILATE) --top-module pyrrhotite_ec_tb --Mdir $(@D) -o bench $^ > $(BENCH_DIR)/plain.log 2>&1 \
		|| { tail -n 20 $(BENCH_DIR)/plain.log; exit 1; }

$(BENCH_DIR)/probe/bench: $(BENCH_SOURCES) $(BENCH_TB_DIR)/pyrrhotite_ec_probe_tb.sv $(BENCH_TB_DIR)/macro_clock_check.sv
	$(VERILATE) --top-module pyrrhotite_ec_probe_tb --Mdir $(@D) -o bench $^ > $(BENCH_DIR)/probe.log 2>&1 \
		|| { tail -n 20 $(BENCH_DIR)/probe.log; exit 1; }

reset-random: $(BENCH_DIR)/plain/bench
	@for seed in $(RESET_SEEDS); do \
		log=$(BENCH_DIR)/reset_random_$$seed.log; \
		$< +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed +test=reset_min,reset_both \
			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
		$(call bench_verdict,reset-random: seed $$seed,$$log); \
	done

lane-clocks: $(BENCH_DIR)/probe/bench
	@for test in $(PROBE_TESTS); do \
		log=$(BENCH_DIR)/probe_$$test.log; \
		$< +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
		$(call probe_verdict,lane-clocks: $$test,$$log); \
	done

# The macro clock checker on a netlist, by default the synthesized one. The
# probe bench reaches the lane clocks by RTL names that a flat netlist does
# not have, so the top-level testbench runs alone with the checker bound in.
# The netlist is no prerequisite, because a routed one would pull in the
# layout stages.
NETLIST_BENCH_DIR := $(BENCH_DIR)/netlist
NETLIST_TESTS ?= clock_gate disable

.PHONY: macro-clocks-netlist

macro-clocks-netlist: $(BENCH_MODELS) tb/pyrrhotite_ec_tb.sv tb/macro_clock_check.sv tb/netlist_cells.py
	@test -f $(NETLIST) || { echo "macro-clocks-netlist: netlist $(NETLIST) is missing"; exit 1; }
	@rm -rf $(NETLIST_BENCH_DIR)
	$(PYTHON) tb/netlist_cells.py --netlist $(NETLIST) --out $(NETLIST_BENCH_DIR)/cells.v
	$(VERILATE) --top-module pyrrhotite_ec_tb --Mdir $(NETLIST_BENCH_DIR) -o bench \
		$(NETLIST_BENCH_DIR)/cells.v $(BENCH_MODELS) $(NETLIST) tb/pyrrhotite_ec_tb.sv tb/macro_clock_check.sv \
		> $(BENCH_DIR)/netlist.log 2>&1 || { tail -n 20 $(BENCH_DIR)/netlist.log; exit 1; }
	@for test in $(NETLIST_TESTS); do \
		log=$(NETLIST_BENCH_DIR)/$$test.log; \
		$(NETLIST_BENCH_DIR)/bench +verilator+rand+reset+2 +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; $(call probe_verdict,macro-clocks-netlist: $$test,$$log); \
	done

# VP9 counts past 2^20 on one lane and on four (about a minute), to
# 2^23 - 1 and beyond, and past 2^20 on every count of every lane (about
# five minutes each, outside CI)
.PHONY: count-carry count-limit count-every

count-carry count-limit count-every: count-%: $(BENCH_DIR)/plain/bench
	@log=$(BENCH_DIR)/count_$*.log; \
	$< +test=count_$* +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; $(call bench_verdict,count-$*,$$log)

# ECO 2 (VP9 counts off): the base's RTL, model and bench stay as they are,
# and the patches in eco/ are applied to a copy of them in the build folder.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests sim
# The counts-off tests join two of the sign-off bench's runs.
ECO_JOINS ?= vp9_tiles=counts_off reset_core,reset_ports=counts_off_reset
# cases that the patched model writes, too long to keep as patches
ECO_CASES := counts_off counts_off_short
ECO_SOURCE_INPUTS := design.json flow/eco_source.py $(ECO_PATCHES) \
	$(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*'))

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/design.json

# With ECO_SOURCE_READY set, makes that run side by side take the copy as built.
$(ECO_DIR)/source.sha256: $(if $(ECO_SOURCE_READY),,FORCE)
	$(call stage_stamp,$(ECO_SOURCE_INPUTS))

$(ECO_SRC)/design.json $(ECO_SRC)/files.f &: $(ECO_DIR)/source.sha256
	$(PYTHON) flow/eco_source.py --copy $(ECO_COPIED) --patches $(ECO_PATCHES) --design design.json --out $(ECO_SRC) \
		$(addprefix --join ,$(ECO_JOINS))
	cd $(ECO_SRC) && $(PYTHON) -m model.gen_cases $(ECO_CASES)

ECO_RTL_FILES := $(ECO_SRC)/files.f
ECO_SYNTH_DIR := $(ECO_DIR)/synth

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_RTL_FILES) FORCE
	$(MAKE) --no-print-directory synth RTL_FILES=$(ECO_RTL_FILES) SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

# ECO 2's new logic on the spare kinds over the base's routed netlist: the
# changed cones, patch.json for the layout, and the routed netlist with the
# patch applied, which must prove equal to the patched RTL.
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_INPUTS := $(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).v flow/eco_patch.py \
	$(LIB_DIR)/dont_use.txt

.PHONY: eco-patch

eco-patch: $(ECO_PATCH_DIR)/patch.json
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_PATCH_DIR)/patched.v RTL_FILES=$(ECO_RTL_FILES) \
		SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO_PATCH_DIR)/equiv

$(ECO_PATCH_DIR)/inputs.sha256: $(ECO_PATCH_INPUTS) FORCE
	$(call stage_stamp,$(ECO_PATCH_INPUTS))

# patched.v is left out of the targets, so that the equivalence run below,
# with the ECO's synthesis folder in SYNTH_DIR, takes it as built.
$(ECO_PATCH_DIR)/patch.json: $(ECO_PATCH_DIR)/inputs.sha256
	@rm -f $(ECO_PATCH_DIR)/patch.json $(ECO_PATCH_DIR)/patched.v
	$(PYTHON) flow/eco_patch.py --base $(SYNTH_DIR)/$(TOP).v --patched $(ECO_SYNTH_DIR)/$(TOP).v \
		--routed $(FINAL_DIR)/$(TOP).v --lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) \
		--liberty $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib --out $(ECO_PATCH_DIR) \
		> $(ECO_PATCH_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	@cat $(ECO_PATCH_DIR)/patch.log

# The bench targets on the patched copy, built in the ECO's build folder
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_MODELS := $(addprefix $(ECO_SRC)/sim/,sram_backdoor.sv fakeram_256x64.sv fakeram7_256x256.sv)
ECO_BENCH_MAKE = $(MAKE) -j 1 --no-print-directory BENCH_DIR=$(ECO_BENCH_DIR) RTL_FILES=$(ECO_RTL_FILES) \
	BENCH_TB_DIR=$(ECO_SRC)/tb BENCH_MODELS="$(ECO_BENCH_MODELS)"
ECO_CONFIG := signoff/$(TOP)_eco2.toml

.PHONY: eco-function eco-reset-random eco-lane-clocks eco-mutants

eco-reset-random eco-lane-clocks: eco-%: eco-source
	$(ECO_BENCH_MAKE) $*

# The ECO's function: model tests on the patched copy (the tests of the flow's
# scripts stay with the base, since the copy holds no flow/), the sign-off's
# function checks on it, and the bench runs that the sign-off list cannot hold
FLOW_TESTS := test_spare_report.py test_macro_lead.py test_handoff_pending.py test_model_calibrate.py
ECO_TESTS = cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests $(addprefix --ignore=tests/,$(FLOW_TESTS))

eco-function: eco-source
	$(ECO_TESTS)
	signoff run $(ECO_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco2-function
	$(MAKE) --no-print-directory eco-reset-random eco-lane-clocks

# Hand-made mutants of the counts-off logic on the patched copy, each built
# alone and run against the tests that must catch it (about fifteen minutes,
# outside CI). The target fails when a mutant passes every test. The script's
# every_tile mutant is left out because it changes no output.
ECO_MUTANTS_DIR := $(ECO_DIR)/mutants
ECO_MUTANTS ?= counts_never_set counts_ungated update_ungated merge_unmasked engine_bit_unheld \
	lane_takes_ring_bit taken_at_tile_start
ECO_MUTANT_TESTS ?= counts_off counts_off_reset vp9_tiles vp9_merge

eco-mutants: eco-source
	@survivors=""; \
	for mutant in $(ECO_MUTANTS); do \
		dir=$(ECO_MUTANTS_DIR)/$$mutant; \
		$(PYTHON) flow/eco_mutants.py --source $(ECO_SRC) --mutant $$mutant --out $$dir || exit 1; \
		$(MAKE) -j 1 --no-print-directory BENCH_DIR=$$dir/bench RTL_FILES=$$dir/files.f BENCH_TB_DIR=$(ECO_SRC)/tb \
			BENCH_MODELS="$(ECO_BENCH_MODELS)" $$dir/bench/plain/bench > $$dir/build.log 2>&1 \
			|| { tail -n 20 $$dir/build.log; exit 1; }; \
		caught=""; \
		for test in $(ECO_MUTANT_TESTS); do \
			log=$$dir/$$test.log; \
			$$dir/bench/plain/bench +test=$$test +cases=$(ECO_SRC)/tests/cases +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
			if [ $$? -ne 0 ] || grep -q "BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then caught="$$caught $$test"; fi; \
		done; \
		echo "mutant $$mutant caught by:$${caught:- none}"; \
		[ -n "$$caught" ] || survivors="$$survivors $$mutant"; \
	done; \
	echo "eco-mutants survivors:$${survivors:- none}"; \
	test -z "$$survivors"

# The ECO stage on the base's routed database: the patch's cells on reused
# spares, then only the touched nets routed, with every other net's wires
# held, and the ECO's final views in a build folder of its own
ECO_PATCH := $(ECO_PATCH_DIR)/patch.json
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_INPUTS := $(FLOW_COMMON) $(ROUTE_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(PLACE_DIR)/scan_chains.txt $(ECO_PATCH) \
	flow/eco_assign.py flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl

.PHONY: eco eco-route

eco-route: $(ECO_ROUTE_DIR)/$(TOP).odb

$(ECO_ROUTE_DIR)/inputs.sha256: $(ECO_INPUTS) FORCE
	$(call stage_stamp,$(ECO_INPUTS))

$(ECO_ROUTE_DIR)/$(TOP).odb $(ECO_ROUTE_DIR)/$(TOP).def &: export ECO_DIR := $(ECO_DIR)
$(ECO_ROUTE_DIR)/$(TOP).odb $(ECO_ROUTE_DIR)/$(TOP).def &: export ECO_START := $(ROUTE_DIR)/$(TOP).odb
$(ECO_ROUTE_DIR)/$(TOP).odb $(ECO_ROUTE_DIR)/$(TOP).def &: $(ECO_ROUTE_DIR)/inputs.sha256
	@rm -f $(ECO_ROUTE_DIR)/$(TOP).odb
	$(PYTHON) flow/eco_assign.py --patch $(ECO_PATCH) --def $(FINAL_DIR)/$(TOP).def --chains $(PLACE_DIR)/scan_chains.txt \
		--out $(ECO_ROUTE_DIR) > $(ECO_ROUTE_DIR)/assign.log || { cat $(ECO_ROUTE_DIR)/assign.log; exit 1; }
	$(call pnr_run,flow/eco.tcl,$(ECO_ROUTE_DIR)/eco.log)
	@rm -f $(ECO_ROUTE_DIR)/route_hot.txt $(ECO_ROUTE_DIR)/route_release.txt
	@for pass in 1 2 3; do \
		start=$$(date +%s); \
		nice $(PNR_EXE) -threads $(THREADS) -no_splash -exit flow/eco_route.tcl > $(ECO_ROUTE_DIR)/eco_route_$$pass.log 2>&1 \
			|| { tail -n 40 $(ECO_ROUTE_DIR)/eco_route_$$pass.log; echo "eco_route pass $$pass failed"; exit 1; }; \
		left=$$(cat $(ECO_ROUTE_DIR)/route_violations.txt); \
		echo "eco_route.tcl pass $$pass $$(( $$(date +%s) - start )) s, $$left violations left" \
			| tee $(ECO_ROUTE_DIR)/eco_route_$$pass.time; \
		[ "$$left" = 0 ] && break; \
	done
	cp $(ECO_ROUTE_DIR)/drc_held.rpt $(ECO_ROUTE_DIR)/drc.rpt
	$(PYTHON) flow/eco_splice.py --base $(ECO_ROUTE_DIR)/pre_route.def --routed $(ECO_ROUTE_DIR)/routed.def \
		--nets $(ECO_ROUTE_DIR)/touched_nets.txt --movable $(ECO_ROUTE_DIR)/movable_nets.txt \
		--out $(ECO_ROUTE_DIR)/spliced.def
	$(call pnr_run,flow/eco_finish.tcl,$(ECO_ROUTE_DIR)/eco_finish.log)
	@cat $(ECO_ROUTE_DIR)/eco.rpt $(ECO_ROUTE_DIR)/routed_timing.rpt $(ECO_ROUTE_DIR)/port_hold_end.rpt

# The ECO's build folder mirrors the base's, so that the final views and
# every project script run on it with BUILD set to it. ECO_BUILD passes down
# to every make below it, where the earlier stages' rules then only check
# that their files are there.
ECO_MAKE = $(MAKE) -j 1 --no-print-directory ECO_BUILD=1 BUILD=$(ECO_DIR) LIB_DIR=$(LIB_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	RTL_FILES=$(ECO_RTL_FILES) BENCH_TB_DIR=$(ECO_SRC)/tb BENCH_MODELS="$(ECO_BENCH_MODELS)"

eco: $(ECO_ROUTE_DIR)/$(TOP).odb
	@mkdir -p $(ECO_DIR)/floorplan $(ECO_DIR)/place
	cp $(FLOORPLAN_DIR)/floorplan.tcl $(FLOORPLAN_DIR)/floorplan.json $(FLOORPLAN_DIR)/VDD.vsrc \
		$(FLOORPLAN_DIR)/VSS.vsrc $(ECO_DIR)/floorplan/
	cp $(ECO_ROUTE_DIR)/scan_chains.txt $(ECO_DIR)/place/
	$(ECO_MAKE) final views

# The part of the ECO's configuration that names reused spares comes from
# the assignment and is committed; eco-config renews it.
ECO_SIGNOFF_PART := signoff/$(TOP)_eco2.spares.toml

.PHONY: eco-config eco-gate

eco-config: eco
	cp $(ECO_ROUTE_DIR)/signoff.toml $(ECO_SIGNOFF_PART)

# The ECO's own bars: the flow's gate, the spare report and the scan shift
# simulation on its routed block, the committed configuration part, and
# equivalence with the patched RTL, which holds scan_en at 0 and so cannot
# see a chain that runs through the patch
eco-gate: eco
	$(ECO_MAKE) gate spare-check signoff-scan SPARE_ARGS=--eco
	@cmp -s $(ECO_ROUTE_DIR)/signoff.toml $(ECO_SIGNOFF_PART) \
		|| { echo "eco-gate: $(ECO_SIGNOFF_PART) differs from the ECO just built; make eco-config renews it"; exit 1; }
	$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO_DIR)/final/$(TOP).v EQUIV_RENAME=$(ECO_ROUTE_DIR)/equiv_map.txt

# Continuous integration: model tests and the cell list; then two lanes side
# by side, the function checks and the flow, with the early sign-off of the
# placed block after the flow. The lanes take the cell list as built, since
# two makes would write the same stamps. The function checks take fewer
# cores, so that the flow keeps its threads.
SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_FUNCTION_JOBS ?= 3

.PHONY: ci-lanes ci-release ci-layout ci-early ci-eco-function ci-eco-synth ci-eco

ci:
	python3 -m pytest -q tests
	$(MAKE) lib eco-source
	$(MAKE) -j 3 --output-sync=recurse ci-lanes LIB_READY=1 ECO_SOURCE_READY=1

ci-lanes: ci-release ci-eco-function ci-eco

# ECO 2: its function checks beside the base's, and its stage on the base
# that the flow lane routes, once the patched copy is synthesized
ci-eco-function:
	$(ECO_TESTS)
	signoff run $(ECO_CONFIG) -j $(CI_FUNCTION_JOBS) --only lock,design,bench,mutants,coverage \
		--out $(BUILD)/signoff/eco2-function
	$(MAKE) -j 1 eco-reset-random eco-lane-clocks

ci-eco-synth:
	$(MAKE) -j 1 eco-synth

ci-eco: ci-layout ci-eco-synth
	$(MAKE) -j 1 eco-gate

ci-release:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function
	$(MAKE) -j 1 xstate reset-random lane-clocks count-carry

ci-layout:
	$(MAKE) -j 1 flow ir
	$(MAKE) -j 1 hold-sort macro-lead ci-early spare-check

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP).def --out $(BUILD)/signoff/early

# The whole sign-off from a clean build, followed by every project script
# that the sign-off needs on the routed block. The target ends with status 0
# only on SIGNOFF PASS with every script passing; SIGNOFF OPEN and every
# failing script fail it, each printed.
SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)
SIGNOFF_LOG := $(BUILD)/signoff/$(TOP).log
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_ARGS ?=
SIGNOFF_SCRIPTS := signoff-gate signoff-floorplan signoff-cells signoff-scan xstate reset-random lane-clocks ir \
	signoff-clocks signoff-equiv hold-sort macro-lead signoff-macro-clocks spare-check

.PHONY: $(SIGNOFF_SCRIPTS) signoff-run signoff-scripts power-split

RELEASE_BUILT := $(BUILD)/lib $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) \
	$(IR_DIR) $(BUILD)/scan_sim_final $(BUILD)/signoff/scripts

# The ECO stage runs beside the base's sign-off run, and the base's scripts
# beside the ECO's run, so that only one sign-off run is active at a time.
# The ECO's scripts wait for the base's, because both makes would check the
# same stage stamps.
signoff:
	rm -rf $(RELEASE_BUILT) $(ECO_DIR)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory final views || status=1; \
	if [ $$status -eq 0 ]; then \
		mkdir -p $(BUILD)/signoff; \
		eco_status=0; \
		$(MAKE) --no-print-directory eco-gate > $(BUILD)/signoff/eco_stage.log 2>&1 & eco_stage=$$!; \
		$(MAKE) --no-print-directory signoff-run || status=1; \
		wait $$eco_stage || { eco_status=1; status=1; echo "FAIL ECO stage, see $(BUILD)/signoff/eco_stage.log"; \
			tail -n 20 $(BUILD)/signoff/eco_stage.log; }; \
		{ $(MAKE) --no-print-directory signoff-scripts && $(MAKE) --no-print-directory power-split; } \
			> $(BUILD)/signoff/base_scripts.log 2>&1 & base_scripts=$$!; \
		if [ $$eco_status -eq 0 ]; then $(MAKE) --no-print-directory signoff-eco2-run || status=1; fi; \
		wait $$base_scripts || status=1; \
		cat $(BUILD)/signoff/base_scripts.log; \
		if [ $$eco_status -eq 0 ]; then $(MAKE) --no-print-directory signoff-eco2-scripts || status=1; fi; \
	fi; \
	echo "stage times:"; cat $(BUILD)/*/*.time 2>/dev/null | sed 's/^/  /'; \
	echo "make signoff: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# the sign-off run, its report lines and exit status
signoff-run:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@start=$$(date +%s); status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) > $(SIGNOFF_LOG) 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|N/A|OPEN|ERROR) |^  figures|^SIGNOFF" $(SIGNOFF_LOG); \
	echo "signoff run $(SIGNOFF_CONFIG): exit $$status after $$(( $$(date +%s) - start )) s"

# the project scripts, then the verdict of both
signoff-scripts:
	@mkdir -p $(BUILD)/signoff/scripts
	@failed=""; \
	for script in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory $$script > $(BUILD)/signoff/scripts/$$script.log 2>&1 \
			&& echo "pass $$script" || { failed="$$failed $$script"; echo "FAIL $$script:"; \
			grep -E "FAIL|rror" $(BUILD)/signoff/scripts/$$script.log | head -n 20; }; \
	done; \
	verdict=$$(grep -E "^SIGNOFF " $(SIGNOFF_LOG) 2>/dev/null | tail -n 1); \
	echo "$(SIGNOFF_CONFIG) verdict: $${verdict:-none (the sign-off command gave no verdict)}"; \
	echo "$(SIGNOFF_CONFIG) project scripts failed:$${failed:- none}"; \
	case "$$verdict" in "SIGNOFF PASS"*) test -z "$$failed" ;; *) exit 1 ;; esac

# power by group and kind, from the sign-off run's own reports
power-split:
	$(PYTHON) flow/power_split.py $(SIGNOFF_DIR) | tee $(BUILD)/signoff/power_split.txt

# ECO 2 on the base just signed off: its stage and gate, its own sign-off
# run, and every project script in its build folder. ECO_SIGNOFF_ARGS passes
# --record or --release to its run.
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_eco2
ECO_SIGNOFF_LOG := $(BUILD)/signoff/$(TOP)_eco2.log
ECO_SIGNOFF_ARGS ?=

.PHONY: signoff-eco2 signoff-eco2-run signoff-eco2-scripts

signoff-eco2:
	@status=0; \
	$(MAKE) --no-print-directory eco-gate || status=1; \
	if [ $$status -eq 0 ]; then \
		$(MAKE) --no-print-directory signoff-eco2-run || status=1; \
		$(MAKE) --no-print-directory signoff-eco2-scripts || status=1; \
	fi; \
	exit $$status

signoff-eco2-run:
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
		SIGNOFF_LOG=$(ECO_SIGNOFF_LOG) SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS)"

signoff-eco2-scripts:
	@status=0; \
	$(ECO_MAKE) signoff-scripts SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_LOG=$(ECO_SIGNOFF_LOG) SPARE_ARGS=--eco \
		EQUIV_RENAME=$(ECO_ROUTE_DIR)/equiv_map.txt || status=1; \
	$(PYTHON) flow/power_split.py $(ECO_SIGNOFF_DIR) | tee $(BUILD)/signoff/power_split_eco2.txt || status=1; \
	exit $$status

signoff-gate:
	$(MAKE) gate

signoff-floorplan:
	$(MAKE) check-floorplan CHECK_DEF=$(FINAL_DIR)/$(TOP).def

signoff-cells:
	$(PYTHON) flow/cell_report.py $(FINAL_DIR)/$(TOP).def

signoff-scan:
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v SCAN_SIM_DIR=$(BUILD)/scan_sim_final

signoff-clocks:
	$(PYTHON) flow/clock_report.py --final $(FINAL_DIR)
	$(PYTHON) flow/stage_report.py --build $(BUILD) --stages $(LAYOUT_STAGES)

signoff-equiv:
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_DIR)/$(TOP).v

signoff-macro-clocks:
	$(MAKE) macro-clocks-netlist NETLIST=$(FINAL_DIR)/$(TOP).v

clean-layout:
	rm -rf $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(GRT_DIR) $(IR_DIR) $(PICTURE_DIR)

# hand-off views
# What the parent takes, in one folder, and the checks that each view loads
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_PENDING_KEY := handoff_
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP)_power.v $(TOP)_parent.sdc \
	cells.rpt pins.csv $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef))

.PHONY: handoff handoff-check pin-map

handoff: $(HANDOFF_VIEWS)
	$(MAKE) handoff-check
	$(MAKE) eco-handoff

# ECO 2's views in its own build folder, checked the same way
.PHONY: eco-handoff

eco-handoff: eco
	$(ECO_MAKE) $(subst $(BUILD)/,$(ECO_DIR)/,$(HANDOFF_VIEWS))
	$(ECO_MAKE) handoff-check HANDOFF_PENDING_KEY=eco2_handoff_

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(FINAL_DIR)/$(TOP).def flow/abstract_lef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/abstract_lef.py --lef $(FINAL_DIR)/$(TOP).lef --def $< --out $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_power.v: $(HANDOFF_DIR)/%.v: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$*.v $@

# The kit has one set of extraction rules, so one SPEF serves every corner,
# and the other corners' names are links to the first.
HANDOFF_SPEF := $(HANDOFF_DIR)/$(TOP)_$(firstword $(HANDOFF_CORNERS)).spef

$(HANDOFF_SPEF): $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(TOP).spef $@

$(filter-out $(HANDOFF_SPEF),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)): $(HANDOFF_SPEF)
	ln -f $< $@

$(HANDOFF_DIR)/$(TOP)_parent.sdc: $(SDC) flow/parent_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/parent_sdc.tcl $(SDC) $@

# A report whose verdict is FAIL is kept, so that the check names it.
$(HANDOFF_DIR)/cells.rpt: $(FINAL_DIR)/$(TOP).def flow/cell_report.py
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) flow/cell_report.py --masters $(FINAL_DIR)/$(TOP).v -o $@ > /dev/null || test -s $@

$(HANDOFF_DIR)/pins.csv: $(FINAL_DIR)/$(TOP).def flow/pin_map.py flow/abstract_lef.py flow/floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_map.py --def $< --csv $@

# The abstract's size, outline, pins, pin order and pin shapes against an
# earlier release's, built from that release's commit
LEF_REFERENCE ?=

.PHONY: lef-compare

lef-compare: $(HANDOFF_DIR)/$(TOP).lef flow/lef_compare.py
	@test -n "$(LEF_REFERENCE)" || { echo "lef-compare: give LEF_REFERENCE, the earlier release's abstract"; exit 1; }
	$(PYTHON) flow/lef_compare.py $(LEF_REFERENCE) $<

handoff-check:
	$(PYTHON) flow/handoff_check.py --handoff $(HANDOFF_DIR) --def $(FINAL_DIR)/$(TOP).def \
		--floorplan $(FLOORPLAN_DIR)/floorplan.json --constraints $(SDC) --platform $(PLATFORM) --jobs $(THREADS) \
		--router $(PNR_EXE) --pending-key $(HANDOFF_PENDING_KEY)

# The committed pin map and its figure, from the routed DEF
pin-map: $(FINAL_DIR)/$(TOP).def
	$(PYTHON) flow/pin_map.py --def $< --doc doc/integration_pins.rst
	$(KLAYOUT_PYTHON) flow/pin_figure.py --def $< --out doc/integration_outline.png
