FLOW_THREADS ?= 8
# the top's stages run at eight threads, as they always have: each stage sets its thread count from the
# environment's FLOW_THREADS when it reads the libraries, and until top-route-10 make exported the global eight
# there while the top's openroad command line said twelve (a private target-specific value is not exported).
# Each level's environment now carries its own count. A run repeats exactly only at the thread count that
# made it
TOP_FLOW_THREADS ?= 8
# attempts of the post-route repair's detailed route of its changed nets (flow/route_changed.sh); release-2's
# needed four. Each attempt after a checked one routes only the nets that the check named
REPAIR_ROUTE_ATTEMPTS ?= 10
FLOW_BUILD := build/flow
export FLOW_THREADS

# run time and peak memory of each stage go beside its log
STAGE_TIME = /usr/bin/time -f "%e s %M kB" -o $(basename $@).time
OPENROAD = $(STAGE_TIME) openroad -no_init -threads $(FLOW_THREADS) -exit
OPENROAD_PYTHON = $(STAGE_TIME) openroad -python -exit
# the lefs and cell layouts of a level, hardened blocks included, by its settings file
FLOW_LEFS = $$(printf 'source flow/platform.tcl\nsource %s\nputs [lef_files]\n' $(1) | tclsh)
FLOW_GDS = $$(printf 'source flow/platform.tcl\nsource %s\nputs [gds_files]\n' $(1) | tclsh)

# sources by content: each stands for a checksum file that is rewritten only when the checksum changes,
# so a touched but unchanged script reruns no stage
$(FLOW_BUILD)/sums/%.md5: % flow-force
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: flow-force
flow-force:

sums = $(patsubst %,$(FLOW_BUILD)/sums/%.md5,$(1))

flow_sources := $(call sums,flow/platform.tcl flow/session.py)

# a stage in openroad: level, stage, script, the database or netlist it starts from, further sources
define openroad_stage
$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(4) $(call sums,flow/$(3) $(5)) $(flow_sources) $$(call sums,flow/$$($(1)_folder)/config.tcl)
	$$($(1)_env) $$(OPENROAD$(if $(filter %.py,$(3)),_PYTHON)) flow/$(3) > $$(@D)/$(2).log 2>&1 || (tail -20 $$(@D)/$(2).log; false)
endef

# synthesis of a level, by its name and its settings folder
define flow_synthesis
$(1)_folder := $(2)
$(1)_env = FLOW_THREADS=$$(FLOW_THREADS) LEVEL_CONFIG=flow/$(2)/config.tcl RUN_DIR=$(FLOW_BUILD)/$(1)
$(1)_design := $$(shell sed -n 's/^set design_json //p' flow/$(2)/config.tcl)
$(1)_rtl := $$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$($(1)_design))
$(1)_sdc := $$(shell sed -n 's/^set sdc_files {\(.*\)}/\1/p' flow/$(2)/config.tcl)

$(FLOW_BUILD)/$(1)/synth.v: $$(call sums,flow/synth.tcl flow/$(2)/config.tcl $$($(1)_design) $$($(1)_rtl)) $(flow_sources)
	mkdir -p $$(@D)
	$$($(1)_env) TMPDIR=/tmp $$(STAGE_TIME) yosys -q -l $$(@D)/synth.log -c flow/synth.tcl

.PHONY: flow-$(2)-synth
flow-$(2)-synth: $(FLOW_BUILD)/$(1)/synth.v
endef

# floorplan to detailed placement, a picture of each database on request
define flow_layout
$(eval $(call openroad_stage,$(1),floorplan,$(2)/floorplan.py,synth.v))
$(eval $(call openroad_stage,$(1),pdn,$(2)/pdn.tcl,floorplan.odb))
$(eval $(call openroad_stage,$(1),scan,scan_swap.py,pdn.odb))
$(eval $(call openroad_stage,$(1),global_place,global_place.tcl,scan.odb,flow/read_constraints.tcl $($(1)_sdc)))
$(eval $(call openroad_stage,$(1),stitch,scan_stitch.py,global_place.odb))
$(eval $(call openroad_stage,$(1),detail_place,detail_place.tcl,stitch.odb,flow/read_constraints.tcl flow/report_paths.tcl $($(1)_sdc)))

$(FLOW_BUILD)/$(1)/%.png: $(FLOW_BUILD)/$(1)/%.odb $(call sums,flow/picture.py flow/write_def.tcl)
	DATABASE=$$< DEF=$$(basename $$@).def openroad -no_init -exit flow/write_def.tcl > /dev/null
	klayout -zz -r flow/picture.py -rd def_file=$$(basename $$@).def -rd lef_files="$$(call FLOW_LEFS,flow/$(2)/config.tcl)" -rd image=$$@

.PHONY: flow-$(2)-place flow-$(2)-global-place flow-$(2)-check flow-$(2)-check-routed
flow-$(2)-global-place: $(FLOW_BUILD)/$(1)/global_place.odb
flow-$(2)-place: $(FLOW_BUILD)/$(1)/detail_place.odb $(FLOW_BUILD)/$(1)/detail_place.png
flow-$(2)-check: $(FLOW_BUILD)/$(1)/$(3).odb $(call sums,scripts/$(4))
	$$($(1)_env) CHECK_DATABASE=$$< openroad -python -exit scripts/$(4)

# the same targets on the routed database, where repair has set the final cell flavours
flow-$(2)-check-routed: $(FLOW_BUILD)/$(1)/final.odb $(call sums,scripts/$(4))
	$$($(1)_env) CHECK_DATABASE=$$< CHECK_ROUTED=1 openroad -python -exit scripts/$(4)
endef

# clock tree to the final database, its layout and a picture of it
define flow_route
$(eval $(call openroad_stage,$(1),cts,cts.tcl,detail_place.odb,flow/read_constraints.tcl flow/report_corners.tcl flow/report_paths.tcl $($(1)_sdc)))
$(eval $(call openroad_stage,$(1),global_route,global_route.tcl,cts.odb,flow/read_constraints.tcl flow/report_corners.tcl flow/report_paths.tcl $($(1)_sdc)))
$(eval $(call openroad_stage,$(1),detail_route,detail_route.tcl,global_route.odb))
$(eval $(call openroad_stage,$(1),extract,extract.tcl,detail_route.odb,flow/read_constraints.tcl flow/report_corners.tcl flow/report_paths.tcl $($(1)_sdc)))

# the post-route repair where the level's settings ask for it: repair on the extracted database, detailed
# route of the changed nets with every other net held, repeaters on the input ports that the port buffers left
# out and the scan enable's hold at pclk registers, routed in the same way, then fill and extraction by the extraction stage's
# script as the final database, whose last pins over their electrical limits take the fastest flavour of
# their drivers (flow/final_swap.tcl); else the extracted database as it is (a level without the repair does not
# depend on its scripts)
$(1)_post_route := $$(shell sed -n 's/^set post_route_repair //p' flow/$$($(1)_folder)/config.tcl)
$(FLOW_BUILD)/$(1)/post_route.odb: $(FLOW_BUILD)/$(1)/extract.odb $(call sums,flow/post_route.tcl flow/read_constraints.tcl $($(1)_sdc)) $(flow_sources) $$(call sums,flow/$$($(1)_folder)/config.tcl)
	$$($(1)_env) $$(OPENROAD) flow/post_route.tcl > $$(@D)/post_route.log 2>&1 || (tail -20 $$(@D)/post_route.log; false)

$(FLOW_BUILD)/$(1)/repair_route.odb: $(FLOW_BUILD)/$(1)/post_route.odb $(call sums,flow/route_changed.sh flow/route_changed.py flow/route_check.py flow/route_settings.tcl) $(flow_sources)
	$$($(1)_env) ROUTE_FROM=$$< ROUTE_TO=$$@ ROUTE_STAGE=repair_route ROUTE_KEEP=none ROUTE_ATTEMPTS=$(REPAIR_ROUTE_ATTEMPTS) flow/route_changed.sh

# repeaters on the input ports that the port buffers left out and hold cells on the scan enable's paths to
# pclk registers (flow/port_repeat.tcl), and their route
$(FLOW_BUILD)/$(1)/port_repeat.odb: $(FLOW_BUILD)/$(1)/repair_route.odb $(call sums,flow/port_repeat.tcl flow/read_constraints.tcl $($(1)_sdc)) $(flow_sources)
	$$($(1)_env) $$(OPENROAD) flow/port_repeat.tcl > $$(@D)/port_repeat.log 2>&1 || (tail -20 $$(@D)/port_repeat.log; false)

$(FLOW_BUILD)/$(1)/port_route.odb: $(FLOW_BUILD)/$(1)/port_repeat.odb $(call sums,flow/route_changed.sh flow/route_changed.py flow/route_check.py flow/route_settings.tcl) $(flow_sources)
	$$($(1)_env) ROUTE_FROM=$$< ROUTE_TO=$$@ ROUTE_STAGE=port_route ROUTE_KEEP=none ROUTE_ATTEMPTS=$(REPAIR_ROUTE_ATTEMPTS) flow/route_changed.sh

$(FLOW_BUILD)/$(1)/final.odb: $$(if $$(filter 1,$$($(1)_post_route)),$(FLOW_BUILD)/$(1)/port_route.odb $$(call sums,flow/extract.tcl flow/final_swap.tcl flow/read_constraints.tcl flow/report_corners.tcl flow/report_paths.tcl $($(1)_sdc)),$(FLOW_BUILD)/$(1)/extract.odb) $(flow_sources) $$(call sums,flow/$$($(1)_folder)/config.tcl)
	if grep -q '^set post_route_repair 1' flow/$$($(1)_folder)/config.tcl; then \
	    $$($(1)_env) EXTRACT_FROM=port_route EXTRACT_TO=final $$(OPENROAD) flow/extract.tcl > $$(@D)/final.log 2>&1 || { tail -20 $$(@D)/final.log; exit 1; }; \
	    $$($(1)_env) /usr/bin/time -f "%e s %M kB" -o $$(@D)/final_swap.time openroad -no_init -threads $$(FLOW_THREADS) -exit \
	        flow/final_swap.tcl > $$(@D)/final_swap.log 2>&1 || { tail -20 $$(@D)/final_swap.log; rm -f $$@; exit 1; }; \
	else \
	    for suffix in def v spef odb; do cp $$(@D)/extract.$$$$suffix $$(@D)/final.$$$$suffix; done; \
	fi

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.odb $(call sums,flow/stream.py) $(flow_sources) $(2)
	/usr/bin/time -f "%e s %M kB" -o $$(@D)/stream.time klayout -zz -r flow/stream.py -rd tech_file=$$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd def_file=$$(basename $$@).def -rd lef_files="$$(call FLOW_LEFS,flow/$$($(1)_folder)/config.tcl)" \
	    -rd gds_files="$$(call FLOW_GDS,flow/$$($(1)_folder)/config.tcl)" -rd design=$(1) \
	    -rd empty_cells="fakeram_256x128 fakeram_256x64" -rd gds_file=$$@ > $$(@D)/stream.log 2>&1 \
	    || (tail -20 $$(@D)/stream.log; false)

# the extraction and final stages also write the netlist, the def and the parasitics
$(FLOW_BUILD)/$(1)/extract.v $(FLOW_BUILD)/$(1)/extract.def $(FLOW_BUILD)/$(1)/extract.spef: $(FLOW_BUILD)/$(1)/extract.odb
$(FLOW_BUILD)/$(1)/final.v $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.spef: $(FLOW_BUILD)/$(1)/final.odb

.PHONY: flow-$$($(1)_folder)-route
flow-$$($(1)_folder)-route: $(FLOW_BUILD)/$(1)/final.gds $(FLOW_BUILD)/$(1)/final.png
endef

# abstract and timing views of a hardened level for the level above, from one of its stages
define flow_views
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/$(3).odb $(call sums,flow/write_views.tcl) $(flow_sources)
	mkdir -p $$(@D)
	$$($(1)_env) VIEW=abstract VIEW_STAGE=$(3) $$(OPENROAD) flow/write_views.tcl > $$(@D)/abstract.log 2>&1 || (tail -20 $$(@D)/abstract.log; false)

$(FLOW_BUILD)/$(1)/views/$(1)_%.lib: $(FLOW_BUILD)/$(1)/$(3).odb $(call sums,flow/write_views.tcl flow/read_constraints.tcl $$($(1)_sdc)) $(flow_sources)
	mkdir -p $$(@D)
	$$($(1)_env) VIEW=$$* VIEW_STAGE=$(3) $$(OPENROAD) flow/write_views.tcl > $$(@D)/$$*.log 2>&1 || (tail -20 $$(@D)/$$*.log; false)

$(1)_views := $(FLOW_BUILD)/$(1)/views/$(1).lef $(foreach corner,ss tt ff,$(FLOW_BUILD)/$(1)/views/$(1)_$(corner).lib)

.PHONY: flow-$(2)-views
flow-$(2)-views: $$($(1)_views)
endef

# scan shift through every chain of a routed level, in icarus: level, netlists of its blocks, ports held
define flow_scan_shift
$(FLOW_BUILD)/$(1)/scan_shift.log: $(FLOW_BUILD)/$(1)/final.odb $(2) $(call sums,scripts/scan_shift.py)
	python3 scripts/scan_shift.py --top $(1) --netlists $(FLOW_BUILD)/$(1)/final.v $(2) \
	    --chains $(FLOW_BUILD)/$(1)/stitch.chains $(3) --out $(FLOW_BUILD)/$(1)/scan_shift > $$@.partial \
	    || (cat $$@.partial; false)
	mv $$@.partial $$@

.PHONY: flow-$$($(1)_folder)-scan
flow-$$($(1)_folder)-scan: $(FLOW_BUILD)/$(1)/scan_shift.log
endef

$(eval $(call flow_synthesis,lkup_tile,tile))
$(eval $(call flow_layout,lkup_tile,tile,stitch,check_floorplan.py))
$(eval $(call flow_route,lkup_tile))
$(eval $(call flow_views,lkup_tile,tile,final))
$(FLOW_BUILD)/lkup_top/%: private FLOW_THREADS = $(TOP_FLOW_THREADS)
$(eval $(call flow_synthesis,lkup_top,top))
$(eval $(call flow_layout,lkup_top,top,detail_place,check_top_floorplan.py))
$(eval $(call flow_route,lkup_top,$(lkup_tile_views) $(FLOW_BUILD)/lkup_tile/final.gds))

$(eval $(call flow_views,lkup_top,top,final))

# hand-off views of a routed level: layout, abstract, timing views, netlist, parasitics, constraints by mode
HANDOFF := build/handoff
define flow_handoff
$(HANDOFF)/$(1)/$(1)_%.sdc: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.spef $(call sums,flow/write_handoff.tcl $$($(1)_sdc) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc) $(flow_sources)
	mkdir -p $$(@D)
	$$($(1)_env) MODE=$$* HANDOFF_DIR=$$(@D) $$(OPENROAD) flow/write_handoff.tcl > $$(@D)/$$*_sdc.log 2>&1 || (tail -20 $$(@D)/$$*_sdc.log; false)

$(HANDOFF)/$(1)/$(1).%: $(FLOW_BUILD)/$(1)/final.%
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/views/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(FLOW_BUILD)/$(1)/views/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

.PHONY: handoff-$$($(1)_folder)
handoff-$$($(1)_folder): $(foreach file,$(1).gds $(1).v $(1).spef $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1)_func.sdc $(1)_shift.sdc,$(HANDOFF)/$(1)/$(file))
endef

$(eval $(call flow_handoff,lkup_tile))
$(eval $(call flow_handoff,lkup_top))

$(eval $(call flow_scan_shift,lkup_tile,,--clocks clk --hold scan_en=1 rst_n=1))
$(eval $(call flow_scan_shift,lkup_top,$(FLOW_BUILD)/lkup_tile/final.v,--clocks clk pclk --hold scan_en=1 test_mode=1 rst_n=1 presetn=1))

# the top places the tiles by their routed views, and takes the tile's chain lengths, both by content,
# so that a tile rebuilt to the same result does not rebuild the top
$(FLOW_BUILD)/lkup_top/floorplan.odb: $(call sums,$(lkup_tile_views))
$(FLOW_BUILD)/lkup_top/stitch.odb: $(call sums,$(FLOW_BUILD)/lkup_tile/stitch.chains)
# only the top balances its gated clock branches
$(FLOW_BUILD)/lkup_top/global_route.odb: $(call sums,flow/clock_balance.tcl)
$(FLOW_BUILD)/lkup_tile/stitch.chains: $(FLOW_BUILD)/lkup_tile/stitch.odb

# a level to its layout, the tile with its views for the top
.PHONY: flow-tile flow-top
flow-tile: flow-tile-route flow-tile-views
flow-top: flow-top-route

# continuous integration: the tile through chain stitching, with its floorplan and scan targets
.PHONY: flow-ci flow-clean
flow-ci: flow-tile-check

flow-clean:
	rm -rf $(FLOW_BUILD)
