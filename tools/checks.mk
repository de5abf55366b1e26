POPPY ?= poppy
PNR ?= laypnr -exit -no_splash -threads 4
PYTHON_EXE ?= python3
BUILD ?= build/dsr

CHECKS_DIR ?= build/checks
SIM_THREADS ?= 4
SIM = $(POPPY) sim -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FINAL_DEF ?= $(BUILD)/6_final.def
FINAL_GDS ?= $(BUILD)/6_final.gds

.PHONY: checks check-scan check-reset-x rule-report check-tm2

checks: check-scan check-reset-x rule-report check-tm2

# netlist of a layout, for simulation
$(CHECKS_DIR)/netlist/%.v: $(BUILD)/%.def scripts/def_netlist.tcl
	mkdir -p $(dir $@)
	DEF=$< NETLIST=$@ $(PNR) scripts/def_netlist.tcl > $(CHECKS_DIR)/netlist/$*.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/netlist/$*.log; rm -f $@; exit 1; }

# scan shift through every chain
# The chain lengths go to the testbench as plusargs, so a chain missing
# from the list fails there.
SCAN_DEF ?= $(FINAL_DEF)
SCAN_NETLIST ?= $(CHECKS_DIR)/netlist/$(basename $(notdir $(SCAN_DEF))).v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_LOG ?= $(CHECKS_DIR)/scan/$(basename $(notdir $(SCAN_NETLIST))).log

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/dsr_scan_tb.sv
	mkdir -p $(dir $(SCAN_LOG))
	$(SIM) --top dsr_scan_tb $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tb/dsr_scan_tb.sv \
	  $$(awk '!/^#/ && NF { count[$$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' $(SCAN_CHAINS)) \
	  > $(SCAN_LOG) 2>&1; status=$$?; \
	grep -E '^(scan chain|scan shift|ERROR)' $(SCAN_LOG); \
	[ $$status -eq 0 ] && grep -q '^scan shift: PASS' $(SCAN_LOG)

# four-state reset, on the RTL or on RESET_X_NETLIST when given
RESET_X_NETLIST ?=
RESET_X_SOURCES ?= $(if $(RESET_X_NETLIST),$(RESET_X_NETLIST),$(CHECK_RTL))
RESET_X_LOG ?= $(CHECKS_DIR)/reset_x/$(if $(RESET_X_NETLIST),$(basename $(notdir $(RESET_X_NETLIST))),rtl).log
RESET_X_ARGS ?=

check-reset-x: $(RESET_X_SOURCES) tb/dsr_reset_x_tb.sv
	mkdir -p $(dir $(RESET_X_LOG))
	$(SIM) --top dsr_reset_x_tb $(CELL_MODELS) $(SRAM_MODELS) $(RESET_X_SOURCES) tb/dsr_reset_x_tb.sv $(RESET_X_ARGS) \
	  > $(RESET_X_LOG) 2>&1; status=$$?; \
	grep -E '^(reset X check|ERROR)' $(RESET_X_LOG); \
	[ $$status -eq 0 ] && grep -q '^reset X check: PASS' $(RESET_X_LOG)

# manufacturability rules on the final layout
RULE_DEF ?= $(FINAL_DEF)
RULE_REPORT ?= $(CHECKS_DIR)/rule_report.txt

rule-report: $(RULE_DEF) scripts/rule_report.tcl
	mkdir -p $(dir $(RULE_REPORT))
	DEF=$(RULE_DEF) $(PNR) scripts/rule_report.tcl > $(RULE_REPORT).log 2>&1; status=$$?; \
	grep -v -E '^(\[|read |wrote |generated-by)' $(RULE_REPORT).log > $(RULE_REPORT); \
	cat $(RULE_REPORT); \
	[ $$status -eq 0 ] && grep -q '^rule report: PASS' $(RULE_REPORT)

# TopMetal2 on the final GDS
TM2_GDS ?= $(FINAL_GDS)
TM2_REPORT ?= $(CHECKS_DIR)/tm2_check.txt

check-tm2: $(TM2_GDS) scripts/tm2_check.py
	mkdir -p $(dir $(TM2_REPORT))
	$(PYTHON_EXE) scripts/tm2_check.py $(TM2_GDS) > $(TM2_REPORT) 2>&1; status=$$?; \
	cat $(TM2_REPORT); \
	[ $$status -eq 0 ] && grep -q '^tm2 check: PASS' $(TM2_REPORT)
