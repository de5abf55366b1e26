include tools/tools.mk

.DEFAULT_GOAL := all

OPENROAD ?= openroad
KLAYOUT ?= klayout
SYNTH_NETLIST ?= build/dsr/synth.v
BUILD ?= build/dsr
STAMPS ?= build/flow/stamps
LOGS := $(BUILD)/logs

export BUILD_DIR := $(BUILD)
export FUNC_SDC ?= constraints/dsr_func.sdc
SHIFT_SDC := constraints/dsr_shift.sdc
# The router's own command that holds the clock trunks to their layers
# comes from a hook that the tool include names.
export ROUTE_HOOK ?=
export REPAIR_HOOK ?=
TIMING_CORNERS := slow fast
VIEW_CORNERS := slow typ fast

SETTINGS := flow/settings.tcl flow/rc.tcl
RTL := $(wildcard rtl/*.sv)
SDC := $(FUNC_SDC) $(wildcard constraints/dsr_common.sdc)

# A stage is redone when the content of an input changes, not its date:
# each input is stood in for by a checksum file that is rewritten only
# when the sum differs.
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

FORCE:

.PRECIOUS: $(STAMPS)/%.md5

run_stage = mkdir -p $(LOGS) && $(PNR) $(1) > $(LOGS)/$(2).log 2>&1 \
  || { tail -n 30 $(LOGS)/$(2).log; exit 1; }

.PHONY: floorplan grid place cts route eco recover final gds views check-floorplan picture density-picture outline

floorplan: $(BUILD)/2_floorplan.odb
grid: $(BUILD)/3_grid.odb
place: $(BUILD)/4_placed.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_routed.odb
eco: $(BUILD)/6_eco.odb
recover: $(BUILD)/6_recovered.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/6_final.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/6_final_$(corner).lib $(BUILD)/6_final_shift_$(corner).lib)

$(BUILD)/1_synth.v: $(call stamp,$(SYNTH_NETLIST))
	mkdir -p $(BUILD)
	cp $(SYNTH_NETLIST) $@

$(BUILD)/2_floorplan.odb: $(call stamp,$(BUILD)/1_synth.v $(SETTINGS) flow/floorplan.tcl flow/pins.txt)
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_grid.odb: $(call stamp,$(BUILD)/2_floorplan.odb $(SETTINGS) flow/grid.tcl)
	$(call run_stage,flow/grid.tcl,3_grid)

$(BUILD)/4_placed.odb $(BUILD)/4_placed.def $(BUILD)/scan_chains.txt &: \
    $(call stamp,$(BUILD)/3_grid.odb $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl $(SDC) $(RTL))
	$(call run_stage,flow/place.tcl,4_placed)
	grep -E '^(scan chain|tns|wns|worst slack|tile region|Design area)' $(LOGS)/4_placed.log

$(BUILD)/5_cts.odb: $(call stamp,$(BUILD)/4_placed.odb $(SETTINGS) flow/cts.tcl $(SDC) $(SHIFT_SDC) $(REPAIR_HOOK))
	$(call run_stage,flow/cts.tcl,5_cts)
	grep -E '^(sram [0-9] branch|clock trunk nets|timing )' $(LOGS)/5_cts.log

$(BUILD)/6_routed.odb: $(call stamp,$(BUILD)/5_cts.odb $(SETTINGS) flow/route.tcl flow/trunk_stacks.tcl flow/trunk_jogs.tcl $(SDC) $(SHIFT_SDC) $(ROUTE_HOOK) $(REPAIR_HOOK))
	$(call run_stage,flow/route.tcl,6_routed)
	grep -E '^(timing |congested gcells|antenna violations|routing violations|trunk )' $(LOGS)/6_routed.log

# the last misses, mended on the routed database
$(BUILD)/6_eco.odb: $(call stamp,$(BUILD)/6_routed.odb $(SETTINGS) flow/eco.tcl flow/trunk_stacks.tcl flow/trunk_jogs.tcl $(SDC) $(SHIFT_SDC) $(ROUTE_HOOK) $(REPAIR_HOOK))
	$(call run_stage,flow/eco.tcl,6_eco)
	grep -E '^(eco: |timing |routing violations|antenna violations|trunk )' $(LOGS)/6_eco.log

# area recovery on the routed database, after the ECO stage's hold repair
$(BUILD)/6_recovered.odb: $(call stamp,$(BUILD)/6_eco.odb $(SETTINGS) flow/recover.tcl flow/trunk_stacks.tcl flow/trunk_jogs.tcl $(SDC) $(SHIFT_SDC) $(ROUTE_HOOK) $(REPAIR_HOOK))
	$(call run_stage,flow/recover.tcl,6_recover)
	grep -E '^(recover: |timing |routing violations|antenna violations|trunk )' $(LOGS)/6_recover.log

# Release 1.4's routed layout, against which the sign-off holds the pins
# and the outline, is rebuilt from that release's sources and flow, taken
# out of the repository's history. Its netlist and parasitics must match
# the sums in flow/base.sha256, which release 1.4 recorded for its views
# (Release 1.4, section Hand-off views).
BASE_COMMIT := c7b3522
BASE_TREE := build/base
BASE := $(BASE_TREE)/build/dsr
BASE_SOURCES := Makefile flow scripts tools rtl constraints design.json

.PHONY: base
base: $(BASE_TREE)/base.ok

$(BASE_TREE)/base.ok: FORCE
	git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "base: release 1.4's commit $(BASE_COMMIT) is not in this checkout's history"; exit 1; }
	mkdir -p $(BASE_TREE)
	rm -rf $(addprefix $(BASE_TREE)/,$(BASE_SOURCES))
	git archive $(BASE_COMMIT) $(BASE_SOURCES) | tar -x -C $(BASE_TREE)
	env -u MAKEFLAGS -u MAKELEVEL -u BUILD_DIR -u FUNC_SDC -u FINAL_START $(MAKE) -C $(BASE_TREE) --no-print-directory final \
	  BUILD=build/dsr FINAL_START=build/dsr/6_recovered.odb > $(BASE_TREE)/make.log 2>&1 \
	  || { tail -n 30 $(BASE_TREE)/make.log; exit 1; }
	cd $(BASE) && sha256sum -c $(CURDIR)/flow/base.sha256
	touch $@

$(BASE)/6_final.odb $(BASE)/scan_chains.txt $(BASE)/4_placed.def $(BASE)/1_synth.v: $(BASE_TREE)/base.ok ;

export FINAL_START ?= $(BUILD)/6_recovered.odb

FINAL := $(addprefix $(BUILD)/6_final,.odb .def .v .sdc .lef $(foreach corner,$(TIMING_CORNERS),_$(corner).spef))

$(FINAL) &: $(call stamp,$(FINAL_START) $(SETTINGS) flow/final.tcl $(SDC) $(SHIFT_SDC))
	$(call run_stage,flow/final.tcl,6_final)
	grep -E '^(timing |Design area)' $(LOGS)/6_final.log

# The typical corner is timed only for the views, on a second extraction
# of the final database.
$(BUILD)/6_final_typ.spef: $(call stamp,$(BUILD)/6_final.odb $(SETTINGS) flow/spef.tcl)
	export VIEW_CORNER=typ; $(call run_stage,flow/spef.tcl,6_spef_typ)

# The timing views are written one corner and mode a session. The shift
# mode's views carry the scan ports' and the scan enable's arcs, which the
# functional mode holds off.
$(BUILD)/6_final_%.lib: $(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final_%.spef $(SETTINGS) flow/views.tcl $(SDC))
	export VIEW_CORNER=$*; $(call run_stage,flow/views.tcl,6_views_$*)

$(BUILD)/6_final_shift_%.lib: $(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final_%.spef $(SETTINGS) flow/views.tcl $(SDC) $(SHIFT_SDC))
	export VIEW_CORNER=$* VIEW_MODE=shift; $(call run_stage,flow/views.tcl,6_views_shift_$*)

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
GDS_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(BUILD)/6_final.gds: $(call stamp,$(BUILD)/6_final.def flow/gds.py)
	mkdir -p $(LOGS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(BUILD)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(KIT_LAYERS)/sg13g2.lyt -rd map_file=$(KIT_LAYERS)/sg13g2.map \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -n 30 $(LOGS)/6_gds.log; rm -f $@; exit 1; }
	grep '^gds:' $(LOGS)/6_gds.log

# hand-off views
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_SMALL := $(HANDOFF)/dsr.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dsr_$(corner).lib $(HANDOFF)/dsr_shift_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/dsr_$(mode).sdc) $(HANDOFF)/rule_report.txt
HANDOFF_LARGE := $(HANDOFF)/dsr.gds $(HANDOFF)/dsr.v $(HANDOFF)/dsr_pg.v \
                 $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dsr_$(corner).spef)
PYTHON_EXE ?= python3

.PHONY: handoff handoff-copy handoff-sums check-handoff

handoff: $(HANDOFF_SMALL) $(HANDOFF_LARGE)

$(HANDOFF)/dsr.gds: $(BUILD)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dsr.v: $(BUILD)/6_final.v
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dsr_%.spef: $(BUILD)/6_final_%.spef
	mkdir -p $(HANDOFF)
	cp $< $@

# The writer's name and version line is left out of the committed views.
$(HANDOFF)/dsr_%.lib: $(BUILD)/6_final_%.lib
	mkdir -p $(HANDOFF)
	sed '1{/^\/\* generated-by: .*\*\/$$/d}' $< > $@

$(HANDOFF)/dsr_pg.v: $(call stamp,$(BUILD)/6_final.odb $(SETTINGS) flow/netlist.tcl)
	mkdir -p $(HANDOFF)
	export NETLIST=$@; $(call run_stage,flow/netlist.tcl,handoff_netlist)

# The abstract leaves the routing blockages open that the block keeps free
# for the chip, apart from the keep-out.
$(HANDOFF)/dsr.lef: $(BUILD)/6_final.lef $(BUILD)/6_final.def flow/abstract.py
	mkdir -p $(HANDOFF)
	$(PYTHON_EXE) flow/abstract.py $(BUILD)/6_final.lef $(BUILD)/6_final.def $@

# The port budgets are written with the reference pin resolved on this
# layout, at every view corner.
$(HANDOFF)/dsr_%.sdc: $(call stamp,$(BUILD)/6_final.odb $(foreach corner,$(VIEW_CORNERS),$(BUILD)/6_final_$(corner).spef) \
    $(SETTINGS) flow/handoff_sdc.tcl $(SDC) $(SHIFT_SDC))
	mkdir -p $(HANDOFF)
	export HANDOFF_MODE=$* HANDOFF_SDC=$@; $(call run_stage,flow/handoff_sdc.tcl,handoff_sdc_$*)
	grep '^mean arrival' $(LOGS)/handoff_sdc_$*.log

# The rule report goes out whatever its verdict, since its open rows stand
# in signoff/pending. A report without a verdict line fails. The inner make
# is told to take the DEF as it is, because it would otherwise redo the
# whole flow when the final files were copied in without their stamps.
$(HANDOFF)/rule_report.txt: $(BUILD)/6_final.def scripts/rule_report.tcl
	mkdir -p $(HANDOFF) $(LOGS)
	rm -f $(LOGS)/rule_report.txt
	$(MAKE) --no-print-directory -o $(BUILD)/6_final.def rule-report RULE_DEF=$(BUILD)/6_final.def \
	  RULE_REPORT=$(LOGS)/rule_report.txt > $(LOGS)/handoff_rule_report.log 2>&1 \
	  || grep -q '^rule report: FAIL$$' $(LOGS)/rule_report.txt || { tail -n 20 $(LOGS)/handoff_rule_report.log; exit 1; }
	cp $(LOGS)/rule_report.txt $@
	tail -n 1 $@

# checks of the views against the layout and the timer
HANDOFF_CHECKS := $(BUILD)/handoff_checks
VIEW_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

check-handoff: check-handoff-lef check-handoff-liberty check-handoff-sdc

.PHONY: check-handoff-lef check-handoff-liberty check-handoff-sdc

check-handoff-lef: $(HANDOFF)/dsr.lef $(BUILD)/6_final.def scripts/check_lef.py
	$(PYTHON_EXE) scripts/check_lef.py $(HANDOFF)/dsr.lef $(BUILD)/6_final.def \
	  --tech-lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(addprefix --cell-lef ,$(VIEW_LEFS))

$(HANDOFF_CHECKS)/port_timing_%.txt: $(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final_%.spef $(SETTINGS) scripts/port_timing.tcl $(SDC))
	mkdir -p $(HANDOFF_CHECKS)
	export VIEW_CORNER=$* PORT_TIMING=$@; $(call run_stage,scripts/port_timing.tcl,port_timing_$*)

$(HANDOFF_CHECKS)/port_timing_shift_%.txt: $(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final_%.spef $(SETTINGS) scripts/port_timing.tcl $(SDC) $(SHIFT_SDC))
	mkdir -p $(HANDOFF_CHECKS)
	export VIEW_CORNER=$* VIEW_MODE=shift PORT_TIMING=$@; $(call run_stage,scripts/port_timing.tcl,port_timing_shift_$*)

# each mode's views against the timer in that mode
VIEW_NAMES := $(VIEW_CORNERS) $(addprefix shift_,$(VIEW_CORNERS))

check-handoff-liberty: $(foreach view,$(VIEW_NAMES),$(HANDOFF)/dsr_$(view).lib $(HANDOFF_CHECKS)/port_timing_$(view).txt) \
    $(HANDOFF)/dsr.v $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/dsr_$(mode).sdc) scripts/check_liberty.py
	status=0; for view in $(VIEW_NAMES); do \
	  $(PYTHON_EXE) scripts/check_liberty.py $(HANDOFF)/dsr_$$view.lib --netlist $(HANDOFF)/dsr.v \
	    $(foreach mode,$(HANDOFF_MODES),--sdc $(HANDOFF)/dsr_$(mode).sdc) \
	    --port-timing $(HANDOFF_CHECKS)/port_timing_$$view.txt || status=1; \
	done; exit $$status

# The hand-off constraints must time every port exactly as the project's do.
$(HANDOFF_CHECKS)/sdc_timing_%.txt: $(call stamp,$(BUILD)/6_final.odb $(foreach corner,$(VIEW_CORNERS),$(BUILD)/6_final_$(corner).spef) \
    $(SETTINGS) scripts/sdc_timing.tcl $(SDC) $(SHIFT_SDC)) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/dsr_$(mode).sdc)
	mkdir -p $(HANDOFF_CHECKS)
	export SDC_TIMING=$@ TIMED_SDC=$(if $(filter project_%,$*),$(if $(filter %func,$*),$(FUNC_SDC),$(SHIFT_SDC)),$(HANDOFF)/dsr_$(subst handoff_,,$*).sdc); \
	  $(call run_stage,scripts/sdc_timing.tcl,sdc_timing_$*)

check-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/sdc_timing_project_$(mode).txt $(HANDOFF_CHECKS)/sdc_timing_handoff_$(mode).txt)
	status=0; for mode in $(HANDOFF_MODES); do \
	  if diff $(HANDOFF_CHECKS)/sdc_timing_project_$$mode.txt $(HANDOFF_CHECKS)/sdc_timing_handoff_$$mode.txt > $(HANDOFF_CHECKS)/sdc_timing_$$mode.diff; \
	  then echo "sdc check $$mode: PASS, $$(grep -c . $(HANDOFF_CHECKS)/sdc_timing_handoff_$$mode.txt) figures equal"; \
	  else head -n 20 $(HANDOFF_CHECKS)/sdc_timing_$$mode.diff; echo "sdc check $$mode: FAIL"; status=1; fi; \
	done; exit $$status

# committed copies of the small views
handoff-copy: $(HANDOFF_SMALL)
	mkdir -p handoff
	cp $(HANDOFF_SMALL) handoff/

# sizes and sums of the views that are not committed
handoff-sums: $(HANDOFF_LARGE)
	$(PYTHON_EXE) scripts/release_sums.py $(HANDOFF_LARGE)

# checks and pictures
PLACED_BUILD ?= $(BUILD)

check-floorplan: $(PLACED_BUILD)/4_placed.def $(PLACED_BUILD)/scan_chains.txt $(PLACED_BUILD)/1_synth.v
	BUILD_DIR=$(PLACED_BUILD) DEF=$(PLACED_BUILD)/4_placed.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

picture: $(BUILD)/6_final.png
density-picture: $(BUILD)/4_placed.png

# The picture's text needs the viewer's window system, which -zz leaves
# out, so the viewer runs with -z on the offscreen platform.
$(BUILD)/6_final.png: $(call stamp,$(BUILD)/6_final.def scripts/routed_picture.py)
	mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r scripts/routed_picture.py -rd def_file=$(BUILD)/6_final.def -rd lef_files="$(GDS_LEFS)" \
	  -rd out_file=$@ > $(LOGS)/6_picture.log 2>&1 || { grep -v '^Warning' $(LOGS)/6_picture.log | tail -n 20; rm -f $@; exit 1; }
	grep '^picture:' $(LOGS)/6_picture.log

$(BUILD)/4_placed.png: $(call stamp,$(PLACED_BUILD)/4_placed.def scripts/layout_picture.tcl)
	DEF=$(PLACED_BUILD)/4_placed.def QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui scripts/layout_picture.tcl

outline: $(BUILD)/1_synth.v
	NETLIST=$(BUILD)/1_synth.v $(PNR) scripts/outline.tcl

# routed layout against the landing rules
ROUTE_STAGE ?= 6_recover

check-route: $(BUILD)/6_final.odb
	DATABASE=$(FINAL_START) ROUTE_LOG=$(LOGS)/$(ROUTE_STAGE).log TIMING_LOG=$(LOGS)/6_final.log \
	  ROUTE_DRC=$(BUILD)/reports/$(ROUTE_STAGE)_drc.rpt $(PNR) scripts/check_route.tcl > $(LOGS)/check_route.log 2>&1; \
	  status=$$?; grep -vE '^(\[|read |generated-by)' $(LOGS)/check_route.log; exit $$status

# track crossings for a via stack at the trunk pins and at every clock
# gate of the kit (the record in runs/ is written by this target)
.PHONY: clock-gate-access
clock-gate-access: $(BUILD)/6_final.odb scripts/clock_gate_access.tcl
	ODB=$(BUILD)/6_final.odb $(PNR) scripts/clock_gate_access.tcl > $(LOGS)/clock_gate_access.log 2>&1 \
	  || { tail -n 5 $(LOGS)/clock_gate_access.log; exit 1; }
	sed -n '/^clock gate access on/,$$p' $(LOGS)/clock_gate_access.log > runs/clock_gate_access.txt

# standard-cell area by origin: one instance table for each stage's
# database, the output pins' slacks on the final one, and the tables of
# the area breakdown records in $(AREA_DIR)/breakdown.txt
AREA_DIR ?= $(BUILD)/area
AREA_STAGES ?= 2_floorplan 4_placed 5_cts 6_routed 6_eco 6_recovered 6_final
.PHONY: area-breakdown
area-breakdown: $(FINAL) scripts/area_dump.tcl scripts/area_breakdown.py
	mkdir -p $(AREA_DIR)
	for stage in $(AREA_STAGES); do \
	  slack=; if [ $$stage = 6_final ]; then slack=$(AREA_DIR)/slack.tsv; fi; \
	  AREA_DB=$(BUILD)/$$stage.odb AREA_OUT=$(AREA_DIR)/$$stage.tsv AREA_SLACK=$$slack \
	    $(PNR) scripts/area_dump.tcl > $(AREA_DIR)/$$stage.log 2>&1 \
	    || { tail -n 5 $(AREA_DIR)/$$stage.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/area_breakdown.py $(AREA_DIR) $(BUILD)/1_synth.v $(BUILD)/6_final.v \
	  $(BUILD)/reports/6_congestion.rpt $(VIEW_LEFS) > $(AREA_DIR)/breakdown.txt
	head -n 30 $(AREA_DIR)/breakdown.txt

# sign-off
SIGNOFF ?= signoff
CONFIG := signoff/dsr.toml
# --record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=

.PHONY: all ci early signoff bench-groups check-route

all: $(SYNTH_NETLIST) gds views picture handoff

bench-groups:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

early: $(PLACED_BUILD)/4_placed.def
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_BUILD)/4_placed.def

# every landing: the function groups, the flow at full size from synthesis
# through detailed routing and extraction, the placed design's
# constraints, the routed design's rules, the last netlist's equivalence,
# the second testbench and the ring response check on it, and the checks
# that must fail on releases 1.4 and 1.5
ci: bench-groups
	$(MAKE) check-line-buffer check-line-buffer-seen-failing
	$(MAKE) clock-gate-equivalence
	$(MAKE) final
	$(MAKE) check-floorplan check-route early
	$(MAKE) equivalence EQUIV_NETLIST=$(BUILD)/6_final.v
	$(MAKE) check-scan-en SCAN_EN_NETLIST=$(BUILD)/6_final.v
	$(MAKE) check-scan-en-seen-failing
	$(MAKE) check-commit-in-reset-seen-failing
	$(MAKE) check-ring-response RING_RESPONSE_NETLIST=$(BUILD)/6_final.v
	$(MAKE) check-ring-response-seen-failing

# the whole sign-off of a clean build, then the project's own checks; every
# step runs, and the target fails if any of them failed. The sign-off holds
# the pins and the outline to the base.
signoff: all base
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-route || status=1; \
	$(MAKE) -k check-handoff || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) check-reset-x RESET_X_NETLIST=$(CHECKS_DIR)/netlist/6_final.v || status=1; \
	$(MAKE) equivalence EQUIV_NETLIST=$(BUILD)/6_final.v || status=1; \
	$(MAKE) clock-gate-equivalence || status=1; \
	$(MAKE) check-line-buffer check-line-buffer-seen-failing || status=1; \
	for netlist in "" $(SYNTH_NETLIST) $(BUILD)/6_final.v; do \
	  $(MAKE) check-scan-en SCAN_EN_NETLIST=$$netlist || status=1; \
	done; \
	$(MAKE) check-scan-en-seen-failing || status=1; \
	$(MAKE) check-commit-in-reset-seen-failing || status=1; \
	for netlist in $(SYNTH_NETLIST) $(BUILD)/6_final.v; do \
	  $(MAKE) check-ring-response RING_RESPONSE_NETLIST=$$netlist || status=1; \
	done; \
	$(MAKE) check-ring-response-seen-failing || status=1; \
	exit $$status

SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

include tools/checks.mk
include tools/line_buffer.mk

# The project's own layout checks are run on copies of the final layout
# with one defect each, and on the layout itself. The target fails when a
# copy is not seen failing its rule, or when the layout fails a rule that
# SEEN_OPEN does not name (trunk-below, trunk-above, unrouted, padding,
# reserved).
SEEN_DIR ?= $(CHECKS_DIR)/seen_failing
SEEN_OPEN ?=
SEEN_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

.PHONY: seen-failing
seen-failing: $(FINAL_DEF) $(FINAL_GDS) scripts/bad_layouts.py scripts/seen_failing.py scripts/rule_report.tcl scripts/tm2_check.py
	rm -rf $(SEEN_DIR)
	mkdir -p $(SEEN_DIR)
	$(PYTHON_EXE) scripts/bad_layouts.py --def $(FINAL_DEF) --gds $(FINAL_GDS) --lef $(SEEN_LEF) --out $(SEEN_DIR)
	$(MAKE) --no-print-directory rule-report RULE_DEF=$(FINAL_DEF) RULE_REPORT=$(SEEN_DIR)/unchanged.rule.txt \
	  > $(SEEN_DIR)/unchanged.rule.make.log 2>&1; echo $$? > $(SEEN_DIR)/unchanged.rule.status
	$(MAKE) --no-print-directory check-tm2 TM2_GDS=$(FINAL_GDS) TM2_REPORT=$(SEEN_DIR)/unchanged.tm2.txt \
	  > $(SEEN_DIR)/unchanged.tm2.make.log 2>&1; echo $$? > $(SEEN_DIR)/unchanged.tm2.status
	for copy in $$(cut -f1 $(SEEN_DIR)/defects.txt); do \
	  name=$${copy%.*}; \
	  case $$copy in \
	    *.def) $(MAKE) --no-print-directory rule-report RULE_DEF=$(SEEN_DIR)/$$copy RULE_REPORT=$(SEEN_DIR)/$$name.rule.txt \
	             > $(SEEN_DIR)/$$name.rule.make.log 2>&1; echo $$? > $(SEEN_DIR)/$$name.rule.status;; \
	    *.gds) $(MAKE) --no-print-directory check-tm2 TM2_GDS=$(SEEN_DIR)/$$copy TM2_REPORT=$(SEEN_DIR)/$$name.tm2.txt \
	             > $(SEEN_DIR)/$$name.tm2.make.log 2>&1; echo $$? > $(SEEN_DIR)/$$name.tm2.status;; \
	  esac; \
	done
	$(PYTHON_EXE) scripts/seen_failing.py $(SEEN_DIR) $(if $(SEEN_OPEN),--open $(SEEN_OPEN))
