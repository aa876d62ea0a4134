# Four-state reset simulation

RESET_DIR := build/reset_sim
RESET_TIMEOUT := 300
RESET_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RESET_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: reset-sim reset-sim-broken

reset-sim:
	RESET_TIMEOUT=$(RESET_TIMEOUT) bash tb/reset/reset_run.sh $(RESET_DIR)/rtl $(RESET_TOP) $(RESET_FILES)

# Passes only when every broken copy of the RTL ends in RESET FAIL
reset-sim-broken:
	RESET_TIMEOUT=$(RESET_TIMEOUT) bash tb/reset/reset_broken.sh $(RESET_DIR)/broken $(RESET_TOP) $(RESET_FILES)
