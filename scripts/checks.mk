# Own sign-off checks (LEVEL = slice, rerank or top)

LEVEL ?= slice
CORNER ?= SS
CHECKS := build/checks
level_results = build/flow/$(1)/$(if $(filter top,$(1)),orfs/)results/asap7/flurries_$(1)/base
check_inputs = CHECK_LEVEL=$(LEVEL) CHECK_CORNER=$(CORNER) \
	CHECK_SLICE_NETLIST=$(call level_results,slice)/6_final.v \
	CHECK_SLICE_SPEF=$(call level_results,slice)/6_final.spef \
	CHECK_RERANK_NETLIST=$(call level_results,rerank)/6_final.v \
	CHECK_RERANK_SPEF=$(call level_results,rerank)/6_final.spef \
	CHECK_TOP_NETLIST=$(call level_results,top)/6_final.v \
	CHECK_TOP_SPEF=$(call level_results,top)/6_final.spef
scan_netlists = $(if $(filter top,$(LEVEL)),$(foreach name,top slice rerank,$(call level_results,$(name))/6_final.v),$(call level_results,$(LEVEL))/6_final.v)

.PHONY: check-insertion check-flat check-vt check-scan check-ir

check-insertion:
	$(check_inputs) timeout 1800 sta -no_init -no_splash -threads 2 -exit scripts/check_insertion.tcl

# One session for each mode and corner
#
# SLICE_SPEF, RERANK_SPEF or TOP_SPEF replaces a level's parasitics.
check-flat:
	@mkdir -p $(CHECKS)/flat/$(LEVEL)
	@status=0; for mode in func capture shift; do for corner in SS TT FF; do \
	  echo "flat_timing: $(LEVEL) $$mode $$corner"; \
	  log=$(CHECKS)/flat/$(LEVEL)/$$mode.$$corner.log; \
	  report=$(CHECKS)/flat/$(LEVEL)/$$mode.$$corner.rpt; \
	  rm -f $$log $$report; \
	  $(check_inputs) $(foreach name,SLICE RERANK TOP,$(if $($(name)_SPEF),CHECK_$(name)_SPEF=$($(name)_SPEF))) \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORT=$$report timeout 1800 \
	    sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $$log 2>&1; \
	  grep -E "^flat_timing: (scan_en|RESULT|budget|worst paths|FAIL|PASS)" $$log \
	    || echo "flat_timing: FAIL, $$mode $$corner did not finish (see $$log)"; \
	  grep -q "^flat_timing: PASS" $$log || status=1; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "flat_timing: PASS, $(LEVEL) in every mode and corner"; \
	else echo "flat_timing: FAIL, $(LEVEL)"; exit 1; fi

check-vt:
	CHECK_LEVEL=$(LEVEL) CHECK_DESIGN=$(or $(DESIGN),$(call level_results,$(LEVEL))/6_final.v) \
	tclsh scripts/check_vt.tcl

check-scan:
	scripts/scan/run_scan.sh $(LEVEL) $(CHECKS)/scan/$(LEVEL) $(scan_netlists)

check-ir:
	python3 scripts/check_ir.py $(LEVEL) $(or $(IR),build/signoff/flurries_$(LEVEL)/ir)

.PHONY: check-density top-area

# Placed cell density in 10 um bins (DB overrides the placed database)
check-density:
	CHECK_DB=$(or $(DB),$(call level_results,$(LEVEL))/3_place.odb) \
	openroad -exit -no_init -no_splash -threads 1 scripts/check_density.tcl

# Top cell area by module (DB: a top database or its synthesized netlist)
top-area:
	AREA_DB=$(or $(DB),$(wildcard $(call level_results,top)/6_final.odb),$(call level_results,top)/3_place.odb) \
	FLOW_HOME=$(FLOW_HOME) AREA_LEFS="$(wildcard build/flow/top/abstract/flurries_slice.lef build/flow/top/abstract/flurries_rerank.lef)" \
	openroad -exit -no_init -no_splash -threads 1 scripts/top_area.tcl
