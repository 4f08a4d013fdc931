# =============================================================================
# Makefile : synthesis and placement of the tile and the top
# =============================================================================

THREADS        ?= 4
RTL_DIR        ?= rtl
EXTRA_SETTINGS ?=
YOSYS          ?= yosys
OPENROAD       ?= openroad
KLAYOUT        ?= klayout
ROUTE_THREADS  ?= 8

BUILD   ?= build
SCRIPTS := flow/scripts
SHELL   := /bin/bash

export THREADS RTL_DIR EXTRA_SETTINGS BUILD
export TMPDIR ?= /tmp

RTL_FILES   := $(sort $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/*.svh))
EXTRA_FILES := $(if $(EXTRA_SETTINGS),$(EXTRA_SETTINGS))
SIGNOFF_SDC := /opt/signoff/sdc.tcl

TILE_VIEWS := $(BUILD)/vsp_tile/vsp_tile.lef \
              $(BUILD)/vsp_tile/vsp_tile_slow.lib \
              $(BUILD)/vsp_tile/vsp_tile_typ.lib \
              $(BUILD)/vsp_tile/vsp_tile_fast.lib

.PHONY: all tile top clean-tile clean-top check check-settings check-cases ci-tile FORCE
.DELETE_ON_ERROR:

all: top

# -----------------------------------------------------------------------------
# Stages of one level: $(1) design, $(2) short name, $(3) inputs of every
# OpenROAD stage beyond the common ones, $(4) LEF and GDS of the blocks and
# macros that the stream takes in
# -----------------------------------------------------------------------------
run_stage = mkdir -p $(BUILD)/$(1)/logs && \
  $(4) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
  -exit $(SCRIPTS)/$(2).tcl >$(BUILD)/$(1)/logs/$(3).log 2>&1 || \
  { tail -40 $(BUILD)/$(1)/logs/$(3).log; exit 1; }

define level
$(1)_DIR    := $(BUILD)/$(1)
$(1)_COMMON := $(SCRIPTS)/common.tcl constraints/$(1).sdc $(SIGNOFF_SDC) $(EXTRA_FILES) $(3)

$$($(1)_DIR)/1_synth.sum: $(RTL_FILES) $(SCRIPTS)/synth.tcl $(EXTRA_FILES) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) flow/$(1).tcl:Synthesis
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.sum
	mkdir -p $$($(1)_DIR)/logs
	DESIGN=$(1) BUILD_DIR=$$($(1)_DIR) $(YOSYS) -q -l $$($(1)_DIR)/logs/1_synth.log -c $(SCRIPTS)/synth.tcl >/dev/null

$$($(1)_DIR)/2_floorplan.sum: $$($(1)_DIR)/1_synth.v $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/pins.tcl $(SCRIPTS)/slices.tcl $$($(1)_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) flow/$(1).tcl:Floorplan,Slices
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.sum
	$$(call run_stage,$(1),floorplan,2_floorplan)

$$($(1)_DIR)/3_scan.sum: $$($(1)_DIR)/2_floorplan.odb $(SCRIPTS)/scan.tcl $$($(1)_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) flow/$(1).tcl:Scan
$$($(1)_DIR)/3_scan.odb: $$($(1)_DIR)/3_scan.sum
	$$(call run_stage,$(1),scan,3_scan)

$$($(1)_DIR)/4_pdn.sum: $$($(1)_DIR)/3_scan.odb $(SCRIPTS)/pdn.tcl $$($(1)_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) flow/$(1).tcl:Power
$$($(1)_DIR)/4_pdn.odb: $$($(1)_DIR)/4_pdn.sum
	$$(call run_stage,$(1),pdn,4_pdn)

$$($(1)_DIR)/5_gpl.sum: $$($(1)_DIR)/4_pdn.odb $(SCRIPTS)/global_place.tcl $(SCRIPTS)/stitch.tcl $(SCRIPTS)/slices.tcl $$($(1)_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) flow/$(1).tcl:Synthesis,Scan,Placement,Slices
$$($(1)_DIR)/5_gpl.odb: $$($(1)_DIR)/5_gpl.sum
	$$(call run_stage,$(1),global_place,5_gpl)

$$($(1)_DIR)/6_place.sum: $$($(1)_DIR)/5_gpl.odb $(SCRIPTS)/detail_place.tcl $(SCRIPTS)/images.tcl $(SCRIPTS)/picture.py $$($(1)_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) flow/$(1).tcl:Synthesis,Placement,Slices
$$($(1)_DIR)/6_place.odb: $$($(1)_DIR)/6_place.sum
	$$(call run_stage,$(1),detail_place,6_place)

$$($(1)_DIR)/7_cts.sum: $$($(1)_DIR)/6_place.odb $(SCRIPTS)/cts.tcl $(SCRIPTS)/closure.tcl $$($(1)_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) "flow/$(1).tcl:Synthesis,Floorplan,Clock tree"
$$($(1)_DIR)/7_cts.odb: $$($(1)_DIR)/7_cts.sum
	$$(call run_stage,$(1),cts,7_cts)

$$($(1)_DIR)/8_grt.sum: $$($(1)_DIR)/7_cts.odb $(SCRIPTS)/global_route.tcl $(SCRIPTS)/closure.tcl $$($(1)_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) "flow/$(1).tcl:Synthesis,Floorplan,Clock tree,Routing"
$$($(1)_DIR)/8_grt.odb: $$($(1)_DIR)/8_grt.sum
	$$(call run_stage,$(1),global_route,8_grt)

# Detailed routing is the long step, and the only one given more threads.
$$($(1)_DIR)/9_route.sum: $$($(1)_DIR)/8_grt.odb $(SCRIPTS)/detail_route.tcl $(SCRIPTS)/closure.tcl $$($(1)_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) "flow/$(1).tcl:Floorplan,Clock tree,Routing"
$$($(1)_DIR)/9_route.odb: $$($(1)_DIR)/9_route.sum
	$$(call run_stage,$(1),detail_route,9_route,THREADS=$(ROUTE_THREADS))

$$($(1)_DIR)/final.sum: $$($(1)_DIR)/9_route.odb $(SCRIPTS)/finish.tcl $(SCRIPTS)/closure.tcl $$($(1)_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) "flow/$(1).tcl:Floorplan,Clock tree,Finishing"
$$($(1)_DIR)/final.odb: $$($(1)_DIR)/final.sum
	$$(call run_stage,$(1),finish,final)
$$($(1)_DIR)/final.def $$($(1)_DIR)/final.spef: $$($(1)_DIR)/final.odb

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.def $(SCRIPTS)/stream.py $(4)
	$(KLAYOUT) -zz -r $(SCRIPTS)/stream.py -rd design=$(1) -rd source=$$($(1)_DIR)/final.def \
	  -rd layouts="$(4)" -rd gds=$$@ >$$($(1)_DIR)/logs/final_gds.log 2>&1 || \
	  { tail -40 $$($(1)_DIR)/logs/final_gds.log; rm -f $$@; exit 1; }

.PHONY: $(2)-synth $(2)-floorplan $(2)-scan $(2)-pdn $(2)-gpl $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-final $(2)-gds
$(2)-synth:     $$($(1)_DIR)/1_synth.v
$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-scan:      $$($(1)_DIR)/3_scan.odb
$(2)-pdn:       $$($(1)_DIR)/4_pdn.odb
$(2)-gpl:       $$($(1)_DIR)/5_gpl.odb
$(2)-place:     $$($(1)_DIR)/6_place.odb
$(2)-cts:       $$($(1)_DIR)/7_cts.odb
$(2)-grt:       $$($(1)_DIR)/8_grt.odb
$(2)-route:     $$($(1)_DIR)/9_route.odb
$(2)-final:     $$($(1)_DIR)/final.odb
$(2)-gds:       $$($(1)_DIR)/final.gds

clean-$(2):
	rm -rf $$($(1)_DIR)
endef

KIT_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_LAYOUTS := $(BUILD)/vsp_tile/vsp_tile.lef $(BUILD)/vsp_tile/final.gds \
               $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist, \
                 $(KIT_SRAM)/lef/$(sram).lef $(KIT_SRAM)/gds/$(sram).gds)

$(eval $(call level,vsp_tile,tile,,))
$(eval $(call level,vsp_top,top,$(TILE_VIEWS),$(TOP_LAYOUTS)))

top: top-place

# The tile is finished with views from its routed database.
tile: tile-gds
	$(MAKE) tile-views TILE_VIEW_STAGE=final

# -----------------------------------------------------------------------------
# Tile views for the top: one OpenROAD session for each corner
# -----------------------------------------------------------------------------

# Views come from the routed tile once it exists, and from the placed tile
# before, so that the top can be placed ahead of the tile's routing.
TILE_VIEW_STAGE ?= $(if $(wildcard $(BUILD)/vsp_tile/final.odb),final,6_place)

.PHONY: tile-views
tile-views: $(TILE_VIEWS)

$(BUILD)/vsp_tile/views.sum: $(BUILD)/vsp_tile/$(TILE_VIEW_STAGE).odb $(SCRIPTS)/views.tcl $(vsp_tile_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $@ $(filter-out FORCE,$^) flow/vsp_tile.tcl:
$(BUILD)/vsp_tile/vsp_tile.lef: $(BUILD)/vsp_tile/views.sum
	$(call run_stage,vsp_tile,views,views_lef,CORNER=lef VIEW_STAGE=$(TILE_VIEW_STAGE))
$(BUILD)/vsp_tile/vsp_tile_%.lib: $(BUILD)/vsp_tile/views.sum
	$(call run_stage,vsp_tile,views,views_$*,CORNER=$* VIEW_STAGE=$(TILE_VIEW_STAGE))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
CHECK := $(OPENROAD) -no_init -no_splash -threads 1 -exit

check: check-settings check-cases

check-settings:
	DESIGN=vsp_tile $(CHECK) scripts/check_floorplan.tcl
	DESIGN=vsp_top $(CHECK) scripts/check_floorplan.tcl

# Each bad input must make the check fail. A case's name starts with its
# level.
check-cases:
	@for case in tests/cases/*.tcl; do \
	  design=$$(basename $$case | cut -d. -f1); \
	  if DESIGN=$$design EXTRA_SETTINGS=$$case $(CHECK) scripts/check_floorplan.tcl >/dev/null 2>&1; then \
	    echo "$$case: passed the check"; exit 1; \
	  else echo "$$case: rejected"; fi; \
	done

# The tile through global placement, then its database checks.
ci-tile: $(BUILD)/vsp_tile/5_gpl.odb check
	DESIGN=vsp_tile ODB=$(BUILD)/vsp_tile/5_gpl.odb $(CHECK) scripts/check_floorplan.tcl
	DESIGN=vsp_tile ODB=$(BUILD)/vsp_tile/5_gpl.odb $(CHECK) scripts/check_slices.tcl

FORCE:

# -----------------------------------------------------------------------------
# Continuous integration: functional sign-off groups of both levels, the tile
# through global placement with its checks, and early sign-off runs of both
# levels (the top's on its synthesized netlist, with the placed tile's views)
# -----------------------------------------------------------------------------
CI_DIR  := $(BUILD)/ci
SIGNOFF ?= signoff
CI_JOBS ?= 6

.PHONY: ci ci-function-top ci-function-tile ci-early-tile ci-early-top

ci: ci-function-top ci-function-tile ci-early-tile ci-early-top
	@echo "ci: every step passed"

ci-function-top:
	$(SIGNOFF) run signoff/vsp_top.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_DIR)/top-function

ci-function-tile: ci-function-top
	$(SIGNOFF) run signoff/vsp_tile.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_DIR)/tile-function

ci-early-tile: ci-tile
	$(SIGNOFF) run signoff/vsp_tile.toml --early $(BUILD)/vsp_tile/5_gpl.odb --out $(CI_DIR)/tile-early

ci-early-top: $(BUILD)/vsp_top/1_synth.v tile-views
	$(SIGNOFF) run signoff/vsp_top.toml --early $(BUILD)/vsp_top/1_synth.v --out $(CI_DIR)/top-early
