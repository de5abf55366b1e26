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

.PHONY: checks check-scan check-reset-x check-scan-en check-scan-en-seen-failing check-commit-in-reset-seen-failing \
        rule-report check-tm2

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

# scan_en raised and toggled with test_mode low, on the RTL or on
# SCAN_EN_NETLIST when given, once for each plusargs entry that the sign-off
# configuration gives the testbench
SCAN_EN_TB := tb/dsr_scan_en_tb.sv
SCAN_EN_NETLIST ?=
SCAN_EN_SOURCES ?= $(if $(SCAN_EN_NETLIST),$(SCAN_EN_NETLIST),$(CHECK_RTL))
SCAN_EN_DIR ?= $(CHECKS_DIR)/scan_en/$(if $(SCAN_EN_NETLIST),$(basename $(notdir $(SCAN_EN_NETLIST))),rtl)
SCAN_EN_RUNS := $(shell python3 -c 'import tomllib; benches = tomllib.load(open("signoff/dsr.toml", "rb")).get("extra_bench", []); print(" ".join(",".join(entry.split()) for bench in benches if bench["top"] == "dsr_scan_en_tb" for entry in bench["plusargs"]))')

# A run's plusargs are joined by commas in SCAN_EN_RUNS, and its log is
# named after them without the plus signs, as the sign-off names its runs.
scan_en_run = $(SIM) --top dsr_scan_en_tb $(CELL_MODELS) $(SRAM_MODELS) $(1) $(SCAN_EN_TB) $$(echo $(2) | tr , ' ') > $(3) 2>&1

check-scan-en: $(SCAN_EN_SOURCES) $(SCAN_EN_TB) signoff/dsr.toml
	@[ -n "$(SCAN_EN_RUNS)" ] || { echo "scan_en check: no plusargs for dsr_scan_en_tb in signoff/dsr.toml"; exit 1; }
	rm -rf $(SCAN_EN_DIR)
	mkdir -p $(SCAN_EN_DIR)
	@status=0; for run in $(SCAN_EN_RUNS); do \
	  name=$$(echo $$run | tr -d +); log=$(SCAN_EN_DIR)/$$name.log; \
	  $(call scan_en_run,$(SCAN_EN_SOURCES),$$run,$$log); code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "scan_en check: $$name PASS, $$(grep -m 1 '^seed ' $$log)"; \
	  else \
	    echo "scan_en check: $$name FAIL (exit $$code) $$(grep -m 1 '^ERROR ' $$log || grep -m 1 '^ERROR' $$log), see $$log"; status=1; \
	  fi; \
	done; exit $$status

# The testbench must fail on release 1.4, whose scan_en opens the clock
# gates whatever test_mode is. Its RTL and file list are taken from git.
SCAN_EN_OLD ?= c7b3522
SCAN_EN_OLD_DIR ?= $(CHECKS_DIR)/scan_en/release_1.4

check-scan-en-seen-failing: $(SCAN_EN_TB) signoff/dsr.toml
	@[ -n "$(SCAN_EN_RUNS)" ] || { echo "scan_en seen failing: no plusargs for dsr_scan_en_tb in signoff/dsr.toml"; exit 1; }
	@git merge-base --is-ancestor $(SCAN_EN_OLD) HEAD 2>/dev/null \
	  || { echo "scan_en seen failing: commit $(SCAN_EN_OLD) of release 1.4 is not in this checkout's history"; exit 1; }
	rm -rf $(SCAN_EN_OLD_DIR)
	mkdir -p $(SCAN_EN_OLD_DIR)/source
	git archive $(SCAN_EN_OLD) rtl design.json | tar -x -C $(SCAN_EN_OLD_DIR)/source
	@sources=$$(cd $(SCAN_EN_OLD_DIR)/source && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(SCAN_EN_OLD_DIR)/source/|' | tr '\n' ' '); \
	failed=; for run in $(SCAN_EN_RUNS); do \
	  name=$$(echo $$run | tr -d +); log=$(SCAN_EN_OLD_DIR)/$$name.log; \
	  $(call scan_en_run,$$sources,$$run,$$log); code=$$?; \
	  if grep -q '^BENCH FAIL' $$log; then \
	    failed="$$failed $$name"; echo "scan_en seen failing: $$name fails on release 1.4, $$(grep -m 1 '^ERROR ' $$log || grep -m 1 '^ERROR' $$log)"; \
	  elif [ $$code -eq 0 ] && [ "$$(grep -v '^$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "scan_en seen failing: $$name passes on release 1.4"; \
	  else \
	    echo "scan_en seen failing: $$name ended without a verdict (exit $$code), see $$log"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "scan_en seen failing: PASS, release 1.4 failed$$failed"; \
	else echo "scan_en seen failing: FAIL, the testbench passes release 1.4"; exit 1; fi

# The commit_in_reset runs must fail on release 1.5, whose core asks for a
# set while it is held in reset, so that a COMMIT written then is dropped.
# Its RTL and file list are taken from git. Each run must also pass on this
# checkout's RTL first, so that a bench that cannot load its data or set
# itself up is never taken for the fault.
COMMIT_IN_RESET_OLD ?= fd2f784
COMMIT_IN_RESET_DIR ?= $(CHECKS_DIR)/commit_in_reset
COMMIT_IN_RESET_RUNS := $(filter %+commit_in_reset,$(SCAN_EN_RUNS))

check-commit-in-reset-seen-failing: $(CHECK_RTL) $(SCAN_EN_TB) signoff/dsr.toml
	@[ -n "$(COMMIT_IN_RESET_RUNS)" ] \
	  || { echo "commit_in_reset seen failing: no +commit_in_reset run for dsr_scan_en_tb in signoff/dsr.toml"; exit 1; }
	@git merge-base --is-ancestor $(COMMIT_IN_RESET_OLD) HEAD 2>/dev/null \
	  || { echo "commit_in_reset seen failing: commit $(COMMIT_IN_RESET_OLD) of release 1.5 is not in this checkout's history"; exit 1; }
	rm -rf $(COMMIT_IN_RESET_DIR)
	mkdir -p $(COMMIT_IN_RESET_DIR)/rtl $(COMMIT_IN_RESET_DIR)/release_1.5/source
	git archive $(COMMIT_IN_RESET_OLD) rtl design.json | tar -x -C $(COMMIT_IN_RESET_DIR)/release_1.5/source
	@sources=$$(cd $(COMMIT_IN_RESET_DIR)/release_1.5/source && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(COMMIT_IN_RESET_DIR)/release_1.5/source/|' | tr '\n' ' '); \
	status=0; for run in $(COMMIT_IN_RESET_RUNS); do \
	  name=$$(echo $$run | tr -d +); log=$(COMMIT_IN_RESET_DIR)/rtl/$$name.log; old=$(COMMIT_IN_RESET_DIR)/release_1.5/$$name.log; \
	  $(call scan_en_run,$(CHECK_RTL),$$run,$$log); code=$$?; \
	  if ! { [ $$code -eq 0 ] && [ "$$(grep -v '^$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; }; then \
	    echo "commit_in_reset seen failing: $$name does not pass on this RTL (exit $$code) $$(grep -m 1 '^ERROR' $$log), see $$log"; \
	    status=1; continue; \
	  fi; \
	  $(call scan_en_run,$$sources,$$run,$$old); code=$$?; \
	  if grep -q '^BENCH PASS' $$old; then \
	    echo "commit_in_reset seen failing: $$name passes on release 1.5"; status=1; \
	  elif grep -B 1 '^BENCH FAIL' $$old | head -n 1 | grep -q '^ERROR '; then \
	    echo "commit_in_reset seen failing: $$name fails on release 1.5, $$(grep -m 1 '^ERROR ' $$old)"; \
	  else \
	    echo "commit_in_reset seen failing: $$name ended without a verdict on release 1.5 (exit $$code), see $$old"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "commit_in_reset seen failing: PASS, release 1.5 failed every run"; \
	else echo "commit_in_reset seen failing: FAIL"; exit 1; fi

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

# the ring node's read responses against an asynchronous ring reset: on a
# netlist, at most one register behind ring_out_data may take ring_rst_n
# into its data input through logic
RING_RESPONSE_NETLIST ?= build/dsr/synth.v
RING_RESPONSE_DIR ?= $(CHECKS_DIR)/ring_response

.PHONY: check-ring-response check-ring-response-seen-failing

check-ring-response: $(RING_RESPONSE_NETLIST) scripts/check_ring_response.tcl
	mkdir -p $(RING_RESPONSE_DIR)
	NETLIST=$(RING_RESPONSE_NETLIST) $(PNR) scripts/check_ring_response.tcl \
	  > $(RING_RESPONSE_DIR)/$(basename $(notdir $(RING_RESPONSE_NETLIST))).log 2>&1; status=$$?; \
	grep -A 40 '^ring response check: [0-9]' $(RING_RESPONSE_DIR)/$(basename $(notdir $(RING_RESPONSE_NETLIST))).log; \
	[ $$status -eq 0 ] && grep -q '^ring response check: PASS' $(RING_RESPONSE_DIR)/$(basename $(notdir $(RING_RESPONSE_NETLIST))).log

# The check must fail on release 1.5, whose ring reset selects the response
# bits of the forwarding register. Its RTL is taken from git and synthesized
# with this checkout's script.
RING_RESPONSE_OLD ?= fd2f784
RING_RESPONSE_OLD_DIR ?= $(CHECKS_DIR)/ring_response/release_1.5

check-ring-response-seen-failing: scripts/check_ring_response.tcl tools/synth.tcl
	@git merge-base --is-ancestor $(RING_RESPONSE_OLD) HEAD 2>/dev/null \
	  || { echo "ring response seen failing: commit $(RING_RESPONSE_OLD) of release 1.5 is not in this checkout's history"; exit 1; }
	rm -rf $(RING_RESPONSE_OLD_DIR)
	mkdir -p $(addprefix $(RING_RESPONSE_OLD_DIR)/,tools build/dsr build/synth)
	git archive $(RING_RESPONSE_OLD) rtl constraints design.json | tar -x -C $(RING_RESPONSE_OLD_DIR)
	cp tools/synth.tcl $(RING_RESPONSE_OLD_DIR)/tools/
	cd $(RING_RESPONSE_OLD_DIR) && $(GATESYN) tools/synth.tcl \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') > synth.log 2>&1 \
	  || { tail -n 20 synth.log; echo "ring response seen failing: FAIL, release 1.5 did not synthesize"; exit 1; }
	NETLIST=$(RING_RESPONSE_OLD_DIR)/build/dsr/synth.v $(PNR) scripts/check_ring_response.tcl \
	  > $(RING_RESPONSE_OLD_DIR)/check.log 2>&1; code=$$?; \
	grep '^ring response check: [0-9]' $(RING_RESPONSE_OLD_DIR)/check.log; \
	if [ $$code -eq 1 ] && grep -q '^ring response check: FAIL' $(RING_RESPONSE_OLD_DIR)/check.log \
	  && grep -qE '^ring response check: 48 ring_out_data ports, [0-9]+ registers behind them, ([2-9]|[1-9][0-9]+) with' $(RING_RESPONSE_OLD_DIR)/check.log; then \
	  echo "ring response seen failing: PASS, release 1.5 fails the check"; \
	else \
	  echo "ring response seen failing: FAIL, the check gave no failure on release 1.5 (exit $$code), see $(RING_RESPONSE_OLD_DIR)/check.log"; exit 1; \
	fi
