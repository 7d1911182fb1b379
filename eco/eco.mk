# the revision with the result lanes on the north edge, an eco on the base top's routed database
ECO_BASE ?= $(FLOW_BUILD)/lkup_top
ECO_BUILD ?= $(FLOW_BUILD)/lkup_top_eco
ECO_TILE_NETLIST ?= $(FLOW_BUILD)/lkup_tile/final.v
ECO_ROUTE_ATTEMPTS ?= 10
eco_env = LEVEL_CONFIG=eco/config.tcl RUN_DIR=$(ECO_BUILD) BASE_DIR=$(ECO_BASE)
eco_sources = $(call sums,eco/config.tcl flow/top/config.tcl) $(flow_sources)

# functional constraints with the revision's port budgets; the shift constraints stay as they are
# (patch writes to its output and make moves it: patch 2.8 refuses an output path through a symbolic link)
$(ECO_BUILD)/lkup_top_func.sdc: constraints/lkup_top_func.sdc eco/lkup_top_func.sdc.patch
	mkdir -p $(@D)
	patch -s -o - constraints/lkup_top_func.sdc eco/lkup_top_func.sdc.patch > $@.partial
	mv $@.partial $@

# pins onto the north edge and m7 opened over the north row for them
$(ECO_BUILD)/pins.odb: $(ECO_BASE)/final.odb $(call sums,eco/pins.py) $(eco_sources)
	mkdir -p $(@D)
	$(eco_env) $(OPENROAD_PYTHON) eco/pins.py > $(@D)/pins.log 2>&1 || (tail -20 $(@D)/pins.log; false)

# port buffers moved under their pins, repeaters on the result nets, hold cells off the input paths,
# global routes of the changed nets
$(ECO_BUILD)/buffer.odb: $(ECO_BUILD)/pins.odb $(ECO_BUILD)/lkup_top_func.sdc $(call sums,eco/buffer.tcl flow/read_constraints.tcl) $(eco_sources)
	$(eco_env) $(OPENROAD) eco/buffer.tcl > $(@D)/buffer.log 2>&1 || (tail -20 $(@D)/buffer.log; false)

# detailed routing of the changed nets, the others held, with the router's own check around them, in up to
# ECO_ROUTE_ATTEMPTS attempts (flow/route_changed.sh); every other net is held, as in the base's repair route,
# since keeping the 4,458 nets near the changed nets' guides ordinary left the router 825 violations after its
# first pass on top-route-8 (stopped in its second)
$(ECO_BUILD)/detail_route.odb: $(ECO_BUILD)/buffer.odb $(call sums,flow/route_changed.sh flow/route_changed.py flow/route_check.py flow/route_settings.tcl) $(eco_sources)
	$(eco_env) ROUTE_FROM=$< ROUTE_TO=$@ ROUTE_STAGE=detail_route ROUTE_KEEP=none ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) flow/route_changed.sh

# fill, netlist, def, extraction and reports as in the flow's extraction stage; the revision has no
# post-route repair, so its final files are the extracted ones, after the final swap of the base revision
# (flow/final_swap.tcl: drivers of pins over their electrical limits to the fastest flavour)
$(ECO_BUILD)/extract.odb: $(ECO_BUILD)/detail_route.odb $(call sums,flow/extract.tcl flow/read_constraints.tcl flow/report_corners.tcl flow/report_paths.tcl) $(eco_sources)
	$(eco_env) $(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; false)

$(ECO_BUILD)/extract.v $(ECO_BUILD)/extract.def $(ECO_BUILD)/extract.spef: $(ECO_BUILD)/extract.odb

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/extract.odb $(call sums,flow/final_swap.tcl)
	for suffix in def v spef odb; do cp $(@D)/extract.$$suffix $(@D)/final.$$suffix; done
	$(eco_env) /usr/bin/time -f "%e s %M kB" -o $(@D)/final_swap.time openroad -no_init -threads $(FLOW_THREADS) -exit \
	    flow/final_swap.tcl > $(@D)/final_swap.log 2>&1 || { tail -20 $(@D)/final_swap.log; rm -f $@; exit 1; }

$(ECO_BUILD)/final.v $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(call sums,flow/stream.py) $(flow_sources)
	/usr/bin/time -f "%e s %M kB" -o $(@D)/stream.time klayout -zz -r flow/stream.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd def_file=$(basename $@).def -rd lef_files="$(call FLOW_LEFS,flow/top/config.tcl)" \
	    -rd gds_files="$(call FLOW_GDS,flow/top/config.tcl)" -rd design=lkup_top \
	    -rd empty_cells="fakeram_256x128 fakeram_256x64" -rd gds_file=$@ > $(@D)/stream.log 2>&1 \
	    || (tail -20 $(@D)/stream.log; false)

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb $(call sums,flow/picture.py flow/write_def.tcl)
	DATABASE=$< DEF=$(basename $@).def openroad -no_init -exit flow/write_def.tcl > /dev/null
	klayout -zz -r flow/picture.py -rd def_file=$(basename $@).def -rd lef_files="$(call FLOW_LEFS,flow/top/config.tcl)" -rd image=$@

# scan shift through every chain of the revision's netlist, on the base revision's chains
$(ECO_BUILD)/scan_shift.log: $(ECO_BUILD)/final.odb $(ECO_TILE_NETLIST) $(call sums,scripts/scan_shift.py)
	python3 scripts/scan_shift.py --top lkup_top --netlists $(ECO_BUILD)/final.v $(ECO_TILE_NETLIST) \
	    --chains $(ECO_BASE)/stitch.chains --clocks clk pclk --hold scan_en=1 test_mode=1 rst_n=1 presetn=1 \
	    --out $(ECO_BUILD)/scan_shift > $@.partial || (cat $@.partial; false)
	mv $@.partial $@

# the revision's own targets against the base database: share of changed cells, result pins, chip tracks;
# the self-test shows each check failing on a database that it damages in memory
.PHONY: flow-top-eco flow-top-eco-scan flow-top-eco-check flow-top-eco-check-test
flow-top-eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png

flow-top-eco-scan: $(ECO_BUILD)/scan_shift.log

flow-top-eco-check: $(ECO_BUILD)/final.odb $(call sums,scripts/check_eco_top.py)
	$(eco_env) CHECK_BASE=$(ECO_BASE)/final.odb CHECK_DATABASE=$< openroad -python -exit scripts/check_eco_top.py

flow-top-eco-check-test: $(ECO_BUILD)/final.odb $(call sums,scripts/check_eco_top.py)
	$(eco_env) CHECK_BASE=$(ECO_BASE)/final.odb CHECK_DATABASE=$< openroad -python -exit scripts/check_eco_top.py --self-test

# hand-off views of the revision, as the base top's: the abstract and a timing view a corner, each in a session
# of its own, from the revision's final database, and its constraints by mode (func with the revision's port
# budgets, shift as the base's); the cell in every view keeps the name lkup_top
ECO_HANDOFF := $(HANDOFF)/lkup_top_eco
$(ECO_BUILD)/views/lkup_top.lef: $(ECO_BUILD)/final.odb $(call sums,flow/write_views.tcl) $(eco_sources)
	mkdir -p $(@D)
	$(eco_env) VIEW=abstract VIEW_STAGE=final $(OPENROAD) flow/write_views.tcl > $(@D)/abstract.log 2>&1 || (tail -20 $(@D)/abstract.log; false)

$(ECO_BUILD)/views/lkup_top_%.lib: $(ECO_BUILD)/final.odb $(ECO_BUILD)/lkup_top_func.sdc $(call sums,flow/write_views.tcl flow/read_constraints.tcl) $(eco_sources)
	mkdir -p $(@D)
	$(eco_env) VIEW=$* VIEW_STAGE=final $(OPENROAD) flow/write_views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

$(ECO_HANDOFF)/lkup_top_eco_func.sdc: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(ECO_BUILD)/lkup_top_func.sdc $(call sums,flow/write_handoff.tcl) $(eco_sources)
	mkdir -p $(@D)
	$(eco_env) MODE=func HANDOFF_SDC=$(ECO_BUILD)/lkup_top_func.sdc HANDOFF_DIR=$(@D) $(OPENROAD) flow/write_handoff.tcl > $(@D)/func_sdc.log 2>&1 || (tail -20 $(@D)/func_sdc.log; false)
	mv $(@D)/lkup_top_func.sdc $@

$(ECO_HANDOFF)/lkup_top_eco_shift.sdc: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(call sums,flow/write_handoff.tcl constraints/lkup_top_shift.sdc) $(eco_sources)
	mkdir -p $(@D)
	$(eco_env) MODE=shift HANDOFF_DIR=$(@D) $(OPENROAD) flow/write_handoff.tcl > $(@D)/shift_sdc.log 2>&1 || (tail -20 $(@D)/shift_sdc.log; false)
	mv $(@D)/lkup_top_shift.sdc $@

$(ECO_HANDOFF)/lkup_top_eco.%: $(ECO_BUILD)/final.%
	mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/lkup_top_eco.lef: $(ECO_BUILD)/views/lkup_top.lef
	mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/lkup_top_eco_%.lib: $(ECO_BUILD)/views/lkup_top_%.lib
	mkdir -p $(@D)
	cp $< $@

.PHONY: handoff-top-eco
handoff-top-eco: $(foreach file,gds v spef lef,$(ECO_HANDOFF)/lkup_top_eco.$(file)) \
    $(foreach corner,ss tt ff,$(ECO_HANDOFF)/lkup_top_eco_$(corner).lib) \
    $(ECO_HANDOFF)/lkup_top_eco_func.sdc $(ECO_HANDOFF)/lkup_top_eco_shift.sdc
.SECONDARY: $(foreach corner,ss tt ff,$(ECO_BUILD)/views/lkup_top_$(corner).lib)
