# IR maps at virus power, before and after the grid fixes
# After: sign-off's own ir check of both levels from `make signoff`. Before: the same check on the
# top's finished layout with its route-2 grid redrawn (flow/grid_before.tcl). The partition's grid
# has not changed since its first run, so it has no before map.
# Each step waits on the sign-off report of its level and not on the layout, so that this target
# never starts the flow. Run `make signoff` first.

IR_MAPS := $(BUILD)/ir_maps
GRID_BEFORE := $(BUILD)/flagtail_grid_before
GRID_BEFORE_IR := $(SIGNOFF_OUT)/flagtail_grid_before/ir

$(GRID_BEFORE)/final.odb: $(SIGNOFF_OUT)/flagtail/report.json flow/grid_before.tcl $(FLOW_COMMON) flow/flagtail.tcl
	@mkdir -p $(@D)
	LEVEL=flagtail BUILD_DIR=$(BUILD)/flagtail GRID_IN=$(BUILD)/flagtail/final.odb GRID_OUT=$@ $(OPENROAD) flow/grid_before.tcl \
	  > $(@D)/grid.log 2>&1 || { tail -20 $(@D)/grid.log; exit 1; }

# The old grid misses the top's share by far, so the run's verdict is not the target's. Its
# voltage files are: the run empties its folder first, and a run that stopped leaves none.
$(GRID_BEFORE_IR)/VDD.voltage.csv: $(GRID_BEFORE)/final.odb signoff/flagtail_grid_before.toml
	-signoff run signoff/flagtail_grid_before.toml --only ir -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/flagtail_grid_before
	test -s $(GRID_BEFORE_IR)/VDD.voltage.csv && test -s $(GRID_BEFORE_IR)/VSS.voltage.csv

$(IR_MAPS)/%_regions.csv: $(SIGNOFF_OUT)/%/report.json scripts/ir_regions.tcl
	@mkdir -p $(@D)
	ODB=$(BUILD)/$*/final.odb REGIONS=$@ $(OPENROAD) scripts/ir_regions.tcl > $(IR_MAPS)/$*_regions.log 2>&1 \
	  || { tail -20 $(IR_MAPS)/$*_regions.log; exit 1; }

ir-maps: $(IR_MAPS)/lll_engine_regions.csv $(IR_MAPS)/flagtail_regions.csv $(GRID_BEFORE_IR)/VDD.voltage.csv
	python3 scripts/ir_maps.py --level lll_engine --share 0.7 --pixels 3 --out $(IR_MAPS) \
	  --regions $(IR_MAPS)/lll_engine_regions.csv \
	  --map after VDD $(SIGNOFF_OUT)/lll_engine/ir/VDD.voltage.csv \
	  --map after VSS $(SIGNOFF_OUT)/lll_engine/ir/VSS.voltage.csv \
	  --caption after "present grid"
	python3 scripts/ir_maps.py --level flagtail --share 0.9 --pixels 2 --log-from 0.1 --out $(IR_MAPS) \
	  --regions $(IR_MAPS)/flagtail_regions.csv --partition-regions $(IR_MAPS)/lll_engine_regions.csv \
	  --map after VDD $(SIGNOFF_OUT)/flagtail/ir/VDD.voltage.csv \
	  --map after VSS $(SIGNOFF_OUT)/flagtail/ir/VSS.voltage.csv \
	  --map before VDD $(GRID_BEFORE_IR)/VDD.voltage.csv \
	  --map before VSS $(GRID_BEFORE_IR)/VSS.voltage.csv \
	  --caption after "present grid" --caption before "route-2 grid on the same layout"
	python3 scripts/ir_stack.py $(SIGNOFF_OUT)/flagtail/ir $(SIGNOFF_OUT)/lll_engine/ir --power-scale 1.25

.PHONY: ir-maps
