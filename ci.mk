# Checks run by continuous integration and by hand

UNIT_BENCHES := $(patsubst tb/unit/%.f,%,$(wildcard tb/unit/*_tb.f))

# Reference model self-test
model-test:
	python3 model/test_model.py

# Unit benches, each in four states
unit: $(UNIT_BENCHES:%=unit-%)
$(UNIT_BENCHES:%=unit-%): unit-%:
	tools/unit_bench.sh tb/unit/$*.f $* $(BUILD)/unit/$*

# Block bench and design rules on both levels, coverage and mutants on the block
signoff-function-$(BLOCK):
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants
signoff-function-$(PARTITION):
	signoff run signoff/$(PARTITION).toml --only lock,design,bench

# Constraints and taps before routing
early-$(PARTITION): $(BUILD)/$(PARTITION)/scan_stitch.done
	signoff run signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/scan_stitch.def
early-$(BLOCK): $(BUILD)/$(BLOCK)/synth.done
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/$(BLOCK)/synth/$(BLOCK).v

# Scan shift through every chain, and unknown outputs after reset
scan-shift-$(PARTITION): $(BUILD)/$(PARTITION)/scan_stitch.done
	tools/scan_shift.sh $(BUILD)/$(PARTITION)/$(PARTITION).stitched.v $(BUILD)/$(PARTITION)/scan_chains.txt $(BUILD)/dft/scan_shift
scan-shift-$(BLOCK): $(BUILD)/$(PARTITION)/scan_stitch.done $(BUILD)/$(BLOCK)/scan_stitch.done
	tools/scan_shift.sh --top $(BUILD)/$(BLOCK)/$(BLOCK).stitched.v $(BUILD)/$(BLOCK)/scan_chains.txt \
		$(BUILD)/$(PARTITION)/$(PARTITION).stitched.v $(BUILD)/$(PARTITION)/scan_chains.txt $(BUILD)/dft/scan_shift_$(BLOCK)
four-state:
	tools/four_state.sh $(BUILD)/dft/four_state
	tools/four_state.sh --partition rtl $(BUILD)/dft/four_state_partition

# Block bench on the routed netlists: every run, with the clean read latency
gate-sim-$(PARTITION): $(BUILD)/$(PARTITION)/views.done
	tools/gate_sim.sh --partition $(BUILD)/$(PARTITION)/views/$(PARTITION).v --every-run $(BUILD)/gatesim/$(PARTITION)
gate-sim-$(BLOCK): $(BUILD)/$(PARTITION)/views.done $(BUILD)/$(BLOCK)/eco.done
	tools/gate_sim.sh --partition $(BUILD)/$(PARTITION)/views/$(PARTITION).v \
		--top-layout $(BUILD)/$(BLOCK)/final.odb --every-run $(BUILD)/gatesim/$(BLOCK)

# Murphi models (outside CI: they take several minutes)
model:
	$(MAKE) -C model murphi

# Two lanes side by side: the benches and design rules, which build nothing,
# and the flow of the partition up to its views for the block's early run
CI_FUNCTION := model-test unit four-state signoff-function-$(BLOCK) signoff-function-$(PARTITION)
CI_LAYOUT := ci-flow scan-shift-$(PARTITION) early-$(PARTITION) early-$(BLOCK)

ci:
	@bash scripts/ci.sh "$(CI_FUNCTION)" "$(CI_LAYOUT)"

.PHONY: model-test unit $(UNIT_BENCHES:%=unit-%) signoff-function-$(BLOCK) signoff-function-$(PARTITION) \
	early-$(PARTITION) early-$(BLOCK) scan-shift-$(PARTITION) scan-shift-$(BLOCK) gate-sim-$(PARTITION) \
	gate-sim-$(BLOCK) four-state model ci
