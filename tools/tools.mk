# Synthesis, layout and equivalence tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# Versions, which every stage's input sum includes
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# Synthesis: $(call synthesize,TOP,OUT_DIR,SDC,BLACK_BOXES,BOX_LIBS,SOURCES)
# The run record makes the exit code tell whether the run ended cleanly.
define synthesize
	mkdir -p $(2)
	gatesyn --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" $(6) > $(2)/synth.log 2>&1 \
		|| { tail -20 $(2)/synth.log; exit 1; }
	grep -E '^synth:|FLOW-040' $(2)/synth.log
endef

# Layout stage: $(call layout,LEVEL,STAGE,SCRIPT,LOG[,VARIABLES])
# Under --no-guess a constraint that matches nothing, an unconstrained
# endpoint or an unconnected supply ends the stage with an error, and the
# checks that tools/checks.tcl names for the stage decide its exit code.
# A level's tool settings, where it has any, are in tools/hooks_LEVEL.tcl.
define layout
	mkdir -p $(dir $(4))
	DESIGN=$(1) STAGE=$(2) STAGE_CHECKS=$(abspath tools/checks.tcl) STAGE_HOOKS=$(abspath tools/hooks_$(1).tcl) \
		BUILD_DIR=$(abspath $(BUILD)/$(1)) $(5) \
		laypnr --no-guess $(LAYOUT_ALLOW_$(1)) -no_init -exit $(3) > $(4) 2>&1 \
		|| { grep -E 'ERROR|^Check|run ends' $(4) | tail -20; exit 1; }
	grep -E '^[a-z_]+: ' $(4) | grep -v '^read ' | tail -20
endef

# From the clock tree on, both corners' libraries are loaded, each in scenes
# of its own, so that every cell is in two libraries (STA-9719). The fast
# corner's XOR and XNOR cells carry one more arc than the slow corner's,
# which the timer passes by with STA-1122. The arcs that both share time
# these cells at every corner.
# The kit's technology LEF has no antenna rules, so check_antennas finds
# nothing and says so (ANT-9700). Its M5 and pad density rules are for metal
# fill, which no step of the flow adds (DRT-9890).
# The core fills the die, so the supply rails of the first and last rows
# stand half their width beyond its edge, which the global router notes for
# every such rail (GRT-0041).
# While the top's trees are built, the divider registers are off the
# clk_dfi tree, so the divided clocks have no path from their master
# (STA-1062).
# The partitions' timing views cannot tell what the lane inputs tied at the
# ends of the rows do inside, which the top notes (STA-3792, STA-3793).
LAYOUT_ALLOW_subchannel := --allow STA-1122,STA-9719,GRT-0041,ANT-9700,DRT-9890
LAYOUT_ALLOW_sorachi_ecc := --allow STA-1122,STA-9719,GRT-0041,ANT-9700,DRT-9890,STA-1062,STA-3792,STA-3793

# Flat timing of the block: $(call flat_timing,MODE,CORNER,LOG[,VARIABLES])
# The top's database holds the partition's abstract as a library cell, which
# the flat link replaces with the partition's netlist (STA-3480).
define flat_timing
	mkdir -p $(dir $(3))
	MODE=$(1) CORNER=$(2) $(4) laypnr --no-guess --allow STA-3480 -no_init -exit flow/flat_timing.tcl > $(3) 2>&1 \
		|| { grep -E '^flat: |ERROR' $(3) | tail -40; exit 1; }
	grep -E '^flat: ' $(3)
endef

# Equivalence: $(call equivalence,TOP,WORK_DIR,NETLIST,STAGES_DIR,CLOCKS,SOURCES[,BLACK_BOXES,BOX_LIBS])
define equivalence
	BLACK_BOXES="$(7)" BOX_LIBS="$(8)" tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" $(6)
endef
