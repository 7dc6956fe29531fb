# Chasm-FRX build

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4
CPUS ?= 0-$(shell echo $$(($(THREADS) - 1)))

include flow/settings.mk

LANE_FILES := $(shell python3 flow/design_files.py designs/frx_lane.json)
TOP_FILES := $(shell python3 flow/design_files.py designs/chasm_frx.json)
LANE := build/lane
TOP := build/top

# The top is built on the routed lane's views; CI takes the placed lane's
LANE_VIEWS ?= $(LANE)/views

PIN := taskset -c $(CPUS)
YOSYS := TMPDIR=/tmp $(PIN) yosys -q
OPENROAD := $(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit
# Stages whose detailed routing depends on the thread count run at the count
# that their settings pin
OPENROAD_AT = $(PIN) openroad -no_init -no_splash -threads $(1) -exit

# Rewrite a stamp only when the content of its inputs or settings changes,
# so that a stage reruns on changed content and never on a newer date alone.
# Each stage's output depends on its stamp alone; the stamp's rule builds
# the stage before and hashes its output, so an output written again with
# the same content reruns nothing after it.
define stamp
	mkdir -p $(@D)
	{ sha256sum $(1); echo '$(2)'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: all lane lane-synth lane-floorplan lane-place lane-cts lane-route lane-eco lane-final lane-views lane-early-views top top-synth top-floorplan top-place top-cts top-route top-eco top-final \
        cells bench bench-open model ci floorplan-check utilization scan-shift own-checks own-checks-self-test crossing-report signoff clean FORCE

all: lane top

# Lane synthesis
$(LANE)/synth/inputs.stamp: FORCE
	@$(call stamp,$(LANE_FILES) flow/synth.tcl,$(SYNTH_VT) $(LANE_SYNTH_PERIOD_PS) $(LANE_SYNTH_FLATTEN))

$(LANE)/synth/synth.v: $(LANE)/synth/inputs.stamp
	@echo "lane: synthesis"
	TOP=frx_lane OUT=$(@D) PERIOD_PS=$(LANE_SYNTH_PERIOD_PS) FLATTEN=$(LANE_SYNTH_FLATTEN) SYNTH_VT="$(SYNTH_VT)" MACROS="" BLACKBOXES="" \
	  FILES="$(LANE_FILES)" $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl
	grep -A1 "Chip area for" $(@D)/synth_stat.txt | tail -n 2

lane-synth: $(LANE)/synth/synth.v

# Lane floorplan
$(LANE)/floorplan.stamp: $(LANE)/synth/synth.v FORCE
	@$(call stamp,$(LANE)/synth/synth.v flow/lane_floorplan.tcl flow/platform.tcl,$(LANE_WIDTH) $(LANE_HEIGHT) $(LANE_CORE_MARGIN))

$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	@echo "lane: floorplan"
	OUT=$(LANE) LANE_WIDTH=$(LANE_WIDTH) LANE_HEIGHT=$(LANE_HEIGHT) LANE_CORE_MARGIN=$(LANE_CORE_MARGIN) \
	  $(OPENROAD) flow/lane_floorplan.tcl > $(LANE)/floorplan.log 2>&1

lane-floorplan: $(LANE)/floorplan.odb

# Lane placement
$(LANE)/place.stamp: $(LANE)/floorplan.odb FORCE
	@$(call stamp,$(LANE)/floorplan.odb flow/place.tcl flow/checks.tcl constraints/frx_lane.func.sdc constraints/frx_lane.loads.sdc flow/spares.tcl flow/scan.tcl,$(LANE_PLACE_DENSITY) $(PLACE_VT) $(LANE_SPARES) $(LANE_SCAN_ENABLE_GROUP) $(LANE_MAX_WIRE_UM))

$(LANE)/place.odb: $(LANE)/place.stamp
	@echo "lane: placement"
	OUT=$(LANE) SDC=constraints/frx_lane.func.sdc MAX_WIRE_UM=$(LANE_MAX_WIRE_UM) PLACE_DENSITY=$(LANE_PLACE_DENSITY) FLOW_VT="$(PLACE_VT)" MACROS="" SPARES="$(LANE_SPARES)" SCAN_ENABLE_GROUP=$(LANE_SCAN_ENABLE_GROUP) \
	  $(OPENROAD) flow/place.tcl > $(LANE)/place.log 2>&1
	grep -E "^(tns|wns|worst slack)|Design area|constraints:|supplies:|macros:" $(LANE)/place.log

lane-place: $(LANE)/place.odb

# Lane clock tree
$(LANE)/cts.stamp: $(LANE)/place.odb FORCE
	@$(call stamp,$(LANE)/place.odb flow/cts.tcl flow/checks.tcl constraints/frx_lane.func.sdc constraints/frx_lane.loads.sdc,$(PLACE_VT) $(LANE_CTS_TREE_ARGS) $(LANE_MAX_WIRE_UM))

$(LANE)/cts.odb: $(LANE)/cts.stamp
	@echo "lane: clock tree"
	OUT=$(LANE) SDC=constraints/frx_lane.func.sdc MAX_WIRE_UM=$(LANE_MAX_WIRE_UM) FLOW_VT="$(PLACE_VT)" MACROS="" CTS_TREE_ARGS="$(LANE_CTS_TREE_ARGS)" \
	  $(OPENROAD) flow/cts.tcl > $(LANE)/cts.log 2>&1
	grep -E "^(tns|wns|worst slack)|Design area|supplies:" $(LANE)/cts.log

lane-cts: $(LANE)/cts.odb

# Lane routing on M2 to M5
$(LANE)/route.stamp: $(LANE)/cts.odb FORCE
	@$(call stamp,$(LANE)/cts.odb flow/route.tcl constraints/frx_lane.func.sdc constraints/frx_lane.loads.sdc,$(PLACE_VT) $(LANE_MAX_LAYER) $(LANE_CLOCK_LAYERS) $(LANE_ROUTE_HOLD_MARGIN) $(LANE_ROUTE_THREADS))

$(LANE)/route.odb: $(LANE)/route.stamp
	@echo "lane: routing"
	OUT=$(LANE) SDC=constraints/frx_lane.func.sdc FLOW_VT="$(PLACE_VT)" MACROS="" MAX_LAYER=$(LANE_MAX_LAYER) ROUTE_CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) ROUTE_HOLD_MARGIN=$(LANE_ROUTE_HOLD_MARGIN) \
	  $(call OPENROAD_AT,$(LANE_ROUTE_THREADS)) flow/route.tcl > $(LANE)/route.log 2>&1
	grep -E "^(tns|wns|worst slack)|Total wire length|violations" $(LANE)/route.log | tail -n 8

lane-route: $(LANE)/route.odb

# Lane timing ECO on the extracted routed database
$(LANE)/eco.stamp: $(LANE)/route.odb FORCE
	@$(call stamp,$(LANE)/route.odb flow/eco.tcl flow/balance.tcl flow/checks.tcl flow/top_setup_slacks.tcl constraints/frx_lane.func.sdc constraints/frx_lane.scan_shift.sdc constraints/frx_lane.loads.sdc,$(PLACE_VT) $(LANE_ECO_HOLD_MARGIN) $(LANE_ECO_SETUP) $(LANE_ECO_THREADS))

$(LANE)/eco.odb: $(LANE)/eco.stamp
	@echo "lane: timing ECO"
	OUT=$(LANE) SDC=constraints/frx_lane.func.sdc FLOW_VT="$(PLACE_VT)" MACROS="" ECO_CORNERS="SS FF" ECO_PHASE=extract \
	  $(OPENROAD) flow/eco.tcl > $(LANE)/eco_extract.log 2>&1
	OUT=$(LANE) SDC=constraints/frx_lane.func.sdc FLOW_VT="$(PLACE_VT)" MACROS="" ECO_CORNERS="SS FF" ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) ECO_SETUP=$(LANE_ECO_SETUP) \
	  $(call OPENROAD_AT,$(LANE_ECO_THREADS)) flow/eco.tcl > $(LANE)/eco.log 2>&1
	grep -E "^eco:|violations =" $(LANE)/eco.log | tail -n 6
	@echo "lane: hold ECO in scan shift"
	OUT=$(LANE) SDC=constraints/frx_lane.scan_shift.sdc FLOW_VT="$(PLACE_VT)" MACROS="" ECO_CORNERS="SS FF" ECO_PHASE=extract IN=eco \
	  $(OPENROAD) flow/eco.tcl > $(LANE)/eco_scan_extract.log 2>&1
	OUT=$(LANE) SDC=constraints/frx_lane.func.sdc FLOW_VT="$(PLACE_VT)" MACROS="" IN=eco \
	  $(OPENROAD) flow/top_setup_slacks.tcl > $(LANE)/eco_setup_slacks.log 2>&1
	OUT=$(LANE) SDC=constraints/frx_lane.scan_shift.sdc FLOW_VT="$(PLACE_VT)" MACROS="" ECO_CORNERS="SS FF" ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) ECO_SCAN_ENABLE=sdc IN=eco \
	  ECO_SETUP_SLACKS=$(LANE)/eco_setup_SS.txt \
	  $(call OPENROAD_AT,$(LANE_ECO_THREADS)) flow/eco.tcl > $(LANE)/eco_scan.log 2>&1
	grep -E "^eco:|violations =" $(LANE)/eco_scan.log | tail -n 6

lane-eco: $(LANE)/eco.odb

# Lane fill, extraction and GDS
$(LANE)/final.stamp: $(LANE)/eco.odb FORCE
	@$(call stamp,$(LANE)/eco.odb flow/finish.tcl flow/gds.sh constraints/frx_lane.func.sdc constraints/frx_lane.loads.sdc,$(PLACE_VT))

$(LANE)/final.gds: $(LANE)/final.stamp
	@echo "lane: fill and extraction"
	OUT=$(LANE) SDC=constraints/frx_lane.func.sdc FLOW_VT="$(PLACE_VT)" MACROS="" \
	  $(OPENROAD) flow/finish.tcl > $(LANE)/finish.log 2>&1
	grep -E "^(tns|wns|worst slack)|finish:" $(LANE)/finish.log
	flow/gds.sh $(LANE) frx_lane > $(LANE)/gds.log 2>&1
	tail -n 1 $(LANE)/gds.log

lane-final: $(LANE)/final.gds

# Lane abstract and timing views of the routed lane, one corner a session
$(LANE)/views.stamp: $(LANE)/final.gds FORCE
	@$(call stamp,$(LANE)/final.odb $(LANE)/final.spef flow/views.tcl constraints/frx_lane.func.sdc constraints/frx_lane.loads.sdc,)

$(LANE)/views/frx_lane.lef: $(LANE)/views.stamp
	@echo "lane: views of the routed lane"
	mkdir -p $(@D)
	for corner in SS TT FF; do
	  DB=$(LANE)/final.odb SPEF=$(LANE)/final.spef VIEWS=$(@D) CORNER=$$corner FRX_VIEW=1 \
	    SDC=constraints/frx_lane.func.sdc FLOW_VT="$(PLACE_VT)" \
	    $(OPENROAD) flow/views.tcl > $(LANE)/views_$$corner.log 2>&1
	done

lane-views: $(LANE)/views/frx_lane.lef

# Early views of the placed lane, for the top's floorplan in CI
$(LANE)/early_views.stamp: $(LANE)/place.odb FORCE
	@$(call stamp,$(LANE)/place.odb flow/views.tcl constraints/frx_lane.func.sdc constraints/frx_lane.loads.sdc,)

$(LANE)/early_views/frx_lane.lef: $(LANE)/early_views.stamp
	@echo "lane: early views of the placed lane"
	mkdir -p $(@D)
	for corner in SS TT FF; do
	  DB=$(LANE)/place.odb VIEWS=$(@D) CORNER=$$corner FRX_VIEW=1 SDC=constraints/frx_lane.func.sdc FLOW_VT="$(PLACE_VT)" \
	    $(OPENROAD) flow/views.tcl > $(LANE)/early_views_$$corner.log 2>&1
	done

lane-early-views: $(LANE)/early_views/frx_lane.lef

lane: lane-views

# Top synthesis, with the lane as a black box and the SRAM as a macro
$(TOP)/synth/inputs.stamp: FORCE
	@$(call stamp,$(TOP_FILES) flow/synth.tcl,$(SYNTH_VT) $(TOP_SYNTH_PERIOD_PS) $(TOP_SYNTH_FLATTEN))

$(TOP)/synth/synth.v: $(TOP)/synth/inputs.stamp
	@echo "top: synthesis"
	TOP=chasm_frx OUT=$(@D) PERIOD_PS=$(TOP_SYNTH_PERIOD_PS) FLATTEN=$(TOP_SYNTH_FLATTEN) SYNTH_VT="$(SYNTH_VT)" MACROS="fakeram_256x128" \
	  BLACKBOXES="frx_lane" FILES="$(TOP_FILES)" $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl
	grep -A1 "Chip area for" $(@D)/synth_stat.txt | tail -n 2

top-synth: $(TOP)/synth/synth.v

# Top floorplan
$(TOP)/floorplan.stamp: $(TOP)/synth/synth.v $(LANE_VIEWS)/frx_lane.lef FORCE
	@$(call stamp,$(TOP)/synth/synth.v $(LANE_VIEWS)/frx_lane.lef $(LANE_VIEWS)/frx_lane_SS.lib flow/top_floorplan.tcl flow/pin_moves.tcl flow/platform.tcl,$(TOP_WIDTH) $(TOP_HEIGHT) $(TOP_STRIP) $(TOP_LANE_CHANNEL) $(TOP_CENTRE_WIDTH) $(TOP_SRAM_CHANNEL) $(TOP_KEEPOUT_WIDTH) $(TOP_KEEPOUT_HEIGHT) $(LANE_WIDTH) $(LANE_HEIGHT))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	@echo "top: floorplan"
	OUT=$(TOP) LANE_VIEWS=$(LANE_VIEWS) MACROS="fakeram_256x128 frx_lane" \
	  TOP_WIDTH=$(TOP_WIDTH) TOP_HEIGHT=$(TOP_HEIGHT) TOP_STRIP=$(TOP_STRIP) TOP_LANE_CHANNEL=$(TOP_LANE_CHANNEL) \
	  TOP_CENTRE_WIDTH=$(TOP_CENTRE_WIDTH) TOP_SRAM_CHANNEL=$(TOP_SRAM_CHANNEL) TOP_KEEPOUT_WIDTH=$(TOP_KEEPOUT_WIDTH) \
	  TOP_KEEPOUT_HEIGHT=$(TOP_KEEPOUT_HEIGHT) LANE_WIDTH=$(LANE_WIDTH) LANE_HEIGHT=$(LANE_HEIGHT) \
	  $(OPENROAD) flow/top_floorplan.tcl > $(TOP)/floorplan.log 2>&1

top-floorplan: $(TOP)/floorplan.odb

# Top placement
$(TOP)/place.stamp: $(TOP)/floorplan.odb $(LANE)/place.odb FORCE
	@$(call stamp,$(TOP)/floorplan.odb flow/place.tcl flow/clock_regions.tcl flow/checks.tcl constraints/chasm_frx.func.sdc flow/spares.tcl flow/scan.tcl $(LANE)/scan_chains.txt $(LANE_VIEWS)/frx_lane_SS.lib,$(TOP_PLACE_DENSITY) $(PLACE_VT) $(TOP_SPARES) $(TOP_SCAN_ENABLE_GROUP) $(TOP_SCAN_END_REACH) $(TOP_MAX_WIRE_UM))

$(TOP)/place.odb: $(TOP)/place.stamp
	@echo "top: placement"
	OUT=$(TOP) SDC=constraints/chasm_frx.func.sdc MAX_WIRE_UM=$(TOP_MAX_WIRE_UM) CLOCK_REGIONS=1 PLACE_DENSITY=$(TOP_PLACE_DENSITY) FLOW_VT="$(PLACE_VT)" SPARES="$(TOP_SPARES)" TOP_STRIP=$(TOP_STRIP) \
	  SCAN_LANE_CHAINS=$(LANE)/scan_chains.txt SCAN_ENABLE_GROUP=$(TOP_SCAN_ENABLE_GROUP) SCAN_END_REACH=$(TOP_SCAN_END_REACH) \
	  MACROS="fakeram_256x128 frx_lane" LANE_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) flow/place.tcl > $(TOP)/place.log 2>&1
	grep -E "^(tns|wns|worst slack)|Design area|constraints:|supplies:|macros:" $(TOP)/place.log

top-place: $(TOP)/place.odb

# Top clock tree, the SRAM clocks hung on the clk_lane register tree
TOP_MACROS := MACROS="fakeram_256x128 frx_lane" LANE_VIEWS=$(LANE_VIEWS)

$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	@$(call stamp,$(TOP)/place.odb flow/cts.tcl flow/clock_trunk.tcl flow/clock_regions.tcl flow/hold.tcl flow/checks.tcl constraints/chasm_frx.func.sdc $(LANE_VIEWS)/frx_lane_SS.lib $(LANE_VIEWS)/frx_lane_FF.lib,$(PLACE_VT) $(TOP_CTS_TREE_ARGS) $(TOP_MAX_WIRE_UM) $(TOP_CLOCK_SINK_REACH))

$(TOP)/cts.odb: $(TOP)/cts.stamp
	@echo "top: clock tree"
	OUT=$(TOP) SDC=constraints/chasm_frx.func.sdc MAX_WIRE_UM=$(TOP_MAX_WIRE_UM) CLOCK_REGIONS=1 FLOW_VT="$(PLACE_VT)" $(TOP_MACROS) HOLD_SESSION=1 CTS_TREE_ARGS="$(TOP_CTS_TREE_ARGS)" CLOCK_SINK_REACH=$(TOP_CLOCK_SINK_REACH) \
	  $(OPENROAD) flow/cts.tcl > $(TOP)/cts.log 2>&1
	OUT=$(TOP) SDC=constraints/chasm_frx.func.sdc FLOW_VT="$(PLACE_VT)" $(TOP_MACROS) \
	  $(OPENROAD) flow/hold.tcl > $(TOP)/hold.log 2>&1
	grep -E "^worst slack min|Design area" $(TOP)/hold.log
	grep -E "^(tns|wns|worst slack)|Design area|supplies:" $(TOP)/cts.log

top-cts: $(TOP)/cts.odb

# Top routing on M2 to M7, over the lanes
$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	@$(call stamp,$(TOP)/cts.odb flow/top_route.tcl flow/top_vias.tcl flow/checks.tcl constraints/chasm_frx.func.sdc $(LANE_VIEWS)/frx_lane_SS.lib,$(PLACE_VT) $(TOP_MAX_LAYER) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_THREADS) $(TOP_ROUTE_SLEW_MARGIN) $(TOP_ROUTE_CAP_MARGIN) $(TOP_ROUTE_REPAIR_ROUNDS))

$(TOP)/route.odb: $(TOP)/route.stamp
	@echo "top: routing"
	OUT=$(TOP) SDC=constraints/chasm_frx.func.sdc FLOW_VT="$(PLACE_VT)" $(TOP_MACROS) MAX_LAYER=$(TOP_MAX_LAYER) ROUTE_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) ROUTE_PHASE=global \
	  ROUTE_SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN) ROUTE_CAP_MARGIN=$(TOP_ROUTE_CAP_MARGIN) ROUTE_REPAIR_ROUNDS=$(TOP_ROUTE_REPAIR_ROUNDS) \
	  $(OPENROAD) flow/top_route.tcl > $(TOP)/global_route.log 2>&1
	OUT=$(TOP) SDC=constraints/chasm_frx.func.sdc FLOW_VT="$(PLACE_VT)" $(TOP_MACROS) MAX_LAYER=$(TOP_MAX_LAYER) ROUTE_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) ROUTE_PHASE=detail \
	  $(call OPENROAD_AT,$(TOP_ROUTE_THREADS)) flow/top_route.tcl > $(TOP)/route.log 2>&1
	grep -E "^(tns|wns|worst slack)|Total wire length|violations" $(TOP)/route.log | tail -n 8

top-route: $(TOP)/route.odb

# Top timing ECO on the extracted routed database, in rounds of one mode
# and one corner each (TOP_ECO_ROUNDS, as MODE_CORNER), each on the routed
# and extracted database of the round before. One corner a session, because
# with several corners loaded a divided clock takes the slow corner's
# latency to its divider at the fast one too. Each round lists the setup
# slack at SS in func, repairs and routes globally in one session, and
# routes in detail in sessions of their own (flow/top_eco_route.tcl), a new
# one after each pin without an access point. Hold is repaired by delay
# cells at the failing pins within that setup slack, slew only in the
# rounds marked :slew, and clock sinks over the clock slew limit only in the
# rounds marked :clock. A round whose input database and settings are
# unchanged is kept. Setup is not repaired here: on the fifth pass the setup
# repair stopped the session at its first move (GRT-0703, no routed segment
# at a pin position).
TOP_ECO_SETTINGS = $(PLACE_VT) $(TOP_ECO_HOLD_BIN) $(TOP_ECO_HOLD_SPARE) $(TOP_ECO_HOLD_NEAR) $(TOP_ECO_HOLD_REACH) $(TOP_ECO_PAD_SETUP) $(TOP_ECO_PAD_DELAY) $(TOP_ECO_RING_OFFSET) $(TOP_ECO_RING_PAD_DELAY) $(TOP_ECO_SKEW_SETUP) $(TOP_ECO_SKEW_PAD_DELAY) $(TOP_ECO_DROUTE_PASSES) $(TOP_ECO_CONGESTION_ITERATIONS) $(TOP_ROUTE_THREADS) $(TOP_MAX_LAYER) $(TOP_CLOCK_LAYERS) \
  $(shell cat flow/top_eco.tcl flow/top_eco_clock.tcl flow/clock_trunk.tcl flow/top_vias.tcl flow/top_eco_route.tcl flow/top_setup_slacks.tcl flow/eco.tcl flow/balance.tcl flow/checks.tcl \
    constraints/chasm_frx.func.sdc constraints/chasm_frx.scan_shift.sdc $(LANE_VIEWS)/frx_lane_SS.lib $(LANE_VIEWS)/frx_lane_FF.lib 2>/dev/null | sha256sum | cut -c1-16)
TOP_ECO_ROUTE := ROUTE_ALLOW_CONGESTION=1 ECO_DROUTE_PASSES=$(TOP_ECO_DROUTE_PASSES) ECO_CONGESTION_ITERATIONS=$(TOP_ECO_CONGESTION_ITERATIONS) \
  MAX_LAYER=$(TOP_MAX_LAYER) ROUTE_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS)
$(TOP)/eco.stamp: $(TOP)/route.odb FORCE
	@$(call stamp,$(TOP)/route.odb flow/top_eco.tcl flow/top_eco_clock.tcl flow/clock_trunk.tcl flow/top_vias.tcl flow/top_eco_route.tcl flow/top_eco_opens.tcl flow/top_setup_slacks.tcl flow/eco.tcl flow/balance.tcl flow/checks.tcl constraints/chasm_frx.func.sdc constraints/chasm_frx.scan_shift.sdc $(LANE_VIEWS)/frx_lane_SS.lib $(LANE_VIEWS)/frx_lane_FF.lib,$(PLACE_VT) $(TOP_ECO_ROUNDS) $(TOP_ECO_HOLD_MARGIN_SS) $(TOP_ECO_HOLD_MARGIN_FF) $(TOP_ECO_HOLD_BIN) $(TOP_ECO_HOLD_SPARE) $(TOP_ECO_HOLD_NEAR) $(TOP_ECO_HOLD_REACH) $(TOP_ECO_PAD_SETUP) $(TOP_ECO_PAD_DELAY) $(TOP_ECO_RING_OFFSET) $(TOP_ECO_RING_PAD_DELAY) $(TOP_ECO_SKEW_SETUP) $(TOP_ECO_SKEW_PAD_DELAY) $(TOP_ECO_DROUTE_PASSES) $(TOP_ECO_CONGESTION_ITERATIONS) $(TOP_ROUTE_THREADS) $(TOP_ECO_REPAIR) $(TOP_MAX_LAYER) $(TOP_CLOCK_LAYERS))

$(TOP)/eco.odb: $(TOP)/eco.stamp
	@echo "top: timing ECO"
	if [ "$(TOP_ECO_REPAIR)" = 0 ]; then
	  echo "top: no repair in the settings; the routed database passes unchanged"
	  cp $(TOP)/route.odb $@
	  exit 0
	fi
	input=route
	count=0
	for entry in $(TOP_ECO_ROUNDS); do
	  count=$$((count + 1))
	  kind=$${entry%%:*}
	  slew=0
	  clock=0
	  if [ "$$entry" = "$$kind:slew" ]; then slew=1; fi
	  if [ "$$entry" = "$$kind:clock" ]; then clock=1; fi
	  mode=$${kind%_*}
	  corner=$${kind##*_}
	  round=$${count}_$$kind
	  margin=$(TOP_ECO_HOLD_MARGIN_SS)
	  if [ $$corner = FF ]; then margin=$(TOP_ECO_HOLD_MARGIN_FF); fi
	  # Keep a round whose input and settings are unchanged
	  key=$$({ sha256sum $(TOP)/$$input.odb | cut -d' ' -f1; echo "$$entry $$margin $(TOP_ECO_SETTINGS)"; } | sha256sum | cut -d' ' -f1)
	  if [ -f $(TOP)/eco_$$round.odb ] && [ "$$(cat $(TOP)/eco_$$round.key 2>/dev/null)" = "$$key" ]; then
	    echo "top: ECO round $$entry on $$input unchanged"
	    input=eco_$$round
	    continue
	  fi
	  echo "top: ECO round $$entry on $$input"
	  rm -f $(TOP)/eco_$$round.key
	  OUT=$(TOP) IN=$$input SDC=constraints/chasm_frx.func.sdc FLOW_VT="$(PLACE_VT)" $(TOP_MACROS) ECO_CORNERS=SS ECO_PHASE=extract \
	    $(OPENROAD) flow/eco.tcl > $(TOP)/eco_extract_$$round.log 2>&1
	  OUT=$(TOP) IN=$$input SDC=constraints/chasm_frx.func.sdc FLOW_VT="$(PLACE_VT)" $(TOP_MACROS) \
	    $(OPENROAD) flow/top_setup_slacks.tcl > $(TOP)/eco_slacks_$$round.log 2>&1
	  tail -n 1 $(TOP)/eco_slacks_$$round.log
	  rm -f $(TOP)/eco_global_route.odb $(TOP)/eco_global_route.guide $(TOP)/eco.odb $(TOP)/eco_$$round.odb
	  OUT=$(TOP) IN=$$input SDC=constraints/chasm_frx.$$mode.sdc FLOW_VT="$(PLACE_VT)" $(TOP_MACROS) ECO_CORNERS=$$corner ECO_TOP=1 ECO_HOLD_MARGIN=$$margin ECO_SLEW=$$slew ECO_CLOCK=$$clock \
	    ECO_HOLD_BIN=$(TOP_ECO_HOLD_BIN) ECO_HOLD_SPARE=$(TOP_ECO_HOLD_SPARE) ECO_HOLD_NEAR=$(TOP_ECO_HOLD_NEAR) ECO_HOLD_REACH=$(TOP_ECO_HOLD_REACH) \
	    ECO_PAD_SETUP=$(TOP_ECO_PAD_SETUP) ECO_PAD_DELAY=$(TOP_ECO_PAD_DELAY) ECO_RING_OFFSET=$(TOP_ECO_RING_OFFSET) ECO_RING_PAD_DELAY=$(TOP_ECO_RING_PAD_DELAY) ECO_SKEW_SETUP=$(TOP_ECO_SKEW_SETUP) ECO_SKEW_PAD_DELAY=$(TOP_ECO_SKEW_PAD_DELAY) \
	    ECO_SETUP_SLACKS=$(TOP)/$${input}_setup_SS.txt $(TOP_ECO_ROUTE) \
	    $(call OPENROAD_AT,$(TOP_ROUTE_THREADS)) flow/top_eco.tcl > $(TOP)/eco_$$round.log 2>&1
	  grep -E "^eco:" $(TOP)/eco_$$round.log | grep -v "round [0-9],\|no larger drive\|hold at .* left at" | tail -n 8
	  if [ -f $(TOP)/eco.odb ]; then
	    mv $(TOP)/eco.odb $(TOP)/eco_$$round.odb
	  else
	    route_in=eco_global_route
	    for attempt in 1 2 3 4; do
	      status=0
	      OUT=$(TOP) IN=$$route_in NAME=eco_$$round $(TOP_ECO_ROUTE) \
	        $(call OPENROAD_AT,$(TOP_ROUTE_THREADS)) flow/top_eco_route.tcl > $(TOP)/eco_route_$${round}_$$attempt.log 2>&1 || status=$$?
	      grep -E "^eco route:|violations =" $(TOP)/eco_route_$${round}_$$attempt.log | tail -n 3
	      if [ $$status = 0 ]; then break; fi
	      if [ $$status != 3 ] || [ $$attempt = 4 ]; then exit 1; fi
	      route_in=eco_retry
	    done
	  fi
	  echo $$key > $(TOP)/eco_$$round.key
	  input=eco_$$round
	done
	# Route the nets that the rounds left without wires, then check
	rm -f $@
	OUT=$(TOP) IN=$$input $(TOP_ECO_ROUTE) $(OPENROAD) flow/top_eco_opens.tcl > $(TOP)/eco_opens.log 2>&1
	grep "^eco opens:" $(TOP)/eco_opens.log
	if [ ! -f $@ ]; then
	  OUT=$(TOP) IN=eco_global_route NAME=eco $(TOP_ECO_ROUTE) \
	    $(call OPENROAD_AT,$(TOP_ROUTE_THREADS)) flow/top_eco_route.tcl > $(TOP)/eco_opens_route.log 2>&1
	  grep -E "^eco route:|violations =" $(TOP)/eco_opens_route.log | tail -n 3
	  OUT=$(TOP) IN=eco CHECK=1 $(TOP_ECO_ROUTE) $(OPENROAD) flow/top_eco_opens.tcl > $(TOP)/eco_opens_check.log 2>&1
	  grep "^eco opens:" $(TOP)/eco_opens_check.log
	fi

top-eco: $(TOP)/eco.odb

# Top fill, extraction and GDS with the lane's layout
$(TOP)/final.stamp: $(TOP)/eco.odb $(LANE)/final.gds FORCE
	@$(call stamp,$(TOP)/eco.odb $(LANE)/final.gds flow/finish.tcl flow/gds.sh constraints/chasm_frx.func.sdc,$(PLACE_VT))

$(TOP)/final.gds: $(TOP)/final.stamp
	@echo "top: fill and extraction"
	OUT=$(TOP) SDC=constraints/chasm_frx.func.sdc FLOW_VT="$(PLACE_VT)" $(TOP_MACROS) \
	  $(OPENROAD) flow/finish.tcl > $(TOP)/finish.log 2>&1
	grep -E "^(tns|wns|worst slack)|finish:" $(TOP)/finish.log
	MACRO_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(LANE_VIEWS)/frx_lane.lef" MACRO_GDS="$(LANE)/final.gds" \
	  flow/gds.sh $(TOP) chasm_frx > $(TOP)/gds.log 2>&1
	tail -n 1 $(TOP)/gds.log

top-final: $(TOP)/final.gds

top: top-final


# Cell counts per unit
cells: $(LANE)/synth/synth.v
	python3 scripts/cells.py $(LANE)/synth $(if $(wildcard $(TOP)/synth/cells.json),$(TOP)/synth) > runs/cells.csv
	cat runs/cells.csv

# Floorplan and scan targets
floorplan-check: $(LANE)/place.odb
	@echo "floorplan check: placed lane"
	DB=$(LANE)/place.odb SETTINGS=flow/settings.mk $(OPENROAD) scripts/floorplan_check.tcl
	if [ -f $(TOP)/place.odb ]; then
	  echo "floorplan check: placed top"
	  DB=$(TOP)/place.odb SETTINGS=flow/settings.mk $(OPENROAD) scripts/floorplan_check.tcl
	elif [ -f $(TOP)/floorplan.odb ]; then
	  echo "floorplan check: top floorplan"
	  DB=$(TOP)/floorplan.odb SETTINGS=flow/settings.mk $(OPENROAD) scripts/floorplan_check.tcl
	fi
	echo "floorplan check: bad settings must fail"
	if DB=$(LANE)/place.odb SETTINGS=tests/cases/floorplan_bad_settings.mk $(OPENROAD) scripts/floorplan_check.tcl; then
	  echo "floorplan check passed bad settings"; exit 1
	fi
	echo "floorplan check: bad settings failed as expected"
	echo "floorplan check: a 2.19:1 outline must fail"
	if DB=$(LANE)/place.odb SETTINGS=tests/cases/floorplan_bad_aspect.mk $(OPENROAD) scripts/floorplan_check.tcl; then
	  echo "floorplan check passed a 2.19:1 outline"; exit 1
	fi
	echo "floorplan check: the 2.19:1 outline failed as expected"
	top_db=$(firstword $(wildcard $(TOP)/place.odb $(TOP)/floorplan.odb))
	if [ -n "$$top_db" ]; then
	  echo "floorplan check: flit pins over an SRAM stack must fail"
	  if DB=$$top_db SETTINGS=flow/settings.mk BAD=tests/cases/floorplan_bad_north_pin.tcl $(OPENROAD) scripts/floorplan_check.tcl; then
	    echo "floorplan check passed flit pins over an SRAM stack"; exit 1
	  fi
	  echo "floorplan check: flit pins over an SRAM stack failed as expected"
	fi

# Utilization and channel widths of the placed levels
utilization: $(LANE)/place.odb
	for db in $(wildcard $(LANE)/place.odb $(TOP)/place.odb); do
	  echo "$$db"; MEASURE=1 DB=$$db $(OPENROAD) scripts/floorplan_measure.tcl
	done

# Scan shift simulation through every chain of the final netlists
scan-shift: $(LANE)/final.gds $(TOP)/final.gds
	SCAN_SHIFT_BUILD=build/checks/scan_shift_lane $(PIN) scripts/scan_shift.sh --self-test $(LANE)/final.v
	SCAN_SHIFT_BUILD=build/checks/scan_shift_top $(PIN) scripts/scan_shift.sh $(TOP)/final.v $(LANE)/final.v

# Own sign-off checks on the signed-off runs of both levels
TOP_GROUPS = DB=$(TOP)/final.odb SPEF=$(TOP)/final.spef SDC=constraints/chasm_frx.func.sdc FLOW_VT="$(PLACE_VT)" $(TOP_MACROS)
OWN_LANE_RUN ?= build/signoff/frx_lane
OWN_TOP_RUN ?= build/signoff/chasm_frx

own-checks:
	status=0
	echo "own checks: flat timing, clock trees and crossings"
	THREADS=$(THREADS) LANE_RUN=$(OWN_LANE_RUN) TOP_RUN=$(OWN_TOP_RUN) OUT=build/checks/flat \
	  $(PIN) scripts/flat_checks.sh || status=1
	echo "own checks: SLVT share"
	LANE_NETLIST=$(OWN_LANE_RUN)/layout/final.v TOP_NETLIST=$(OWN_TOP_RUN)/layout/final.v \
	  python3 scripts/slvt_share.py || status=1
	echo "own checks: utilization and channels"
	for db in $(LANE)/final.odb $(TOP)/final.odb; do
	  DB=$$db $(OPENROAD) scripts/utilization_check.tcl || status=1
	done
	echo "own checks: clock arrivals by unit and the SRAM clock offset"
	$(TOP_GROUPS) $(OPENROAD) scripts/clock_groups.tcl || status=1
	echo "own checks: static drop at the top's own cells"
	IR_DIR=$(OWN_TOP_RUN)/ir TOP_NETLIST=$(OWN_TOP_RUN)/layout/final.v python3 scripts/ir_top_cells.py || status=1
	echo "own checks: decision latency"
	BENCH_LOG=$(OWN_TOP_RUN)/bench/run.test=workload.log scripts/decision_latency.sh || status=1
	echo "own checks: four-state reset"
	scripts/check_reset_x.sh --self-test || status=1
	exit $$status

# Crossing report from the flat timing of the own checks
CROSSING_RUN ?= the last whole run
crossing-report:
	FLAT_DIR=build/checks/flat RUN="$(CROSSING_RUN)" python3 scripts/crossing_report.py > runs/crossing_report.rst || {
	  echo "crossing report: the limit is missed, see runs/crossing_report.rst"; exit 1; }

# Each own check must fail on its bad input
own-checks-self-test:
	THREADS=$(THREADS) LANE_RUN=$(OWN_LANE_RUN) TOP_RUN=$(OWN_TOP_RUN) OUT=build/checks/flat_self_test \
	  $(PIN) scripts/flat_checks.sh --self-test
	python3 scripts/slvt_share.py --self-test
	if $(TOP_GROUPS) SRAM_OFFSET_LIMIT=0 $(OPENROAD) scripts/clock_groups.tcl; then
	  echo "clock groups passed an SRAM offset limit of 0 ps"
	  exit 1
	fi
	echo "clock groups: an SRAM offset limit of 0 ps failed as expected"
	scripts/decision_latency.sh --self-test
	python3 scripts/crossing_report.py --self-test
	python3 scripts/ir_top_cells.py --self-test
	for db in $(wildcard $(LANE)/final.odb $(TOP)/final.odb); do
	  if DB=$$db BAD=tests/cases/floorplan_bad_edits.tcl $(OPENROAD) scripts/utilization_check.tcl; then
	    echo "utilization check passed the bad edits on $$db"
	    exit 1
	  fi
	  echo "utilization check: bad edits on $$db failed as expected"
	done

# Whole sign-off: both levels to GDS, the command on each, then the own checks
signoff: lane-views top-final
	status=0
	signoff run signoff/frx_lane.toml -j $(THREADS) || status=1
	signoff run signoff/chasm_frx.toml -j $(THREADS) || status=1
	$(MAKE) scan-shift own-checks-self-test own-checks crossing-report bench-open || status=1
	exit $$status

# Testbench on the RTL
bench:
	signoff run signoff/chasm_frx.toml --only design,bench -j $(THREADS) --out build/signoff/bench

# Bench runs that the design does not pass yet, each a listed miss
bench-open:
	JOBS=$(THREADS) bash tb/bad_design.sh --open

# Reference model and protocol models
model:
	cd model && python3 -m pytest -q tests
	bash formal/run.sh
	bash formal/sram_idle.sh

ci:
	bash flow/ci.sh

clean:
	rm -rf $(LANE) $(TOP)
include flow/handoff.mk
