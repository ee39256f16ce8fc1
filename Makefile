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
STAGES := synth floorplan pdn global_place scan place cts route eco finish

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_ENGINE := $(sort $(wildcard rtl/engine/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
FLOW_COMMON := flow/config.tcl flow/open.tcl flow/rc_fit.tcl

.PHONY: all synth floorplan pdn global_place place abstract ci-flow \
        cts route finish clean FORCE $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) image))

all: place

# Content signatures
# A stage depends on the signature of its inputs, which is rewritten only when their content changes.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Inputs of each stage
$(BUILD)/lll_engine/synth.inputs: $(RTL_COMMON) $(RTL_ENGINE) flow/synth.tcl flow/config.tcl flow/lll_engine.tcl
$(BUILD)/flagtail/synth.inputs: $(RTL_COMMON) rtl/engine/lll_engine.sv $(RTL_TOP) flow/synth.tcl flow/config.tcl flow/flagtail.tcl

define level_inputs
$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth.v flow/floorplan.tcl flow/$(1)_floorplan.tcl flow/tracks.tcl $(FLOW_COMMON) flow/$(1).tcl
$(BUILD)/$(1)/pdn.inputs: $(BUILD)/$(1)/floorplan.odb flow/pdn.tcl flow/$(1)_pdn.tcl $(wildcard flow/$(1)_straps.tcl) $(FLOW_COMMON) flow/$(1).tcl
$(BUILD)/$(1)/global_place.inputs: $(BUILD)/$(1)/pdn.odb flow/global_place.tcl $(FLOW_COMMON) flow/$(1).tcl $(wildcard constraints/$(1)_*.sdc)
$(BUILD)/$(1)/scan.inputs: $(BUILD)/$(1)/global_place.odb flow/scan.tcl scripts/scan/scan_procs.tcl scripts/scan/check_chains.tcl $(FLOW_COMMON) flow/$(1).tcl
$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/scan.odb flow/place.tcl $(FLOW_COMMON) flow/$(1).tcl $(wildcard constraints/$(1)_*.sdc)
$(BUILD)/$(1)/cts.inputs: $(BUILD)/$(1)/place.odb flow/cts.tcl $(FLOW_COMMON) flow/$(1).tcl $(wildcard constraints/$(1)_*.sdc)
$(BUILD)/$(1)/route.inputs: $(BUILD)/$(1)/cts.odb flow/route.tcl $(FLOW_COMMON) flow/$(1).tcl $(wildcard constraints/$(1)_*.sdc)
$(BUILD)/$(1)/eco.inputs: $(BUILD)/$(1)/route.odb flow/eco.tcl flow/antenna.tcl flow/net_names.tcl $(FLOW_COMMON) flow/$(1).tcl $(wildcard constraints/$(1)_*.sdc)
$(BUILD)/$(1)/finish.inputs: $(BUILD)/$(1)/eco.odb flow/finish.tcl flow/net_names.tcl $(FLOW_COMMON) flow/$(1).tcl $(wildcard constraints/$(1)_*.sdc)
$(BUILD)/$(1)/gds.inputs: $(BUILD)/$(1)/final.odb flow/stream.py flow/config.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_inputs,$(level))))

# The partition's tree repair procs are sourced by its settings and used only at the tree stage
$(BUILD)/lll_engine/cts.inputs: flow/clock_balance.tcl

$(BUILD)/lll_engine/abstract.inputs: $(BUILD)/lll_engine/final.odb flow/abstract.tcl $(FLOW_COMMON) flow/lll_engine.tcl $(wildcard constraints/lll_engine_*.sdc) $(BUILD)/lll_engine/final.v $(BUILD)/lll_engine/final.spef \
  scripts/view_timing.tcl scripts/fit_liberty.py scripts/checks/check_views.py

# The top reads the partition's abstract from the floorplan on
ENGINE_VIEWS := $(BUILD)/lll_engine/lll_engine.lef $(BUILD)/lll_engine/lll_engine_slow.lib $(BUILD)/lll_engine/lll_engine_fast.lib $(BUILD)/lll_engine/lll_engine_typ.lib
$(BUILD)/flagtail/floorplan.inputs: $(ENGINE_VIEWS)
$(BUILD)/flagtail/pdn.inputs: $(ENGINE_VIEWS)
$(BUILD)/flagtail/global_place.inputs: $(ENGINE_VIEWS)
$(BUILD)/flagtail/scan.inputs: $(ENGINE_VIEWS) $(BUILD)/lll_engine/scan_chains.txt
$(BUILD)/flagtail/place.inputs: $(ENGINE_VIEWS)
$(BUILD)/flagtail/cts.inputs: $(ENGINE_VIEWS) $(BUILD)/lll_engine/lll_engine_slow_clock_latency.txt
$(BUILD)/flagtail/route.inputs: $(ENGINE_VIEWS)
$(BUILD)/flagtail/eco.inputs: $(ENGINE_VIEWS)
$(BUILD)/flagtail/finish.inputs: $(ENGINE_VIEWS)
$(BUILD)/flagtail/gds.inputs: $(BUILD)/lll_engine/final.gds

# Stages
$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

$(BUILD)/%/global_place.odb: $(BUILD)/%/global_place.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/global_place.tcl > $(@D)/global_place.log 2>&1 || { tail -20 $(@D)/global_place.log; exit 1; }

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/scan.tcl > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }

$(BUILD)/lll_engine/scan_chains.txt: $(BUILD)/lll_engine/scan.odb

$(BUILD)/%/place.odb: $(BUILD)/%/place.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }

$(BUILD)/%/route.odb: $(BUILD)/%/route.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }

$(BUILD)/%/final.odb: $(BUILD)/%/finish.inputs
	LEVEL=$* BUILD_DIR=$(@D) $(OPENROAD) flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }

# GDS of a routed level
KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_LEFS := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
KIT_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
LEVEL_LEFS_lll_engine := $(KIT_LEFS)
LEVEL_LEFS_flagtail := $(KIT_LEFS) $(abspath $(BUILD)/lll_engine/lll_engine.lef)
LEVEL_GDS_lll_engine := $(KIT_GDS)
LEVEL_GDS_flagtail := $(KIT_GDS) $(abspath $(BUILD)/lll_engine/final.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/gds.inputs
	klayout -zz -rd def_file=$(@D)/final.def -rd lefs="$(LEVEL_LEFS_$*)" -rd gds="$(LEVEL_GDS_$*)" \
	  -rd layer_map=$(KIT)/libs.tech/klayout/tech/sg13g2.map -rd top=$* -rd out=$@ -r flow/stream.py \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# Wire parasitics for the flow, fitted to the partition's routed layout and sign-off's extraction
# at the typical corner (flow/rc_fit.tcl is committed; this target writes it again)
rc-fit: $(BUILD)/lll_engine/final.def
	python3 scripts/fit_rc.py $< $(SIGNOFF_OUT)/lll_engine/parasitics/typ_1p20V_25C.spef flow/rc_fit.tcl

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
$(foreach level,$(LEVELS),$(level)-scan): %-scan: $(BUILD)/%/scan.odb
$(foreach level,$(LEVELS),$(level)-place): %-place: $(BUILD)/%/place.odb
	LEVEL=$* ODB=$(BUILD)/$*/place.odb $(OPENROAD) scripts/check_floorplan.tcl

$(foreach level,$(LEVELS),$(level)-image): %-image: $(BUILD)/%/place.png

synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
pdn: $(addsuffix -pdn,$(LEVELS))
global_place: $(addsuffix -global_place,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))
abstract: $(ENGINE_VIEWS)

# Written with the slow view
$(BUILD)/lll_engine/lll_engine_slow_clock_latency.txt: $(BUILD)/lll_engine/lll_engine_slow.lib ;

$(foreach level,$(LEVELS),$(level)-cts): %-cts: $(BUILD)/%/cts.odb
$(foreach level,$(LEVELS),$(level)-route): %-route: $(BUILD)/%/route.odb
$(foreach level,$(LEVELS),$(level)-eco): %-eco: $(BUILD)/%/eco.odb
$(foreach level,$(LEVELS),$(level)-finish): %-finish: $(BUILD)/%/final.odb $(BUILD)/%/final.gds

cts: $(addsuffix -cts,$(LEVELS))
route: $(addsuffix -route,$(LEVELS))
finish: $(addsuffix -finish,$(LEVELS))

# Continuous integration: both syntheses and the partition through scan stitching
ci-flow: lll_engine-synth flagtail-synth lll_engine-scan
	LEVEL=lll_engine ODB=$(BUILD)/lll_engine/scan.odb $(OPENROAD) scripts/check_floorplan.tcl

# Test command of the README, run by CI: model tests, sign-off of the sources, flow to global placement,
# early sign-off of both levels and the floorplan check
SIGNOFF_CORES ?= 8

test: model-test bench-signoff own-checks formal bist-faults ci-flow early-signoff

# Own function checks: four-state reset, crossing-register resets, virus activity, three-lane throughput
own-checks: lll_engine-synth flagtail-synth
	python3 scripts/checks/reset_x.py
	python3 scripts/checks/crossing_resets.py
	python3 scripts/checks/crossing_resets.py --level lll_engine
	python3 scripts/checks/virus_activity.py
	python3 scripts/checks/three_lanes.py

# Scan-shift simulation of a level's netlist (NETLIST, default the final one)
scan-sim-lll_engine: $(BUILD)/lll_engine/scan.odb
	THREADS=$(THREADS) SCAN_WORK=$(BUILD)/lll_engine/scan_sim scripts/scan/run.sh lll_engine \
	  $(or $(NETLIST),$(BUILD)/lll_engine/final.v) $(BUILD)/lll_engine/scan_chains.txt

scan-sim-flagtail: $(BUILD)/flagtail/scan.odb
	THREADS=$(THREADS) SCAN_WORK=$(BUILD)/flagtail/scan_sim scripts/scan/run.sh flagtail \
	  $(or $(NETLIST),$(BUILD)/flagtail/final.v) $(BUILD)/flagtail/scan_chains.txt $(BUILD)/lll_engine/final.v

model-test:
	python3 -m pytest -q tests/model

bench-signoff:
	signoff run signoff/lll_engine.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/lll_engine.bench
	signoff run signoff/flagtail.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/flagtail.bench

early-signoff: lll_engine-global_place flagtail-synth
	signoff run signoff/lll_engine.toml -j $(SIGNOFF_CORES) --early $(BUILD)/lll_engine/global_place.odb --out $(BUILD)/signoff/lll_engine.early
	signoff run signoff/flagtail.toml -j $(SIGNOFF_CORES) --early $(BUILD)/flagtail/synth.v --out $(BUILD)/signoff/flagtail.early

.PHONY: rc-fit test model-test bench-signoff early-signoff own-checks scan-sim-lll_engine scan-sim-flagtail

clean:
	rm -rf $(BUILD)/lll_engine $(BUILD)/flagtail

# Sign-off
# Both levels from their sources to GDS, the sign-off command on each, then the project's own
# measurements on sign-off's final netlists and parasitics. Every step runs, and the target fails
# at the end if any of them failed.
SIGNOFF_OUT := $(BUILD)/signoff
CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
MODES := func shift mbist

# The partition's sign-off runs beside the top's flow, which needs only the partition's abstract.
# Each step's end is stamped in $(SIGNOFF_OUT)/wall_times.txt (seconds since the epoch).
PARTITION_SIGNOFF_CORES ?= 6

signoff:
	@failed=0; mkdir -p $(SIGNOFF_OUT); times=$(SIGNOFF_OUT)/wall_times.txt; \
	stamp() { echo "$$(date +%s) $$1" >> $$times; }; \
	: > $$times; stamp start; \
	$(MAKE) --no-print-directory lll_engine-finish abstract || exit 1; stamp partition_flow; \
	( signoff run signoff/lll_engine.toml -j $(PARTITION_SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/lll_engine \
	    > $(SIGNOFF_OUT)/lll_engine.log 2>&1; echo $$? > $(SIGNOFF_OUT)/lll_engine.status; \
	  stamp partition_signoff ) & partition=$$!; \
	$(MAKE) --no-print-directory flagtail-finish || failed=1; stamp top_flow; \
	wait $$partition; cat $(SIGNOFF_OUT)/lll_engine.log; \
	[ "$$(cat $(SIGNOFF_OUT)/lll_engine.status)" = 0 ] || failed=1; \
	signoff run signoff/flagtail.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/flagtail || failed=1; \
	stamp top_signoff; \
	$(MAKE) --no-print-directory measurements || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	$(MAKE) --no-print-directory scan-sim-lll_engine NETLIST=$(SIGNOFF_OUT)/lll_engine/layout/final.v || failed=1; \
	$(MAKE) --no-print-directory scan-sim-flagtail NETLIST=$(SIGNOFF_OUT)/flagtail/layout/final.v || failed=1; \
	stamp own_checks; \
	$(MAKE) --no-print-directory handoff || failed=1; \
	$(MAKE) --no-print-directory handoff-checks || failed=1; \
	$(MAKE) --no-print-directory ir-maps || failed=1; \
	stamp handoff; \
	$(MAKE) --no-print-directory bist-final || failed=1; \
	stamp bist_final; \
	exit $$failed

# Own measurements: clock insertion, skew and slew at each level, flat timing across the hierarchy,
# the stacked IR drop, the TopMetal2 spacing rule and antennas across the partition edge
measurements:
	@failed=0; \
	for pair in $(CORNER_NAMES); do corner=$${pair%%:*}; name=$${pair#*:}; \
	  for mode in $(MODES); do \
	    LEVEL=lll_engine MODE=$$mode CORNER=$$corner NETLIST=$(SIGNOFF_OUT)/lll_engine/layout/final.v \
	      PARASITICS=$(SIGNOFF_OUT)/lll_engine/parasitics/$$name.spef \
	      sta -threads 3 -exit -no_init -no_splash scripts/clock_tree.tcl || failed=1; \
	    LEVEL=flagtail MODE=$$mode CORNER=$$corner NETLIST=$(SIGNOFF_OUT)/flagtail/layout/final.v \
	      PARASITICS=$(SIGNOFF_OUT)/flagtail/parasitics/$$name.spef \
	      PARTITION_NETLIST=$(SIGNOFF_OUT)/lll_engine/layout/final.v \
	      PARTITION_SPEF=$(SIGNOFF_OUT)/lll_engine/parasitics/$$name.spef \
	      sta -threads 3 -exit -no_init -no_splash scripts/clock_tree.tcl || failed=1; \
	  done; \
	done; \
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do corner=$${pair%%:*}; name=$${pair#*:}; \
	  for mode in $(MODES); do \
	    MODE=$$mode CORNER=$$corner TOP_NETLIST=$(SIGNOFF_OUT)/flagtail/layout/final.v \
	      PARASITICS=$(SIGNOFF_OUT)/flagtail/parasitics/$$name.spef \
	      PARTITION_NETLIST=$(SIGNOFF_OUT)/lll_engine/layout/final.v \
	      PARTITION_SPEF=$(SIGNOFF_OUT)/lll_engine/parasitics/$$name.spef \
	      sta -threads 3 -exit -no_init -no_splash scripts/flat_timing.tcl || failed=1; \
	  done; \
	done; \
	python3 scripts/ir_stack.py $(SIGNOFF_OUT)/flagtail/ir $(SIGNOFF_OUT)/lll_engine/ir || failed=1; \
	python3 scripts/check_tm2_spacing.py $(BUILD)/flagtail/final.gds || failed=1; \
	python3 scripts/checks/strict_antenna.py $(BUILD)/flagtail/final.gds flagtail $(SIGNOFF_OUT)/strict_antenna || failed=1; \
	exit $$failed

.PHONY: signoff measurements

# IR maps before and after the grid fixes
include flow/ir_maps.mk

# Hand-off views and their checks
include flow/handoff.mk

# Proofs on the sequencer and the fault-injection bench of memory BIST
include tests/formal/formal.mk
