# the including Makefile keeps its own default goal
tools_default_goal := $(.DEFAULT_GOAL)

GATESYN ?= gatesyn
PNR ?= laypnr -exit -no_splash -threads 4
SIM ?= poppy
EQCHECK ?= eqcheck
TCLSH ?= tclsh

# per-net routing layers of the clock trunks, sourced by the routing stage
export ROUTE_HOOK := tools/route_hook.tcl

# the layout tool's own options for the setup and hold repairs after placement
export REPAIR_HOOK := tools/repair_hook.tcl

.PHONY: check-tools
check-tools:
	$(GATESYN) --version
	$(firstword $(PNR)) -version
	$(SIM) --version
	$(EQCHECK) --version

DSR_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DSR_SDC := constraints/dsr_func.sdc constraints/dsr_common.sdc
DSR_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
# An SDC line that the synthesis tool cannot run is only a warning there (SDC-002), so the log is held to none.
build/dsr/synth.v: tools/synth.tcl $(DSR_RTL) $(DSR_SDC)
	mkdir -p build/dsr build/synth
	rm -f $@
	$(GATESYN) tools/synth.tcl $(DSR_RTL) > build/synth/synth.log 2>&1 || { tail -n 40 build/synth/synth.log; rm -f $@; exit 1; }
	grep -E 'FLOW-040|PROOF-001' build/synth/synth.log
	! grep -E 'SDC-00[0-9]' build/synth/synth.log || { rm -f $@; exit 1; }

# equivalence of a netlist with the RTL, scan outputs taken off both sides
EQUIV_NETLIST ?= build/dsr/synth.v
EQUIV_DIR ?= build/eqcheck/$(basename $(notdir $(EQUIV_NETLIST)))

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) build/dsr/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(DSR_LIBERTY) $(EQUIV_DIR)/in/
	$(GATESYN) ref --top dsr $(addprefix --lib ,$(DSR_LIBERTY)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(DSR_RTL)
	$(TCLSH) tools/eqcheck/drop_output.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r build/synth/stages $(EQUIV_DIR)/in/stages
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config $(CURDIR)/tools/eqcheck/dsr.yaml

# clock gate wrapper against the frozen one
CLOCK_GATE_LIBERTY := $(firstword $(DSR_LIBERTY))
CLOCK_GATE_GOLDEN ?= tools/eqcheck/dsr_clock_gate_slgcp.sv
CLOCK_GATE_RTL ?= rtl/dsr_clock_gate.sv
CLOCK_GATE_DIR ?= build/eqcheck/clock_gate

.PHONY: clock-gate-equivalence
clock-gate-equivalence: $(CLOCK_GATE_GOLDEN) $(CLOCK_GATE_RTL)
	rm -rf $(CLOCK_GATE_DIR)
	mkdir -p $(CLOCK_GATE_DIR)/in
	cp $(CLOCK_GATE_LIBERTY) $(CLOCK_GATE_DIR)/in/
	$(GATESYN) ref --top dsr_clock_gate --lib $(CLOCK_GATE_LIBERTY) -o $(CLOCK_GATE_DIR)/in/old.v $(CLOCK_GATE_GOLDEN)
	$(GATESYN) ref --top dsr_clock_gate --lib $(CLOCK_GATE_LIBERTY) -o $(CLOCK_GATE_DIR)/in/new.v $(CLOCK_GATE_RTL)
	$(GATESYN) --top dsr_clock_gate --lib $(CLOCK_GATE_LIBERTY) --same-polarity -o $(CLOCK_GATE_DIR)/in/new_net.v \
	  $(CLOCK_GATE_RTL) > $(CLOCK_GATE_DIR)/synth.log 2>&1 || { tail -n 20 $(CLOCK_GATE_DIR)/synth.log; exit 1; }
	cd $$(realpath $(CLOCK_GATE_DIR)) && $(EQCHECK) --config $(CURDIR)/tools/eqcheck/clock_gate.yaml
	cd $$(realpath $(CLOCK_GATE_DIR)) && $(EQCHECK) --config $(CURDIR)/tools/eqcheck/clock_gate_reverse.yaml

.DEFAULT_GOAL := $(tools_default_goal)
