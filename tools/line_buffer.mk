CHECKS_DIR ?= build/checks
PYTHON_EXE ?= python3
LINE_BUFFER_DIR := $(CHECKS_DIR)/line_buffer
LINE_BUFFER_BAD := $(LINE_BUFFER_DIR)/bad
LINE_BUFFER_TB := tests/dsr_line_buffer_tb.sv
LINE_BUFFER_RTL := rtl/dsr_pkg.sv rtl/dsr_clock_gate.sv rtl/dsr_sram.sv rtl/dsr_line_buffer.sv
LINE_BUFFER_SEEDS ?= 1 2 3
LINE_BUFFER_BAD_SEED ?= 1

# line buffer testbench on the given RTL files and seed
line_buffer_sim = $(SIM) --top dsr_line_buffer_tb $(CELL_MODELS) $(SRAM_MODELS) $(1) $(LINE_BUFFER_TB) +seed=$(2)

.PHONY: check-line-buffer check-line-buffer-seen-failing

check-line-buffer: $(LINE_BUFFER_TB) $(LINE_BUFFER_RTL)
	mkdir -p $(LINE_BUFFER_DIR)
	status=0; for seed in $(LINE_BUFFER_SEEDS); do \
	  log=$(LINE_BUFFER_DIR)/rtl_seed$$seed.log; \
	  $(call line_buffer_sim,$(LINE_BUFFER_RTL),$$seed) > $$log 2>&1; code=$$?; \
	  grep -E '^ERROR line buffer' $$log | head -n 20; \
	  grep -E '^line buffer check: ' $$log | grep -v ' 0 failures$$'; \
	  [ $$code -eq 0 ] && [ "$$(grep '^line buffer check: ' $$log | tail -n 1)" = 'line buffer check: PASS' ] \
	    || { echo "line buffer check: seed $$seed FAIL (exit $$code), see $$log"; status=1; }; \
	done; exit $$status

# Each bad copy replaces one RTL file. The testbench must fail on every copy
# with the checks listed for it, and every check must fail on some copy.
check-line-buffer-seen-failing: $(LINE_BUFFER_TB) $(LINE_BUFFER_RTL) scripts/line_buffer_bad.py
	rm -rf $(LINE_BUFFER_BAD)
	mkdir -p $(LINE_BUFFER_BAD)
	$(PYTHON_EXE) scripts/line_buffer_bad.py write --out $(LINE_BUFFER_BAD)
	while read name file checks; do \
	  sources=; \
	  for source in $(LINE_BUFFER_RTL); do \
	    [ "$$source" = "$$file" ] && source=$(LINE_BUFFER_BAD)/$$name/$$(basename $$file); \
	    sources="$$sources $$source"; \
	  done; \
	  $(call line_buffer_sim,$$sources,$(LINE_BUFFER_BAD_SEED)) > $(LINE_BUFFER_BAD)/$$name.log 2>&1; \
	  echo $$? > $(LINE_BUFFER_BAD)/$$name.status; \
	done < $(LINE_BUFFER_BAD)/copies.txt
	$(PYTHON_EXE) scripts/line_buffer_bad.py judge --out $(LINE_BUFFER_BAD)
