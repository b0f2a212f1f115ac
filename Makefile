SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
SIGNATURES := $(FLOW)/signatures
DESIGN_JSON ?= design.json
export DESIGN_JSON

# every layout stage runs on this many threads, whatever the environment holds, because the
# placer, the repairs and the router give the same layout again only at one count
LAYOUT_THREADS = 8

YOSYS ?= yosys
OPENROAD = env FLOW_THREADS=$(LAYOUT_THREADS) openroad -no_init -exit
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

RTL = $(shell tclsh flow/scripts/design_files.tcl $(DESIGN_JSON))
SDC = $(wildcard flow/sdc/*.sdc)
COMMON = flow/scripts/common.tcl

# a stage is remade when the contents of its scripts, inputs or settings change, not when
# a file is merely touched. flow/config.tcl counts through the settings each stage reads.
synth_inputs = flow/scripts/synth.tcl flow/scripts/design_files.tcl $(DESIGN_JSON) $(RTL)
synth_settings = kit design synth
scan_inputs = flow/scripts/scan.tcl $(COMMON) $(SDC)
scan_settings = kit design scan
floorplan_inputs = flow/scripts/floorplan.tcl $(COMMON)
floorplan_settings = kit design floorplan
pdn_inputs = flow/scripts/pdn.tcl $(COMMON)
pdn_settings = kit design pdn
place_inputs = flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/congestion.tcl $(COMMON) $(SDC)
place_settings = kit design scan floorplan place
cts_inputs = flow/scripts/cts.tcl $(COMMON) $(SDC)
cts_settings = kit design synth floorplan place cts
grt_inputs = flow/scripts/grt.tcl flow/scripts/macro_diodes.tcl $(COMMON) $(SDC)
grt_settings = kit design floorplan place cts grt route
route_inputs = flow/scripts/route.tcl flow/scripts/route_antennas.tcl $(COMMON)
route_settings = kit design place route
fill_inputs = flow/scripts/fill.tcl $(COMMON)
fill_settings = kit design fill
final_inputs = flow/scripts/final.tcl flow/scripts/macro_diodes.tcl $(COMMON)
final_settings = kit design fill final route
report_inputs = flow/scripts/final_report.tcl $(COMMON) $(SDC)
report_settings = kit design place
gds_inputs = flow/scripts/stream_gds.py flow/scripts/kit_files.tcl $(COMMON)
gds_settings = kit design
clock_eco_inputs = flow/scripts/clock_eco.tcl flow/scripts/macro_diodes.tcl flow/scripts/extract.tcl $(COMMON) $(SDC)
clock_eco_settings = kit design floorplan place grt cts route fill eco
eco_inputs = flow/scripts/eco.tcl flow/scripts/macro_diodes.tcl flow/scripts/extract.tcl $(COMMON) $(SDC)
eco_settings = kit design floorplan place grt route fill eco
repair_eco_inputs = flow/scripts/repair_eco.tcl flow/scripts/macro_diodes.tcl flow/scripts/extract.tcl $(COMMON) $(SDC)
repair_eco_settings = kit design floorplan place grt cts route fill eco

# run a stage with its log, and show the end of the log if it fails
run = mkdir -p $(FLOW) && timeout $(1) $(2) > $(3) 2>&1 || { tail -n 40 $(3); echo "failed: see $(3)"; exit 1; }

.PHONY: synth scan floorplan pdn place cts grt route fill clock-eco eco repair-eco final layout ci-flow check-flow clean-flow FORCE

synth: $(FLOW)/synth.v
scan: $(FLOW)/scan.odb
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
grt: $(FLOW)/grt.odb
route: $(FLOW)/route.odb
fill: $(FLOW)/fill.odb
clock-eco: $(FLOW)/clock_eco.odb
eco: $(FLOW)/eco.odb
repair-eco: $(FLOW)/repair_eco.odb
final: $(FLOW)/final.gds $(FLOW)/reports/final.txt runs/layout.png
layout: final

$(SIGNATURES)/%.sig: FORCE
	@mkdir -p $(@D)
	@{ md5sum $($*_inputs); tclsh flow/scripts/settings.tcl $($*_settings); echo "threads $(LAYOUT_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/synth.v: $(SIGNATURES)/synth.sig
	$(call run,30m,env TMPDIR=/tmp $(YOSYS) -c flow/scripts/synth.tcl,$(FLOW)/synth.log)

$(FLOW)/scan.odb: $(FLOW)/synth.v $(SIGNATURES)/scan.sig
	$(call run,10m,$(OPENROAD) flow/scripts/scan.tcl,$(FLOW)/scan.log)

$(FLOW)/floorplan.odb: $(FLOW)/scan.odb $(SIGNATURES)/floorplan.sig
	$(call run,10m,$(OPENROAD) flow/scripts/floorplan.tcl,$(FLOW)/floorplan.log)

$(FLOW)/pdn.odb: $(FLOW)/floorplan.odb $(SIGNATURES)/pdn.sig
	$(call run,10m,$(OPENROAD) flow/scripts/pdn.tcl,$(FLOW)/pdn.log)

$(FLOW)/place.odb: $(FLOW)/pdn.odb $(SIGNATURES)/place.sig
	$(call run,40m,$(OPENROAD) flow/scripts/place.tcl,$(FLOW)/place.log)

$(FLOW)/cts.odb: $(FLOW)/place.odb $(SIGNATURES)/cts.sig
	$(call run,60m,$(OPENROAD) flow/scripts/cts.tcl,$(FLOW)/cts.log)

$(FLOW)/grt.odb: $(FLOW)/cts.odb $(SIGNATURES)/grt.sig
	$(call run,60m,$(OPENROAD) flow/scripts/grt.tcl,$(FLOW)/grt.log)

# the detailed route, then antenna repair on its wires in a session of its own
$(FLOW)/route.odb: $(FLOW)/grt.odb $(SIGNATURES)/route.sig
	$(call run,150m,$(OPENROAD) flow/scripts/route.tcl,$(FLOW)/route.log)
	$(call run,150m,$(OPENROAD) flow/scripts/route_antennas.tcl,$(FLOW)/route_antennas.log)

$(FLOW)/fill.odb: $(FLOW)/route.odb $(SIGNATURES)/fill.sig
	$(call run,20m,$(OPENROAD) flow/scripts/fill.tcl,$(FLOW)/fill.log)

# clock connections on the routed tree, then slew, setup and hold repair on the extracted wires
# of the routed block, and repair rounds on the wires that the repair routed
$(FLOW)/clock_eco.odb: $(FLOW)/fill.odb $(SIGNATURES)/clock_eco.sig
	$(call run,60m,$(OPENROAD) flow/scripts/clock_eco.tcl,$(FLOW)/clock_eco.log)

$(FLOW)/eco.odb: $(FLOW)/clock_eco.odb $(SIGNATURES)/eco.sig
	$(call run,120m,$(OPENROAD) flow/scripts/eco.tcl,$(FLOW)/eco.log)

$(FLOW)/repair_eco.odb: $(FLOW)/eco.odb $(SIGNATURES)/repair_eco.sig
	$(call run,120m,$(OPENROAD) flow/scripts/repair_eco.tcl,$(FLOW)/repair_eco.log)

$(FLOW)/final.odb: $(FLOW)/repair_eco.odb $(SIGNATURES)/final.sig
	$(call run,40m,env FINAL_START=$(FLOW)/repair_eco.odb $(OPENROAD) flow/scripts/final.tcl,$(FLOW)/final.log)

# the kit's layer map and cell layouts, and the LEF views the DEF was written with
GDS_ARGS = --top chert_ct --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	$(foreach lef,$(shell tclsh flow/scripts/kit_files.tcl lef),--lef $(lef)) \
	$(foreach gds,$(shell tclsh flow/scripts/kit_files.tcl gds),--gds $(gds))

$(FLOW)/final.gds: $(FLOW)/final.odb $(SIGNATURES)/gds.sig
	$(call run,30m,$(KLAYOUT_PYTHON) flow/scripts/stream_gds.py --def $(FLOW)/final.def --out $@ $(GDS_ARGS),$(FLOW)/gds.log)
	@tail -n 1 $(FLOW)/gds.log

# the committed picture, cut to 640 pixels and 64 colours
runs/layout.png: $(FLOW)/final.odb
	convert $(FLOW)/layout.png -resize 640x -colors 64 PNG8:$@

$(FLOW)/reports/final.txt: $(FLOW)/final.odb $(SIGNATURES)/report.sig
	$(call run,30m,$(OPENROAD) flow/scripts/final_report.tcl,$(FLOW)/final_report.log)

check-flow: $(FLOW)/place.odb
	$(call run,10m,$(OPENROAD) flow/scripts/check_flow.tcl,$(FLOW)/check_flow.log)
	@grep -E '^(FAIL|CHECK)' $(FLOW)/check_flow.log
	$(call run,10m,env SDC=flow/sdc/func.sdc $(OPENROAD) flow/scripts/check_sdc.tcl,$(FLOW)/check_func.log)
	@tail -n 1 $(FLOW)/check_func.log
	$(call run,10m,env SDC=flow/sdc/shift.sdc $(OPENROAD) flow/scripts/check_sdc.tcl,$(FLOW)/check_shift.log)
	@tail -n 1 $(FLOW)/check_shift.log

ci-flow: check-flow

# every output of a database drives a load but the score SRAM's unused read-data bits, as each
# stage checks before it writes its database (CHECK_DB names the database, final.odb by default)
.PHONY: check-loads
check-loads:
	$(OPENROAD) flow/scripts/check_loads.tcl

clean-flow:
	rm -rf $(FLOW)/*.odb $(FLOW)/*.v $(FLOW)/*.def $(FLOW)/*.gds $(FLOW)/*.log $(FLOW)/reports $(SIGNATURES)

# views for chip integration, from the final layout. HANDOFF_FLOW names another folder with the
# final files (final.odb, final.v, final.def, final.spef, final.gds, scan_chains.txt, reports/),
# which is then read as it is and never rebuilt.
HANDOFF := build/handoff
HANDOFF_FLOW ?= $(FLOW)
HANDOFF_LIBS := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach kind,late min,\
	chert_ct_$(if $(filter shift,$(mode)),shift_)$(corner)$(if $(filter min,$(kind)),_min).lib)))
HANDOFF_VIEWS := chert_ct.gds chert_ct.lef $(HANDOFF_LIBS) chert_ct.v chert_ct_pg.v chert_ct.cdl \
	chert_ct_slow.spef chert_ct_fast.spef chert_ct_func.sdc chert_ct_shift.sdc chert_ct_scan.txt
.PHONY: handoff handoff-check
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

handoff_session = @mkdir -p $(HANDOFF) && $(call run,30m,env CORNER=$(1) MODE=$(2) STEP=$(3) HANDOFF=$(HANDOFF) \
	FLOW_OUT=$(HANDOFF_FLOW) $(OPENROAD) flow/scripts/handoff.tcl,$(HANDOFF)/$(1)_$(2)$(if $(3),_$(3)).log)

# sign-off's extraction corners: the final report's nominal extraction with the capacitance
# times 1.12 (slow) and 0.88 (fast)
$(HANDOFF)/chert_ct_%.spef: $(HANDOFF_FLOW)/reports/final.txt flow/scripts/handoff.tcl
	$(call handoff_session,$*,spef)

# the block's delays for the models, with the SDC's drivers and without its output loads
$(HANDOFF)/work/func_slow.sdf: $(HANDOFF)/chert_ct_slow.spef flow/scripts/handoff.tcl $(SDC)
	$(call handoff_session,slow,func,sdf)

$(HANDOFF)/work/shift_slow.sdf: $(HANDOFF)/chert_ct_slow.spef flow/scripts/handoff.tcl $(SDC)
	$(call handoff_session,slow,shift,sdf)

$(HANDOFF)/work/func_fast.sdf: $(HANDOFF)/chert_ct_fast.spef flow/scripts/handoff.tcl $(SDC)
	$(call handoff_session,fast,func,sdf)

$(HANDOFF)/work/shift_fast.sdf: $(HANDOFF)/chert_ct_fast.spef flow/scripts/handoff.tcl $(SDC)
	$(call handoff_session,fast,shift,sdf)

# each corner's Liberty pair, late and early (_min); the slow sessions also write the mode's SDC,
# and the slow func session the abstract
$(HANDOFF)/chert_ct_slow.lib $(HANDOFF)/chert_ct_slow_min.lib $(HANDOFF)/work/chert_ct_abstract.lef \
		$(HANDOFF)/chert_ct_func.sdc &: $(HANDOFF)/work/func_slow.sdf flow/scripts/handoff.tcl
	$(call handoff_session,slow,func,model)

$(HANDOFF)/chert_ct_fast.lib $(HANDOFF)/chert_ct_fast_min.lib &: $(HANDOFF)/work/func_fast.sdf flow/scripts/handoff.tcl
	$(call handoff_session,fast,func,model)

$(HANDOFF)/chert_ct_shift_slow.lib $(HANDOFF)/chert_ct_shift_slow_min.lib $(HANDOFF)/chert_ct_shift.sdc &: \
		$(HANDOFF)/work/shift_slow.sdf flow/scripts/handoff.tcl
	$(call handoff_session,slow,shift,model)

$(HANDOFF)/chert_ct_shift_fast.lib $(HANDOFF)/chert_ct_shift_fast_min.lib &: $(HANDOFF)/work/shift_fast.sdf flow/scripts/handoff.tcl
	$(call handoff_session,fast,shift,model)

# the abstract with each signal pin's antenna data
$(HANDOFF)/chert_ct.lef: $(HANDOFF)/work/chert_ct_abstract.lef flow/scripts/handoff_antenna.py
	$(call run,10m,env HANDOFF=$(HANDOFF) FLOW_OUT=$(HANDOFF_FLOW) openroad -python -exit flow/scripts/handoff_antenna.py,$(HANDOFF)/antenna.log)

# the netlists for chip LVS and the scan chains
$(HANDOFF)/chert_ct_pg.v $(HANDOFF)/chert_ct.cdl $(HANDOFF)/chert_ct_scan.txt &: $(HANDOFF_FLOW)/final.odb \
		$(HANDOFF)/chert_ct.lef flow/scripts/handoff.tcl $(SDC)
	$(call handoff_session,slow,netlist)

$(HANDOFF)/chert_ct.gds: $(HANDOFF_FLOW)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/chert_ct.v: $(HANDOFF_FLOW)/final.odb
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_FLOW)/final.v $@

# every view read back once as chip integration reads it (tests/handoff/README.rst); nothing is
# built first. CHECK_HANDOFF names another folder of views, CHECK_HANDOFF_DB the database they
# came from (with its final.def and scan_chains.txt beside it), CHECK_HANDOFF_OUT the folder for
# logs and facts.
CHECK_HANDOFF ?= $(HANDOFF)
CHECK_HANDOFF_DB ?= $(HANDOFF_FLOW)/final.odb
CHECK_HANDOFF_OUT ?= build/handoff_check
handoff-check:
	$(KLAYOUT_PYTHON) tests/handoff/readback.py --views $(CHECK_HANDOFF) --db $(CHECK_HANDOFF_DB) --out $(CHECK_HANDOFF_OUT) \
		$(if $(CHECK_HANDOFF_REFERENCE_LEF),--reference-lef $(CHECK_HANDOFF_REFERENCE_LEF))

# the views that a chip takes from each level and the checksums of its final netlist, DEF and
# GDS, for the sign-off's rebuilt check (views/README.rst). make views writes them under build/
# only, and make views-commit copies them into views/, which make signoff holds to the commit.
VIEWS := build/views
VIEW_MODELS := chert_ct.lef chert_ct_slow.lib chert_ct_fast.lib chert_ct_shift_slow.lib chert_ct_shift_fast.lib
VIEW_LEVELS := chert_ct chert_ct_edge_hold chert_ct_133
.PHONY: views views-commit views-committed $(addprefix views-,$(VIEW_LEVELS))

views: $(addprefix views-,$(VIEW_LEVELS))

# level, hand-off folder, folder of the final files
level_views = rm -rf $(VIEWS)/$(1) && mkdir -p $(VIEWS)/$(1) && cp $(addprefix $(2)/,$(VIEW_MODELS)) $(VIEWS)/$(1)/ && \
	cd $(3) && sha256sum final.v final.def final.gds > $(CURDIR)/$(VIEWS)/$(1)/final.sha256

views-chert_ct: handoff
	$(call level_views,chert_ct,$(HANDOFF),$(FLOW))

views-chert_ct_edge_hold: handoff-edge-hold
	$(call level_views,chert_ct_edge_hold,build/handoff_edge_hold,$(EDGE_HOLD_FLOW))

views-chert_ct_133: handoff-grade
	$(call level_views,chert_ct_133,$(GRADE_HANDOFF),$(GRADE_FLOW))

views-commit:
	@for level in $(VIEW_LEVELS); do \
		[ -s $(VIEWS)/$$level/final.sha256 ] || { echo "no views of $$level in $(VIEWS): run make views first"; exit 1; }; \
	done
	for level in $(VIEW_LEVELS); do rm -rf views/$$level && cp -r $(VIEWS)/$$level views/; done

# the committed views are compared, never written, by make signoff
views-committed:
	@status=$$(git status --porcelain -- views) || { echo "views/ cannot be compared with the commit: git failed"; exit 1; }; \
	[ -z "$$status" ] || { echo "views/ differs from commit $$(git rev-parse --short HEAD):"; echo "$$status"; exit 1; }

# equivalence proofs of the mutants that no test can catch (tests/formal/README.rst), outside CI:
# about an hour, its 14 tasks side by side
.PHONY: formal
formal:
	tests/formal/run.sh

# continuous integration in two lanes side by side, each one step at a time (.WAIT). One runs the
# 133 MHz grade's flow through placement with its checks and its early sign-off on the placed
# database (grade_133/grade.mk). The other runs the model tests, the bench checks of every level,
# and the early sign-off of release 1.1 and of the edge-hold level on their synthesized netlists.
# Release 1.1's flow and the ECO run in make signoff alone, to keep CI near 20 minutes. The testbench
# that every level shares is no longer frozen, so coverage and mutants run at every level.
# CI_GRADE_THREADS and CI_BENCH_THREADS share out the cores; test-flow-lane runs release 1.1's
# flow through placement with its checks, outside CI.
EDGE_HOLD := build/eco_edge_hold
EDGE_HOLD_FLOW := $(EDGE_HOLD)/flow
CI_FLOW_THREADS ?= 8
CI_BENCH_THREADS ?= 6
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
TEST_JOBS ?= 8
.PHONY: test test-flow-lane test-bench-lane test-model test-bench test-early test-early-synth test-bench-edge-hold \
	test-early-edge-hold

test:
	@$(MAKE) --no-print-directory -k -j2 --output-sync=target test-grade-flow-lane test-bench-lane

test-flow-lane: LAYOUT_THREADS = $(CI_FLOW_THREADS)
test-flow-lane: TEST_JOBS = $(CI_FLOW_THREADS)
test-flow-lane: ci-flow .WAIT test-early

test-bench-lane: TEST_JOBS = $(CI_BENCH_THREADS)
test-bench-lane: BENCH_CHECKS = $(CI_BENCH_CHECKS)
test-bench-lane: test-model .WAIT test-bench .WAIT test-early-synth .WAIT test-bench-edge-hold .WAIT test-early-edge-hold \
	.WAIT test-bench-grade

test-model: $(EDGE_HOLD)/src/bench_applied
	$(if $(KLAYOUT_PYTHON),KLAYOUT_PYTHON=$(KLAYOUT_PYTHON)) python3 -m pytest -q tests/test_model.py tests/test_model_edge_hold.py tests/test_scripts.py

test-bench:
	signoff run signoff/chert_ct.toml --only $(BENCH_CHECKS) -j $(TEST_JOBS) --out build/signoff/ci_bench

test-early: $(FLOW)/place.odb
	signoff run signoff/chert_ct.toml --early $(FLOW)/place.odb -j $(TEST_JOBS) --out build/signoff/ci_early

test-early-synth: $(FLOW)/synth.v
	signoff run signoff/chert_ct.toml --early $(FLOW)/synth.v -j $(TEST_JOBS) --out build/signoff/ci_early_synth

BENCH_CHECKS ?= lock,design,bench,coverage,mutants
EDGE_HOLD_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# the design file must be release 1.1's on the patched copies, with the new runs after the old
test-bench-edge-hold: eco-edge-hold-sources
	python3 eco/edge_hold/design_file.py
	signoff run signoff/chert_ct_edge_hold.toml --only $(EDGE_HOLD_BENCH_CHECKS) -j $(TEST_JOBS) --out build/signoff/ci_bench_edge_hold

# CI does not place the edge-hold level, so its early run takes the resynthesized netlist
test-early-edge-hold: $(EDGE_HOLD)/synth.v
	signoff run signoff/chert_ct_edge_hold.toml --early $(EDGE_HOLD)/synth.v -j $(TEST_JOBS) --out build/signoff/ci_early_edge_hold

# the whole sign-off of every level: the layouts from the checkpoints, the three commands side by
# side, and the project's own scripts on each level. Every part runs on whatever the builds give,
# and any one failing fails the target. SIGNOFF_FLAGS go to every command, so
# SIGNOFF_FLAGS=--record renews each level's own rows of runs/signoff.csv, and
# SIGNOFF_EDGE_HOLD_FLAGS or SIGNOFF_GRADE_FLAGS set one level's flags alone.
SIGNOFF_OUT ?= build/signoff/chert_ct
SIGNOFF_EDGE_HOLD_OUT ?= build/signoff/chert_ct_edge_hold
SIGNOFF_GRADE_OUT ?= build/signoff/chert_ct_133
SIGNOFF_FLAGS ?=
SIGNOFF_EDGE_HOLD_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_GRADE_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_JOBS ?= 5
.PHONY: signoff signoff-release

# magic, which the sign-off's LVS runs, exits on signal 11 before it reads the layout when HOME
# is unset, so the sign-off stops before the layout is built
ifneq ($(filter signoff signoff-release,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(HOME)),)
$(error HOME must name a folder (an empty one will do): magic, which the sign-off's LVS runs, fails without it)
endif
endif

# the levels' commands side by side, each with its own log, shown once all have ended
signoff_levels = signoff run signoff/chert_ct.toml -j $(SIGNOFF_JOBS) $(1) --out $(2) > $(2).log 2>&1 & release=$$!; \
	signoff run signoff/chert_ct_edge_hold.toml -j $(SIGNOFF_JOBS) $(3) --out $(4) > $(4).log 2>&1 & edge_hold=$$!; \
	signoff run signoff/chert_ct_133.toml -j $(SIGNOFF_JOBS) $(5) --out $(6) > $(6).log 2>&1 & grade=$$!; \
	levels=0; wait $$release || levels=1; wait $$edge_hold || levels=1; wait $$grade || levels=1; \
	cat $(2).log $(4).log $(6).log; [ $$levels = 0 ]

# the thread count and the versions of the tools and the kit, at the head of make signoff's log
KIT_FILES = $(shell tclsh flow/scripts/kit_files.tcl lef) $(shell tclsh flow/scripts/kit_files.tcl gds) \
	$(shell tclsh flow/scripts/settings.tcl kit | awk '$$1 ~ /_libs?.$$/ { for (i = 2; i <= NF; i++) print $$i }')
.PHONY: versions
versions:
	@echo "layout threads: $(LAYOUT_THREADS)"
	@echo "OpenROAD: $$(openroad -version 2>&1 | head -n 1)"
	@echo "Yosys: $$($(YOSYS) -V)"
	@echo "KLayout: $$(klayout -v), GDS written by its Python module $$($(KLAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)')"
	@echo "kit: $(PDK_ROOT)/ihp-sg13g2, $$(grep -m 1 '^## ' $(PDK_ROOT)/ihp-sg13g2/CHANGELOG.md | sed 's/^## //'), $(words $(KIT_FILES)) files read by the flow, SHA-256 of all $$(cat $(KIT_FILES) | sha256sum | cut -c 1-16)"
	@echo "sign-off: $$(signoff --version)"

# the scripts' sub-make has a line of its own, which make -n runs, so that make -n starts no sign-off
signoff: versions views-committed .WAIT final eco-edge-hold eco-edge-hold-sources $(EDGE_HOLD)/synth.v grade-133 \
		grade-133-sources views
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(SIGNOFF_EDGE_HOLD_OUT)) $(dir $(SIGNOFF_GRADE_OUT))
	@$(call signoff_levels,$(SIGNOFF_FLAGS),$(SIGNOFF_OUT),$(SIGNOFF_EDGE_HOLD_FLAGS),$(SIGNOFF_EDGE_HOLD_OUT),$(SIGNOFF_GRADE_FLAGS),$(SIGNOFF_GRADE_OUT)); \
		echo $$? > $(SIGNOFF_OUT).status
	@$(MAKE) --no-print-directory -k -j3 --output-sync=recurse signoff-scripts signoff-scripts-edge-hold signoff-scripts-grade; \
		echo $$? > $(CHECKS).status
	@$(MAKE) --no-print-directory views-committed
	@[ "$$(cat $(SIGNOFF_OUT).status)" = 0 ] && [ "$$(cat $(CHECKS).status)" = 0 ]

# the release bars on every level of the build at hand, which is not remade
signoff-release:
	@mkdir -p build/signoff
	@$(call signoff_levels,--release,build/signoff/release_chert_ct,--release,build/signoff/release_chert_ct_edge_hold,--release,build/signoff/release_chert_ct_133)

# own sign-off scripts, on the final netlist and layout. CHECKS names the folder for their logs and
# verdicts, the CHECK_ variables of tests/signoff/README.rst name other inputs, and
# CHECK_PARASITICS=placement allows an unrouted database.
CHECKS := build/signoff_scripts
SIGNOFF_SCRIPTS := scan-shift reset-x loop-delay idle-power utilization clock-tree no-topmetal2 clock-slew antenna-strict

# each script leaves one verdict line in CHECKS/NAME.result, and one that ends without it fails
signoff_check = mkdir -p $(CHECKS) && { CHECK_OUT=$(CHECKS) $(2) > $(CHECKS)/$(1).log 2>&1; echo $$? > $(CHECKS)/$(1).status; }; \
	grep -E '^(PASS|FAIL|N/A) ' $(CHECKS)/$(1).log | tail -n 1 > $(CHECKS)/$(1).result; \
	[ -s $(CHECKS)/$(1).result ] || echo "FAIL $(1): no verdict, see $(CHECKS)/$(1).log" > $(CHECKS)/$(1).result; \
	cat $(CHECKS)/$(1).result; \
	[ "$$(cat $(CHECKS)/$(1).status)" = 0 ] && ! grep -q '^FAIL' $(CHECKS)/$(1).result

.PHONY: signoff-scripts signoff-scripts-edge-hold $(addprefix signoff-,$(SIGNOFF_SCRIPTS))

# one after the other, because each takes 4 threads
signoff-scripts:
	@$(MAKE) --no-print-directory -j1 -k $(addprefix signoff-,$(SIGNOFF_SCRIPTS)); status=$$?; \
	echo "sign-off scripts in $(CHECKS):"; cat $(foreach name,$(subst -,_,$(SIGNOFF_SCRIPTS)),$(CHECKS)/$(name).result); \
	exit $$status

# the same scripts on the edge-hold level's final files, resynthesized netlist and patched
# testbench. Its starting utilization is that of release 1.1's floorplan, whose outline the ECO keeps.
signoff-scripts-edge-hold:
	@$(MAKE) --no-print-directory signoff-scripts CHECKS=build/signoff_scripts_edge_hold \
		CHECK_NETLIST=$(EDGE_HOLD_FLOW)/final.v CHECK_DB=$(EDGE_HOLD_FLOW)/final.odb CHECK_GDS=$(EDGE_HOLD_FLOW)/final.gds \
		CHECK_CHAINS=$(EDGE_HOLD_FLOW)/scan_chains.txt CHECK_SYNTH=$(EDGE_HOLD)/synth.v \
		CHECK_DESIGN=eco/edge_hold/design.json CHECK_START_DB=$(FLOW)/floorplan.odb

signoff-scan-shift:
	@$(call signoff_check,scan_shift,tests/signoff/scan_shift.sh)

signoff-reset-x:
	@$(call signoff_check,reset_x,tests/signoff/reset_x.sh)

signoff-loop-delay:
	@$(call signoff_check,loop_delay,tests/signoff/loop_delay.sh)

signoff-idle-power:
	@$(call signoff_check,idle_power,tests/signoff/idle_power.sh)

signoff-utilization:
	@$(call signoff_check,utilization,tests/signoff/utilization.sh)

signoff-clock-tree:
	@$(call signoff_check,clock_tree,tests/signoff/clock_tree.sh)

signoff-no-topmetal2:
	@$(call signoff_check,no_topmetal2,$(KLAYOUT_PYTHON) tests/signoff/no_topmetal2.py)

signoff-clock-slew:
	@$(call signoff_check,clock_slew,tests/signoff/clock_slew.sh)

signoff-antenna-strict:
	@$(call signoff_check,antenna_strict,tests/signoff/antenna_strict.sh)

# a netlist of the placed database, to try the scripts before the layout is finished
$(CHECKS)/place.v: $(FLOW)/place.odb tests/signoff/netlist.tcl
	$(call run,10m,env CHECK_DB=$< CHECK_NETLIST=$@ $(OPENROAD) tests/signoff/netlist.tcl,$(CHECKS)/netlist.log)
include eco/edge_hold/eco.mk
include grade_133/grade.mk
