# SRAM clock gate equivalence

# The .sby file reads the derived sources from this folder, so it is fixed.
SRAM_GATE_BUILD := build/formal/sram_gate
SRAM_GATE_SOURCE := $(SRAM_GATE_BUILD)/source

# Drive the gate enable of the gated wrappers from another signal (we_in or
# 1'b0, for example) to see the proof fail. SBY runs without MAKEFLAGS,
# because it cannot parse a quote that such a value puts there.
SRAM_GATE_ENABLE ?= ce_in

.PHONY: formal-sram-gate

formal-sram-gate:
	@set -e; \
	start=$$(date +%s); \
	rm -rf $(SRAM_GATE_SOURCE); \
	mkdir -p $(SRAM_GATE_SOURCE); \
	for width in 256x128 256x32; do \
	  gated=$(SRAM_GATE_SOURCE)/elda_sram_$$width.sv; \
	  ungated=$(SRAM_GATE_SOURCE)/elda_sram_$${width}_ungated.sv; \
	  echo "formal-sram-gate: deriving elda_sram_$${width}_ungated from rtl/elda_sram_$$width.sv"; \
	  sed -e '/^  input  logic *test_mode,$$/d' \
	      -e '/^  logic macro_clk;$$/,/^  fakeram/{/^  fakeram/!d}' \
	      -e 's/(macro_clk)/(clk)/' \
	      -e "s/^module elda_sram_$$width /module elda_sram_$${width}_ungated /" \
	      rtl/elda_sram_$$width.sv > $$ungated; \
	  if grep -q 'test_mode\|macro_clk\|elda_clock_gate' $$ungated \
	     || ! grep -q "^module elda_sram_$${width}_ungated " $$ungated \
	     || ! grep -q '^    \.clk *(clk),$$' $$ungated; then \
	    echo "FAIL formal-sram-gate: rtl/elda_sram_$$width.sv no longer has the expected gate, $$ungated is not the ungated wrapper"; \
	    exit 1; \
	  fi; \
	  sed -e "s/^\(    \.enable *\)(ce_in),\$$/\1($(SRAM_GATE_ENABLE)),/" rtl/elda_sram_$$width.sv > $$gated; \
	  if ! grep -q "^    \.enable *($(SRAM_GATE_ENABLE)),\$$" $$gated || ! grep -q '^    \.clk *(macro_clk),$$' $$gated; then \
	    echo "FAIL formal-sram-gate: gate enable or macro clock not found in rtl/elda_sram_$$width.sv"; \
	    exit 1; \
	  fi; \
	done; \
	if [ "$(SRAM_GATE_ENABLE)" != "ce_in" ]; then \
	  echo "formal-sram-gate: gate enable of the gated wrappers tied to $(SRAM_GATE_ENABLE), the proof must fail"; \
	fi; \
	echo "formal-sram-gate: deriving elda_tri_buffer_ungated from rtl/elda_tri_buffer.sv"; \
	sed -e '/^  input  logic  *test_mode,$$/d' \
	    -e '/^ *\.test_mode *(test_mode),$$/d' \
	    -e 's/^module elda_tri_buffer$$/module elda_tri_buffer_ungated/' \
	    -e 's/^\( *\)elda_sram_\(256x[0-9]*\) /\1elda_sram_\2_ungated /' \
	    rtl/elda_tri_buffer.sv > $(SRAM_GATE_SOURCE)/elda_tri_buffer_ungated.sv; \
	if grep -q test_mode $(SRAM_GATE_SOURCE)/elda_tri_buffer_ungated.sv \
	   || [ "$$(grep -c '^ *elda_sram_256x[0-9]*_ungated ' $(SRAM_GATE_SOURCE)/elda_tri_buffer_ungated.sv)" != 2 ]; then \
	  echo "FAIL formal-sram-gate: rtl/elda_tri_buffer.sv does not match the derivation of the ungated buffer"; \
	  exit 1; \
	fi; \
	echo "formal-sram-gate: running SBY (prove and cover) in $(SRAM_GATE_BUILD)"; \
	rm -rf $(SRAM_GATE_BUILD)/equivalence_prove $(SRAM_GATE_BUILD)/equivalence_cover; \
	(cd formal && env -u MAKEFLAGS -u MFLAGS sby -f -j 2 --prefix ../$(SRAM_GATE_BUILD)/equivalence sram_gate_equivalence.sby prove cover) \
	  > $(SRAM_GATE_BUILD)/sby.log 2>&1 || true; \
	grep -E 'summary:|DONE' $(SRAM_GATE_BUILD)/sby.log || true; \
	failed=0; \
	for task in prove cover; do \
	  status=$$(cut -d ' ' -f 1 $(SRAM_GATE_BUILD)/equivalence_$$task/status 2>/dev/null || echo MISSING); \
	  echo "formal-sram-gate: $$task $$status"; \
	  if [ "$$status" != PASS ]; then \
	    failed=1; \
	  fi; \
	done; \
	echo "formal-sram-gate: run time $$(( $$(date +%s) - start )) s, log $(SRAM_GATE_BUILD)/sby.log"; \
	if [ $$failed -ne 0 ]; then \
	  echo "FAIL formal-sram-gate"; \
	  exit 1; \
	fi; \
	echo "PASS formal-sram-gate"
