# Scan shift simulation

SCAN_ODB    ?= build/flow/final/helicon_grf.odb
# The placement stage stitches the chains (3_scan_chains.csv) and the clock tree stage orders them by clock leaf
# (4_scan_chains.csv), so a database from the placement stage takes the first list and any later one the second
SCAN_CHAINS ?= $(if $(findstring 3_place,$(SCAN_ODB)),build/flow/reports/3_scan_chains.csv,build/flow/reports/4_scan_chains.csv)
SCAN_BUILD  := build/scan_sim

.PHONY: scan-sim scan-sim-broken

scan-sim:
	python3 scripts/scan_sim/scan_sim.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --out $(SCAN_BUILD)/intact

# Cut one chain link in a copy of the netlist, which must make exactly that chain fail
scan-sim-broken:
	python3 scripts/scan_sim/scan_sim.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --out $(SCAN_BUILD)/broken --cut
