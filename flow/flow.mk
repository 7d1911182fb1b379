FLOW_THREADS ?= 6
FLOW_BUILD := build/flow
export FLOW_THREADS

# run time and peak memory of each stage go beside its log
STAGE_TIME = /usr/bin/time -f "%e s %M kB" -o $(basename $@).time
OPENROAD = $(STAGE_TIME) openroad -no_init -threads $(FLOW_THREADS) -exit
OPENROAD_PYTHON = $(STAGE_TIME) openroad -python -exit
# the lefs of a level, hardened blocks included, by its settings file
FLOW_LEFS = $$(printf 'source flow/platform.tcl\nsource %s\nputs [lef_files]\n' $(1) | tclsh)

flow_sources := flow/platform.tcl flow/session.py

# synthesis of a level, by its name and its settings folder
define flow_synthesis
$(1)_env := LEVEL_CONFIG=flow/$(2)/config.tcl RUN_DIR=$(FLOW_BUILD)/$(1)
$(1)_design := $$(shell sed -n 's/^set design_json //p' flow/$(2)/config.tcl)
$(1)_rtl := $$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$($(1)_design))
$(1)_sdc := $$(shell sed -n 's/^set sdc_files {\(.*\)}/\1/p' flow/$(2)/config.tcl)

$(FLOW_BUILD)/$(1)/synth.v: flow/synth.tcl flow/platform.tcl flow/$(2)/config.tcl $$($(1)_design) $$($(1)_rtl)
	mkdir -p $$(@D)
	$$($(1)_env) TMPDIR=/tmp $$(STAGE_TIME) yosys -q -l $$(@D)/synth.log -c flow/synth.tcl

.PHONY: flow-$(2)-synth
flow-$(2)-synth: $(FLOW_BUILD)/$(1)/synth.v
endef

# floorplan to detailed placement, a picture of each database on request
define flow_layout
$(FLOW_BUILD)/$(1)/floorplan.odb: $(FLOW_BUILD)/$(1)/synth.v flow/$(2)/floorplan.py $(flow_sources)
	$$($(1)_env) $$(OPENROAD_PYTHON) flow/$(2)/floorplan.py > $$(@D)/floorplan.log 2>&1 || (tail -20 $$(@D)/floorplan.log; false)

$(FLOW_BUILD)/$(1)/pdn.odb: $(FLOW_BUILD)/$(1)/floorplan.odb flow/$(2)/pdn.tcl $(flow_sources)
	$$($(1)_env) $$(OPENROAD) flow/$(2)/pdn.tcl > $$(@D)/pdn.log 2>&1 || (tail -20 $$(@D)/pdn.log; false)

$(FLOW_BUILD)/$(1)/scan.odb: $(FLOW_BUILD)/$(1)/pdn.odb flow/scan_swap.py $(flow_sources)
	$$($(1)_env) $$(OPENROAD_PYTHON) flow/scan_swap.py > $$(@D)/scan.log 2>&1 || (tail -20 $$(@D)/scan.log; false)

$(FLOW_BUILD)/$(1)/global_place.odb: $(FLOW_BUILD)/$(1)/scan.odb flow/global_place.tcl flow/read_constraints.tcl $$($(1)_sdc) $(flow_sources)
	$$($(1)_env) $$(OPENROAD) flow/global_place.tcl > $$(@D)/global_place.log 2>&1 || (tail -20 $$(@D)/global_place.log; false)

$(FLOW_BUILD)/$(1)/detail_place.odb: $(FLOW_BUILD)/$(1)/global_place.odb flow/detail_place.tcl flow/report_paths.tcl $$($(1)_sdc) $(flow_sources)
	$$($(1)_env) $$(OPENROAD) flow/detail_place.tcl > $$(@D)/detail_place.log 2>&1 || (tail -20 $$(@D)/detail_place.log; false)

$(FLOW_BUILD)/$(1)/%.png: $(FLOW_BUILD)/$(1)/%.odb flow/picture.py flow/write_def.tcl
	DATABASE=$$< DEF=$$(basename $$@).def openroad -no_init -exit flow/write_def.tcl > /dev/null
	klayout -zz -r flow/picture.py -rd def_file=$$(basename $$@).def -rd lef_files="$$(call FLOW_LEFS,flow/$(2)/config.tcl)" -rd image=$$@

.PHONY: flow-$(2) flow-$(2)-global-place flow-$(2)-check
flow-$(2)-global-place: $(FLOW_BUILD)/$(1)/global_place.odb
flow-$(2): $(FLOW_BUILD)/$(1)/detail_place.odb $(FLOW_BUILD)/$(1)/detail_place.png
flow-$(2)-check: $(FLOW_BUILD)/$(1)/$(3).odb scripts/$(4)
	$$($(1)_env) CHECK_DATABASE=$$< openroad -python -exit scripts/$(4)
endef

# abstract and timing views of a hardened level for the level above, from one of its stages
define flow_views
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/$(3).odb flow/write_views.tcl $(flow_sources)
	mkdir -p $$(@D)
	$$($(1)_env) VIEW=abstract VIEW_STAGE=$(3) $$(OPENROAD) flow/write_views.tcl > $$(@D)/abstract.log 2>&1 || (tail -20 $$(@D)/abstract.log; false)

$(FLOW_BUILD)/$(1)/views/$(1)_%.lib: $(FLOW_BUILD)/$(1)/$(3).odb flow/write_views.tcl flow/read_constraints.tcl $$($(1)_sdc) $(flow_sources)
	mkdir -p $$(@D)
	$$($(1)_env) VIEW=$$* VIEW_STAGE=$(3) $$(OPENROAD) flow/write_views.tcl > $$(@D)/$$*.log 2>&1 || (tail -20 $$(@D)/$$*.log; false)

$(1)_views := $(FLOW_BUILD)/$(1)/views/$(1).lef $(foreach corner,ss tt ff,$(FLOW_BUILD)/$(1)/views/$(1)_$(corner).lib)

.PHONY: flow-$(2)-views
flow-$(2)-views: $$($(1)_views)
endef

$(eval $(call flow_synthesis,lkup_tile,tile))
$(eval $(call flow_layout,lkup_tile,tile,global_place,check_floorplan.py))
$(eval $(call flow_views,lkup_tile,tile,detail_place))
$(eval $(call flow_synthesis,lkup_top,top))
$(eval $(call flow_layout,lkup_top,top,detail_place,check_top_floorplan.py))

# the top places the tiles by their placed views
$(FLOW_BUILD)/lkup_top/floorplan.odb: $(lkup_tile_views)

# continuous integration: the tile through global placement, with its floorplan and scan targets
.PHONY: flow-ci flow-clean
flow-ci: flow-tile-check

flow-clean:
	rm -rf $(FLOW_BUILD)
