# Tool commands of the project's own checks

# Timing sessions: laypnr runs their OpenROAD Tcl
define run_timing
laypnr -no_init -exit $(1)
endef

# Four-state simulation: Poppy compiles and runs at once, and exits 1 on
# $error. Netlists run without their specify blocks.
define simulate
poppy sim --threads $(OWN_THREADS) $(1) --top $(2)
endef
define simulate_netlist
poppy sim --threads $(OWN_THREADS) -nospecify $(1) --top $(2)
endef
