# Sorachi-ECC build
#
# Each stage of a level leaves a checkpoint in build/LEVEL/ and is run again
# only when the content of its inputs changes: its .sum file holds their
# hashes and is rewritten only when they differ.

include tools/tools.mk

SHELL := /bin/bash
BUILD := build
PARTITION := subchannel
BLOCK := sorachi_ecc
LEVELS := $(PARTITION) $(BLOCK)

# RTL of each level
subchannel_SOURCES := rtl/sorachi_pkg.sv rtl/reset_sync.sv rtl/lib/clock_gate.sv \
	$(sort $(wildcard rtl/sc_*.sv)) rtl/subchannel.sv
sorachi_ecc_SOURCES := rtl/sorachi_pkg.sv rtl/reset_sync.sv $(sort $(wildcard rtl/lib/*.sv)) \
	rtl/clock_gen.sv rtl/reg_block.sv $(sort $(wildcard rtl/pc_*.sv)) rtl/subchannel.sv rtl/sorachi_ecc.sv
subchannel_CLOCKS := clk_dfi clk_par
sorachi_ecc_CLOCKS := clk_dfi scan_clk

# The partition is a hardened block at the top, built on its final views
PARTITION_VIEWS := $(BUILD)/$(PARTITION)/views/$(PARTITION).lef \
	$(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.lib \
	$(BUILD)/$(PARTITION)/views/$(PARTITION)_fast.lib \
	$(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.arrival \
	$(BUILD)/$(PARTITION)/views/$(PARTITION)_fast.arrival
subchannel_BOXES :=
subchannel_BOX_LIBS :=
sorachi_ecc_BOXES := $(PARTITION)
sorachi_ecc_BOX_LIBS := $(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.lib

COMMON := flow/settings.tcl

# The SRAMs' Liberty, which the top's equivalence check reads
SRAM_LIBS := $(shell tclsh <<< 'source flow/settings.tcl; puts $$sram_libs')

# Stage inputs, the stage before first
synth_INPUTS = $($(1)_SOURCES) tools/synth.tcl $(COMMON) constraints/$(1)_func.sdc $($(1)_BOX_LIBS)
LAYOUT_COMMON := $(COMMON) tools/checks.tcl
MODES = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
VIEWS = $(if $(filter $(BLOCK),$(1)),$(PARTITION_VIEWS))
BLOCK_GDS = $(if $(filter $(BLOCK),$(1)),$(BUILD)/$(PARTITION)/final.gds)

floorplan_INPUTS = $(BUILD)/$(1)/synth/$(1).v flow/floorplan_$(1).tcl flow/pins.tcl $(LAYOUT_COMMON) \
	constraints/$(1)_func.sdc $(call VIEWS,$(1))
scan_INPUTS = $(BUILD)/$(1)/floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON) $(call VIEWS,$(1))
pdn_INPUTS = $(BUILD)/$(1)/scan.odb flow/pdn_$(1).tcl $(LAYOUT_COMMON) $(call VIEWS,$(1))
global_place_INPUTS = $(BUILD)/$(1)/pdn.odb flow/global_place.tcl flow/timing.tcl $(LAYOUT_COMMON) constraints/$(1)_func.sdc $(call VIEWS,$(1))
scan_stitch_INPUTS = $(BUILD)/$(1)/global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON) constraints/$(1)_func.sdc $(call VIEWS,$(1))
place_INPUTS = $(BUILD)/$(1)/scan_stitch.odb flow/detail_place.tcl flow/closure_$(1).tcl flow/timing.tcl $(LAYOUT_COMMON) constraints/$(1)_func.sdc $(call VIEWS,$(1))
cts_INPUTS = $(BUILD)/$(1)/place.odb flow/cts.tcl flow/closure_$(1).tcl flow/trees_$(1).tcl flow/timing.tcl $(LAYOUT_COMMON) $(MODES) $(call VIEWS,$(1))
route_INPUTS = $(BUILD)/$(1)/cts.odb flow/route.tcl $(wildcard tools/hooks_$(1).tcl) flow/closure_$(1).tcl flow/timing.tcl $(LAYOUT_COMMON) $(MODES) $(call VIEWS,$(1))
eco_INPUTS = $(BUILD)/$(1)/route.odb flow/eco.tcl $(wildcard flow/eco_clocks_$(1).tcl) flow/closure_$(1).tcl flow/timing.tcl $(LAYOUT_COMMON) $(MODES) $(call VIEWS,$(1))
gds_INPUTS = $(BUILD)/$(1)/final.def flow/gds.py $(COMMON) $(call VIEWS,$(1)) $(call BLOCK_GDS,$(1))
VIEW_LIBS = $(if $(filter $(BLOCK),$(1)),$(BUILD)/$(PARTITION)/views/$(PARTITION)_typical.lib)
views_INPUTS = $(BUILD)/$(1)/final.odb flow/views.tcl $(LAYOUT_COMMON) $(MODES) $(call VIEWS,$(1)) $(call VIEW_LIBS,$(1))
view_check_INPUTS = $(foreach corner,slow fast typical,$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
	$(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/synth/$(1).v \
	$(BUILD)/$(1)/views/$(1).lef $(foreach corner,slow fast typical,$(BUILD)/$(1)/views/$(1)_$(corner).spef) \
	$(BUILD)/$(1)/views/$(1)_func.sdc $(BUILD)/$(1)/views/$(1)_shift.sdc $(BUILD)/$(1)/final.def \
	flow/view_check.tcl flow/view_files.py $(COMMON) $(MODES) $($(1)_SOURCES) tools/equivalence.sh \
	$(call VIEWS,$(1)) $(call VIEW_LIBS,$(1))
equivalence_INPUTS = $(BUILD)/$(1)/$(1).stitched.v $(BUILD)/$(1)/synth/$(1).v $($(1)_SOURCES) tools/equivalence.sh
check_INPUTS = $(BUILD)/$(1)/scan_stitch.odb $(BUILD)/$(1)/scan_chains.txt flow/check_floorplan.tcl $(LAYOUT_COMMON) $(call VIEWS,$(1))

# Stage recipes
synth_RECIPE = $(call synthesize,$(1),$(BUILD)/$(1)/synth,constraints/$(1)_func.sdc,$($(1)_BOXES),$($(1)_BOX_LIBS),$($(1)_SOURCES))
floorplan_RECIPE = $(call layout,$(1),floorplan,flow/floorplan_$(1).tcl,$(BUILD)/$(1)/logs/floorplan.log)
scan_RECIPE = $(call layout,$(1),scan,flow/scan_swap.tcl,$(BUILD)/$(1)/logs/scan.log)
pdn_RECIPE = $(call layout,$(1),pdn,flow/pdn_$(1).tcl,$(BUILD)/$(1)/logs/pdn.log)
global_place_RECIPE = $(call layout,$(1),global_place,flow/global_place.tcl,$(BUILD)/$(1)/logs/global_place.log)
scan_stitch_RECIPE = $(call layout,$(1),scan_stitch,flow/scan_stitch.tcl,$(BUILD)/$(1)/logs/scan_stitch.log)
place_RECIPE = $(call layout,$(1),place,flow/detail_place.tcl,$(BUILD)/$(1)/logs/place.log)
cts_RECIPE = $(call layout,$(1),cts,flow/cts.tcl,$(BUILD)/$(1)/logs/cts.log)
route_RECIPE = $(call layout,$(1),route,flow/route.tcl,$(BUILD)/$(1)/logs/route.log)
eco_RECIPE = $(call layout,$(1),eco,flow/eco.tcl,$(BUILD)/$(1)/logs/eco.log)

# The GDS is streamed and merged with KLayout
PYTHON_EXE ?= python3
define gds_RECIPE
	DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD)/$(1)) $(PYTHON_EXE) flow/gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 \
		|| { tail -5 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	grep '^gds:' $(BUILD)/$(1)/logs/gds.log
endef

# Each corner's timing view comes from a session of its own
define views_RECIPE
$(call layout,$(1),views,flow/views.tcl,$(BUILD)/$(1)/logs/views_slow.log,CORNER=slow)
$(call layout,$(1),views,flow/views.tcl,$(BUILD)/$(1)/logs/views_fast.log,CORNER=fast)
$(call layout,$(1),views,flow/views.tcl,$(BUILD)/$(1)/logs/views_typical.log,CORNER=typical)
endef
# Each view check: the abstract and parasitics against the routed database,
# the timing models and constraints against its timing, a session a corner,
# and the netlist against the RTL
define view_check_RECIPE
	$(PYTHON_EXE) flow/view_files.py --design $(1) --lef $(BUILD)/$(1)/views/$(1).lef --def $(BUILD)/$(1)/final.def \
		--spef $(foreach corner,slow fast typical,$(BUILD)/$(1)/views/$(1)_$(corner).spef) \
		--final-spef $(BUILD)/$(1)/final.spef > $(BUILD)/$(1)/logs/view_files.log 2>&1 \
		|| { grep FAIL $(BUILD)/$(1)/logs/view_files.log | tail -20; exit 1; }
	grep -E '^view_files: [0-9]|PASS' $(BUILD)/$(1)/logs/view_files.log
$(call layout,$(1),views,flow/view_check.tcl,$(BUILD)/$(1)/logs/view_check_slow.log,CORNER=slow)
$(call layout,$(1),views,flow/view_check.tcl,$(BUILD)/$(1)/logs/view_check_fast.log,CORNER=fast)
$(call layout,$(1),views,flow/view_check.tcl,$(BUILD)/$(1)/logs/view_check_typical.log,CORNER=typical)
$(call equivalence,$(1),$(BUILD)/$(1)/view_equivalence,$(BUILD)/$(1)/views/$(1).v,$(BUILD)/$(1)/synth/stages,$($(1)_CLOCKS),$($(1)_SOURCES),$($(1)_BOXES),$(if $($(1)_BOXES),$(SRAM_LIBS)))
endef
equivalence_RECIPE = $(call equivalence,$(1),$(BUILD)/$(1)/equivalence,$(BUILD)/$(1)/$(1).stitched.v,$(BUILD)/$(1)/synth/stages,$($(1)_CLOCKS),$($(1)_SOURCES))
check_RECIPE = $(call layout,$(1),check,flow/check_floorplan.tcl,$(BUILD)/$(1)/logs/check_floorplan.log)

# One stage of one level: $(call stage,LEVEL,STAGE,STAGE_BEFORE)
define stage
$(BUILD)/$(1)/$(2).sum: $(if $(3),$(BUILD)/$(1)/$(3).done) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $$(call $(2)_INPUTS,$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).sum
	@echo "== $(1) $(2)"
	@date +%s > $$@.start
	$$(call $(2)_RECIPE,$(1))
	@echo "$(1) $(2) $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s" | tee -a $(BUILD)/$(1)/times.txt
	@rm -f $$@.start
	@touch $$@
endef

FLOW_STAGES := synth:: floorplan:synth scan:floorplan pdn:scan global_place:pdn scan_stitch:global_place \
	place:scan_stitch cts:place route:cts eco:route gds:eco
$(foreach level,$(LEVELS),$(foreach pair,$(FLOW_STAGES),\
	$(eval $(call stage,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),views,eco)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),view_check,views)))
$(eval $(call stage,$(PARTITION),equivalence,scan_stitch))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),check,scan_stitch)))

# The top reads the partition's final views and merges its GDS
$(BUILD)/$(BLOCK)/synth.sum: $(BUILD)/$(PARTITION)/views.done
$(BUILD)/$(BLOCK)/gds.sum: $(BUILD)/$(PARTITION)/gds.done
$(BUILD)/$(BLOCK)/views.sum: $(BUILD)/$(PARTITION)/views.done

# Targets by stage and level
STAGES := synth floorplan scan pdn global_place scan_stitch place cts route eco gds
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
	$(eval $(stage)-$(level): $(BUILD)/$(level)/$(stage).done)))
$(foreach level,$(LEVELS),$(eval views-$(level): $(BUILD)/$(level)/views.done))
$(foreach level,$(LEVELS),$(eval view-check-$(level): $(BUILD)/$(level)/view_check.done))

# Hand-off views of both levels, each checked, with their GDS
views: $(foreach level,$(LEVELS),$(BUILD)/$(level)/gds.done $(BUILD)/$(level)/view_check.done)
equivalence-$(PARTITION): $(BUILD)/$(PARTITION)/equivalence.done
$(foreach level,$(LEVELS),$(eval check-$(level): $(BUILD)/$(level)/check.done))

# Continuous integration: the partition through global placement and
# stitching, its equivalence to the RTL and the floorplan check
ci-flow: $(BUILD)/$(PARTITION)/equivalence.done $(BUILD)/$(PARTITION)/check.done

# Layout pictures for the documents
PICTURES := $(LEVELS:%=doc/images/%.png)
pictures: $(PICTURES)
doc/images/%.png: $(BUILD)/%/eco.done flow/picture.tcl
	DESIGN=$* BUILD_DIR=$(abspath $(BUILD)/$*) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
		|| { tail -5 $(BUILD)/$*/logs/picture.log; exit 1; }

# Project checks on the routed levels: SLVT share, utilization and channels
check-final-$(PARTITION): $(BUILD)/$(PARTITION)/eco.done flow/check_final.tcl
	$(call layout,$(PARTITION),check_final,flow/check_final.tcl,$(BUILD)/$(PARTITION)/logs/check_final.log)
check-final-$(BLOCK): $(BUILD)/$(BLOCK)/eco.done $(BUILD)/$(PARTITION)/eco.done flow/check_final.tcl
	$(call layout,$(BLOCK),check_final,flow/check_final.tcl,$(BUILD)/$(BLOCK)/logs/check_final.log)

# Flat timing of the block, insertion delay and skew, one session a mode
# and corner, two at a time
FLAT_DIR := $(BUILD)/$(BLOCK)/flat
FLAT_INPUTS := $(BUILD)/$(BLOCK)/eco.done $(BUILD)/$(PARTITION)/views.done flow/flat_timing.tcl \
	$(COMMON) $(call MODES,$(BLOCK))
$(FLAT_DIR)/%.done: $(FLAT_INPUTS)
	$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_DIR)/$*.log,FLAT_DIR=$(abspath $(FLAT_DIR)))
	@touch $@
flat-timing: $(FLAT_DIR)/func_slow.done $(FLAT_DIR)/shift_slow.done .WAIT \
	$(FLAT_DIR)/func_fast.done $(FLAT_DIR)/shift_fast.done

# Static IR drop feed points of the top, from its routed grid
bumps: $(BUILD)/$(BLOCK)/eco.done flow/bumps.py
	$(PYTHON_EXE) flow/bumps.py --def $(BUILD)/$(BLOCK)/final.def --out signoff/$(BLOCK).bumps.toml > /dev/null

# Sign-off of both levels, the partition's beside the top's flow, the top's
# after it, since two whole runs together can exhaust the memory; then the
# project's own scripts and the checked hand-off views. Each sign-off run
# writes its figures to runs/signoff.csv, against which the next one is
# compared.
OWN_CHECKS := scan-shift-$(PARTITION) scan-shift-$(BLOCK) four-state gate-sim-$(PARTITION) gate-sim-$(BLOCK) \
	check-final-$(PARTITION) check-final-$(BLOCK) flat-timing views
signoff-$(PARTITION): $(BUILD)/$(PARTITION)/gds.done
	signoff run signoff/$(PARTITION).toml -j 4 --record
signoff-$(BLOCK): $(BUILD)/$(BLOCK)/gds.done
	signoff run signoff/$(BLOCK).toml -j 8 --record
signoff:
	$(MAKE) --no-print-directory -k -j 2 signoff-$(PARTITION) $(BUILD)/$(BLOCK)/gds.done; status=$$?; \
	{ test -f $(BUILD)/$(BLOCK)/gds.done && signoff run signoff/$(BLOCK).toml -j 8 --record; } || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	exit $$status

clean-%:
	rm -rf $(BUILD)/$*

FORCE:

.PHONY: FORCE ci-flow views signoff-$(PARTITION) signoff-$(BLOCK) $(foreach level,$(LEVELS),views-$(level) view-check-$(level)) equivalence-$(PARTITION) pictures signoff bumps flat-timing \
	check-final-$(PARTITION) check-final-$(BLOCK) $(foreach level,$(LEVELS),check-$(level)) \
	$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(stage)-$(level)))
.DELETE_ON_ERROR:

include ci.mk
