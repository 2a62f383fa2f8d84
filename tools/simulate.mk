# SIMULATION
SIM := poppy
SIM_THREADS := 4

# simulate(sources, top, log): four-state run that compiles and runs at once
define simulate
	$(SIM) sim $(1) --top $(2) --threads $(SIM_THREADS) > $(3) 2>&1
endef

# TOOLS THAT CI NEEDS ON THE MACHINE
TOOLS_NEEDED := gatesyn laypnr poppy eqcheck
