# flagtail implementation: partition first, then the top on the partition's abstract.
# Stage targets are LEVEL-STAGE (lll_engine-place, flagtail-floorplan). A stage is redone when the
# content of one of its inputs changes.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 8
export FLOW_THREADS := $(THREADS)
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)

LEVELS := lll_engine flagtail
STAGES := synth floorplan pdn global_place place

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_ENGINE := $(sort $(wildcard rtl/engine/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
FLOW_COMMON := flow/config.tcl flow/open.tcl

.PHONY: all synth floorplan pdn global_place place abstract ci-flow \
        cts route finish clean FORCE $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) image cts route finish))

all: place

# Content signatures
# A stage depends on the signature of its inputs, which is rewritten only when their content changes.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Inputs of each stage
$(BUILD)/lll_engine/synth.inputs: $(RTL_COMMON) $(RTL_ENGINE) flow/synth.tcl flow/abc.script flow/config.tcl flow/lll_engine.tcl
$(BUILD)/flagtail/synth.inputs: $(RTL_COMMON) rtl/engine/lll_engine.sv $(RTL_TOP) flow/synth.tcl flow/abc.script flow/config.tcl flow/flagtail.tcl

define level_inputs
$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth.v flow/floorplan.tcl flow/$(1)_floorplan.tcl flow/tracks.tcl $(FLOW_COMMON) flow/$(1).tcl
$(BUILD)/$(1)/pdn.inputs: $(BUILD)/$(1)/floorplan.odb flow/pdn.tcl flow/$(1)_pdn.tcl $(FLOW_COMMON) flow/$(1).tcl
$(BUILD)/$(1)/global_place.inputs: $(BUILD)/$(1)/pdn.odb flow/global_place.tcl $(FLOW_COMMON) flow/$(1).tcl $(wildcard constraints/$(1)_*.sdc)
$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/global_place.odb flow/place.tcl $(FLOW_COMMON) flow/$(1).tcl $(wildcard constraints/$(1)_*.sdc)
endef
$(foreach level,$(LEVELS),$(eval $(call level_inputs,$(level))))

$(BUILD)/lll_engine/abstract.inputs: $(BUILD)/lll_engine/place.odb flow/abstract.tcl $(FLOW_COMMON) flow/lll_engine.tcl $(wildcard constraints/lll_engine_*.sdc)

# The top reads the partition's abstract from the floorplan on
ENGINE_VIEWS := $(BUILD)/lll_engine/lll_engine.lef $(BUILD)/lll_engine/lll_engine_slow.lib $(BUILD)/lll_engine/lll_engine_fast.lib $(BUILD)/lll_engine/lll_engine_typ.lib
$(BUILD)/flagtail/floorplan.inputs: $(ENGINE_VIEWS)
$(BUILD)/flagtail/pdn.inputs: $(ENGINE_VIEWS)
$(BUILD)/flagtail/global_place.inputs: $(ENGINE_VIEWS)
$(BUILD)/flagtail/place.inputs: $(ENGINE_VIEWS)

# Stages
$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

$(BUILD)/%/global_place.odb: $(BUILD)/%/global_place.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/global_place.tcl > $(@D)/global_place.log 2>&1 || { tail -20 $(@D)/global_place.log; exit 1; }

$(BUILD)/%/place.odb: $(BUILD)/%/place.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }

# Picture of a placed level
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/image.tcl
	BUILD_DIR=$(@D) $(OPENROAD) flow/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

# Partition abstract
# Each corner's Liberty is written in a session of its own, because with several corners loaded
# every view gets the slow corner's clock-to-output.
$(BUILD)/lll_engine/lll_engine.lef: $(BUILD)/lll_engine/abstract.inputs
	LEVEL=lll_engine BUILD_DIR=$(@D) VIEW=lef $(OPENROAD) flow/abstract.tcl > $(@D)/abstract_lef.log 2>&1 || { tail -20 $(@D)/abstract_lef.log; exit 1; }

$(BUILD)/lll_engine/lll_engine_%.lib: $(BUILD)/lll_engine/abstract.inputs
	LEVEL=lll_engine BUILD_DIR=$(@D) VIEW=$* $(OPENROAD) flow/abstract.tcl > $(@D)/abstract_$*.log 2>&1 || { tail -20 $(@D)/abstract_$*.log; exit 1; }

# Level and stage targets
$(foreach level,$(LEVELS),$(level)-synth): %-synth: $(BUILD)/%/synth.v
$(foreach level,$(LEVELS),$(level)-floorplan): %-floorplan: $(BUILD)/%/floorplan.odb
$(foreach level,$(LEVELS),$(level)-pdn): %-pdn: $(BUILD)/%/pdn.odb
$(foreach level,$(LEVELS),$(level)-global_place): %-global_place: $(BUILD)/%/global_place.odb
$(foreach level,$(LEVELS),$(level)-place): %-place: $(BUILD)/%/place.odb
	LEVEL=$* ODB=$(BUILD)/$*/place.odb $(OPENROAD) scripts/check_floorplan.tcl

$(foreach level,$(LEVELS),$(level)-image): %-image: $(BUILD)/%/place.png

synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
pdn: $(addsuffix -pdn,$(LEVELS))
global_place: $(addsuffix -global_place,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))
abstract: $(ENGINE_VIEWS)

# Later stages
$(foreach level,$(LEVELS),$(level)-cts $(level)-route $(level)-finish) cts route finish:
	@echo "$@: not yet"
	@exit 1

# Continuous integration: both syntheses and the partition through global placement
ci-flow: lll_engine-synth flagtail-synth lll_engine-global_place
	LEVEL=lll_engine ODB=$(BUILD)/lll_engine/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Test command of the README, run by CI: model tests, sign-off of the sources, flow to global placement,
# early sign-off of both levels and the floorplan check
SIGNOFF_CORES ?= 8

test: model-test bench-signoff ci-flow early-signoff

model-test:
	python3 -m pytest -q tests/model

bench-signoff:
	signoff run signoff/lll_engine.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/lll_engine.bench
	signoff run signoff/flagtail.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/flagtail.bench

early-signoff: lll_engine-global_place flagtail-synth
	signoff run signoff/lll_engine.toml -j $(SIGNOFF_CORES) --early $(BUILD)/lll_engine/global_place.odb --out $(BUILD)/signoff/lll_engine.early
	signoff run signoff/flagtail.toml -j $(SIGNOFF_CORES) --early $(BUILD)/flagtail/synth.v --out $(BUILD)/signoff/flagtail.early

.PHONY: test model-test bench-signoff early-signoff

clean:
	rm -rf $(BUILD)/lll_engine $(BUILD)/flagtail
