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
PLACE_INPUTS := $(FLOW_COMMON) $(FLOORPLAN_DIR)/$(TOP).odb flow/place.tcl flow/scan_stitch.tcl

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

# timing views of the routed block, one session per corner
VIEW_CORNERS := SS TT FF
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(TOP)_$(corner).lib)

views: $(VIEWS)

$(FINAL_DIR)/$(TOP)_%.lib: export CORNER = $*
$(FINAL_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP).def flow/views.tcl
	$(call pnr_run,flow/views.tcl,$(FINAL_DIR)/views_$*.log)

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

# The bench in Verilator, as the sign-off builds it, for runs that the sign-off
# list cannot hold: the resets at their minimum lengths from several random
# start states, and the probe bench, which watches the gated lane clocks inside
# the design where the sign-off bench may not reach.
BENCH_DIR := $(BUILD)/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS := 0.952
BENCH_KIT_MODEL := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TB_DIR ?= tb
BENCH_MODELS ?= sim/fakeram_256x64.sv sim/fakeram7_256x256.sv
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

# The kit models only its RVT cells, and the lane clock gates are the LVT cell
# of the same function.
$(BENCH_DIR)/asap7_seq_lvt.v: $(BENCH_KIT_MODEL)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(BENCH_DIR)/plain/bench: $(BENCH_SOURCES)
	$(VERILATE) --top-module pyrrhotite_ec_tb --Mdir $(@D) -o bench $^ > $(BENCH_DIR)/plain.log 2>&1 \
		|| { tail -n 20 $(BENCH_DIR)/plain.log; exit 1; }

$(BENCH_DIR)/probe/bench: $(BENCH_SOURCES) $(BENCH_TB_DIR)/pyrrhotite_ec_probe_tb.sv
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
		$(call bench_verdict,lane-clocks: $$test,$$log); \
	done

# Functional ECO 1: the released RTL, model and bench stay as they are, and
# the patches in eco/ are applied to a copy of them in the build folder.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests sim
# cases that the patched model writes, too long to keep as patches
ECO_CASES := count_carry count_limit count_every count_near
ECO_SOURCE_INPUTS := design.json flow/eco_source.py $(ECO_PATCHES) \
	$(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*'))

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/design.json

# With ECO_SOURCE_READY set, makes that run side by side take the copy as built.
$(ECO_DIR)/source.sha256: $(if $(ECO_SOURCE_READY),,FORCE)
	$(call stage_stamp,$(ECO_SOURCE_INPUTS))

$(ECO_SRC)/design.json $(ECO_SRC)/files.f &: $(ECO_DIR)/source.sha256
	$(PYTHON) flow/eco_source.py --copy $(ECO_COPIED) --patches $(ECO_PATCHES) --design design.json --out $(ECO_SRC) \
		--join vp9_merge=count_near
	cd $(ECO_SRC) && $(PYTHON) -m model.gen_cases $(ECO_CASES)

ECO_RTL_FILES := $(ECO_SRC)/files.f
ECO_SYNTH_DIR := $(ECO_DIR)/synth

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_RTL_FILES) FORCE
	$(MAKE) --no-print-directory synth RTL_FILES=$(ECO_RTL_FILES) SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

# Endpoints whose logic the patch changes, and their new cones. The cones are
# compared with the routed database's own netlist, so that every net that
# they take from the database is proved there.
ECO_CONES_DIR := $(ECO_DIR)/cones
ECO_CONES_INPUTS := $(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).v flow/eco_cones.py \
	$(LIB_DIR)/dont_use.txt

$(ECO_CONES_DIR)/inputs.sha256: $(ECO_CONES_INPUTS) FORCE
	$(call stage_stamp,$(ECO_CONES_INPUTS))

$(ECO_CONES_DIR)/edits.tcl: $(ECO_CONES_DIR)/inputs.sha256
	@rm -f $@
	$(PYTHON) flow/eco_cones.py --released $(FINAL_DIR)/$(TOP).v --patched $(ECO_SYNTH_DIR)/$(TOP).v \
		--lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) \
		--liberty $(abspath $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib)) \
		--database $(FINAL_DIR)/$(TOP).v --out $(ECO_CONES_DIR)/edits.json > $(ECO_CONES_DIR)/cones.log 2>&1 || { cat $(ECO_CONES_DIR)/cones.log; exit 1; }
	@cat $(ECO_CONES_DIR)/cones.log

# The ECO stage on the released routed database
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_INPUTS := $(FLOW_COMMON) $(ROUTE_DIR)/$(TOP).odb $(ECO_CONES_DIR)/edits.tcl flow/eco.tcl flow/eco_common.tcl \
	flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl

.PHONY: eco eco-route

eco-route: $(ECO_ROUTE_DIR)/$(TOP).odb

$(ECO_ROUTE_DIR)/inputs.sha256: $(ECO_INPUTS) FORCE
	$(call stage_stamp,$(ECO_INPUTS))

$(ECO_ROUTE_DIR)/$(TOP).odb $(ECO_ROUTE_DIR)/$(TOP).def &: export ECO_DIR := $(ECO_DIR)
$(ECO_ROUTE_DIR)/$(TOP).odb $(ECO_ROUTE_DIR)/$(TOP).def &: export ECO_START := $(ROUTE_DIR)/$(TOP).odb
$(ECO_ROUTE_DIR)/$(TOP).odb $(ECO_ROUTE_DIR)/$(TOP).def &: $(ECO_ROUTE_DIR)/inputs.sha256
	@rm -f $(ECO_ROUTE_DIR)/$(TOP).odb $(ECO_ROUTE_DIR)/global_timing.rpt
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
	$(PYTHON) flow/eco_splice.py --base $(ECO_ROUTE_DIR)/pre_route.def --routed $(ECO_ROUTE_DIR)/routed.def \
		--nets $(ECO_ROUTE_DIR)/touched_nets.txt --movable $(ECO_ROUTE_DIR)/movable_nets.txt \
		--out $(ECO_ROUTE_DIR)/spliced.def
	$(call pnr_run,flow/eco_finish.tcl,$(ECO_ROUTE_DIR)/eco_finish.log)
	@cat $(ECO_ROUTE_DIR)/edits.rpt $(ECO_ROUTE_DIR)/eco.rpt $(ECO_ROUTE_DIR)/port_hold_start.rpt \
		$(ECO_ROUTE_DIR)/port_hold_end.rpt

# The ECO's build folder mirrors the release's, so that the final views and
# every project script run on it with BUILD set to it.
# ECO_BUILD passes down to every make below it, where the earlier stages'
# rules then only check that their files are there.
ECO_MAKE = $(MAKE) -j 1 --no-print-directory ECO_BUILD=1 BUILD=$(ECO_DIR) LIB_DIR=$(LIB_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	RTL_FILES=$(ECO_RTL_FILES) BENCH_TB_DIR=$(ECO_SRC)/tb BENCH_MODELS="$(ECO_BENCH_MODELS)"

ECO_CONFIG := signoff/$(TOP)_eco1.toml
ECO_BENCH_MODELS := $(addprefix $(ECO_SRC)/sim/,sram_backdoor.sv fakeram_256x64.sv fakeram7_256x256.sv)
ECO_FROZEN := signoff/$(TOP)_eco1.frozen.toml
ECO_CASES_DIR := $(ECO_SRC)/tests/cases

.PHONY: eco-frozen eco-gate count-carry count-limit count-every

eco: $(ECO_ROUTE_DIR)/$(TOP).odb
	@mkdir -p $(ECO_DIR)/floorplan $(ECO_DIR)/place
	cp $(FLOORPLAN_DIR)/floorplan.tcl $(FLOORPLAN_DIR)/floorplan.json $(FLOORPLAN_DIR)/VDD.vsrc \
		$(FLOORPLAN_DIR)/VSS.vsrc $(ECO_DIR)/floorplan/
	cp $(PLACE_DIR)/scan_chains.txt $(ECO_DIR)/place/
	$(ECO_MAKE) final views

# The [frozen] table follows from the released and the ECO's routed DEF, and is committed.
eco-frozen: eco
	$(PYTHON) flow/eco_frozen.py --start $(FINAL_DIR)/$(TOP).def --eco $(ECO_DIR)/final/$(TOP).def \
		--out $(ECO_FROZEN)

# The ECO's own bars: the flow's gate on its routed block, the committed
# [frozen] table, and equivalence of its routed netlist with the patched RTL
eco-gate: eco
	$(ECO_MAKE) gate
	$(PYTHON) flow/eco_frozen.py --start $(FINAL_DIR)/$(TOP).def --eco $(ECO_DIR)/final/$(TOP).def \
		--out $(ECO_FROZEN) --check
	$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO_DIR)/final/$(TOP).v

# VP9 counts past 2^20 on one lane and on four (about a minute), to
# 2^23 - 1 and beyond, and past 2^20 on every count of every lane (about
# five minutes each, outside CI)
count-carry count-limit count-every: count-%: eco-source
	$(ECO_MAKE) $(ECO_DIR)/bench/plain/bench
	@log=$(ECO_DIR)/bench/count_$*.log; \
	$(ECO_DIR)/bench/plain/bench +test=count_$* +cases=$(ECO_CASES_DIR) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; $(call bench_verdict,count-$*,$$log)

# The ECO's function: model tests and bench on the patched copy, the
# sign-off's function checks on it, and counts carried past 2^20
eco-function:
	cd $(ECO_SRC) && python3 -m pytest -q tests
	signoff run $(ECO_CONFIG) -j $(CI_FUNCTION_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco1-function
	$(MAKE) -j 1 count-carry

# Continuous integration: model tests, the cell list and the ECO's sources;
# then lanes side by side: the release's function checks, the ECO's function
# checks, the release's flow and the ECO's synthesis. The ECO stage and its
# gate start once the flow and the ECO's synthesis are done, beside the early
# sign-off of the placed block. A stage's rules run in one lane only, since two
# makes would write the same stamps, and the lanes take the cell list and the
# ECO's sources as built. The function checks take fewer cores, so that the
# flow keeps its threads.
SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_FUNCTION_JOBS ?= 3

.PHONY: ci-lanes ci-release ci-layout ci-eco ci-eco-synth ci-early eco-function

ci:
	python3 -m pytest -q tests
	$(MAKE) lib eco-source
	$(MAKE) -j 4 --output-sync=recurse ci-lanes LIB_READY=1 ECO_SOURCE_READY=1

ci-lanes: ci-release eco-function ci-eco

ci-release:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function
	$(MAKE) -j 1 xstate reset-random lane-clocks

ci-layout:
	$(MAKE) -j 1 flow ir

ci-eco-synth:
	$(MAKE) -j 1 eco-synth

ci-eco: ci-layout ci-eco-synth
	$(MAKE) -j 2 --output-sync=recurse ci-early eco-gate

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP).def --out $(BUILD)/signoff/early

# The whole sign-off from a clean build, for release 1.0 and for the ECO on
# it, each followed by every project script that the sign-off needs on its
# routed block. The ECO stage runs beside release 1.0's sign-off run, and
# release 1.0's scripts beside the ECO's run, so that only one sign-off run
# holds the machine at a time. The target ends with status 0 only on SIGNOFF
# PASS for both, with every script passing; SIGNOFF OPEN and every failing
# script fail it, each printed.
SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_eco1
SIGNOFF_LOG := $(BUILD)/signoff/$(TOP).log
ECO_SIGNOFF_LOG := $(BUILD)/signoff/$(TOP)_eco1.log
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?=
SIGNOFF_SCRIPTS := signoff-gate signoff-floorplan signoff-cells signoff-scan xstate reset-random lane-clocks ir \
	signoff-clocks signoff-equiv

.PHONY: $(SIGNOFF_SCRIPTS) signoff-release signoff-eco1 signoff-release-run signoff-release-scripts \
	signoff-eco1-run signoff-eco1-scripts power-split

# signoff_command CONFIG,ARGS,OUT,LOG: one configuration's run, its report lines and exit status
define signoff_command
	@mkdir -p $(dir $(4))
	@start=$$(date +%s); status=0; \
	signoff run $(1) -j 4 $(2) --out $(3) > $(4) 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|N/A|OPEN|ERROR) |^  figures|^SIGNOFF" $(4); \
	echo "signoff run $(1): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# signoff_scripts CONFIG,LOG,MAKE,SCRIPT_LOGS: the project scripts through the
# given make, then the verdict of both
define signoff_scripts
	@mkdir -p $(4)
	@failed=""; \
	for script in $(SIGNOFF_SCRIPTS); do \
		$(3) $$script > $(4)/$$script.log 2>&1 \
			&& echo "pass $$script" || { failed="$$failed $$script"; echo "FAIL $$script:"; \
			grep -E "FAIL|rror" $(4)/$$script.log | head -n 20; }; \
	done; \
	verdict=$$(grep -E "^SIGNOFF " $(2) 2>/dev/null | tail -n 1); \
	echo "$(1) verdict: $${verdict:-none (the sign-off command gave no verdict)}"; \
	echo "$(1) project scripts failed:$${failed:- none}"; \
	case "$$verdict" in "SIGNOFF PASS"*) test -z "$$failed" ;; *) exit 1 ;; esac
endef

RELEASE_BUILT := $(BUILD)/lib $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) \
	$(IR_DIR) $(BUILD)/scan_sim_final $(BUILD)/signoff/scripts

signoff:
	rm -rf $(RELEASE_BUILT) $(ECO_DIR) $(BUILD)/signoff/eco1-scripts
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory final views || status=1; \
	if [ $$status -eq 0 ]; then \
		$(MAKE) --no-print-directory -k -j 2 --output-sync=recurse signoff-release-run eco || status=1; \
		$(MAKE) --no-print-directory -k -j 2 --output-sync=recurse signoff-release-scripts signoff-eco1-run || status=1; \
		$(MAKE) --no-print-directory signoff-eco1-scripts || status=1; \
		$(MAKE) --no-print-directory power-split || status=1; \
	fi; \
	echo "stage times:"; cat $(BUILD)/*/*.time $(ECO_DIR)/*/*.time 2>/dev/null | sed 's/^/  /'; \
	echo "make signoff: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) (release 1.0 and ECO 1) after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Power of both layouts by group and kind, from the sign-off runs' own reports
power-split:
	$(PYTHON) flow/power_split.py $(SIGNOFF_DIR) | tee $(BUILD)/signoff/power_split.txt
	$(PYTHON) flow/power_split.py $(ECO_SIGNOFF_DIR) | tee $(BUILD)/signoff/power_split_eco1.txt

signoff-release-run:
	$(call signoff_command,$(SIGNOFF_CONFIG),$(SIGNOFF_ARGS),$(SIGNOFF_DIR),$(SIGNOFF_LOG))

signoff-release-scripts:
	$(call signoff_scripts,$(SIGNOFF_CONFIG),$(SIGNOFF_LOG),$(MAKE) --no-print-directory,$(BUILD)/signoff/scripts)

signoff-eco1-run:
	$(call signoff_command,$(ECO_CONFIG),$(ECO_SIGNOFF_ARGS),$(ECO_SIGNOFF_DIR),$(ECO_SIGNOFF_LOG))

signoff-eco1-scripts:
	$(call signoff_scripts,$(ECO_CONFIG),$(ECO_SIGNOFF_LOG),$(ECO_MAKE),$(BUILD)/signoff/eco1-scripts)

# One configuration alone: release 1.0 from a clean build, or the ECO from the
# routed block that the release's build holds
signoff-release:
	rm -rf $(RELEASE_BUILT)
	$(MAKE) final views
	$(MAKE) --no-print-directory signoff-release-run
	$(MAKE) --no-print-directory signoff-release-scripts

signoff-eco1:
	rm -rf $(ECO_DIR) $(BUILD)/signoff/eco1-scripts
	$(MAKE) eco
	$(MAKE) --no-print-directory signoff-eco1-run
	$(MAKE) --no-print-directory signoff-eco1-scripts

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

clean-layout:
	rm -rf $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(GRT_DIR) $(IR_DIR) $(PICTURE_DIR)

# hand-off views
# What the parent takes, in one folder, and the checks that each view loads
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_PENDING_KEY ?= handoff_
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP)_power.v $(TOP)_parent.sdc \
	cells.rpt pins.csv $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef))

.PHONY: handoff handoff-check pin-map eco-handoff

# The ECO's views, from its routed block, in build/eco/handoff. Its open rows
# in signoff/pending start eco1_handoff_.
eco-handoff: eco
	$(ECO_MAKE) handoff HANDOFF_PENDING_KEY=eco1_handoff_

# make handoff builds release 1.0's views and then the ECO's.
handoff: $(HANDOFF_VIEWS)
	$(MAKE) handoff-check
ifeq ($(ECO_BUILD),)
	$(MAKE) eco-handoff
endif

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

handoff-check:
	$(PYTHON) flow/handoff_check.py --handoff $(HANDOFF_DIR) --def $(FINAL_DIR)/$(TOP).def \
		--floorplan $(FLOORPLAN_DIR)/floorplan.json --constraints $(SDC) --platform $(PLATFORM) --jobs $(THREADS) \
		--router $(PNR_EXE) --pending-key $(HANDOFF_PENDING_KEY)

# The committed pin map and its figure, from the routed DEF
pin-map: $(FINAL_DIR)/$(TOP).def
	$(PYTHON) flow/pin_map.py --def $< --doc doc/integration_pins.rst
	$(KLAYOUT_PYTHON) flow/pin_figure.py --def $< --out doc/integration_outline.png
