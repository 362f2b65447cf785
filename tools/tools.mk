# Tool commands

# Synthesis: gatesyn, driven by tools/synth.tcl
define synthesize
gatesyn tools/synth.tcl $@ $(DESIGN_BUILD)/synth_stages
endef

# Layout: laypnr, which takes OpenROAD's command line and Tcl. Every stage
# sources the tool's own settings after reading its input.
PNR = laypnr -no_init -exit
export LAYOUT_TOOL_SETTINGS = tools/layout_settings.tcl

# Equivalence: eqcheck proves the flow's last netlist equal to the RTL, by
# tools/equivalence.sh
define check_equivalence
tools/equivalence.sh $< $(EQUIV_DIR)
endef

# Check that the machine has the tools
TOOLS = gatesyn laypnr eqcheck poppy
.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
