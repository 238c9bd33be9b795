TOP := fecd
B := build/flow
SDC := constraints/fecd.sdc
SETTINGS := flow/settings.tcl
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
VIEWER ?= openroad
PYTHON_EXE ?= python3
TIMING_REPORTS := func_SS shift_SS func_FF
CLOCKED_REPORTS := func_SS shift_SS func_FF shift_FF func_TT
PICTURE_OUT ?= runs/$(TOP)-placed.png
ROUTED_PICTURE_OUT ?= runs/$(TOP)-routed.png
EQUIV_STAGE ?= place

include tools/flow.mk

SLOW_LIBS := $(shell echo 'source $(SETTINGS); puts [join $$slow_libs]' | tclsh)
THREADS := $(shell echo 'source $(SETTINGS); puts $$threads' | tclsh)
FLOW_GRADE := $(shell echo 'source $(SETTINGS); puts $$flow_grade' | tclsh)
TIME = /usr/bin/time -f '%e s wall, %M kB peak' -o $(@D)/time.txt

# a stage is redone only when the content of its inputs or the tool's version changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: synth unit-sizes floorplan place picture check-floorplan early equivalence test mutants coverage bench-sim bench-decoders decoder-proof lockstep model ci FORCE
.PHONY: ci-function ci-layout
.PHONY: power-groups scan-shift reset-sim utilization vt-mix hold-cells port-cells macro-clock leakage leakage-recovery own-checks
.PHONY: check-loads placed-setup
.PHONY: cts route final eco picture-final signoff views views-check slack-by-unit
FORCE:

synth: $(B)/synth/$(TOP).v
floorplan: $(B)/scan/$(TOP).def
place: $(B)/place/$(TOP).def $(foreach report,$(TIMING_REPORTS),$(B)/place/timing_$(report).txt)
cts: $(B)/cts/$(TOP).def $(foreach report,$(CLOCKED_REPORTS),$(B)/cts/timing_$(report).txt)
route: $(B)/final/$(TOP).def
final: route $(B)/final/$(TOP).gds $(foreach report,$(CLOCKED_REPORTS),$(B)/final/timing_$(report).txt)
picture: $(PICTURE_OUT)
picture-final: $(ROUTED_PICTURE_OUT)

# synthesis
$(B)/synth/inputs.sha256: $(RTL_FILES) $(SDC) $(SETTINGS) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_VERSION))

$(B)/synth/$(TOP).v: $(B)/synth/inputs.sha256
	rm -rf $(@D)/stages
	env TOP=$(TOP) SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" SDC=$(SDC) \
	    $(TIME) $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log

# cells and flops of each unit: a flat netlist, one that keeps the units and one that also keeps the
# decoder's tables and multipliers and the update path's delta table
UNIT_DIR := $(B)/units
unit-sizes: $(UNIT_DIR)/unit_sizes.txt

$(UNIT_DIR)/%.v: $(RTL_FILES) $(SDC) $(SETTINGS) tools/unit_sizes.tcl
	mkdir -p $(@D)
	env TOP=$(TOP) UNIT_DIR=$(@D) UNIT_THREADS=$(CHECK_THREADS) RTL_FILES="$(RTL_FILES)" SDC=$(SDC) \
	    $(SYNTHESIZE_VIEW) $* > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

$(UNIT_DIR)/unit_sizes.txt: $(UNIT_DIR)/flat.v $(UNIT_DIR)/units.v $(UNIT_DIR)/parts.v scripts/unit_sizes.py
	$(PYTHON_EXE) scripts/unit_sizes.py $(@D)

# floorplan, power grid and scan swap
$(B)/floorplan/inputs.sha256: flow/floorplan.tcl $(SETTINGS) $(B)/synth/$(TOP).v FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(B)/floorplan/$(TOP).def: $(B)/floorplan/inputs.sha256
	env TOP=$(TOP) NETLIST=$(B)/synth/$(TOP).v OUT_DEF=$@ \
	    $(TIME) $(LAYOUT) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null

$(B)/pdn/inputs.sha256: flow/pdn.tcl $(SETTINGS) $(B)/floorplan/$(TOP).def FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(B)/pdn/$(TOP).def: $(B)/pdn/inputs.sha256
	env IN_DEF=$(B)/floorplan/$(TOP).def OUT_DEF=$@ \
	    $(TIME) $(LAYOUT) -log $(@D)/pdn.log flow/pdn.tcl > /dev/null

$(B)/scan/inputs.sha256: flow/scan_swap.tcl $(SETTINGS) $(B)/pdn/$(TOP).def FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(B)/scan/$(TOP).def: $(B)/scan/inputs.sha256
	env IN_DEF=$(B)/pdn/$(TOP).def OUT_DEF=$@ \
	    $(TIME) $(LAYOUT) -log $(@D)/scan_swap.log flow/scan_swap.tcl > /dev/null

# first placement and scan stitching, then timing-driven placement
$(B)/stitch/inputs.sha256: flow/scan_stitch.tcl flow/scan_chains.tcl $(SETTINGS) $(B)/scan/$(TOP).def FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(B)/stitch/$(TOP).def: $(B)/stitch/inputs.sha256
	env IN_DEF=$(B)/scan/$(TOP).def OUT_DEF=$@ \
	    $(TIME) $(LAYOUT) -log $(@D)/scan_stitch.log flow/scan_stitch.tcl > /dev/null

$(B)/place/inputs.sha256: flow/place.tcl $(SETTINGS) $(SDC) $(B)/stitch/$(TOP).def FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(B)/place/$(TOP).def: $(B)/place/inputs.sha256
	env IN_DEF=$(B)/stitch/$(TOP).def OUT_DEF=$@ SDC=$(SDC) \
	    $(TIME) $(LAYOUT) -log $(@D)/place.log flow/place.tcl > /dev/null

# placed timing, a session for each mode and corner
$(B)/report/inputs.sha256: flow/report_placed.tcl $(SETTINGS) $(SDC) $(B)/place/$(TOP).def FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(B)/place/timing_%.txt: $(B)/report/inputs.sha256
	env IN_DEF=$(B)/place/$(TOP).def SDC=$(SDC) GRADE=$(FLOW_GRADE) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    REPORT=$@ $(LAYOUT) -log $(B)/report/$*.log flow/report_placed.tcl | grep 'setup wns'

# clock tree, setup and hold repair
$(B)/cts/inputs.sha256: flow/cts.tcl flow/scan_chains.tcl $(SETTINGS) $(SDC) $(B)/place/$(TOP).def FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(B)/cts/$(TOP).def: $(B)/cts/inputs.sha256
	env IN_DEF=$(B)/place/$(TOP).def OUT_DEF=$@ SDC=$(SDC) \
	    $(TIME) $(LAYOUT) -log $(@D)/cts.log flow/cts.tcl > /dev/null
	grep -h ': setup wns' $(@D)/cts.log

# timing behind the tree, a session for each mode and corner; routed timing reads the extracted SPEF
$(B)/cts-report/inputs.sha256: flow/report_timing.tcl $(SETTINGS) $(SDC) $(B)/cts/$(TOP).def FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(B)/cts/timing_%.txt: $(B)/cts-report/inputs.sha256
	env IN_DEF=$(B)/cts/$(TOP).def SDC=$(SDC) GRADE=$(FLOW_GRADE) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    REPORT=$@ $(LAYOUT) -log $(B)/cts-report/$*.log flow/report_timing.tcl | grep 'setup wns'

# global and detailed routing, fill; the routed DEF and its SPEF go to final/
$(B)/route/inputs.sha256: flow/route.tcl $(SETTINGS) $(SDC) $(B)/cts/$(TOP).def FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(B)/final/$(TOP).def: $(B)/route/inputs.sha256
	mkdir -p $(@D)
	env IN_DEF=$(B)/cts/$(TOP).def OUT_DEF=$@ SPEF=$(@D)/$(TOP).spef SDC=$(SDC) REPORTS=$(B)/route \
	    /usr/bin/time -f '%e s wall, %M kB peak' -o $(B)/route/time.txt \
	    $(LAYOUT) -log $(B)/route/route.log flow/route.tcl > /dev/null
	grep -h '^routed:\|: setup wns' $(B)/route/route.log

$(B)/final-report/inputs.sha256: flow/report_timing.tcl $(SETTINGS) $(SDC) $(B)/final/$(TOP).def FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(B)/final/timing_%.txt: $(B)/final-report/inputs.sha256
	env IN_DEF=$(B)/final/$(TOP).def SPEF=$(B)/final/$(TOP).spef SDC=$(SDC) GRADE=$(FLOW_GRADE) \
	    MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    REPORT=$@ $(LAYOUT) -log $(B)/final-report/$*.log flow/report_timing.tcl | grep 'setup wns'

# the routed DEF streamed with the cells' layouts
$(B)/gds/inputs.sha256: flow/gds.py $(B)/final/$(TOP).def FORCE
	$(call stamp,$(shell klayout -v))

$(B)/final/$(TOP).gds: $(B)/gds/inputs.sha256
	env TOP=$(TOP) IN_DEF=$(B)/final/$(TOP).def OUT_GDS=$@ \
	    /usr/bin/time -f '%e s wall, %M kB peak' -o $(B)/gds/time.txt \
	    $(PYTHON_EXE) flow/gds.py > $(B)/gds/gds.log 2>&1 || { tail -n 20 $(B)/gds/gds.log; exit 1; }
	tail -n 3 $(B)/gds/gds.log

# leakage recovery on the routed database: swaps to slower flavours of the same footprint, checked to
# leave placement and wiring as they were
ECO_REPORTS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
eco: $(B)/eco/$(TOP).def $(B)/eco/$(TOP).gds $(foreach report,$(ECO_REPORTS),$(B)/eco/timing_$(report).txt)

$(B)/eco-swap/inputs.sha256: flow/eco_leakage.tcl flow/eco_settings.tcl $(SETTINGS) $(SDC) $(B)/final/$(TOP).def \
    $(B)/final/$(TOP).spef FORCE | $(foreach report,$(CLOCKED_REPORTS),$(B)/final/timing_$(report).txt)
	$(call stamp,$(LAYOUT_VERSION))

$(B)/eco/$(TOP).def: $(B)/eco-swap/inputs.sha256
	mkdir -p $(@D)
	env IN_DEF=$(B)/final/$(TOP).def IN_SPEF=$(B)/final/$(TOP).spef SDC=$(SDC) ECO_DIR=$(B)/eco-swap OUT_DEF=$@ \
	    SPEF=$(@D)/$(TOP).spef /usr/bin/time -f '%e s wall, %M kB peak' -o $(B)/eco-swap/time.txt \
	    $(LAYOUT) -log $(B)/eco-swap/eco.log flow/eco_leakage.tcl > /dev/null
	grep -h '^before\|^after\|^kept\|^candidates\|^pass\|^held\|^swapped' $(B)/eco-swap/eco.log
	for def in $(B)/final/$(TOP).def $@; do \
	    sed -e '1,/^DIEAREA/d' -e '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_S\?[LR] / /' $$def | sha256sum; \
	done | uniq | wc -l | grep -qx 1 || { echo "the ECO moved a cell or changed a wire"; rm $@; exit 1; }
	echo "eco: every cell in place and every wire as routed"

$(B)/eco/$(TOP).spef: $(B)/eco/$(TOP).def

# the reports read the stage's SPEF, and keep to its threads
$(B)/eco-report/inputs.sha256: flow/eco_report.tcl flow/eco_settings.tcl $(SETTINGS) $(SDC) $(B)/eco/$(TOP).def \
    $(B)/eco/$(TOP).spef FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(B)/eco/timing_%.txt: $(B)/eco-report/inputs.sha256
	env IN_DEF=$(B)/eco/$(TOP).def SPEF=$(B)/eco/$(TOP).spef SDC=$(SDC) GRADE=$(FLOW_GRADE) \
	    MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    REPORT=$@ $(LAYOUT) -log $(B)/eco-report/$*.log flow/eco_report.tcl | grep 'setup wns'

$(B)/eco-gds/inputs.sha256: flow/gds.py $(B)/eco/$(TOP).def FORCE
	$(call stamp,$(shell klayout -v))

$(B)/eco/$(TOP).gds: $(B)/eco-gds/inputs.sha256
	env TOP=$(TOP) IN_DEF=$(B)/eco/$(TOP).def OUT_GDS=$@ \
	    /usr/bin/time -f '%e s wall, %M kB peak' -o $(B)/eco-gds/time.txt \
	    $(PYTHON_EXE) flow/gds.py > $(B)/eco-gds/gds.log 2>&1 || { tail -n 20 $(B)/eco-gds/gds.log; exit 1; }
	tail -n 3 $(B)/eco-gds/gds.log

# worst setup slack into each unit of a routed layout at SS in func, at the flow's grade unless SLACK_GRADE is given
SLACK_LAYOUT ?= $(B)/final
SLACK_GRADE ?= $(FLOW_GRADE)
slack-by-unit: $(SLACK_LAYOUT)/$(TOP).def
	mkdir -p $(OWN)/slack
	env IN_DEF=$< SPEF=$(SLACK_LAYOUT)/$(TOP).spef SDC=$(SDC) GRADE=$(SLACK_GRADE) MODE=func CORNER=SS \
	    REPORT=$(OWN)/slack/units_$(SLACK_GRADE).txt $(LAYOUT) -log $(OWN)/slack/units_$(SLACK_GRADE).log scripts/slack_by_unit.tcl > /dev/null
	cat $(OWN)/slack/units_$(SLACK_GRADE).txt

# picture of the placed layout
# the viewer leaves out cells under a few pixels, so the layout is drawn large and then shrunk
$(B)/picture/inputs.sha256: flow/picture.tcl $(SETTINGS) $(B)/place/$(TOP).def FORCE
	$(call stamp,$(VIEWER))

$(PICTURE_OUT): $(B)/picture/inputs.sha256
	mkdir -p $(dir $@)
	env IN_DEF=$(B)/place/$(TOP).def PICTURE=$(B)/picture/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -exit -no_splash flow/picture.tcl > $(B)/picture/picture.log 2>&1
	convert $(B)/picture/$(TOP).png -resize 800x -colors 64 $@

# picture of the routed layout after leakage recovery, which is the one handed off, drawn the same way
$(B)/picture-final/inputs.sha256: flow/picture.tcl $(SETTINGS) $(B)/eco/$(TOP).def FORCE
	$(call stamp,$(VIEWER))

$(ROUTED_PICTURE_OUT): $(B)/picture-final/inputs.sha256
	mkdir -p $(dir $@)
	env IN_DEF=$(B)/eco/$(TOP).def PICTURE=$(B)/picture-final/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -exit -no_splash flow/picture.tcl > $(B)/picture-final/picture.log 2>&1
	convert $(B)/picture-final/$(TOP).png -resize 800x -colors 64 $@

# hand-off views of the leakage-recovered layout
VIEWS_DIR := $(B)/views
VIEW_LAYOUT := $(B)/eco
VIEW_MODES := func shift
VIEW_GRADES := standard fast
VIEW_CORNERS := SS TT FF
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_GRADES:%=_$(mode)_%.sdc))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _supplies.v $(VIEW_SDCS) $(VIEW_CORNERS:%=_%.spef) \
    $(VIEW_CORNERS:%=_%.lib))
# threads of each views session; make -j 2 views keeps to four
VIEW_THREADS ?= 2

views: $(VIEW_FILES)

# the route stage writes the SPEF beside the DEF, and each routed report writes it again
$(B)/final/$(TOP).spef: $(B)/final/$(TOP).def

# the kit has one set of extraction rules, so the SPEF of every corner is a copy of the ECO's one extraction
$(B)/views-copy/inputs.sha256: $(VIEW_LAYOUT)/$(TOP).gds $(VIEW_LAYOUT)/$(TOP).spef FORCE
	$(call stamp,copy)

$(VIEWS_DIR)/$(TOP).gds $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef) &: $(B)/views-copy/inputs.sha256
	mkdir -p $(VIEWS_DIR)
	cp $(VIEW_LAYOUT)/$(TOP).gds $(VIEWS_DIR)/
	for corner in $(VIEW_CORNERS); do cp $(VIEW_LAYOUT)/$(TOP).spef $(VIEWS_DIR)/$(TOP)_$$corner.spef; done

$(B)/views-layout/inputs.sha256: flow/views_layout.tcl $(SETTINGS) $(VIEW_LAYOUT)/$(TOP).def FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_supplies.v &: $(B)/views-layout/inputs.sha256
	mkdir -p $(VIEWS_DIR)
	env TOP=$(TOP) IN_DEF=$(VIEW_LAYOUT)/$(TOP).def VIEWS=$(VIEWS_DIR) THREADS=$(VIEW_THREADS) \
	    $(LAYOUT) -log $(B)/views-layout/layout.log flow/views_layout.tcl > /dev/null

# constraints of each mode and grade as sign-off reads them, at the slow corner; shift runs at 10 ns
# in either grade, and is written for both so that each grade has a whole set
$(B)/views-sdc/inputs.sha256: flow/views_sdc.tcl $(SETTINGS) $(SDC) $(VIEW_LAYOUT)/$(TOP).def $(VIEW_LAYOUT)/$(TOP).spef FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(VIEWS_DIR)/$(TOP)_%.sdc: $(B)/views-sdc/inputs.sha256
	mkdir -p $(VIEWS_DIR)
	env IN_DEF=$(VIEW_LAYOUT)/$(TOP).def SPEF=$(VIEW_LAYOUT)/$(TOP).spef SDC=$(SDC) MODE=$(word 1,$(subst _, ,$*)) \
	    GRADE=$(word 2,$(subst _, ,$*)) CORNER=SS OUT_SDC=$@ \
	    THREADS=$(VIEW_THREADS) $(LAYOUT) -log $(B)/views-sdc/$*.log flow/views_sdc.tcl > /dev/null

# a timing model for each corner, each in a session of its own, because a session with several
# corners loaded gives the fast model the slow clock to output
# the func models carry the scan ports' arcs too, so they serve shift mode: models written in shift mode
# came out the same but for the clock pins' pulse width (1.1 ps) and minimum period (under 0.01 ps)
# they are written at the standard grade and serve the fast one too: models written at the fast grade,
# with the crossing and reset bounds at 888 ps, were the same to the byte
$(B)/views-model/inputs.sha256: flow/views_model.tcl $(SETTINGS) $(SDC) $(VIEW_LAYOUT)/$(TOP).def $(VIEW_LAYOUT)/$(TOP).spef FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(VIEWS_DIR)/$(TOP)_%.lib: $(B)/views-model/inputs.sha256
	mkdir -p $(VIEWS_DIR)
	env TOP=$(TOP) IN_DEF=$(VIEW_LAYOUT)/$(TOP).def SPEF=$(VIEW_LAYOUT)/$(TOP).spef SDC=$(SDC) CORNER=$* OUT_LIB=$@ \
	    THREADS=$(VIEW_THREADS) $(LAYOUT) -log $(B)/views-model/$*.log flow/views_model.tcl > /dev/null

# the views read back: ports, pin edges, supplies and clocks of the abstract and the models, both netlists
# against the database that they were written from, and every port group's timing in each model against
# flat timing of the routed netlist; FAULT=pin drops a pin from a copy of the abstract, FAULT=timing shifts
# one arc of a copy of a model, FAULT=netlist moves one cell's VDD pin to VSS in a copy of the netlist with
# supplies, and the check must then fail
VIEW_CHECK = $(OWN)/views
VIEW_FAULTS := pin timing netlist
CHECKED_VIEWS = $(if $(filter $(VIEW_FAULTS),$(FAULT)),$(VIEW_CHECK)/$(FAULT)-fault,$(VIEWS_DIR))
FAULT_PIN ?= scan_out[7]
FAULT_ARC ?= in_valid setup_rising
FAULT_CORNER ?= SS
FAULT_SHIFT ?= 5
VIEW_CLOCKS := $(shell python3 -c 'import json; print(" ".join("%s %g" % (c["port"], c["period_ns"] * 1000) for c in json.load(open("design.json"))["clocks"]))')

# port groups with the mode that times them; scan is timed in shift mode, as sign-off times it
VIEW_GROUPS := ingress func in_*; flip func flip_*; retire func retire_*; register func reg_*; scan shift scan_*
VIEW_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach grade,$(VIEW_GRADES),$(VIEW_CORNERS:%=$(mode)_$(grade)_%)))

# tolerance of model against flat timing, in ps; at a sharp clock edge the setup and hold arcs are read
# at their first table point, and the top's 5% on a whole delay arc equals the flat timing's 5% on each
# cell and wire, so what the models leave out is the shape of each clock-to-output arc between its load
# points, 2.88 and 11.52 or 23.04 fF about the 5 fF load; the slope of the segment below 2.88 fF bounds
# that to 1.68 ps at SS (scan_out[6]), 1.14 at TT and 0.86 at FF, or 1.76 ps once derated
VIEW_TOLERANCE ?= 2

# flat timing of the routed netlist, a session for each mode, grade and corner, in the timer that wrote
# the models, so that the comparison shows what the models leave out and not two timers' delay calculation
VIEW_FLAT := $(B)/views-flat
$(VIEW_FLAT)/inputs.sha256: scripts/flat_timing.tcl scripts/port_figures.tcl $(SETTINGS) $(SDC) $(VIEWS_DIR)/$(TOP).v \
    $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(VIEW_GROUPS))

$(VIEW_FLAT)/%.txt: $(VIEW_FLAT)/inputs.sha256
	env TOP=$(TOP) VIEWS=$(VIEWS_DIR) SDC=$(SDC) MODE=$(word 1,$(subst _, ,$*)) GRADE=$(word 2,$(subst _, ,$*)) \
	    CORNER=$(word 3,$(subst _, ,$*)) PORT_GROUPS="$(VIEW_GROUPS)" CLOCKS="$(VIEW_CLOCKS)" FIGURES=$@ \
	    $(LAYOUT) -log $(VIEW_FLAT)/$*.log scripts/flat_timing.tcl > /dev/null \
	    || { grep -v WARNING $(VIEW_FLAT)/$*.log | tail -n 5; exit 1; }

# instances, masters and nets of the layout database
$(B)/views-database/inputs.sha256: scripts/netlist_db.tcl $(SETTINGS) $(VIEW_LAYOUT)/$(TOP).def FORCE
	$(call stamp,$(VIEWER))

$(B)/views-database/$(TOP).txt: $(B)/views-database/inputs.sha256
	env IN_DEF=$(VIEW_LAYOUT)/$(TOP).def OUT=$@ $(VIEWER) -exit -no_splash scripts/netlist_db.tcl > $(@D)/database.log 2>&1 \
	    || { grep -v WARNING $(@D)/database.log | tail -n 5; exit 1; }

views-check: $(VIEW_FILES) $(VIEW_CHECKS:%=$(VIEW_FLAT)/%.txt) $(B)/views-database/$(TOP).txt
	rm -rf $(VIEW_CHECK)
	mkdir -p $(VIEW_CHECK)
	yosys -q -p 'read_verilog -sv $(RTL_FILES); hierarchy -top $(TOP); tee -q -o $(VIEW_CHECK)/ports.txt portlist $(TOP)' \
	    > $(VIEW_CHECK)/ports.log 2>&1 || { tail -n 20 $(VIEW_CHECK)/ports.log; exit 1; }
	if [ -n "$(filter $(VIEW_FAULTS),$(FAULT))" ]; then \
	    mkdir -p $(CHECKED_VIEWS); \
	    for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS_DIR))/$$(basename $$file) $(CHECKED_VIEWS)/; done; \
	fi
	case "$(FAULT)" in \
	pin) \
	    rm $(CHECKED_VIEWS)/$(TOP).lef; \
	    awk '$$1 == "PIN" && $$2 == "$(FAULT_PIN)" { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == "$(FAULT_PIN)" { skip = 0 }' \
	        $(VIEWS_DIR)/$(TOP).lef > $(CHECKED_VIEWS)/$(TOP).lef; \
	    echo "fault: $(FAULT_PIN) taken out of $(CHECKED_VIEWS)/$(TOP).lef";; \
	timing) \
	    rm $(CHECKED_VIEWS)/$(TOP)_$(FAULT_CORNER).lib; \
	    python3 scripts/shift_arc.py $(VIEWS_DIR)/$(TOP)_$(FAULT_CORNER).lib $(CHECKED_VIEWS)/$(TOP)_$(FAULT_CORNER).lib \
	        $(FAULT_ARC) $(FAULT_SHIFT) | sed 's/^/fault: $(FAULT_CORNER) /';; \
	netlist) \
	    rm $(CHECKED_VIEWS)/$(TOP)_supplies.v; \
	    sed '0,/\.VDD(VDD)/s//.VDD(VSS)/' $(VIEWS_DIR)/$(TOP)_supplies.v > $(CHECKED_VIEWS)/$(TOP)_supplies.v; \
	    echo "fault: one VDD pin on VSS in $(CHECKED_VIEWS)/$(TOP)_supplies.v";; \
	esac
	status=0; \
	env TOP=$(TOP) VIEWS=$(CHECKED_VIEWS) PORTS=$(VIEW_CHECK)/ports.txt CLOCKS="$(VIEW_CLOCKS)" CORNERS="$(VIEW_CORNERS)" \
	    $(VIEWER) -exit -no_splash scripts/check_views.tcl > $(VIEW_CHECK)/views.log 2>&1 || status=1; \
	grep '^ok\|^FAIL\|^views' $(VIEW_CHECK)/views.log; \
	python3 scripts/check_netlist.py $(B)/views-database/$(TOP).txt $(CHECKED_VIEWS)/$(TOP).v || status=1; \
	python3 scripts/check_netlist.py --supplies $(B)/views-database/$(TOP).txt $(CHECKED_VIEWS)/$(TOP)_supplies.v || status=1; \
	for check in $(VIEW_CHECKS); do \
	    set -- $$(echo $$check | tr _ ' '); \
	    env TOP=$(TOP) VIEWS=$(CHECKED_VIEWS) MODE=$$1 GRADE=$$2 CORNER=$$3 PORTS=$(VIEW_CHECK)/ports.txt \
	        PORT_GROUPS="$(VIEW_GROUPS)" CLOCKS="$(VIEW_CLOCKS)" TOLERANCE=$(VIEW_TOLERANCE) FLAT=$(VIEW_FLAT)/$$check.txt \
	        WRAPPER=$(VIEW_CHECK)/wrapper.v TABLE=$(VIEW_CHECK)/figures_$$check.txt \
	        $(VIEWER) -exit -no_splash scripts/view_timing.tcl > $(VIEW_CHECK)/timing_$$check.log 2>&1 || status=1; \
	    grep '^ok \|^FAIL ' $(VIEW_CHECK)/timing_$$check.log \
	        || { status=1; grep -v WARNING $(VIEW_CHECK)/timing_$$check.log | tail -n 5; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "views-check: every check passed"; else echo "views-check: FAILED"; fi; \
	exit $$status

# floorplan and scan targets, held against the placed design
check-floorplan: $(B)/place/$(TOP).def
	env IN_DEF=$< $(VIEWER) -exit -no_splash scripts/check_floorplan.tcl

# constraints and taps before routing
early: $(B)/place/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) --early $<

# the synthesized (EQUIV_STAGE=synth) or placed (place) netlist against the RTL, without scan outputs
EQUIV_NETLIST = $(if $(filter place,$(EQUIV_STAGE)),$(B)/place/$(TOP).def,$(B)/synth/$(TOP).v)
EQUIV_DIR = $(B)/equivalence/$(EQUIV_STAGE)

equivalence: $(EQUIV_NETLIST) $(B)/synth/$(TOP).v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	env TOP=$(TOP) IN_NETLIST=$(EQUIV_NETLIST) OUT_NETLIST=$(EQUIV_DIR)/in/net.v \
	    $(VIEWER) -exit -no_splash scripts/equivalence_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	$(check_equivalence)

# lock, design description and testbench on the RTL, at both grades; mutants join once every bench run passes,
# because until then the mutant check spends a quarter of an hour finding that out
SIGNOFF_OUT ?= build/signoff
test:
	python3 model/fecd_model.py --self-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function
	signoff run signoff/$(TOP)_fast.toml --only design,bench --out $(SIGNOFF_OUT)/function-fast

# workload power of sign-off runs by group, side by side
POWER_RUNS ?= $(SIGNOFF_OUT)/$(TOP) $(SIGNOFF_OUT)/$(TOP)-eco $(SIGNOFF_OUT)/$(TOP)-fast
POWER_CSV ?= $(SIGNOFF_OUT)/power_groups.csv

power-groups:
	mkdir -p $(dir $(POWER_CSV))
	python3 scripts/power_groups.py $(POWER_RUNS) --csv $(POWER_CSV)

# each mutant repeats every run, so the check takes most of the cores
MUTANT_JOBS ?= 12
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(MUTANT_JOBS) --out $(SIGNOFF_OUT)/mutants

# lines and branches over every bench run, which also need every run to pass
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# the testbench's runs in the four-state simulator, beside sign-off's Verilator runs
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
KIT_SEQ_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_OUT := build/sim

bench-sim:
	mkdir -p $(SIM_OUT)
	{ echo -v $(KIT_SEQ_MODELS); echo -I tb; printf '%s\n' $(BENCH_FILES) $(RTL_FILES) tb/fakeram_256x128.v; } > $(SIM_OUT)/files.f
	status=0; for run in $(BENCH_RUNS); do \
	    log=$(SIM_OUT)/$$(echo $$run | tr -d '+=,').log; \
	    timeout 600 $(call SIMULATE,fecd_tb,$(SIM_OUT)/files.f) $$(echo $$run | tr , ' ') +period_ns=0.941 > $$log 2>&1; \
	    result=$$(tail -n 1 $$log); echo "$$run: $$result"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# the testbench at the other accepted decoder counts, in the four-state simulator
DECODER_COUNTS ?= 5 6
DECODER_RUNS := +test=workload +test=stress,+seed=3 +test=cases +test=stalls,+seed=13 +test=boundaries,+seed=17 \
    +test=backlog,+seed=19 +test=array +test=first_beats,+seed=3 +test=owed_timers +test=owed_room +test=block_number \
    +test=pending_enable +test=number_places +test=number_restart +test=crossing

# sign-off allows no parameter override in the testbench, so the override goes into a copy of it
DECODER_BENCH := $(SIM_OUT)/decoders/fecd_tb.sv

bench-decoders:
	mkdir -p $(SIM_OUT)/decoders
	sed 's/^  fecd dut (/  fecd #(.DECODERS(DECODERS)) dut (/' tb/fecd_tb.sv > $(DECODER_BENCH)
	grep -q 'fecd #(.DECODERS(DECODERS)) dut' $(DECODER_BENCH)
	{ echo -v $(KIT_SEQ_MODELS); echo -I tb; printf '%s\n' $(filter-out tb/fecd_tb.sv,$(BENCH_FILES)) $(DECODER_BENCH) \
	    $(RTL_FILES) tb/fakeram_256x128.v; } > $(SIM_OUT)/decoders/files.f
	status=0; for count in $(DECODER_COUNTS); do for run in $(DECODER_RUNS); do \
	    log=$(SIM_OUT)/decoders/$$count$$(echo $$run | tr -d '+=,').log; \
	    timeout 900 $(call SIMULATE,fecd_tb,$(SIM_OUT)/decoders/files.f) $(call SIM_PARAMETER,DECODERS,$$count) \
	        $$(echo $$run | tr , ' ') +period_ns=0.941 > $$log 2>&1; \
	    result=$$(tail -n 1 $$log); echo "DECODERS=$$count $$run: $$result"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done; done; exit $$status

# the decoder's power maps against the tables of release 1.2 that they replaced: with s1 = 0 the syndrome
# walks every pair of d and e, and the bench compares k and s after stage 3 and d^(-1/2) after stage 2 with
# the tables and products of release 1.2; a copy of each replaced table with one wrong entry must then fail
PROOF_OUT := build/proof/decoder
PROOF_TABLES := bch_key_from_d_table bch_key_from_e_table bch_scale_from_d_table bch_square_root_table
PROOF_RTL := rtl/bch_decoder.v rtl/gf_multiplier.v rtl/gf_norm.v rtl/gf_inverse_from_norm.v rtl/gf_to_composite.v \
    rtl/gf_subfield_multiplier.v rtl/bch_cube_root_table.v rtl/bch_cubic_table.v rtl/bch_log_table.v
# the wrong entry sits at alpha^100
PROOF_WRONG_ADDRESS := 0x155

decoder-proof: CHECK_THREADS = 1
decoder-proof:
	rm -rf $(PROOF_OUT)
	status=0; for copy in right $(PROOF_TABLES); do \
	    dir=$(PROOF_OUT)/$$copy; mkdir -p $$dir; \
	    wrong=$$([ $$copy = right ] || echo "--wrong $$copy:$(PROOF_WRONG_ADDRESS)"); \
	    python3 model/make_tables.py --replaced --out $$dir $$wrong > /dev/null || exit 1; \
	    printf '%s\n' proof/decoder_powers_tb.sv $(PROOF_RTL) $(addprefix $$dir/,$(addsuffix .v,$(PROOF_TABLES))) > $$dir/files.f; \
	    $(call SIMULATE,decoder_powers_tb,$$dir/files.f) > $$dir/proof.log 2>&1; code=$$?; \
	    result=$$(grep -o 'DECODER PROOF [A-Z]*' $$dir/proof.log | tail -n 1); \
	    echo "$$copy: $$(grep '^pairs' $$dir/proof.log): $$result"; \
	    if [ $$copy = right ]; then \
	        [ $$code = 0 ] && [ "$$result" = "DECODER PROOF PASS" ] || status=1; \
	    else \
	        [ $$code != 0 ] && [ "$$result" = "DECODER PROOF FAIL" ] || { echo "$$copy: the wrong entry was not found"; status=1; }; \
	    fi; \
	done; exit $$status

# the present RTL in lockstep with release 1.0's RTL: every bench run drives a generated fecd that holds both
# designs, gives the testbench the present design's outputs and compares every output of both at each edge of
# both clocks in four states, ending the run at the first difference; a run passes with BENCH PASS as its last
# line and no difference. The runs leave out the cases whose outcome the repairs after release 1.3 change on
# purpose (+without_repairs). FAULT=decoder gives a copy of the present RTL one register more in a decoder stage,
# and the check must then fail
RELEASE_COMMIT := 2d7a32a
LOCKSTEP_OUT := build/lockstep
LOCKSTEP_DIR = $(LOCKSTEP_OUT)/$(if $(FAULT),$(FAULT)-fault,present)
# runs side by side, each on one thread, since a run gains nothing from more
LOCKSTEP_JOBS ?= 4
LOCKSTEP_THREADS ?= 1
LOCKSTEP_TIMEOUT ?= 900

lockstep: CHECK_THREADS = $(LOCKSTEP_THREADS)
lockstep:
	@git cat-file -e '$(RELEASE_COMMIT)^{commit}' 2>/dev/null || { \
	    echo "lockstep: FAILED, release 1.0's commit $(RELEASE_COMMIT) is not in this clone, so there is nothing to"; \
	    echo "compare the present RTL with; a shallow clone needs its history fetched (git fetch --unshallow)"; \
	    exit 1; }
	rm -rf $(LOCKSTEP_DIR)
	mkdir -p $(LOCKSTEP_DIR)/release $(LOCKSTEP_DIR)/runs
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(LOCKSTEP_DIR)/release
	$(call READ_PORTS,$(RTL_FILES),$(TOP),$(LOCKSTEP_DIR)/present_ports.txt,$(LOCKSTEP_DIR)/present_top.json) \
	    > $(LOCKSTEP_DIR)/present_ports.log 2>&1 || { tail -n 20 $(LOCKSTEP_DIR)/present_ports.log; exit 1; }
	$(call READ_PORTS,$$(echo $(LOCKSTEP_DIR)/release/rtl/*.v),$(TOP),$(LOCKSTEP_DIR)/release_ports.txt,$(LOCKSTEP_DIR)/release_top.json) \
	    > $(LOCKSTEP_DIR)/release_ports.log 2>&1 || { tail -n 20 $(LOCKSTEP_DIR)/release_ports.log; exit 1; }
	$(PYTHON_EXE) scripts/lockstep.py --design design.json --fault '$(FAULT)' --out $(LOCKSTEP_DIR)/design \
	    --present-ports $(LOCKSTEP_DIR)/present_ports.txt --present-json $(LOCKSTEP_DIR)/present_top.json \
	    --release-ports $(LOCKSTEP_DIR)/release_ports.txt --release-json $(LOCKSTEP_DIR)/release_top.json \
	    --release-dir $(LOCKSTEP_DIR)/release/rtl $(RTL_FILES)
	{ echo -v $(KIT_SEQ_MODELS); echo -I tb; printf '%s\n' $(BENCH_FILES); cat $(LOCKSTEP_DIR)/design/design.f; \
	    echo tb/fakeram_256x128.v; } > $(LOCKSTEP_DIR)/files.f
	@start=$$(date +%s); \
	printf '%s\n' $(BENCH_RUNS) | xargs -P $(LOCKSTEP_JOBS) -I RUN sh -c ' \
	    log=$(LOCKSTEP_DIR)/runs/$$(echo RUN | tr -d "+=,").log; \
	    timeout $(LOCKSTEP_TIMEOUT) $(call SIMULATE,fecd_tb,$(LOCKSTEP_DIR)/files.f) $$(echo RUN | tr , " ") \
	        +without_repairs +period_ns=0.941 > $$log 2>&1; \
	    echo $$? > $$log.status'; \
	failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(LOCKSTEP_DIR)/runs/$$(echo $$run | tr -d '+=,').log; status=$$(cat $$log.status); \
	    mismatch=$$(grep -m 1 -o 'LOCKSTEP MISMATCH.*' $$log); last=$$(tail -n 1 $$log); \
	    if [ -n "$$mismatch" ]; then result="FAIL, $$mismatch"; \
	    elif [ "$$status" = 124 ]; then result="FAIL, time-out after $(LOCKSTEP_TIMEOUT) s"; \
	    elif [ "$$status" != 0 ] || [ "$$last" != "BENCH PASS" ]; then result="FAIL, exit $$status: $$last"; \
	    else result=pass; fi; \
	    echo "$$run: $$result"; \
	    [ "$$result" = pass ] || failed=$$((failed + 1)); \
	done; \
	runs=$$(echo $(BENCH_RUNS) | wc -w); seconds=$$(( $$(date +%s) - start )); \
	if [ $$failed -eq 0 ]; then \
	    echo "lockstep: all $$runs runs in lockstep with release 1.0's RTL ($(RELEASE_COMMIT)) at every output, $$seconds s"; \
	else \
	    echo "lockstep: FAILED, $$failed of $$runs runs not in lockstep with release 1.0's RTL ($(RELEASE_COMMIT)), $$seconds s"; \
	    exit 1; \
	fi

# model checks of the update protocol, outside CI
MURPHI_OUT := build/murphi
MURPHI_MODELS := update_messages update_pipeline update_lanes

$(MURPHI_OUT)/update_lanes.m: model/murphi/update_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  WORDS: 2;/  WORDS: 1;/' -e 's/^  LANES: 1;/  LANES: 2;/' $< > $@

$(MURPHI_OUT)/%.m: model/murphi/%.m
	mkdir -p $(@D)
	cp $< $@

$(MURPHI_OUT)/%: $(MURPHI_OUT)/%.m
	rumur --threads 2 --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

model: $(addprefix $(MURPHI_OUT)/,$(MURPHI_MODELS))
	for name in $(MURPHI_MODELS); do \
	    $(MURPHI_OUT)/$$name > $(MURPHI_OUT)/$$name.txt 2>&1 || { tail -n 30 $(MURPHI_OUT)/$$name.txt; exit 1; }; \
	    grep -h 'No error found\|states,' $(MURPHI_OUT)/$$name.txt; \
	done

# the own checks of a layout, by default the final one
LAYOUT_DEF ?= $(B)/final/$(TOP).def
OWN ?= build/own
SIM_SEED ?= 1
CHECK_TIMEOUT ?= 1800
CHECK_THREADS := $(shell echo 'source $(SETTINGS); puts $$check_threads' | tclsh)
VT_TAGS := $(shell echo 'source $(SETTINGS); puts $$vt_tags' | tclsh)
CELL_MODELS := $(wildcard $(shell echo 'source $(SETTINGS); puts $$platform_dir' | tclsh)/verilog/stdcell/asap7sc7p5t_*.v)

# FAULT=chain swaps the scan inputs of two neighbours on chain 0, and FAULT=reset takes the reset from
# the flop behind flip_valid; the simulations then run on that copy of the netlist and must fail
FAULT ?=
NETLIST_DIR = $(OWN)/$(if $(FAULT),$(FAULT)-fault,layout)

# the kit's models name the RVT cells only, so each flavour gets a renamed copy
$(OWN)/cells/models.f: $(CELL_MODELS) $(SETTINGS)
	test -n "$(CELL_MODELS)"
	rm -rf $(@D)
	mkdir -p $(@D)
	for tag in $(VT_TAGS); do \
	    for model in $(CELL_MODELS); do \
	        copy=$(abspath $(@D))/$$(basename $$model .v)_$$tag.v; \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" $$model > $$copy; \
	        echo $$copy >> $@; \
	    done; \
	done

# gate-level netlist of the layout, with its chain table
.PRECIOUS: $(OWN)/%/inputs.sha256
$(OWN)/%/inputs.sha256: scripts/sim_netlist.tcl $(SETTINGS) $(LAYOUT_DEF) FORCE
	$(call stamp,$(LAYOUT_DEF))

$(OWN)/%/$(TOP).v: $(OWN)/%/inputs.sha256
	env IN_DEF=$(LAYOUT_DEF) NETLIST=$@ CHAINS=$(@D)/chains.txt FAULT=$(patsubst %-fault,%,$(filter %-fault,$*)) \
	    $(VIEWER) -exit -no_splash scripts/sim_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -n 20 $(@D)/netlist.log; exit 1; }
	grep '^chain\|^fault' $(@D)/netlist.log

# a simulation passes on exit 0 with its testbench's PASS line, and never on a time-out
define simulate
	timeout $(CHECK_TIMEOUT) $(1) > $(2) 2>&1; status=$$?; \
	    grep -v warning $(2) | tail -n 12; \
	    [ $$status -eq 0 ] && grep -qx '$(3) PASS' $(2)
endef

# scan shift through every chain at 10 ns
SCAN_DIR = $(NETLIST_DIR)/scan-shift
scan-shift: $(NETLIST_DIR)/$(TOP).v $(OWN)/cells/models.f
	mkdir -p $(SCAN_DIR)
	{ cat $(OWN)/cells/models.f; echo tb/fakeram_256x128.v; echo $<; echo tb/scan_shift_tb.sv; } > $(SCAN_DIR)/files.f
	$(call simulate,$(call SIMULATE,scan_shift_tb,$(SCAN_DIR)/files.f) +chains=$(NETLIST_DIR)/chains.txt,$(SCAN_DIR)/sim.log,SCAN)

# resets at their minimum lengths, on the netlist and the RTL, from X and from random values;
# RESET_ARGS passes plusargs such as +core_reset_clk=N
RESET_DIR = $(NETLIST_DIR)/reset
RESET_ARGS ?=
reset-sim: $(NETLIST_DIR)/$(TOP).v $(OWN)/cells/models.f
	mkdir -p $(RESET_DIR)
	{ cat $(OWN)/cells/models.f; echo tb/fakeram_256x128.v; echo $<; echo tb/reset_tb.sv; } > $(RESET_DIR)/netlist.f
	{ cat $(OWN)/cells/models.f; echo tb/fakeram_256x128.v; printf '%s\n' $(RTL_FILES); echo tb/reset_tb.sv; } \
	    > $(RESET_DIR)/rtl.f
	failed=; \
	for design in netlist rtl; do \
	    for start in x random; do \
	        options=; \
	        if [ $$start = random ]; then options='$(RANDOM_START)'; fi; \
	        echo "$$design, start $$start"; \
	        $(call simulate,$(call SIMULATE,reset_tb,$(RESET_DIR)/$$design.f) $$options $(RESET_ARGS),$(RESET_DIR)/$$design-$$start.log,RESET) \
	            || failed="$$failed $$design-$$start"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# utilization, Vt mix, hold cells and TT leakage of the layout
utilization: $(LAYOUT_DEF)
	env IN_DEF=$< $(VIEWER) -exit -no_splash scripts/utilization.tcl

vt-mix: $(LAYOUT_DEF)
	env IN_DEF=$< $(VIEWER) -exit -no_splash scripts/vt_mix.tcl

hold-cells: $(LAYOUT_DEF)
	mkdir -p $(OWN)/hold
	env IN_DEF=$< $(VIEWER) -exit -no_splash scripts/hold_cells.tcl > $(OWN)/hold/hold_cells.log 2>&1 \
	    || { tail -n 20 $(OWN)/hold/hold_cells.log; exit 1; }
	sed -n '/^hold cells/,$$p' $(OWN)/hold/hold_cells.log

# delay cells between the ports and the registers of LAYOUT_DEF; one on an output's path fails
port-cells: $(LAYOUT_DEF)
	mkdir -p $(OWN)/ports
	env IN_DEF=$< $(VIEWER) -exit -no_splash scripts/port_cells.tcl > $(OWN)/ports/port_cells.log 2>&1 \
	    || { grep '^delay cell\|rror' $(OWN)/ports/port_cells.log | tail -n 20; exit 1; }
	sed -n '/^port paths/,$$p' $(OWN)/ports/port_cells.log | tail -n 1

# the clock arrival at each macro's clock pin on LAYOUT_DEF with the SPEF beside it, at SS and FF
macro-clock: $(LAYOUT_DEF)
	mkdir -p $(OWN)/macro-clock
	for corner in SS FF; do \
	    env IN_DEF=$< SPEF=$(<D)/$(TOP).spef SDC=$(SDC) CORNER=$$corner \
	        timeout $(CHECK_TIMEOUT) $(VIEWER) -exit -no_splash scripts/macro_clock.tcl > $(OWN)/macro-clock/$$corner.log 2>&1 \
	        || { grep -v WARNING $(OWN)/macro-clock/$$corner.log | tail -n 20; exit 1; }; \
	    grep 'clock arrival' $(OWN)/macro-clock/$$corner.log; \
	done

# the Liberty files warn by the thousand, so only the figures are shown
leakage: $(LAYOUT_DEF)
	mkdir -p $(OWN)/leakage
	env IN_DEF=$< SDC=$(SDC) REPORT=$(OWN)/leakage/power.json \
	    timeout $(CHECK_TIMEOUT) $(VIEWER) -exit -no_splash scripts/leakage.tcl > $(OWN)/leakage/leakage.log 2>&1 \
	    || { grep -v WARNING $(OWN)/leakage/leakage.log | tail -n 20; exit 1; }
	sed -n '/^TT leakage/,/^instances add up/p' $(OWN)/leakage/leakage.log

# cells whose outputs reach no load
check-loads: $(LAYOUT_DEF)
	mkdir -p $(OWN)/loads
	status=0; \
	env IN_DEF=$< $(VIEWER) -exit -no_splash scripts/check_loads.tcl > $(OWN)/loads/loads.log 2>&1 || status=1; \
	grep '^unloaded' $(OWN)/loads/loads.log; \
	grep -q '^unloaded cells:' $(OWN)/loads/loads.log || { grep -v WARNING $(OWN)/loads/loads.log | tail -n 20; status=1; }; \
	exit $$status

# placed setup at SS against the figure of the placed-setup row in tb/pending, or against 5% of the period
# when no row is left; r30's placement, kept in tests/cases/placed_bad, must fail against both kinds of bar
PLACED_REPORT ?= $(B)/place/timing_func_SS.txt
PLACED_BAD = tests/cases/placed_bad
placed-setup: $(PLACED_REPORT)
	python3 scripts/check_placed.py $(PLACED_REPORT) tb/pending
	for pending in tb/pending $(PLACED_BAD)/pending; do \
	    status=0; python3 scripts/check_placed.py $(PLACED_BAD)/timing_func_SS.txt $$pending > /dev/null || status=$$?; \
	    test $$status -eq 1 || { echo "$(PLACED_BAD) gave $$status against $$pending, not 1"; exit 1; }; \
	done

own-checks: check-loads port-cells scan-shift reset-sim utilization vt-mix leakage bench-decoders decoder-proof lockstep

# leakage recovery must leave the TT leakage of LAYOUT_DEF, the recovered layout, below that of the
# routed layout it started from
START_OWN = $(OWN)/start
leakage-recovery: leakage
	test "$(LAYOUT_DEF)" != "$(B)/final/$(TOP).def" || { echo "LAYOUT_DEF must name the recovered layout"; exit 1; }
	$(MAKE) vt-mix leakage LAYOUT_DEF=$(B)/final/$(TOP).def OWN=$(START_OWN)
	python3 scripts/compare_leakage.py $(START_OWN)/leakage/power.json $(OWN)/leakage/power.json

# the whole sign-off of the routed layout and of the layout after leakage recovery at the standard grade,
# and of the recovered layout at the fast grade, then the own checks of what sign-off does not measure, on
# the layout that is handed off; every part always runs, and any failing fails the target
ECO_CONFIG ?= signoff/$(TOP)_eco.toml
FAST_CONFIG ?= signoff/$(TOP)_fast.toml

signoff: final eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(TOP) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO_CONFIG) --out $(SIGNOFF_OUT)/$(TOP)-eco $(SIGNOFF_ARGS) || status=1; \
	signoff run $(FAST_CONFIG) --out $(SIGNOFF_OUT)/$(TOP)-fast $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks leakage-recovery LAYOUT_DEF=$(B)/eco/$(TOP).def || status=1; \
	$(MAKE) placed-setup || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

# what every landing must pass, in two lines that run side by side: the testbench's sign-off checks with its
# runs at five and six decoders and the lockstep comparison against release 1.0's RTL, and the flow to
# placement with its checks
CI_MUTANT_JOBS ?= 8
ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(MAKE) test
	$(MAKE) bench-decoders
	$(MAKE) decoder-proof
	$(MAKE) lockstep
	$(MAKE) coverage
	$(MAKE) mutants MUTANT_JOBS=$(CI_MUTANT_JOBS)

ci-layout:
	$(MAKE) place
	$(MAKE) placed-setup
	$(MAKE) check-floorplan
	$(MAKE) check-loads LAYOUT_DEF=$(B)/place/$(TOP).def
	$(MAKE) early
	$(MAKE) equivalence
