# Scan shift simulation

SCAN_ODB    ?= build/flow/final/helicon_grf.odb
SCAN_CHAINS ?= build/flow/reports/3_scan_chains.csv
SCAN_BUILD  := build/scan_sim

.PHONY: scan-sim scan-sim-broken

scan-sim:
	python3 scripts/scan_sim/scan_sim.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --out $(SCAN_BUILD)/intact

# Cut one chain link in a copy of the netlist, which must make exactly that chain fail
scan-sim-broken:
	python3 scripts/scan_sim/scan_sim.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --out $(SCAN_BUILD)/broken --cut
