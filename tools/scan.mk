# Scan shift simulation (poppy), included by the top Makefile

SIM_EXE ?= poppy
SCAN_SIM_THREADS ?= 4

# scan_sim_run NETLIST,CHAINS,DIR: shift through every chain of a stitched
# netlist. The run passes only on exit 0 together with the bench's PASS line.
define scan_sim_run
	@rm -f $(3)/scan_sim.log
	$(PYTHON) tb/scan_shift.py --netlist $(1) --chains $(2) --out $(3)
	@start=$$(date +%s); \
	nice $(SIM_EXE) sim -f $(3)/files.f --top scan_shift_tb -nospecify --seed 1 --threads $(SCAN_SIM_THREADS) \
		+chains=$(abspath $(3))/chains.hex > $(3)/scan_sim.log 2>&1; \
	status=$$?; \
	echo "scan shift simulation $$(( $$(date +%s) - start )) s" > $(3)/scan_sim.time; \
	grep -E "^scan_shift: " $(3)/scan_sim.log | tail -n 12; \
	if [ $$status -ne 0 ] || ! grep -q "^scan_shift: PASS" $(3)/scan_sim.log; then \
		echo "scan shift simulation failed (exit $$status), see $(3)/scan_sim.log"; exit 1; fi
endef
