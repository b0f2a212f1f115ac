# edge-hold ECO on the routed database of release 1.1 (eco/edge_hold/README.rst)
ECO := build/eco_edge_hold
ECO_RTL_PATCH := eco/edge_hold/rtl.patch
ECO_BENCH_PATCHES := eco/edge_hold/model.patch $(wildcard eco/edge_hold/tb.patch)

.PHONY: eco-edge-hold-sources eco-edge-hold-synth

# patched copies of the frozen RTL, testbench and model; the RTL apart, so that a change of the
# testbench alone does not synthesize again
eco-edge-hold-sources: $(ECO)/src/rtl_applied $(ECO)/src/bench_applied

$(SIGNATURES)/eco_rtl.sig: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_RTL_PATCH) $(wildcard rtl/*.v) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIGNATURES)/eco_bench.sig: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_BENCH_PATCHES) $(wildcard tb/* model/*.py) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/src/rtl_applied: $(SIGNATURES)/eco_rtl.sig
	rm -rf $(ECO)/src/rtl && mkdir -p $(ECO)/src
	cp -r rtl $(ECO)/src/
	patch -p1 -s -d $(ECO)/src < $(ECO_RTL_PATCH)
	cp $< $@

$(ECO)/src/bench_applied: $(SIGNATURES)/eco_bench.sig
	rm -rf $(ECO)/src/tb $(ECO)/src/model && mkdir -p $(ECO)/src
	cp -r tb model $(ECO)/src/
	for patch in $(ECO_BENCH_PATCHES); do patch -p1 -s -d $(ECO)/src < $$patch || exit 1; done
	cp $< $@

# the patched RTL through the frozen synthesis script and settings, in a copy of the tree, since
# the script writes to build/flow
$(ECO)/synth.v: $(ECO)/src/rtl_applied $(SIGNATURES)/synth.sig
	rm -rf $(ECO)/synth_tree && mkdir -p $(ECO)/synth_tree
	cp -r flow design.json $(ECO)/synth_tree/
	cp -r $(ECO)/src/rtl $(ECO)/synth_tree/rtl
	$(call run,30m,env -C $(ECO)/synth_tree TMPDIR=/tmp $(YOSYS) -c flow/scripts/synth.tcl,$(ECO)/synth.log)
	cp $(ECO)/synth_tree/build/flow/synth.v $@
	cp $(ECO)/synth_tree/build/flow/synth_stat.txt $(ECO)/synth_stat.txt

eco-edge-hold-synth: $(ECO)/synth.v

# the layout stages, each on the database of the one before, from the release's final database
ECO_FLOW := $(ECO)/flow
ECO_SCRIPTS := eco/edge_hold/scripts
ECO_LIBERTY := $(shell tclsh flow/scripts/settings.tcl kit | awk '$$1 == "kit(slow_lib)" { print "--liberty", $$2 } $$1 == "kit(macro_slow_libs)" { for (i = 2; i <= NF; i++) print "--liberty", $$i }')
eco_openroad = mkdir -p $(ECO_FLOW) && $(call run,$(1),env FLOW_OUT=$(ECO_FLOW) $(2) $(OPENROAD) $(3),$(ECO_FLOW)/$(4).log)

eco_plan_inputs = $(ECO_SCRIPTS)/netlist_diff.py
eco_patch_inputs = $(ECO_SCRIPTS)/patch.tcl eco/edge_hold/settings.tcl $(COMMON)
eco_patch_settings = kit design cts
eco_place_inputs = $(ECO_SCRIPTS)/place.tcl eco/edge_hold/settings.tcl $(COMMON)
eco_place_settings = kit design
eco_route_inputs = $(ECO_SCRIPTS)/route.tcl $(ECO_SCRIPTS)/repair.tcl flow/scripts/macro_diodes.tcl $(ECO_SCRIPTS)/antennas.tcl eco/edge_hold/settings.tcl $(COMMON) $(SDC)
eco_route_settings = kit design floorplan place grt route eco
eco_fill_inputs = $(ECO_SCRIPTS)/fill.tcl $(COMMON)
eco_fill_settings = kit design fill

.PHONY: eco-edge-hold eco-edge-hold-plan eco-edge-hold-patch eco-edge-hold-place eco-edge-hold-route

# registers whose next state changed, enables of release gates, new registers, and the cones to copy
$(ECO)/plan.json: $(ECO)/synth.v $(FLOW)/synth.v $(SIGNATURES)/eco_plan.sig
	$(call run,10m,python3 $(ECO_SCRIPTS)/netlist_diff.py --release $(FLOW)/synth.v --patched $(ECO)/synth.v \
		$(ECO_LIBERTY) --plan $@ --report $(ECO)/plan.txt,$(ECO)/plan.log)
	@cat $(ECO)/plan.txt | grep -v '^  data'

# the cones copied into the release database, new flip-flops on their clock leaves and chains
$(ECO_FLOW)/patch.odb: $(ECO)/plan.json $(FLOW)/final.odb $(SIGNATURES)/eco_patch.sig
	$(call eco_openroad,10m,ECO_START=$(FLOW)/final.odb ECO_PLAN=$(ECO)/plan.json ECO_CHAINS_IN=$(FLOW)/scan_chains.txt,$(ECO_SCRIPTS)/patch.tcl,patch)
	@grep '^patch:' $(ECO_FLOW)/patch.log

$(ECO_FLOW)/place.odb: $(ECO_FLOW)/patch.odb $(SIGNATURES)/eco_place.sig
	$(call eco_openroad,10m,,$(ECO_SCRIPTS)/place.tcl,place)
	@grep '^place:' $(ECO_FLOW)/place.log

# incremental route of the changed nets, hold on the changed paths, the delay cells' nets,
# then antennas
$(ECO_FLOW)/route.odb: $(ECO_FLOW)/place.odb $(SIGNATURES)/eco_route.sig
	$(call eco_openroad,90m,ECO_ROUTE_IN=$(ECO_FLOW)/place.odb ECO_ROUTE_NETS=$(ECO_FLOW)/eco_touched_nets.txt \
		ECO_ROUTE_NAME=route ECO_ROUTE_OUT=$(ECO_FLOW)/route_1.odb,$(ECO_SCRIPTS)/route.tcl,route)
	$(call eco_openroad,30m,,$(ECO_SCRIPTS)/repair.tcl,repair)
	$(call eco_openroad,90m,ECO_ROUTE_IN=$(ECO_FLOW)/repair.odb ECO_ROUTE_NETS=$(ECO_FLOW)/repair_nets.txt \
		ECO_ROUTE_NAME=route_repair ECO_ROUTE_OUT=$(ECO_FLOW)/route_2.odb,$(ECO_SCRIPTS)/route.tcl,route_repair)
	$(call eco_openroad,90m,,$(ECO_SCRIPTS)/antennas.tcl,antennas)
	@grep -h -E '^(route|repair|antennas):' $(ECO_FLOW)/route.log $(ECO_FLOW)/repair.log $(ECO_FLOW)/route_repair.log $(ECO_FLOW)/antennas.log

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/route.odb $(SIGNATURES)/eco_fill.sig
	$(call eco_openroad,20m,,$(ECO_SCRIPTS)/fill.tcl,fill)

# the release's own final, report and GDS scripts on the ECO's folder
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/eco.odb $(SIGNATURES)/final.sig
	$(call eco_openroad,40m,FINAL_START=$(ECO_FLOW)/eco.odb,flow/scripts/final.tcl,final)

$(ECO_FLOW)/reports/final.txt: $(ECO_FLOW)/final.odb $(SIGNATURES)/report.sig
	$(call eco_openroad,30m,,flow/scripts/final_report.tcl,final_report)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb $(SIGNATURES)/gds.sig
	$(call run,30m,$(KLAYOUT_PYTHON) flow/scripts/stream_gds.py --def $(ECO_FLOW)/final.def --out $@ $(GDS_ARGS),$(ECO_FLOW)/gds.log)
	@tail -n 1 $(ECO_FLOW)/gds.log

# the final netlist against the resynthesized one, register by register on random values
$(ECO_FLOW)/netlist_check.txt: $(ECO_FLOW)/final.odb $(ECO)/synth.v $(ECO_SCRIPTS)/netlist_diff.py
	python3 $(ECO_SCRIPTS)/netlist_diff.py --check --release $(ECO)/synth.v --patched $(ECO_FLOW)/final.v $(ECO_LIBERTY) > $@.new
	mv $@.new $@
	@tail -n 1 $@

# the change region with the new cells in red, and its committed copy
$(ECO_FLOW)/change.png: $(ECO_FLOW)/final.odb $(ECO_SCRIPTS)/picture.tcl
	$(call eco_openroad,10m,,$(ECO_SCRIPTS)/picture.tcl,picture)
	@grep '^picture:' $(ECO_FLOW)/picture.log

runs/eco_edge_hold.png: $(ECO_FLOW)/change.png
	convert $< -resize 480x -colors 32 PNG8:$@

eco-edge-hold-plan: $(ECO)/plan.json
eco-edge-hold-patch: $(ECO_FLOW)/patch.odb
eco-edge-hold-place: $(ECO_FLOW)/place.odb
eco-edge-hold-route: $(ECO_FLOW)/route.odb
eco-edge-hold: $(ECO_FLOW)/final.gds $(ECO_FLOW)/reports/final.txt $(ECO_FLOW)/netlist_check.txt runs/eco_edge_hold.png

# hand-off views of the ECO level and their read-back, from its final files
.PHONY: handoff-edge-hold handoff-check-edge-hold
handoff-edge-hold: eco-edge-hold
	$(MAKE) --no-print-directory handoff HANDOFF_FLOW=$(ECO_FLOW) HANDOFF=build/handoff_edge_hold

handoff-check-edge-hold:
	$(MAKE) --no-print-directory handoff-check CHECK_HANDOFF=build/handoff_edge_hold \
		CHECK_HANDOFF_DB=$(ECO_FLOW)/final.odb CHECK_HANDOFF_OUT=build/handoff_check_edge_hold

# the mutant proofs whose modules the patch changes (subpix_fit and filter_unit), on the patched
# RTL in a copy of the tree, with the filter harness given the new hold inputs (formal.patch)
ECO_FORMAL := $(ECO)/formal_tree
.PHONY: formal-edge-hold
formal-edge-hold: $(ECO)/src/rtl_applied
	rm -rf $(ECO_FORMAL) && mkdir -p $(ECO_FORMAL)/tests/signoff
	cp -r $(ECO)/src/rtl $(ECO_FORMAL)/rtl
	cp -r tests/formal $(ECO_FORMAL)/tests/
	cp tests/signoff/sg13g2_slgcp_1.v $(ECO_FORMAL)/tests/signoff/
	patch -p1 -s -d $(ECO_FORMAL) < eco/edge_hold/formal.patch
	cd $(ECO_FORMAL) && tests/formal/run.sh fit_curvature filter_gate
