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
GRADE_THREADS ?= 8
grade_make = $(MAKE) --no-print-directory -C $(GRADE_TREE) FLOW_THREADS=$(GRADE_THREADS) DESIGN_JSON=design.json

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
