# Place-and-route commands (laypnr), included by the top Makefile

PNR_EXE ?= laypnr
PNR_VERSION := $(shell $(PNR_EXE) --version 2>/dev/null | head -n 1)

# The stages source these at their named points for the router's own commands.
export STAGE_HOOKS := tools/hooks

# pnr_run SCRIPT,LOG: one stage in a fresh session, with its log kept
define pnr_run
	@start=$$(date +%s); \
	nice $(PNR_EXE) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
		|| { tail -n 40 $(2); echo "$(1) failed, see $(2)"; exit 1; }; \
	echo "$(notdir $(1)) $$(( $$(date +%s) - start )) s" > $(2:.log=.time)
endef
