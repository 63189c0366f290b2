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
define layout
	mkdir -p $(dir $(4))
	DESIGN=$(1) STAGE=$(2) STAGE_CHECKS=$(abspath tools/checks.tcl) BUILD_DIR=$(abspath build/$(1)) $(5) \
		laypnr --no-guess $(LAYOUT_ALLOW_$(1)) -no_init -exit $(3) > $(4) 2>&1 \
		|| { grep -E 'ERROR|^Check|run ends' $(4) | tail -20; exit 1; }
	grep -E '^[a-z_]+: ' $(4) | grep -v '^read ' | tail -20
endef

# The partitions' timing views cannot tell that clk_par and par_phase switch
# together, nor what the lane inputs tied at the ends of the rows do inside.
# Both notes are expected at the top.
LAYOUT_ALLOW_sorachi_ecc := --allow STA-3792,STA-3793

# Equivalence: $(call equivalence,TOP,WORK_DIR,NETLIST,STAGES_DIR,CLOCKS,SOURCES)
define equivalence
	tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" $(6)
endef
