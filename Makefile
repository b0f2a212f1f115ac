SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
SIGNATURES := $(FLOW)/signatures
DESIGN_JSON ?= design.json
export DESIGN_JSON

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

RTL = $(shell tclsh flow/scripts/design_files.tcl $(DESIGN_JSON))
SDC = $(wildcard flow/sdc/*.sdc)
COMMON = flow/config.tcl flow/scripts/common.tcl

# a stage is remade when the contents of its scripts, inputs or settings change, not when
# a file is merely touched.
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

# run a stage with its log, and show the end of the log if it fails
run = mkdir -p $(FLOW) && timeout $(1) $(2) > $(3) 2>&1 || { tail -n 40 $(3); echo "failed: see $(3)"; exit 1; }

.PHONY: synth scan floorplan pdn place ci-flow check-flow clean-flow FORCE

synth: $(FLOW)/synth.v
scan: $(FLOW)/scan.odb
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb

$(SIGNATURES)/%.sig: FORCE
	@mkdir -p $(@D)
	@{ md5sum $($*_inputs); tclsh flow/scripts/settings.tcl $($*_settings); } > $@.new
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

check-flow: $(FLOW)/place.odb
	$(call run,10m,$(OPENROAD) flow/scripts/check_flow.tcl,$(FLOW)/check_flow.log)
	@grep -E '^(FAIL|CHECK)' $(FLOW)/check_flow.log
	$(call run,10m,env SDC=flow/sdc/func.sdc $(OPENROAD) flow/scripts/check_sdc.tcl,$(FLOW)/check_func.log)
	@tail -n 1 $(FLOW)/check_func.log
	$(call run,10m,env SDC=flow/sdc/shift.sdc $(OPENROAD) flow/scripts/check_sdc.tcl,$(FLOW)/check_shift.log)
	@tail -n 1 $(FLOW)/check_shift.log

ci-flow: check-flow

clean-flow:
	rm -rf $(FLOW)/*.odb $(FLOW)/*.v $(FLOW)/*.def $(FLOW)/*.log $(FLOW)/reports $(SIGNATURES)

# continuous integration: model tests, bench checks, flow through placement, early sign-off
.PHONY: test test-model test-bench test-early

test: test-model test-bench ci-flow test-early

test-model:
	python3 -m pytest -q tests/test_model.py

test-bench:
	signoff run signoff/chert_ct.toml --only $(BENCH_CHECKS) -j 8 --out build/signoff/ci_bench

test-early: $(FLOW)/place.odb
	signoff run signoff/chert_ct.toml --early $(FLOW)/place.odb -j 8 --out build/signoff/ci_early

BENCH_CHECKS ?= lock,design,bench,mutants
