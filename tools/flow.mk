# ==============================================================================
# flow.mk : make rules for synthesis, layout, GDS and pictures
# ==============================================================================

# The including Makefile sets LEVEL, DEFINES and BUILD. Every stage runs again
# when the content of its inputs changes, whatever their dates say: a stamp
# holds the hashes and is rewritten only when they differ.

FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 8
NUM_SLOTS    ?= 16

# Two steps of the placement, on since run 15: port buffers moved next to
# their pins before electrical repair, and setup repair at placement. Set to
# 0 they give the placement of run 13.
PORT_BUFFERS_AT_PINS ?= 1
PLACE_SETUP_REPAIR   ?= 1

# Settings of the route and ECO stages that run 19 tried. Since run 19 (its
# trial E5) macro nets of 100 um or more are held to M4-M7 and the last ECO
# aims at 10 ps of setup; the layouts of runs 16 and 18 came from
# LONG_NET_LENGTH=0 and ECO_RC_SETUP_MARGIN=2. Trial E1 took every signal
# net (LONG_NET_DRIVERS=all).
LONG_NET_LENGTH     ?= 100
LONG_NET_DRIVERS    ?= macro
ECO_SETUP_MARGIN    ?= 5
ECO_RC_SETUP_MARGIN ?= 10

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr

FLOW_DIR     := flow
SDC_FUNC     := constraints/hwc_func.sdc
SDC_SHIFT    := constraints/hwc_shift.sdc
SDC_LAYOUT   := constraints/hwc_layout.sdc
RTL_FILES    := rtl/hwc_pkg.sv $(filter-out rtl/hwc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_DEFINES = $(DEFINES) HWC_NUM_SLOTS=$(NUM_SLOTS)

STAMPS       := $(BUILD)/stamps
LOGS         := $(BUILD)/logs

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

SYNTH_INPUTS     = $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl
LAYOUT_INPUTS    = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings.tcl $(SDC_LAYOUT) $(SDC_FUNC) /opt/signoff/sdc.tcl
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(LAYOUT_INPUTS) $(FLOW_DIR)/floorplan.tcl \
                   $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pin_placement.tcl $(FLOW_DIR)/pdn.tcl \
                   $(FLOW_DIR)/scan_swap.tcl
PLACE_INPUTS     = $(BUILD)/2_floorplan.odb $(LAYOUT_INPUTS) $(FLOW_DIR)/place.tcl \
                   $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/port_buffers.tcl tools/hooks/place_report.tcl

# From the clock tree on, every stage times both corners.
CORNER_INPUTS    = $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/reports.tcl \
                   $(SDC_LAYOUT) $(SDC_FUNC) /opt/signoff/sdc.tcl
CTS_INPUTS       = $(BUILD)/3_place.odb $(BUILD)/scan_chains.txt $(CORNER_INPUTS) $(FLOW_DIR)/cts.tcl \
                   $(FLOW_DIR)/clocks.tcl $(FLOW_DIR)/scan_order.tcl tools/hooks/cts_report.tcl
ROUTE_INPUTS     = $(BUILD)/4_cts.odb $(CORNER_INPUTS) $(FLOW_DIR)/route.tcl tools/hooks/route_finish.tcl \
                   tools/hooks/route_layers.tcl
ECO_INPUTS       = $(BUILD)/5_route.odb $(CORNER_INPUTS) $(FLOW_DIR)/eco.tcl tools/hooks/route_eco.tcl
ECO_RC_COMMON    = $(FLOW_DIR)/load_corner.tcl $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/reports.tcl \
                   $(SDC_LAYOUT) $(SDC_FUNC) /opt/signoff/sdc.tcl $(FLOW_DIR)/eco_rc.tcl tools/hooks/route_finish.tcl
ECO_HOLD_INPUTS  = $(BUILD)/5_eco.odb $(BUILD)/5_eco.spef $(ECO_RC_COMMON)
ECO_RC_INPUTS    = $(BUILD)/5_eco_hold.odb $(BUILD)/5_eco_hold.spef $(ECO_RC_COMMON)
FINAL_INPUTS     = $(BUILD)/5_eco_rc.odb $(BUILD)/5_eco_rc.spef $(CORNER_INPUTS) $(FLOW_DIR)/final.tcl \
                   $(FLOW_DIR)/clocks.tcl $(FLOW_DIR)/pin_order.py $(FLOW_DIR)/final_timing.tcl \
                   $(FLOW_DIR)/load_corner.tcl
RC_INPUTS        = $(FLOW_DIR)/extract_rc.tcl $(FLOW_DIR)/settings.tcl
GDS_INPUTS       = $(BUILD)/6_final.def $(FLOW_DIR)/merge_gds.py

# Environment of the layout scripts, in the flow's own variable names
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(FLOW_THREADS) \
             DESIGN_NAME=hwc LEVEL=$(LEVEL) RESULTS_DIR=$(BUILD) SDC_FILE=$(SDC_LAYOUT) \
             PORT_BUFFERS_AT_PINS=$(PORT_BUFFERS_AT_PINS) PLACE_SETUP_REPAIR=$(PLACE_SETUP_REPAIR) \
             LONG_NET_LENGTH=$(LONG_NET_LENGTH) LONG_NET_DRIVERS=$(LONG_NET_DRIVERS) \
             ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_RC_SETUP_MARGIN=$(ECO_RC_SETUP_MARGIN)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(1) files, $(2) settings, $(3) command that prints the tool's version
define write_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; $(3); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: synth floorplan place cts route eco eco-rc final gds views check-floorplan check-floorplan-fault route-probe \
        pictures final-picture flow-stamp-force
flow-stamp-force:

$(STAMPS)/synth: flow-stamp-force
	$(call write_stamp,$(SYNTH_INPUTS),level=$(LEVEL) defines=$(SYNTH_DEFINES),$(SYNTH_TOOL) --version)

$(STAMPS)/floorplan: $(BUILD)/1_synth.v flow-stamp-force
	$(call write_stamp,$(FLOORPLAN_INPUTS),level=$(LEVEL) threads=$(FLOW_THREADS),$(PNR_TOOL) -version)

$(STAMPS)/place: $(BUILD)/2_floorplan.odb flow-stamp-force
	$(call write_stamp,$(PLACE_INPUTS),level=$(LEVEL) threads=$(FLOW_THREADS) port_buffers_at_pins=$(PORT_BUFFERS_AT_PINS) place_setup_repair=$(PLACE_SETUP_REPAIR),$(PNR_TOOL) -version)

$(STAMPS)/cts: $(BUILD)/3_place.odb flow-stamp-force
	$(call write_stamp,$(CTS_INPUTS),level=$(LEVEL) threads=$(FLOW_THREADS),$(PNR_TOOL) -version)

$(STAMPS)/route: $(BUILD)/4_cts.odb flow-stamp-force
	$(call write_stamp,$(ROUTE_INPUTS),level=$(LEVEL) threads=$(FLOW_THREADS) long_net_length=$(LONG_NET_LENGTH) long_net_drivers=$(LONG_NET_DRIVERS),$(PNR_TOOL) -version)

$(STAMPS)/eco: $(BUILD)/5_route.odb flow-stamp-force
	$(call write_stamp,$(ECO_INPUTS),level=$(LEVEL) threads=$(FLOW_THREADS) eco_setup_margin=$(ECO_SETUP_MARGIN),$(PNR_TOOL) -version)

$(STAMPS)/eco_hold: $(BUILD)/5_eco.odb $(BUILD)/5_eco.spef flow-stamp-force
	$(call write_stamp,$(ECO_HOLD_INPUTS),level=$(LEVEL) threads=$(FLOW_THREADS) eco_rc_setup_margin=$(ECO_RC_SETUP_MARGIN),$(PNR_TOOL) -version)

$(STAMPS)/eco_rc: $(BUILD)/5_eco_hold.odb $(BUILD)/5_eco_hold.spef flow-stamp-force
	$(call write_stamp,$(ECO_RC_INPUTS),level=$(LEVEL) threads=$(FLOW_THREADS) eco_rc_setup_margin=$(ECO_RC_SETUP_MARGIN),$(PNR_TOOL) -version)

$(STAMPS)/rc_%: $(BUILD)/%.def flow-stamp-force
	$(call write_stamp,$(BUILD)/$*.def $(RC_INPUTS),level=$(LEVEL),openroad -version)

$(STAMPS)/final: $(BUILD)/5_eco_rc.odb $(BUILD)/5_eco_rc.spef flow-stamp-force
	$(call write_stamp,$(FINAL_INPUTS),level=$(LEVEL) threads=$(FLOW_THREADS),$(PNR_TOOL) -version)

$(STAMPS)/gds: $(BUILD)/6_final.def flow-stamp-force
	$(call write_stamp,$(GDS_INPUTS),level=$(LEVEL),klayout -v)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(BUILD)/reports
	HWC_RTL_FILES="$(RTL_FILES)" HWC_DEFINES="$(SYNTH_DEFINES)" HWC_SDC=$(SDC_FUNC) \
	HWC_NETLIST=$@ HWC_HINTS=$(BUILD)/1_synth_hints HWC_REPORTS=$(BUILD)/reports HWC_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOGS)/1_synth.log || true
	@cat $(BUILD)/reports/synth_vt.txt

# ------------------------------------------------------------------------------
# Floorplan: outline, macros, taps, pins, power grid and scan swap
# ------------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) NETLIST=$(BUILD)/1_synth.v \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@grep -h "^macros:\|^scan:\|utilization" $(LOGS)/2_floorplan.log

# ------------------------------------------------------------------------------
# Placement with scan stitching
# ------------------------------------------------------------------------------

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/scan_chains.txt &: $(STAMPS)/place
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) POST_DETAIL_PLACE_TCL=tools/hooks/place_report.tcl \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/place.tcl > $(LOGS)/3_place.log 2>&1 \
	  || { tail -20 $(LOGS)/3_place.log; exit 1; }
	@head -2 $(BUILD)/3_place_timing.rpt

# ------------------------------------------------------------------------------
# Clock trees with the macros on the register tree, setup and hold repair
# ------------------------------------------------------------------------------

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def $(BUILD)/4_scan_chains.txt &: $(STAMPS)/cts
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) POST_CTS_TCL=tools/hooks/cts_report.tcl \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/cts.tcl > $(LOGS)/4_cts.log 2>&1 \
	  || { tail -20 $(LOGS)/4_cts.log; exit 1; }
	@grep -h "^cts:" $(LOGS)/4_cts.log
	@head -4 $(BUILD)/4_cts_timing.rpt

# ------------------------------------------------------------------------------
# Global route, antennas, detailed route and fill
# ------------------------------------------------------------------------------

# The stage stops before detailed routing when the global route overflows.
route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(STAMPS)/route
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) PRE_GLOBAL_ROUTE_TCL=tools/hooks/route_layers.tcl POST_DETAIL_ROUTE_TCL=tools/hooks/route_finish.tcl \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/route.tcl > $(LOGS)/5_route.log 2>&1 \
	  || { grep -h "^route:" $(LOGS)/5_route.log; tail -20 $(LOGS)/5_route.log; exit 1; }
	@grep -h "^route:" $(LOGS)/5_route.log
	@head -4 $(BUILD)/5_route_timing.rpt

# ------------------------------------------------------------------------------
# Timing ECO on the routed database
# ------------------------------------------------------------------------------

eco: $(BUILD)/5_eco.odb

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(STAMPS)/eco
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) ECO_TCL=tools/hooks/route_eco.tcl \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/eco.tcl > $(LOGS)/5_eco.log 2>&1 \
	  || { grep -h "^eco:" $(LOGS)/5_eco.log; tail -20 $(LOGS)/5_eco.log; exit 1; }
	@grep -h "^eco:" $(LOGS)/5_eco.log

# ------------------------------------------------------------------------------
# Parasitics by the open extractor, and a last ECO on them
# ------------------------------------------------------------------------------

# The router's own extraction parts from sign-off's by up to 17 ps on gated
# clock subtrees, so the last repair and the final timing read the parasitics
# of the open extractor that sign-off runs. The open tools read the DEF, since
# they take an older schema of the database.
$(BUILD)/%.spef: $(STAMPS)/rc_%
	@mkdir -p $(LOGS)
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) EXTRACT_DEF=$(BUILD)/$*.def EXTRACT_SPEF=$@ \
	  openroad -no_init -exit $(FLOW_DIR)/extract_rc.tcl > $(LOGS)/$*_extract.log 2>&1 \
	  || { tail -20 $(LOGS)/$*_extract.log; rm -f $@; exit 1; }

eco-rc: $(BUILD)/5_eco_rc.odb

.PRECIOUS: $(STAMPS)/rc_% $(BUILD)/%.spef

# Hold with both corners loaded, then setup at the slow corner alone, each in
# a session of its own.
$(BUILD)/5_eco_hold.odb $(BUILD)/5_eco_hold.def &: $(STAMPS)/eco_hold
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) ECO_CORNER=both ECO_IN=5_eco ECO_OUT=5_eco_hold POST_DETAIL_ROUTE_TCL=tools/hooks/route_finish.tcl \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/eco_rc.tcl > $(LOGS)/5_eco_hold.log 2>&1 \
	  || { grep -h "^eco_rc:\|^route:" $(LOGS)/5_eco_hold.log; tail -20 $(LOGS)/5_eco_hold.log; exit 1; }
	@grep -h "^eco_rc:\|^route:" $(LOGS)/5_eco_hold.log

$(BUILD)/5_eco_rc.odb $(BUILD)/5_eco_rc.def &: $(STAMPS)/eco_rc
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) ECO_CORNER=slow ECO_IN=5_eco_hold ECO_OUT=5_eco_rc POST_DETAIL_ROUTE_TCL=tools/hooks/route_finish.tcl \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/eco_rc.tcl > $(LOGS)/5_eco_rc.log 2>&1 \
	  || { grep -h "^eco_rc:\|^route:" $(LOGS)/5_eco_rc.log; tail -20 $(LOGS)/5_eco_rc.log; exit 1; }
	@grep -h "^eco_rc:\|^route:" $(LOGS)/5_eco_rc.log

# ------------------------------------------------------------------------------
# Final database, netlist, parasitics and pin order
# ------------------------------------------------------------------------------

final: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final_pins.txt &: $(STAMPS)/final
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) FINAL_SPEF=$(BUILD)/5_eco_rc.spef $(PNR_TOOL) -exit $(FLOW_DIR)/final.tcl > $(LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(LOGS)/6_final.log; exit 1; }
	python3 $(FLOW_DIR)/pin_order.py $(BUILD)/6_final.def $(BUILD)/6_final_pins.txt
	for corner in slow fast; do \
	  $(LAYOUT_ENV) ECO_CORNER=$$corner $(PNR_TOOL) -exit $(FLOW_DIR)/final_timing.tcl > $(LOGS)/6_final_timing_$$corner.log 2>&1 \
	  || { tail -20 $(LOGS)/6_final_timing_$$corner.log; exit 1; }; \
	done
	cat $(BUILD)/6_final_timing_slow.rpt $(BUILD)/6_final_timing_fast.rpt > $(BUILD)/6_final_timing.rpt
	@grep "^worst\|^total" $(BUILD)/6_final_timing.rpt

# The cells' layouts are merged by KLayout. The platform has no layout of the
# macros, which stay empty cells.
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(STAMPS)/gds
	@mkdir -p $(LOGS)
	klayout -zz -r $(FLOW_DIR)/merge_gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd top=hwc > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_gds.log; rm -f $@; exit 1; }
	@tail -1 $(LOGS)/6_gds.log

# ------------------------------------------------------------------------------
# Views for the top: LEF abstract and Liberty at each corner
# ------------------------------------------------------------------------------

views: $(BUILD)/views/hwc_slow.lib

$(BUILD)/views/hwc_slow.lib: $(BUILD)/6_final.odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/load_corner.tcl $(SDC_FUNC)
	@mkdir -p $(LOGS)
	for corner in slow fast; do \
	  $(LAYOUT_ENV) SDC_FILE=$(SDC_FUNC) ECO_CORNER=$$corner $(PNR_TOOL) -exit $(FLOW_DIR)/views.tcl > $(LOGS)/7_views_$$corner.log 2>&1 \
	  || { tail -20 $(LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	@ls $(BUILD)/views

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD)/2_floorplan.def $(BUILD)/3_place.def
	$(LAYOUT_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/2_floorplan.def \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep "PASS\|FAIL\|check_floorplan"; \
	  test $${PIPESTATUS[0]} -eq 0
	$(LAYOUT_ENV) CHECK_STAGE=place CHECK_DEF=$(BUILD)/3_place.def \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_place.log | grep "PASS\|FAIL\|check_floorplan"; \
	  test $${PIPESTATUS[0]} -eq 0

# The check must fail on the layout with the fault of the test case.
check-floorplan-fault: $(BUILD)/3_place.def
	$(LAYOUT_ENV) CHECK_STAGE=place CHECK_DEF=$(BUILD)/3_place.def \
	  CHECK_FAULT=tests/cases/check_floorplan/fault.tcl \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_fault.log | grep "PASS\|FAIL\|check_floorplan"; \
	  test $${PIPESTATUS[0]} -ne 0

route-probe: $(BUILD)/3_place.odb
	$(LAYOUT_ENV) POST_GLOBAL_ROUTE_TCL=tools/hooks/route_probe.tcl \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/route_probe.tcl > $(LOGS)/3_route_probe.log 2>&1 \
	  || { tail -20 $(LOGS)/3_route_probe.log; exit 1; }
	@cat $(BUILD)/3_route_probe.rpt

# Pictures come from the open OpenROAD, which reads the DEF.
pictures: $(BUILD)/2_floorplan.def $(BUILD)/3_place.def
	for stage in 2_floorplan 3_place; do \
	  FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) PICTURE_DEF=$(BUILD)/$$stage.def PICTURE=$(BUILD)/$$stage.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(LOGS)/$$stage.picture.log 2>&1 \
	  || exit 1; \
	done

# A picture of the routed layout small enough for the README, under 200 KB.
final-picture: $(BUILD)/6_final.png

$(BUILD)/6_final.png: $(BUILD)/6_final.def $(FLOW_DIR)/final_picture.tcl $(FLOW_DIR)/settings.tcl
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) PICTURE_DEF=$< PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/final_picture.tcl > $(LOGS)/6_final.picture.log 2>&1 \
	  || { tail -20 $(LOGS)/6_final.picture.log; exit 1; }
	@size=$$(stat -c %s $@); echo "$(notdir $@): $$size bytes"; \
	  test $$size -lt 204800 || { echo "$(notdir $@) is over 200 KB"; rm -f $@; exit 1; }

# ==============================================================================
# Project checks: equivalence, flow gate, scan shift and reset simulation
# ==============================================================================

SIM_TOOL       := poppy
CHECK_FROM     ?= $(BUILD)
CHECK_OUT      ?= build/checks/$(LEVEL)
CHECK_THREADS  ?= 4
EQUIV_THREADS  ?= 3
EQUIV_BUDGET_S ?= 600
EQUIV_HINTS    ?= $(CHECK_FROM)/1_synth_hints

# The last netlist is the final one. Without it, or where the routed
# database is newer, one is written from the database of CHECK_STAGE
# (5_route by default, 4_cts for a look ahead).
newer_than_route = $(shell test -f $(1) -a ! $(CHECK_FROM)/5_route.odb -nt $(1) && echo yes)
CHECK_STAGE   ?= $(if $(call newer_than_route,$(CHECK_FROM)/6_final.v),6_final,5_route)
CHECK_NETLIST  = $(if $(filter 6_final,$(CHECK_STAGE)),$(CHECK_FROM)/6_final.v,$(CHECK_OUT)/$(CHECK_STAGE).v)
GATE_STAGE     = $(if $(call newer_than_route,$(CHECK_FROM)/6_final.odb),6_final,$(if $(wildcard $(CHECK_FROM)/5_route.odb),5_route))

.PHONY: equiv equiv-fault flow-gate flow-gate-fault scan-sim scan-sim-fault xcheck xcheck-fault

# The checks never name a stage's output as a prerequisite, so that they
# judge the layout as it stands and never start the flow in its folder.
define check_netlist
	@mkdir -p $(CHECK_OUT)
	@if [ "$(CHECK_STAGE)" = 6_final ]; then \
	  test -f $(CHECK_NETLIST) || { echo "$@: no $(CHECK_NETLIST)"; exit 1; }; \
	else \
	  test -f $(CHECK_FROM)/$(CHECK_STAGE).odb || { echo "$@: no $(CHECK_STAGE) netlist or database in $(CHECK_FROM)"; exit 1; }; \
	  NETLIST_DB=$(CHECK_FROM)/$(CHECK_STAGE).odb NETLIST_OUT=$(CHECK_NETLIST) \
	    $(PNR_TOOL) -exit checks/write_netlist.tcl > $(CHECK_OUT)/$(CHECK_STAGE)_netlist.log 2>&1 \
	    || { tail -20 $(CHECK_OUT)/$(CHECK_STAGE)_netlist.log; rm -f $(CHECK_NETLIST); exit 1; }; \
	fi
endef

# ------------------------------------------------------------------------------
# Equivalence of the last netlist and the RTL
# ------------------------------------------------------------------------------

equiv:
	$(check_netlist)
	EQUIV_STAGES=$(EQUIV_HINTS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(EQUIV_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  tools/eqcheck/equiv.sh $(LEVEL) $(CHECK_NETLIST) $(CHECK_OUT)/equiv "$(SYNTH_DEFINES)"

# A pin tied low must end as a difference (1) or no answer (2). Any other
# exit means the job itself was refused.
equiv-fault:
	$(check_netlist)
	EQUIV_STAGES=$(EQUIV_HINTS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(EQUIV_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  EQUIV_FAULT=tests/cases/equiv/fault.txt \
	  tools/eqcheck/equiv.sh $(LEVEL) $(CHECK_NETLIST) $(CHECK_OUT)/equiv_fault "$(SYNTH_DEFINES)"; \
	  status=$$?; test $$status -eq 1 -o $$status -eq 2

# ------------------------------------------------------------------------------
# Flow gate on the routed database
# ------------------------------------------------------------------------------

flow-gate:
	@test -n "$(GATE_STAGE)" || { echo "flow gate: no routed database in $(CHECK_FROM)"; exit 1; }
	@mkdir -p $(CHECK_OUT)
	$(LAYOUT_ENV) SDC_FILE=$(SDC_FUNC) NUM_CORES=$(CHECK_THREADS) GATE_DB=$(CHECK_FROM)/$(GATE_STAGE).odb \
	  $(PNR_TOOL) -exit checks/flow_gate.tcl > $(CHECK_OUT)/flow_gate.log 2>&1 \
	  || { tail -20 $(CHECK_OUT)/flow_gate.log; exit 1; }
	python3 checks/flow_gate.py $(CHECK_OUT)/flow_gate.log $(CHECK_FROM)/$(GATE_STAGE)_timing.rpt --level $(LEVEL) \
	  --config signoff/$(LEVEL).toml

flow-gate-fault:
	@test -n "$(GATE_STAGE)" || { echo "flow gate: no routed database in $(CHECK_FROM)"; exit 1; }
	@mkdir -p $(CHECK_OUT)
	$(LAYOUT_ENV) SDC_FILE=$(SDC_FUNC) NUM_CORES=$(CHECK_THREADS) GATE_DB=$(CHECK_FROM)/$(GATE_STAGE).odb \
	  GATE_FAULT=tests/cases/flow_gate/fault.tcl \
	  $(PNR_TOOL) -exit checks/flow_gate.tcl > $(CHECK_OUT)/flow_gate_fault.log 2>&1 \
	  || { tail -20 $(CHECK_OUT)/flow_gate_fault.log; exit 1; }
	python3 checks/flow_gate.py $(CHECK_OUT)/flow_gate_fault.log $(CHECK_FROM)/$(GATE_STAGE)_timing.rpt \
	  --level $(LEVEL) --config signoff/$(LEVEL).toml --expect-fail sdc,setup,macro,supply,unrouted,drc

# ------------------------------------------------------------------------------
# Scan shift through every chain of the last netlist
# ------------------------------------------------------------------------------

SCAN_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACROS := $(wildcard tb/models/fakeram*.sv)

# The kit's models run without their specify blocks, which only hold zero
# delays and timing checks. A run passes when all 16 chains report PASS.
SCAN_SIM = $(SIM_TOOL) sim -nospecify -f files.f --top scan_tb --seed 1 --threads 1 --build-threads $(CHECK_THREADS)

scan-sim:
	$(check_netlist)
	python3 checks/scan_sim.py $(CHECK_FROM)/4_scan_chains.txt $(CHECK_NETLIST) $(CHECK_OUT)/scan \
	  --models $(SCAN_MODELS) --macros $(SCAN_MACROS)
	cd $(CHECK_OUT)/scan && { $(SCAN_SIM) > sim.log 2>&1; status=$$?; grep "scan: chain" sim.log; \
	  test $$status -eq 0 && test $$(grep -c "scan: chain.*PASS" sim.log) -eq 16; }

scan-sim-fault:
	$(check_netlist)
	python3 checks/scan_sim.py $(CHECK_FROM)/4_scan_chains.txt $(CHECK_NETLIST) $(CHECK_OUT)/scan_fault \
	  --models $(SCAN_MODELS) --macros $(SCAN_MACROS) --fault tests/cases/scan_sim/fault.txt > /dev/null
	cd $(CHECK_OUT)/scan_fault && { $(SCAN_SIM) > sim.log 2>&1; status=$$?; grep "scan: chain" sim.log | grep -v PASS; \
	  test $$status -ne 0 && grep -q "scan: chain.*FAIL" sim.log; }

# ------------------------------------------------------------------------------
# Unknown control outputs after reset, RTL in four states
# ------------------------------------------------------------------------------

XCHECK_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps -f files.f --top xcheck_tb --seed 1 --threads 1 --build-threads $(CHECK_THREADS)

xcheck:
	python3 checks/xcheck.py designs/$(LEVEL).json $(CHECK_OUT)/xcheck
	cd $(CHECK_OUT)/xcheck && { $(XCHECK_SIM) > sim.log 2>&1; status=$$?; grep "xcheck:" sim.log | head -20; \
	  test $$status -eq 0 && grep -q "xcheck: PASS" sim.log; }

# The fabric reset is never asserted, so the register slave starts unknown.
xcheck-fault:
	python3 checks/xcheck.py designs/$(LEVEL).json $(CHECK_OUT)/xcheck_fault --fault tests/cases/xcheck/fault.txt
	cd $(CHECK_OUT)/xcheck_fault && { $(XCHECK_SIM) > sim.log 2>&1; status=$$?; grep "xcheck:" sim.log | tail -3; \
	  test $$status -ne 0 && grep -q "xcheck: FAIL" sim.log; }

# ------------------------------------------------------------------------------
# Pin file shared by both levels
# ------------------------------------------------------------------------------

# The base's floorplan is run once with the optimizing pin placer, and the
# places it writes become flow/pin_placement.tcl, which both levels source.
PIN_BUILD := build/pin_placement

pin-placement: $(BUILD)/1_synth.v
	@mkdir -p $(PIN_BUILD)
	$(LAYOUT_ENV) RESULTS_DIR=$(PIN_BUILD) NETLIST=$(BUILD)/1_synth.v PIN_PLACEMENT_WRITE=$(PIN_BUILD)/pins.tcl \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/floorplan.tcl > $(PIN_BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(PIN_BUILD)/floorplan.log; exit 1; }
	{ echo "# =============================================================================="; \
	  echo "# pin_placement.tcl : pin places of both levels, generated"; \
	  echo "# =============================================================================="; \
	  echo ""; \
	  echo "# Written by make pin-placement (flow/pins_generate.tcl) from the base revision."; \
	  echo "# Edit the generator, not this file."; \
	  echo ""; \
	  grep -v "^#" $(PIN_BUILD)/pins.tcl; } > $(FLOW_DIR)/pin_placement.tcl
