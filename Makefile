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

export THREADS RTL_DIR EXTRA_SETTINGS BUILD OPENROAD
export TMPDIR ?= /tmp

RTL_FILES   := $(sort $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/*.svh))
EXTRA_FILES := $(if $(EXTRA_SETTINGS),$(EXTRA_SETTINGS))
SIGNOFF_SDC := /opt/signoff/sdc.tcl

TILE_VIEWS := $(BUILD)/vsp_tile/vsp_tile.lef \
              $(BUILD)/vsp_tile/vsp_tile_slow.lib \
              $(BUILD)/vsp_tile/vsp_tile_typ.lib \
              $(BUILD)/vsp_tile/vsp_tile_fast.lib

.PHONY: all tile top clean-tile clean-top check check-settings check-cases check-antenna-cases ci-tile FORCE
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
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) "flow/$(1).tcl:Floorplan,Clock tree,Routing,Detailed route"
$$($(1)_DIR)/9_route.odb: $$($(1)_DIR)/9_route.sum
	$$(call run_stage,$(1),detail_route,9_route,THREADS=$(ROUTE_THREADS))

# Slack that routing lost is repaired on the extracted database, and only
# the nets that the repair touched are routed again.
$$($(1)_DIR)/10_eco.sum: $$($(1)_DIR)/9_route.odb $(SCRIPTS)/eco.tcl $(SCRIPTS)/closure.tcl $$($(1)_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) "flow/$(1).tcl:Synthesis,Floorplan,Clock tree,Routing,ECO"
$$($(1)_DIR)/10_eco.odb: $$($(1)_DIR)/10_eco.sum
	$$(call run_stage,$(1),eco,10_eco,THREADS=$(ROUTE_THREADS))$$($(1)_ECO_HOLD)

$$($(1)_DIR)/final.sum: $$($(1)_DIR)/10_eco.odb $(SCRIPTS)/finish.tcl $(SCRIPTS)/closure.tcl $$($(1)_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $$@ $$(filter-out FORCE,$$^) "flow/$(1).tcl:Floorplan,Clock tree,Finishing"
$$($(1)_DIR)/final.odb: $$($(1)_DIR)/final.sum
	$$(call run_stage,$(1),finish,final)
$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef $$($(1)_DIR)/final_slow.spef $$($(1)_DIR)/final_fast.spef: $$($(1)_DIR)/final.odb ;@:

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.def $(SCRIPTS)/stream.py $(4)
	$(KLAYOUT) -zz -r $(SCRIPTS)/stream.py -rd design=$(1) -rd source=$$($(1)_DIR)/final.def \
	  -rd layouts="$(4)" -rd gds=$$@ -rd image=$$($(1)_DIR)/reports/final_gds.png \
	  >$$($(1)_DIR)/logs/final_gds.log 2>&1 || \
	  { tail -40 $$($(1)_DIR)/logs/final_gds.log; rm -f $$@; exit 1; }

.PHONY: $(2)-synth $(2)-floorplan $(2)-scan $(2)-pdn $(2)-gpl $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-final $(2)-gds
$(2)-synth:     $$($(1)_DIR)/1_synth.v
$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-scan:      $$($(1)_DIR)/3_scan.odb
$(2)-pdn:       $$($(1)_DIR)/4_pdn.odb
$(2)-gpl:       $$($(1)_DIR)/5_gpl.odb
$(2)-place:     $$($(1)_DIR)/6_place.odb
$(2)-cts:       $$($(1)_DIR)/7_cts.odb
$(2)-grt:       $$($(1)_DIR)/8_grt.odb
$(2)-route:     $$($(1)_DIR)/9_route.odb
$(2)-eco:       $$($(1)_DIR)/10_eco.odb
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

# Scripts that only the top's stages use, in the stamps of those stages
$(vsp_top_DIR)/6_place.sum: $(SCRIPTS)/crossings.tcl
$(vsp_top_DIR)/7_cts.sum:   $(SCRIPTS)/crossings.tcl $(SCRIPTS)/blocks.tcl
$(vsp_top_DIR)/8_grt.sum:   $(SCRIPTS)/crossings.tcl $(SCRIPTS)/blocks.tcl
$(vsp_top_DIR)/10_eco.sum:  $(SCRIPTS)/blocks.tcl $(SCRIPTS)/boundary.tcl $(SCRIPTS)/eco_hold.tcl \
                            $(SCRIPTS)/eco_antenna.tcl $(SCRIPTS)/eco_antenna_procs.tcl \
                            $(SCRIPTS)/antenna_candidates.py $(SCRIPTS)/lef_antennas.py

# The top's ECO ends with diodes at the gates near the antenna limit, then a
# hold round on its own extraction.
vsp_top_ECO_HOLD = && $(call run_stage,vsp_top,eco_antenna,10_eco_antenna,THREADS=$(ROUTE_THREADS)) \
                   && $(call run_stage,vsp_top,eco_hold,10_eco_hold,THREADS=$(ROUTE_THREADS))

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

$(BUILD)/vsp_tile/views.sum: $(BUILD)/vsp_tile/$(TILE_VIEW_STAGE).odb $(SCRIPTS)/views.tcl $(SCRIPTS)/lef_antennas.py $(vsp_tile_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $@ $(filter-out FORCE,$^) flow/vsp_tile.tcl:
$(BUILD)/vsp_tile/vsp_tile.lef: $(BUILD)/vsp_tile/views.sum
	$(call run_stage,vsp_tile,views,views_lef,CORNER=lef VIEW_STAGE=$(TILE_VIEW_STAGE))
$(BUILD)/vsp_tile/vsp_tile_%.lib: $(BUILD)/vsp_tile/views.sum
	$(call run_stage,vsp_tile,views,views_$*,CORNER=$* VIEW_STAGE=$(TILE_VIEW_STAGE))

# -----------------------------------------------------------------------------
# Top views for hand-off: the routed database's GDS, netlist and SPEF, with an
# abstract, the constraints as read and one timing model a corner, each
# corner in an OpenROAD session of its own
# -----------------------------------------------------------------------------
TOP_VIEWS := $(BUILD)/vsp_top/vsp_top.lef \
             $(BUILD)/vsp_top/vsp_top_slow.lib \
             $(BUILD)/vsp_top/vsp_top_fast.lib

.PHONY: top-views
top-views: $(TOP_VIEWS) $(BUILD)/vsp_top/vsp_top.sdc $(BUILD)/vsp_top/final.gds $(BUILD)/vsp_top/final.v \
           $(BUILD)/vsp_top/final.spef $(BUILD)/vsp_top/final_slow.spef $(BUILD)/vsp_top/final_fast.spef

$(BUILD)/vsp_top/views.sum: $(BUILD)/vsp_top/final.odb $(SCRIPTS)/views.tcl $(SCRIPTS)/lef_antennas.py $(vsp_top_COMMON) FORCE
	@$(SCRIPTS)/stamp.sh $@ $(filter-out FORCE,$^) "flow/vsp_top.tcl:Synthesis,Floorplan,Clock tree,Finishing"
$(BUILD)/vsp_top/vsp_top.sdc: $(BUILD)/vsp_top/vsp_top_slow.lib
$(BUILD)/vsp_top/vsp_top.lef: $(BUILD)/vsp_top/views.sum
	$(call run_stage,vsp_top,views,views_lef,CORNER=lef VIEW_STAGE=final)
$(BUILD)/vsp_top/vsp_top_%.lib: $(BUILD)/vsp_top/views.sum
	$(call run_stage,vsp_top,views,views_$*,CORNER=$* VIEW_STAGE=final)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
CHECK := $(OPENROAD) -no_init -no_splash -threads 1 -exit

check: check-settings check-cases check-antenna-cases

check-settings:
	DESIGN=vsp_tile $(CHECK) scripts/check_floorplan.tcl
	DESIGN=vsp_top $(CHECK) scripts/check_floorplan.tcl

# Each bad settings file must make the check fail on a rule, and a run that
# stops without a FAIL line fails the target. A case's name starts with its
# level; the database cases (*.odb.tcl, *.pending) run in ci-tile.
check-cases:
	@for case in $(filter-out %.odb.tcl,$(wildcard tests/cases/*.tcl)); do \
	  design=$$(basename $$case | cut -d. -f1); \
	  if output=$$(DESIGN=$$design EXTRA_SETTINGS=$$case $(CHECK) scripts/check_floorplan.tcl 2>&1); then \
	    echo "$$case: passed the check"; exit 1; \
	  fi; \
	  failure=$$(grep -m1 "^FAIL" <<<"$$output") || \
	    { tail -5 <<<"$$output"; echo "$$case: failed without a FAIL line"; exit 1; }; \
	  echo "$$case: rejected: $${failure#FAIL }"; \
	done

# The antenna check on the GDS must find the inverter whose long Metal2 wire
# reaches a diode only through Metal3.
ANTENNA_CASES := $(BUILD)/ci/antenna
PYTHON_EXE    ?= python3

check-antenna-cases:
	@mkdir -p $(ANTENNA_CASES)
	$(PYTHON_EXE) tests/cases/vsp_top.antenna_long_wire.py $(ANTENNA_CASES)/vsp_top.antenna_long_wire.gds
	@if $(PYTHON) scripts/antenna_gds.py --gds $(ANTENNA_CASES)/vsp_top.antenna_long_wire.gds --top vsp_top \
	  --threads 2 --out $(ANTENNA_CASES)/vsp_top.antenna_long_wire >$(ANTENNA_CASES)/vsp_top.antenna_long_wire.log 2>&1; then \
	  echo "vsp_top.antenna_long_wire: passed the check"; exit 1; \
	elif grep -q "^marker   Ant.b_Metal2 .* ratio 37[0-9]" $(ANTENNA_CASES)/vsp_top.antenna_long_wire/report.txt; then \
	  echo "vsp_top.antenna_long_wire: rejected"; \
	else tail -5 $(ANTENNA_CASES)/vsp_top.antenna_long_wire.log; \
	  echo "vsp_top.antenna_long_wire: failed for another reason"; exit 1; fi

# Database cases: each bad input, read with the tile's placed database, must
# fail with the failure given for it. PENDING points the check at another
# list of accepted misses.
TILE_CASES := $(BUILD)/ci/cases
tile_case = DESIGN=vsp_tile ODB=$(BUILD)/vsp_tile/5_gpl.odb $(2) $(CHECK) scripts/check_floorplan.tcl \
  >$(TILE_CASES)/$(1).log 2>&1 && { echo "$(1): passed the check"; exit 1; }; \
  grep -q "$(3)" $(TILE_CASES)/$(1).log && echo "$(1): rejected" || \
  { tail -5 $(TILE_CASES)/$(1).log; echo "$(1): failed for another reason"; exit 1; }

# The tile through global placement, then its database checks and cases.
ci-tile: $(BUILD)/vsp_tile/5_gpl.odb check
	DESIGN=vsp_tile ODB=$(BUILD)/vsp_tile/5_gpl.odb $(CHECK) scripts/check_floorplan.tcl
	DESIGN=vsp_tile ODB=$(BUILD)/vsp_tile/5_gpl.odb $(CHECK) scripts/check_slices.tcl
	@mkdir -p $(TILE_CASES)
	@$(call tile_case,vsp_tile.unlisted_utilization, \
	  PENDING=tests/cases/vsp_tile.unlisted_utilization.pending,^FAIL utilization)
	@$(call tile_case,vsp_tile.stale_row, \
	  PENDING=tests/cases/vsp_tile.stale_row.pending,^FAIL floorplan:vsp_tile:route_layers is stale)
	@$(call tile_case,vsp_tile.cells_in_blockage, \
	  EXTRA_SETTINGS=tests/cases/vsp_tile.cells_in_blockage.odb.tcl,standard cells inside placement blockage)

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
	$(SIGNOFF) run signoff/vsp_top.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_DIR)/top-function

ci-function-tile: ci-function-top
	$(SIGNOFF) run signoff/vsp_tile.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_DIR)/tile-function

ci-early-tile: ci-tile
	$(SIGNOFF) run signoff/vsp_tile.toml --early $(BUILD)/vsp_tile/5_gpl.odb --out $(CI_DIR)/tile-early

ci-early-top: $(BUILD)/vsp_top/1_synth.v tile-views
	$(SIGNOFF) run signoff/vsp_top.toml --early $(BUILD)/vsp_top/1_synth.v --out $(CI_DIR)/top-early

# -----------------------------------------------------------------------------
# Four-state reset simulation of the top's netlist in Icarus
# -----------------------------------------------------------------------------
# XPROP_STAGE picks the netlists of both levels (1_synth, 6_place, final),
# XPROP_TILE_STAGE the tile's alone, and XPROP_TOP and XPROP_TILE name files.
XPROP_STAGE      ?= 1_synth
XPROP_TILE_STAGE ?= $(XPROP_STAGE)
XPROP_TOP        ?= $(BUILD)/vsp_top/$(XPROP_STAGE).v
XPROP_TILE       ?= $(BUILD)/vsp_tile/$(XPROP_TILE_STAGE).v
XPROP_CASES      := $(sort $(wildcard tests/cases/*.xprop_*.sed))

.PHONY: xprop xprop-cases

xprop: $(XPROP_TOP) $(XPROP_TILE)
	scripts/xprop.sh $(XPROP_TOP) $(XPROP_TILE) $(BUILD)/xprop

# Each bad input must make the simulation fail. One that cannot be applied or
# run fails the target too.
xprop-cases: $(XPROP_TOP) $(XPROP_TILE)
	@test -n "$(XPROP_CASES)" || { echo "xprop-cases: no case in tests/cases"; exit 1; }
	@for case in $(XPROP_CASES); do \
	  scripts/xprop.sh $(XPROP_TOP) $(XPROP_TILE) $(BUILD)/xprop-cases/$$(basename $$case .sed) $$case \
	    >$(BUILD)/xprop-cases.log 2>&1; \
	  case $$? in \
	    1) echo "$$case: rejected" ;; \
	    0) echo "$$case: passed the check"; exit 1 ;; \
	    *) tail -5 $(BUILD)/xprop-cases.log; echo "$$case: could not run"; exit 1 ;; \
	  esac; \
	done

# -----------------------------------------------------------------------------
# Own sign-off checks: flat timing, supply drop across the levels, scan shift,
# and the floorplan and slice checks, on the final databases by default
# -----------------------------------------------------------------------------
# OWN_STAGE picks the databases of both levels (final, 8_grt, 6_place), and
# OWN_TILE_STAGE and OWN_TOP_STAGE pick them one by one. Before routing there
# is no extracted SPEF, and the placement estimate of the database stands in.
OWN_DIR        := $(BUILD)/own-checks
OWN_THREADS    ?= 2
OWN_STAGE      ?= final
OWN_TILE_STAGE ?= $(OWN_STAGE)
OWN_TOP_STAGE  ?= $(OWN_STAGE)
OWN_TILE_ODB   ?= $(BUILD)/vsp_tile/$(OWN_TILE_STAGE).odb
OWN_TOP_ODB    ?= $(BUILD)/vsp_top/$(OWN_TOP_STAGE).odb
OWN_TILE_V     ?= $(BUILD)/vsp_tile/$(OWN_TILE_STAGE).v
OWN_TOP_V      ?= $(BUILD)/vsp_top/$(OWN_TOP_STAGE).v
own_spef        = $(if $(filter final,$(2)),$(BUILD)/$(1)/final.spef,$(OWN_DIR)/parasitics/$(1)_$(2).spef)
OWN_TILE_SPEF  ?= $(call own_spef,vsp_tile,$(OWN_TILE_STAGE))
OWN_TOP_SPEF   ?= $(call own_spef,vsp_top,$(OWN_TOP_STAGE))
# Flat timing reads the final extraction scaled for its corner ($$corner in
# the loop below); earlier stages have one estimate for every corner.
own_corner_spef = $(if $(filter final,$(2)),$(BUILD)/$(1)/final_$$corner.spef,$(call own_spef,$(1),$(2)))
OWN_TILE_CORNER_SPEF ?= $(call own_corner_spef,vsp_tile,$(OWN_TILE_STAGE))
OWN_TOP_CORNER_SPEF  ?= $(call own_corner_spef,vsp_top,$(OWN_TOP_STAGE))
OWN_MODES      ?= func shift capture
OWN_CORNERS    ?= slow fast
STA            ?= sta
PYTHON         ?= python3

OWN_STA   := $(STA) -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_ROAD  := $(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_CASES := $(OWN_DIR)/cases
OWN_SCAN  := --top-netlist $(OWN_TOP_V) --top-chains $(BUILD)/vsp_top/reports/scan_chains.txt \
             --tile-chains $(BUILD)/vsp_tile/reports/scan_chains.txt

.PHONY: own-checks own-cases own-parasitics own-flat-sta own-ir-drop own-scan-shift own-floorplan own-antenna

# Every check runs even when an earlier one fails.
own-checks:
	@status=0; \
	for check in own-flat-sta own-ir-drop own-scan-shift own-floorplan own-antenna; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	grep -H "^verdict" $(OWN_DIR)/flat_sta/*.txt $(OWN_DIR)/ir_drop/*.txt $(OWN_DIR)/scan_shift/report.txt \
	  $(OWN_DIR)/antenna/report.txt; \
	cat $(OWN_DIR)/floorplan.txt; \
	exit $$status

# No flow stage is a prerequisite of these targets, so that a check never
# starts a stage. A missing database or netlist fails the check that reads it.
own-parasitics:
	@mkdir -p $(OWN_DIR)/parasitics
	@if [ "$(OWN_TILE_STAGE)" != final ]; then \
	  DESIGN=vsp_tile ODB=$(OWN_TILE_ODB) SPEF=$(OWN_TILE_SPEF) $(OWN_ROAD) scripts/estimate_spef.tcl \
	    >$(OWN_DIR)/parasitics/vsp_tile.log 2>&1 || { tail -5 $(OWN_DIR)/parasitics/vsp_tile.log; exit 1; }; \
	fi
	@if [ "$(OWN_TOP_STAGE)" != final ]; then \
	  DESIGN=vsp_top ODB=$(OWN_TOP_ODB) SPEF=$(OWN_TOP_SPEF) $(OWN_ROAD) scripts/estimate_spef.tcl \
	    >$(OWN_DIR)/parasitics/vsp_top.log 2>&1 || { tail -5 $(OWN_DIR)/parasitics/vsp_top.log; exit 1; }; \
	fi

# One sta session for each mode and corner.
own-flat-sta: own-parasitics
	@mkdir -p $(OWN_DIR)/flat_sta
	@status=0; \
	printf "%-8s %-8s %-5s %9s %10s %9s %10s %8s\n" "" mode corner "setup WNS" "setup TNS" \
	  "hold WNS" "hold TNS" skew >$(OWN_DIR)/flat_sta.txt; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    run=$(OWN_DIR)/flat_sta/$${mode}_$$corner; \
	    rm -f $$run.txt; \
	    MODE=$$mode CORNER=$$corner TOP_NETLIST=$(OWN_TOP_V) TILE_NETLIST=$(OWN_TILE_V) \
	      TOP_SPEF=$(OWN_TOP_CORNER_SPEF) TILE_SPEF=$(OWN_TILE_CORNER_SPEF) REPORT=$$run.txt \
	      $(OWN_STA) scripts/flat_sta.tcl >$$run.log 2>&1 || status=1; \
	    grep -s "^summary" $$run.txt >>$(OWN_DIR)/flat_sta.txt || \
	      { echo "summary  $$mode $$corner: no report ($$run.log)" >>$(OWN_DIR)/flat_sta.txt; status=1; }; \
	  done; \
	done; \
	cat $(OWN_DIR)/flat_sta.txt; \
	exit $$status

# The tile first: the top's session takes its power and own drop.
own-ir-drop: own-parasitics
	@mkdir -p $(OWN_DIR)/ir_drop
	@rm -f $(OWN_DIR)/ir_drop/vsp_tile.txt $(OWN_DIR)/ir_drop/vsp_top.txt
	DESIGN=vsp_tile ODB=$(OWN_TILE_ODB) SPEF=$(OWN_TILE_SPEF) REPORT=$(OWN_DIR)/ir_drop/vsp_tile.txt \
	  $(OWN_ROAD) scripts/ir_drop.tcl >$(OWN_DIR)/ir_drop/vsp_tile.log 2>&1 || \
	  { tail -20 $(OWN_DIR)/ir_drop/vsp_tile.log; exit 1; }
	DESIGN=vsp_top ODB=$(OWN_TOP_ODB) SPEF=$(OWN_TOP_SPEF) REPORT=$(OWN_DIR)/ir_drop/vsp_top.txt \
	  TILE_REPORT=$(OWN_DIR)/ir_drop/vsp_tile.txt \
	  $(OWN_ROAD) scripts/ir_drop.tcl >$(OWN_DIR)/ir_drop/vsp_top.log 2>&1 || \
	  { tail -20 $(OWN_DIR)/ir_drop/vsp_top.log; exit 1; }
	@sed -n '/^power/,$$p' $(OWN_DIR)/ir_drop/vsp_top.txt

own-scan-shift:
	$(PYTHON) scripts/scan_shift.py --level top $(OWN_SCAN) --tile-netlist $(OWN_TILE_V) \
	  --out $(OWN_DIR)/scan_shift

own-floorplan:
	@mkdir -p $(OWN_DIR)/floorplan
	@status=0; rm -f $(OWN_DIR)/floorplan.txt; \
	for level in vsp_tile:$(OWN_TILE_ODB) vsp_top:$(OWN_TOP_ODB); do \
	  design=$${level%%:*}; \
	  for check in check_floorplan check_slices; do \
	    report=$(OWN_DIR)/floorplan/$${design}_$$check.txt; \
	    if DESIGN=$$design ODB=$${level#*:} $(CHECK) scripts/$$check.tcl >$$report 2>&1; then \
	      result=PASS; grep -q "^OPEN" $$report && result=OPEN; \
	    else result=FAIL; status=1; fi; \
	    echo "$$design $$check: $$result ($$report)" >>$(OWN_DIR)/floorplan.txt; \
	  done; \
	done; \
	cat $(OWN_DIR)/floorplan.txt; \
	exit $$status

# Antenna ratios on the top's GDS, with the tiles and SRAMs inside it. The
# kit's deck takes about half an hour on it.
OWN_TOP_GDS     ?= $(BUILD)/vsp_top/final.gds
ANTENNA_THREADS ?= 4

own-antenna:
	$(PYTHON) scripts/antenna_gds.py --gds $(OWN_TOP_GDS) --top vsp_top --threads $(ANTENNA_THREADS) \
	  --out $(OWN_DIR)/antenna

# Each bad input must make its check fail, and with the failure that the
# check gives for it. A case that cannot be applied fails the target.
own_case = if $(2) >$(OWN_CASES)/$(1).log 2>&1; then echo "$(1): passed the check"; exit 1; \
  elif grep -q "$(3)" $(OWN_CASES)/$(1).log; then echo "$(1): rejected"; \
  else tail -5 $(OWN_CASES)/$(1).log; echo "$(1): failed for another reason"; exit 1; fi

own-cases: own-parasitics
	@mkdir -p $(OWN_CASES)
	@$(call own_case,vsp_top.short_period, \
	  MODE=func CORNER=slow TOP_NETLIST=$(OWN_TOP_V) TILE_NETLIST=$(OWN_TILE_V) TOP_SPEF=$(OWN_TOP_SPEF) \
	  TILE_SPEF=$(OWN_TILE_SPEF) EXTRA_SDC=tests/cases/vsp_top.short_period.sdc \
	  REPORT=$(OWN_CASES)/vsp_top.short_period.txt $(OWN_STA) scripts/flat_sta.tcl,FAIL setup slack)
	@sed -f tests/cases/vsp_tile.unknown_cell.sed $(OWN_TILE_V) >$(OWN_CASES)/vsp_tile.unknown_cell.v
	@cmp -s $(OWN_TILE_V) $(OWN_CASES)/vsp_tile.unknown_cell.v && \
	  { echo "vsp_tile.unknown_cell: the edit changed nothing"; exit 1; } || true
	@$(call own_case,vsp_tile.unknown_cell, \
	  MODE=func CORNER=slow TOP_NETLIST=$(OWN_TOP_V) TILE_NETLIST=$(OWN_CASES)/vsp_tile.unknown_cell.v \
	  TOP_SPEF=$(OWN_TOP_SPEF) TILE_SPEF=$(OWN_TILE_SPEF) REPORT=$(OWN_CASES)/vsp_tile.unknown_cell.txt \
	  $(OWN_STA) scripts/flat_sta.tcl,netlists do not link)
	@DESIGN=vsp_tile ODB=$(OWN_TILE_ODB) SPEF=$(OWN_TILE_SPEF) REPORT=$(OWN_CASES)/vsp_tile.drop.txt \
	  $(OWN_ROAD) scripts/ir_drop.tcl >$(OWN_CASES)/vsp_tile.drop.log 2>&1 || \
	  { tail -5 $(OWN_CASES)/vsp_tile.drop.log; echo "vsp_top.one_via_row: the tile's drop did not run"; exit 1; }
	@$(call own_case,vsp_top.one_via_row, \
	  DESIGN=vsp_top ODB=$(OWN_TOP_ODB) SPEF=$(OWN_TOP_SPEF) REPORT=$(OWN_CASES)/vsp_top.one_via_row.txt \
	  TILE_REPORT=$(OWN_CASES)/vsp_tile.drop.txt EXTRA_GRID=tests/cases/vsp_top.one_via_row.pdn \
	  $(OWN_ROAD) scripts/ir_drop.tcl,drop at the tile's cells)
	@$(PYTHON) tests/cases/vsp_tile.scan_swap.py $(OWN_TILE_V) $(OWN_CASES)/vsp_tile.scan_swap.v \
	  >$(OWN_CASES)/vsp_tile.scan_swap.edit.log 2>&1 || \
	  { cat $(OWN_CASES)/vsp_tile.scan_swap.edit.log; echo "vsp_tile.scan_swap: the edit failed"; exit 1; }
	@$(call own_case,vsp_tile.scan_swap, \
	  $(PYTHON) scripts/scan_shift.py --level top $(OWN_SCAN) \
	  --tile-netlist $(OWN_CASES)/vsp_tile.scan_swap.v --out $(OWN_CASES)/vsp_tile.scan_swap,[1-9][0-9]* wrong and)

# -----------------------------------------------------------------------------
# Sign-off: both levels to GDS with their views, the command on each level,
# and the own scripts on the final databases. The tile's sign-off run goes
# beside the top's flow, which needs only the tile's views and GDS. Every
# step runs even when an earlier one fails: each writes its exit status, and
# the target fails if any step did.
# -----------------------------------------------------------------------------
SIGNOFF_JOBS   ?= 4
SIGNOFF_STATUS := $(BUILD)/signoff-status

# Extra arguments of each level's run, such as --record after a change that
# moves the recorded figures
SIGNOFF_TILE_ARGS ?=
SIGNOFF_TOP_ARGS  ?=

.PHONY: signoff signoff-tile-run signoff-top-flow signoff-top-run
signoff:
	$(MAKE) tile
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j 2 signoff-tile-run signoff-top-flow
	$(MAKE) signoff-top-run
	@for check in own-checks own-cases xprop xprop-cases; do \
	  $(MAKE) --no-print-directory $$check XPROP_STAGE=final; echo $$? >$(SIGNOFF_STATUS)/$$check; \
	done
	@status=0; for step in $(SIGNOFF_STATUS)/*; do \
	  echo "$$(basename $$step): exit $$(cat $$step)"; [ "$$(cat $$step)" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-tile-run:
	$(SIGNOFF) run signoff/vsp_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_TILE_ARGS) --out $(BUILD)/signoff/vsp_tile; \
	  echo $$? >$(SIGNOFF_STATUS)/signoff-vsp_tile

signoff-top-flow:
	$(MAKE) top-gds top-views; echo $$? >$(SIGNOFF_STATUS)/top-flow

# The top's run trusts the tile's layout on the report of the tile's run,
# whose DRC and LVS passed on the same GDS, so it starts after that run.
signoff-top-run:
	$(SIGNOFF) run signoff/vsp_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_TOP_ARGS) --out $(BUILD)/signoff/vsp_top; \
	  echo $$? >$(SIGNOFF_STATUS)/signoff-vsp_top
