# ==============================================================================
# tools.mk     Tool command lines for the Makefile
# ==============================================================================

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl $(TOP) $(BUILD)/synth.v constraints/func.sdc \
              $(BUILD)/reports $(THREADS) $(RTL_FILES) > $(BUILD)/synth.log 2>&1

# Layout stage: $(call LAYOUT,stage)
LAYOUT = BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v \
           laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1).log flow/$(1).tcl > /dev/null

# Hand-off view, one session each: $(call LAYOUT_VIEW,view)
LAYOUT_VIEW = VIEW=$(1) BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v \
                laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/views_$(1).log flow/views.tcl > /dev/null

# Versions for tools/README.rst
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Four-state simulation of the reset from unknown:
# $(call RESET_X_SIM,file list,log)
RESET_X_SIM = poppy sim -f $(1) --top dmm_reset_x_tb --seed 1 > $(2) 2>&1
