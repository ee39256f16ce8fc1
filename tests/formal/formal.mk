# Proofs on eng_sequencer, and the fault-injection bench of memory BIST
# sby exits with 0 only on PASS, so a counterexample, an undecided proof or the time limit fails.
FORMAL_PROOFS := sequencer_lanes sequencer_mu sequencer_queued sequencer_rot_idle sequencer_queued_j sequencer_lane_pairs \
  sequencer_corner_b

formal: $(addprefix formal-,$(FORMAL_PROOFS))

$(addprefix formal-,$(FORMAL_PROOFS)): formal-%: tests/formal/%.sby tests/formal/%.sv rtl/engine/eng_sequencer.sv
	mkdir -p $(BUILD)/formal
	timeout 1800 sby -f -d $(BUILD)/formal/$* tests/formal/$*.sby

bist-faults:
	tests/bist/run.sh rtl

# The same bench on sign-off's final netlists of both levels, timed by SDF from sign-off's parasitics
BIST_CORNERS := slow fast

bist-final: $(addprefix bist-final-,$(BIST_CORNERS))

$(addprefix bist-final-,$(BIST_CORNERS)): bist-final-%:
	TOP_NETLIST=$(BUILD)/signoff/flagtail/layout/final.v PARTITION_NETLIST=$(BUILD)/signoff/lll_engine/layout/final.v \
	  TOP_SPEF_DIR=$(BUILD)/signoff/flagtail/parasitics PARTITION_SPEF_DIR=$(BUILD)/signoff/lll_engine/parasitics \
	  tests/bist/run.sh -o $(BUILD)/bist_fault/final_$* -c $* final

.PHONY: formal bist-faults bist-final $(addprefix bist-final-,$(BIST_CORNERS)) $(addprefix formal-,$(FORMAL_PROOFS))
