# 133 MHz speed grade, release 2.0 (grade_133/README.rst)
GRADE := build/grade_133
GRADE_RTL_PATCH := grade_133/rtl.patch

.PHONY: grade-133-sources

# release 1.2's patched RTL with the grade's patch on top; the testbench and model are release
# 1.2's patched copies, used where they lie
grade-133-sources: $(GRADE)/src/rtl_applied eco-edge-hold-sources

$(SIGNATURES)/grade_rtl.sig: FORCE
	@mkdir -p $(@D)
	@md5sum $(GRADE_RTL_PATCH) $(ECO_RTL_PATCH) $(wildcard rtl/*.v) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE)/src/rtl_applied: $(SIGNATURES)/grade_rtl.sig $(ECO)/src/rtl_applied
	rm -rf $(GRADE)/src/rtl && mkdir -p $(GRADE)/src
	cp -r $(ECO)/src/rtl $(GRADE)/src/
	patch -p1 -s -d $(GRADE)/src < $(GRADE_RTL_PATCH)
	cp $< $@

# the release's flow scripts in a tree of their own, writing to $(GRADE)/flow
GRADE_TREE := $(GRADE)/tree
GRADE_FLOW := $(GRADE)/flow
GRADE_THREADS = $(LAYOUT_THREADS)
grade_make = $(MAKE) --no-print-directory -C $(GRADE_TREE) LAYOUT_THREADS=$(GRADE_THREADS) DESIGN_JSON=design.json

.PHONY: grade-133-tree grade-133-synth grade-133-place grade-133-cts grade-133-grt grade-133 grade-133-check-flow

grade-133-tree: $(GRADE)/src/rtl_applied
	grade_133/scripts/tree.sh $(GRADE_TREE) $(GRADE)/src/rtl

grade-133-synth: grade-133-tree
	$(grade_make) synth

grade-133-place: grade-133-tree
	$(grade_make) place

grade-133-cts: grade-133-tree
	$(grade_make) cts

grade-133-grt: grade-133-tree
	$(grade_make) grt

grade-133: grade-133-tree
	$(grade_make) final

# the flow through placement with its floorplan, scan and constraint checks. The grade keeps
# release 1.x's outline, so its starting utilization is recorded and its placed one held to the
# placement density.
grade-133-check-flow: grade-133-tree
	$(grade_make) check-flow CHECK_START_BAND=none

# continuous integration of the grade: its flow lane, and its bench checks in the bench lane
.PHONY: test-grade-flow-lane test-bench-grade test-early-grade
CI_GRADE_THREADS ?= 8
GRADE_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

test-grade-flow-lane: GRADE_THREADS = $(CI_GRADE_THREADS)
test-grade-flow-lane: TEST_JOBS = $(CI_GRADE_THREADS)
test-grade-flow-lane: grade-133-check-flow .WAIT test-early-grade

test-early-grade:
	signoff run signoff/chert_ct_133.toml --early $(GRADE_FLOW)/place.odb -j $(TEST_JOBS) --out build/signoff/ci_early_grade

test-bench-grade: grade-133-sources
	signoff run signoff/chert_ct_133.toml --only $(GRADE_BENCH_CHECKS) -j $(TEST_JOBS) --out build/signoff/ci_bench_grade

# the own sign-off scripts on the grade's final files, with its design file, constraints and
# outline. The clock tree holds each 512-word SRAM's clock pin 0.2 ns ahead of its read capture
# registers (grade_133/README.rst).
.PHONY: signoff-scripts-grade
signoff-scripts-grade:
	@$(MAKE) --no-print-directory signoff-scripts CHECKS=build/signoff_scripts_grade \
		CHECK_NETLIST=$(GRADE_FLOW)/final.v CHECK_DB=$(GRADE_FLOW)/final.odb CHECK_GDS=$(GRADE_FLOW)/final.gds \
		CHECK_CHAINS=$(GRADE_FLOW)/scan_chains.txt CHECK_SYNTH=$(GRADE_FLOW)/synth.v \
		CHECK_DESIGN=grade_133/design.json CHECK_START_DB=$(GRADE_FLOW)/floorplan.odb CHECK_START_BAND=none \
		CHECK_SDC_DIR=grade_133/sdc CHECK_READ_LEAD_NS=0.2

# hand-off views of the grade, written in its tree so that they take its constraints, and their
# read-back, which compares every pin of the grade's LEF with release 1.2's from the ECO level
.PHONY: handoff-grade handoff-check-grade
GRADE_HANDOFF := $(GRADE)/handoff

handoff-grade: grade-133
	$(grade_make) handoff HANDOFF_FLOW=build/flow HANDOFF=build/handoff

# release 1.2's LEF comes through its own target: a rule for that file here would replace the
# release's recipe inside handoff-edge-hold's sub-make, which would then call itself
handoff-check-grade: handoff-edge-hold
	$(MAKE) --no-print-directory handoff-check CHECK_HANDOFF=$(GRADE_HANDOFF) CHECK_HANDOFF_DB=$(GRADE_FLOW)/final.odb \
		CHECK_HANDOFF_OUT=build/handoff_check_grade CHECK_HANDOFF_REFERENCE_LEF=build/handoff_edge_hold/chert_ct.lef

# the mutant proofs on the grade's RTL (tests/formal/README.rst), in a copy of the tree with the
# filter harness given the edge-hold inputs (eco/edge_hold/formal.patch), then the grade's step
# numbers and invariants and a memory cover task on mutant 96 (grade_133/formal.patch)
GRADE_FORMAL := $(GRADE)/formal_tree
.PHONY: formal-grade
formal-grade: $(GRADE)/src/rtl_applied
	rm -rf $(GRADE_FORMAL) && mkdir -p $(GRADE_FORMAL)/tests/signoff
	cp -r $(GRADE)/src/rtl $(GRADE_FORMAL)/rtl
	cp -r tests/formal $(GRADE_FORMAL)/tests/
	cp tests/signoff/sg13g2_slgcp_1.v $(GRADE_FORMAL)/tests/signoff/
	patch -p1 -s -d $(GRADE_FORMAL) < eco/edge_hold/formal.patch
	patch -p1 -s -d $(GRADE_FORMAL) < grade_133/formal.patch
	cd $(GRADE_FORMAL) && tests/formal/run.sh fit_curvature filter_gate memory_cover memory_gate claim_spacing copy_tail

# the idle-count proof on the grade's camera interface (tests/formal/README.rst), in a tree of its
# own made as for formal-grade
GRADE_IDLE_FORMAL := $(GRADE)/formal_idle_tree
.PHONY: formal-grade-idle
formal-grade-idle: $(GRADE)/src/rtl_applied
	rm -rf $(GRADE_IDLE_FORMAL) && mkdir -p $(GRADE_IDLE_FORMAL)/tests/signoff
	cp -r $(GRADE)/src/rtl $(GRADE_IDLE_FORMAL)/rtl
	cp -r tests/formal $(GRADE_IDLE_FORMAL)/tests/
	cp tests/signoff/sg13g2_slgcp_1.v $(GRADE_IDLE_FORMAL)/tests/signoff/
	patch -p1 -s -d $(GRADE_IDLE_FORMAL) < eco/edge_hold/formal.patch
	patch -p1 -s -d $(GRADE_IDLE_FORMAL) < grade_133/formal.patch
	cd $(GRADE_IDLE_FORMAL) && tests/formal/run.sh idle_count
