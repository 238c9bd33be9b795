SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -n 1)
LAYOUT_VERSION := $(shell laypnr --version 2>&1 | head -n 1) options $(shell sha256sum tools/layout_options.tcl | cut -c1-16)

# synthesis reads TOP, RTL_FILES, SDC and SYNTH_DIR from the environment
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -h '\[FLOW-040\]'

# synthesis of one view for the unit sizes (flat, units or parts), reading TOP, RTL_FILES, SDC, UNIT_DIR
# and UNIT_THREADS from the environment
SYNTHESIZE_VIEW = gatesyn tools/unit_sizes.tcl

# layout runs one OpenROAD script a stage
LAYOUT = laypnr -exit -no_splash

# equivalence of $(EQUIV_DIR)/in/net.v against a word-level reference of the RTL without the scan outputs;
# eqcheck refuses a path through a symbolic link, so it runs in the real folder behind build/
define check_equivalence
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	cp -r $(B)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	    -e "s|@IGNORED@|'TAPCELL_ASAP7_75t_R'|" -e 's|@THREADS@|$(THREADS)|' \
	    tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(TIME) eqcheck --config job.yaml
endef

# four-state simulation of the file list $(2) with the top module $(1); the cell models run without
# their specify blocks, so a netlist runs at zero delay
SIMULATE = poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(SIM_SEED) \
    --top $(1) -f $(2)

# a parameter of the simulated top
SIM_PARAMETER = -G$(1)=$(2)

# options that start the design under test from random two-state values in place of X
RANDOM_START = --two-state=random:$(SIM_SEED) --two-state-module $(TOP)

# ports of the top $(2) of the files $(1) into the port list $(3), and its parameters with their defaults
# into the JSON $(4), as the lockstep comparison reads them
READ_PORTS = yosys -q -p "read_verilog -sv $(1); hierarchy -top $(2); tee -q -o $(3) portlist $(2); \
    select -module $(2); write_json -selected $(4)"
