# Top-level floorplan, grid and trial route

FLOW_HOME ?= /opt/orfs/flow
PARTITION_BUILD ?= $(or $(BUILD),build/flow)
TOP_BUILD ?= $(PARTITION_BUILD)/top
TOP_THREADS := $(or $(LEVEL_THREADS_top),8)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# DESIGN_CONFIG_<level> names another settings file for a level's stages,
# such as flow/top/t37_eco.mk for the ECO stage on T37's route.
orfs_level = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(or $(DESIGN_CONFIG_$(1)),flow/$(1)/config.mk) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'
partition_results = $(PARTITION_BUILD)/$(1)/results/asap7/flurries_$(1)/base
abstracts := $(TOP_BUILD)/abstract

# Clearance around each partition pin in the abstract's blockage (um)
export ABSTRACT_PIN_CLEARANCE = 0.2

.PHONY: top-abstracts top-floorplan top-pdn top-place top-route top-check \
	top-cts top-grt top-detail top-eco top-final top-layout

# Content stamps of the committed inputs
#
# A stage depends on the stamps of its scripts and settings, not on their
# files, so it runs again when their content changes and not when only their
# date does. A new stamp takes its file's date, so an unchanged input does not
# start a stage that was made before the stamp existed.
content = $(foreach file,$(1),$(TOP_BUILD)/stamps/$(file).sha)

$(TOP_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; touch -r $* $@; fi

.PHONY: FORCE
FORCE:

# Partition views
#
# A placed partition gives its abstract LEF and a Liberty model for each
# corner. Until then a stand-in has the planned outline and a model of the
# synthesized netlist without wires. The outlines leave the top 13,746 um2 of
# centre column, which holds its 6,963 um2 of cells, crossing SRAMs and PLL
# at 55.9% beside the 1,280 um2 ring. The re-rank is 171.45 um tall, the least that holds two
# stacked 256x128 SRAMs beside its spine, so the column is 105.408 um wide and
# the slices follow from 2 Ws + Wc = 3 Hs for a 1.5:1 die without channels.
# Heights are whole rows (0.27 um), widths multiples of 0.432 um (site and M5
# pitch).
STANDIN_AREA_slice := 0 0 173.664 150.93
STANDIN_AREA_rerank := 0 0 105.408 171.45
# STANDIN names partitions whose placed database is not to be used yet.
# A routed partition gives its abstract from the final database and its
# Liberty from the views written after routing. Before that, the clock tree
# stage's database gives both, with the tree's latency estimated.
STANDIN ?=
final_db = $(call partition_results,$(1))/6_final.odb
final_lib = $(PARTITION_BUILD)/$(1)/views/flurries_$(1)_$(2).lib
use_final = $(wildcard $(call final_lib,$(1),slow))
cts_db = $(wildcard $(call partition_results,$(1))/4_cts.odb)
placed_db = $(if $(use_final),$(call final_db,$(1)),$(or $(cts_db),$(call partition_results,$(1))/3_place.odb))
use_placed = $(and $(filter-out $(STANDIN),$(1)),$(wildcard $(call placed_db,$(1))))
view_name = flurries_$(1)$(if $(use_placed),,_standin)
PARTITION_LEFS = $(foreach level,slice rerank,$(abstracts)/$(call view_name,$(level)).lef)
PARTITION_SLOW_LIBS = $(foreach level,slice rerank,$(abstracts)/$(call view_name,$(level))_slow.lib)
PARTITION_FAST_LIBS = $(foreach level,slice rerank,$(abstracts)/$(call view_name,$(level))_fast.lib)

top-abstracts: $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS)

define partition_views
SYNTH_DB_$(1) ?= $$(call partition_results,$(1))/1_synth.odb
$(1)_views := $$(TOP_BUILD)/views/$(1)/results/asap7/flurries_$(1)/base

$$(abstracts)/flurries_$(1)_standin.lef: $$(SYNTH_DB_$(1)) $$(call content,flow/top/standin.tcl)
	$$(call orfs_level,$(1)) WORK_HOME=$$(TOP_BUILD)/views/$(1) \
		DIE_AREA='$$(STANDIN_AREA_$(1))' CORE_AREA='$$(STANDIN_AREA_$(1))' \
		PARTITION_DB=$$(abspath $$<) run RUN_SCRIPT=flow/top/standin.tcl RUN_LOG_NAME_STEM=standin
	mkdir -p $$(abstracts)
	cp $$($(1)_views)/flurries_$(1)_standin.lef $$@

$$(abstracts)/flurries_$(1)_standin_%.lib: $$(SYNTH_DB_$(1)) $$(call content,flow/top/abstract.tcl flow/common/abstract_lef.tcl)
	$$(call orfs_level,$(1)) WORK_HOME=$$(TOP_BUILD)/views/$(1) \
		ABSTRACT_DB=$$(abspath $$<) ABSTRACT_CORNER=$$* ABSTRACT_NAME=flurries_$(1)_standin \
		run RUN_SCRIPT=flow/top/abstract.tcl RUN_LOG_NAME_STEM=standin_$$*
	mkdir -p $$(abstracts)
	cp $$($(1)_views)/flurries_$(1)_standin_$$*.lib $$@

$$(abstracts)/flurries_$(1).lef $$(abstracts)/flurries_$(1)_slow.lib &: $$(call placed_db,$(1)) $$(call content,flow/top/abstract.tcl flow/common/abstract_lef.tcl)
	$$(call orfs_level,$(1)) WORK_HOME=$$(TOP_BUILD)/views/$(1) \
		ABSTRACT_DB=$$(abspath $$<) ABSTRACT_CORNER=slow ABSTRACT_NAME=flurries_$(1) ABSTRACT_LEF=1 \
		run RUN_SCRIPT=flow/top/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow
	mkdir -p $$(abstracts)
	cp $$($(1)_views)/flurries_$(1).lef $$(abstracts)
	cp $$(or $$(call use_final,$(1)),$$($(1)_views)/flurries_$(1)_slow.lib) $$(abstracts)/flurries_$(1)_slow.lib

$$(abstracts)/flurries_$(1)_fast.lib: $$(call placed_db,$(1)) $$(call content,flow/top/abstract.tcl flow/common/abstract_lef.tcl)
	$$(if $$(call use_final,$(1)),,$$(call orfs_level,$(1)) WORK_HOME=$$(TOP_BUILD)/views/$(1) \
		ABSTRACT_DB=$$(abspath $$<) ABSTRACT_CORNER=fast ABSTRACT_NAME=flurries_$(1) \
		run RUN_SCRIPT=flow/top/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast)
	mkdir -p $$(abstracts)
	cp $$(if $$(call use_final,$(1)),$$(call final_lib,$(1),fast),$$($(1)_views)/flurries_$(1)_fast.lib) $$@
endef
$(foreach level,slice rerank,$(eval $(call partition_views,$(level))))

# Top stages
#
# Every stage reads the previous stage's database from the top's results and
# writes its own.
TOP_SYNTH_BUILD ?= $(PARTITION_BUILD)/top
synth_netlist := $(TOP_SYNTH_BUILD)/results/asap7/flurries_top/base/1_2_yosys.v
TOP_NETLIST ?= $(synth_netlist)
top_stage = $(call orfs_level,top) WORK_HOME=$(TOP_BUILD)/orfs \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) PARTITION_LEFS='$(abspath $(PARTITION_LEFS))' \
	PARTITION_SLOW_LIBS='$(abspath $(PARTITION_SLOW_LIBS))' \
	PARTITION_FAST_LIBS='$(abspath $(PARTITION_FAST_LIBS))' \
	run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))

top_results := $(TOP_BUILD)/orfs/results/asap7/flurries_top/base

$(synth_netlist):
	$(call orfs_level,top) WORK_HOME=$(TOP_SYNTH_BUILD) $@

top-floorplan: $(top_results)/2_1_floorplan.odb
top-pdn: $(top_results)/2_4_pdn.odb
top-place: $(top_results)/3_place.odb
top-route: $(top_results)/3_route.odb

$(top_results)/2_1_floorplan.odb: $(TOP_NETLIST) $(PARTITION_LEFS) $(call content,flow/top/config.mk \
		flow/common/open.tcl constraints/flurries_top.sdc flow/top/floorplan.tcl flow/top/pins.tcl \
		flow/top/north_pins.txt views/cluster_pll.lef)
	$(call top_stage,flow/top/floorplan.tcl)

$(top_results)/2_4_pdn.odb: $(top_results)/2_1_floorplan.odb $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS) \
		$(call content,flow/common/taps.tcl flow/common/scan.tcl flow/top/pdn.tcl flow/top/grid.tcl)
	$(call top_stage,flow/common/taps.tcl)
	$(call top_stage,flow/common/scan.tcl)
	$(call top_stage,flow/top/pdn.tcl)

$(top_results)/3_place.odb: $(top_results)/2_4_pdn.odb $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS) \
		$(call content,flow/top/place.tcl flow/top/fences.tcl flow/top/report.tcl)
	$(call top_stage,flow/top/place.tcl)

$(top_results)/3_route.odb: $(top_results)/3_place.odb $(call content,flow/top/route.tcl flow/top/fastroute.tcl)
	$(call top_stage,flow/top/route.tcl)

# Clock tree to GDS
#
# The GDS merge needs the partitions' abstracts and layouts beside the
# platform's own. The other threshold flavors and the top's own macro views
# are named again, because the list cannot extend itself on the command
# line. Without the flavors the merge drew 68,218 cells as empty stand-ins.
top_macro_lefs := $(foreach flavor,R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(abspath views/cluster_pll.lef)
top_gds = $(call orfs_level,top) WORK_HOME=$(TOP_BUILD)/orfs \
	ADDITIONAL_LEFS='$(top_macro_lefs) $(abspath $(PARTITION_LEFS))' \
	ADDITIONAL_GDS='$(abspath $(foreach level,slice rerank,$(call partition_results,$(level))/6_final.gds))'

top-cts: $(top_results)/4_cts.odb
top-grt: $(top_results)/5_1_grt.odb
top-detail: $(top_results)/5_2_route.odb
top-eco: $(top_results)/5_3_timing.odb
top-final: $(top_results)/6_final.gds
top-layout: top-final

$(top_results)/4_cts.odb: $(top_results)/3_place.odb $(call content,flow/top/cts.tcl \
		flow/common/scan_stitch.tcl flow/common/cts_repair.tcl)
	$(call top_stage,flow/top/cts.tcl)
	$(call top_stage,flow/common/scan_stitch.tcl)
	$(call top_stage,flow/common/cts_repair.tcl)

$(top_results)/5_1_grt.odb: $(top_results)/4_cts.odb $(call content,flow/common/global_route.tcl \
		flow/common/blocks_as_core.tcl flow/top/fastroute.tcl)
	$(call top_stage,flow/common/global_route.tcl)

$(top_results)/5_2_route.odb: $(top_results)/5_1_grt.odb $(call content,flow/common/route.tcl)
	$(call top_stage,flow/common/route.tcl)

$(top_results)/6_final.gds: $(top_results)/5_3_timing_edit.odb $(top_results)/5_4_swaps.tcl \
		$(call content,flow/common/finish.tcl flow/top/finish.tcl flow/top/names.tcl)
	$(call top_stage,flow/common/finish.tcl) FINISH_ECO=$(abspath flow/top/finish.tcl) \
		FINISH_INPUT=5_3_timing_edit.odb
	$(top_gds) do-gds

# Timing ECO on the routed database
#
# The stage repairs slew, setup and hold on the extracted route and routes
# every signal net again, because the detailed router did not resume cleanly
# from kept wires. On T19 it took setup from -26.3 to +18.2 ps and the slew
# misses from 235 to 13, and its route ended with one violation (on T15 it
# had not settled, 893 after five passes). Finishing reads its database.
$(top_results)/5_3_timing.odb: $(top_results)/5_2_route.odb $(call content,flow/common/eco_timing.tcl \
		flow/common/blocks_as_core.tcl)
	$(call top_stage,flow/common/eco_timing.tcl)

# Wire edits for the ECO route's last markers (flow/common/route_edit.tcl)
$(top_results)/5_3_timing_edit.odb: $(top_results)/5_3_timing.odb $(call content,flow/common/route_edit.tcl \
		flow/top/route_edits.tcl)
	$(call top_stage,flow/common/route_edit.tcl) ROUTE_EDIT_STEM=5_3_timing \
		ROUTE_EDITS=$(abspath flow/top/route_edits.tcl)

# Flavor swaps for the last slew misses, applied by the finishing stage
$(top_results)/5_4_swaps.tcl: $(top_results)/5_3_timing.odb $(call content,flow/common/eco_swap.tcl)
	$(call top_stage,flow/common/eco_swap.tcl)

# One round only. A second round on the first's result (ECO_INPUT and
# ECO_STEM name its files) routes every net again as well, and on T24 it took
# setup from -4.6 to -20.4 ps and the slew misses from 40 to 78, because the
# long crossings' slews move by tens of ps with each new route
# (runs/top_routing.rst, T24b).

# Floorplan targets of the top, final when routed
top-check:
	CHECK_DB=$(or $(DB),$(wildcard $(top_results)/6_final.odb),$(top_results)/3_place.odb) \
	openroad -exit -no_init -no_splash -threads 1 scripts/check_top_floorplan.tcl
