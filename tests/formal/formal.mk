# Proofs on eng_sequencer, and the fault-injection bench of memory BIST on the RTL
# sby exits with 0 only on PASS, so a counterexample, an undecided proof or the time limit fails.
FORMAL_PROOFS := sequencer_lanes sequencer_mu sequencer_queued sequencer_rot_idle

formal: $(addprefix formal-,$(FORMAL_PROOFS))

$(addprefix formal-,$(FORMAL_PROOFS)): formal-%: tests/formal/%.sby tests/formal/%.sv rtl/engine/eng_sequencer.sv
	mkdir -p $(BUILD)/formal
	timeout 900 sby -f -d $(BUILD)/formal/$* tests/formal/$*.sby

bist-faults:
	tests/bist/run.sh rtl

.PHONY: formal bist-faults $(addprefix formal-,$(FORMAL_PROOFS))
