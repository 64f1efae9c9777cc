# Simulation commands of the XPIC checks

SIM_TOOL := poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

# Write a layout's netlist without fill, decap and tap cells
# $(1) is the database, $(2) the netlist.
define write_layout_netlist
	@mkdir -p $(dir $(2))
	@echo "netlist: $(2) from $(1)"
	@FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(SDC)) FLOW_STAGE_DIR=$(abspath $(dir $(2))) \
	FLOW_INPUT=$(abspath $(1)) FLOW_OUTPUT=$(abspath $(2)) \
	$(PNR_TOOL) -threads $(SIM_THREADS) -no_init -no_splash -exit flow/write_netlist.tcl \
	> $(dir $(2))write_netlist.log 2>&1 \
	|| { tail -5 $(dir $(2))write_netlist.log; echo "netlist: failed, see $(dir $(2))write_netlist.log"; exit 1; }
endef

# Run one testbench in four states from the source list in its folder
# $(1) is the folder, $(2) the top, $(3) its parameters as NAME=VALUE, $(4)
# its defines as NAME=VALUE and $(5) its plusargs. $(6) is the PASS line as an
# extended regular expression, "top: PASS" if empty.
# The SRAM models need FUNCTIONAL, and the cells run without their specify
# blocks. A run passes only with exit 0 and its own PASS line.
define run_simulation
	@echo "sim: $(2) in $(1)$(if $(3), with $(3))$(if $(4), with $(4))$(if $(5), $(5))"
	@cd $(1) && rm -f sim.log runtime.txt && \
	$(TIMER) -o runtime.txt $(SIM_TOOL) sim -f sources.f +incdir+. +define+FUNCTIONAL -nospecify \
		$(addprefix +define+,$(4)) --top $(2) $(addprefix -G ,$(3)) $(5) --seed $(SIM_SEED) \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache cache > sim.log 2>&1; \
	status=$$?; grep -v "^ *$$" sim.log | tail -40; echo "sim: $(2)$(if $(5), $(5)) `tail -1 runtime.txt`"; \
	if [ $$status -ne 0 ] || ! grep -qE "$(or $(6),^[a-z_]*: PASS)" sim.log; then \
		echo "sim: $(2)$(if $(5), $(5)) FAILED, see $(1)/sim.log"; exit 1; \
	fi
endef
