THREADS ?= 8
ROUTE_THREADS ?= 10
MAX_FANOUT ?= 16
PERIOD_PS := 909

# partition side, 582 rows: the netlist that enters global placement (cells with scan flops and taps, and the
# memories) fills 52.9% of it.
PART_SIDE := 157.14

KIT := build/kit
PART := build/conv_part
TOP := build/conv_top
VIEWS := $(PART)/views
STAGE := flow/stage.sh

PART_RTL := rtl/conv_pkg.sv $(sort $(wildcard rtl/mem_*.sv rtl/part_*.sv rtl/cell_*.sv)) rtl/conv_part.sv
TOP_RTL := rtl/conv_pkg.sv $(sort $(wildcard rtl/mem_*.sv rtl/part_*.sv rtl/cell_*.sv)) $(filter-out rtl/conv_pkg.sv,$(sort $(wildcard rtl/conv_*.sv)))

# Repair after the tree loads every corner in REPAIR_CORNERS. The top repairs at SS there, because with several
# corners in one session the divided control clock takes the other corner's latency, and hold repair then chases
# misses that no single corner has (5,104 buffers in a trial with SS and FF); its FF hold is repaired after global
# routing in a session of its own (flow/hold.tcl). Global-route derating is given as layer:adjustment pairs. M1 is the
# cells' own layer and M2 carries the rails, so M2 is derated more than the layers above. The top's channels carry no
# straps below M5 and only two pairs on M5 and M6, so the top is derated less (a trial on the same database: 7,500
# overflow against over 24,000). Its router stops after 12 rounds, since its overflow leaves faults that more rounds
# do not clear. TRUNK_STEP is the length of top clock trunk that each inverter drives at most, FEED_STEP the same for
# the buffers of the feeds from the H-tree to the taps (at 90 um a feed read 75.9 ps of slew at SS after routing
# against the 70 ps clock-path limit, run T19), PIN_KEEPOUT the depth of the cell-free strip in front of each partition's pin edge, TAP_PINS the most clock pins on one tap of the top's tree.
PART_ENV := LEVEL=conv_part OUT=$(PART) KIT=$(KIT) THREADS=$(THREADS) PERIOD_PS=$(PERIOD_PS) \
  PART_SIDE=$(PART_SIDE) PLACE_DENSITY=0.60 PLACE_PADDING=0 MAX_FANOUT=$(MAX_FANOUT) \
  SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M5-M6 GROUTE_ADJUST=M2:0.5,M3-M6:0.25 GROUTE_ITERATIONS=5 DROUTE_ITERATIONS=20 \
  REPAIR_CORNERS=SS,FF CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=50
TOP_ENV := LEVEL=conv_top OUT=$(TOP) KIT=$(KIT) THREADS=$(THREADS) PERIOD_PS=$(PERIOD_PS) \
  PART_SIDE=$(PART_SIDE) PLACE_DENSITY=0.50 PLACE_PADDING=0 MAX_FANOUT=$(MAX_FANOUT) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M6-M7 PART_VIEWS=$(VIEWS) GROUTE_ADJUST=M2:0.3,M3-M7:0.1 GROUTE_ITERATIONS=5 \
  DROUTE_ITERATIONS=12 REPAIR_CORNERS=SS TRUNK_STEP=60 FEED_STEP=60 PIN_KEEPOUT=1.08 TAP_PINS=120 TAP_SPAN=40

PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x64 fakeram7_64x28 fakeram7_64x256 fakeregfile_32x46,$(PLATFORM)/lef/$(memory).lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

PART_SCAN := SCAN_FIRST=0 SCAN_CHAINS=12
TOP_SCAN := SCAN_FIRST=96 SCAN_CHAINS=4

PART_SYNTH := LEVEL=conv_part OUT=$(PART) KIT=$(KIT) PERIOD_PS=$(PERIOD_PS)
TOP_SYNTH := LEVEL=conv_top OUT=$(TOP) KIT=$(KIT) PERIOD_PS=$(PERIOD_PS)

OPENROAD := openroad -no_init -exit
SESSION := flow/load.tcl $(KIT)/grade.tcl
PART_SDC := constraints/conv_part.func.sdc constraints/conv_part.shift.sdc
TOP_SDC := constraints/conv_top.func.sdc constraints/conv_top.shift.sdc
PART_VIEW_FILES := $(VIEWS)/conv_part.lef $(VIEWS)/conv_part_SS.lib $(VIEWS)/conv_part_TT.lib $(VIEWS)/conv_part_FF.lib

LEVEL ?= conv_part
CHECK_STAGE ?= place
CHECK_DB ?= build/$(LEVEL)/$(CHECK_STAGE).odb

.PHONY: all kit synth-part floorplan-part scan-part pdn-part global-part stitch-part place-part picture-part cts-part \
  groute-part route-part eco-part eco-hold-part finish-part gds-part views-part synth-top floorplan-top scan-top pdn-top global-top stitch-top \
  place-top picture-top cuts-top cts-top groute-top route-top eco-top eco-route-top eco-fix-top eco-fix3-top finish-top gds-top ci-flow check-floorplan

# The top's stages depend on the partition's views and GDS, which the partition's stages leave alone while their
# own inputs are unchanged.
all: views-part gds-top

# graded kit
kit:
	@$(STAGE) $(KIT)/grade "flow/grade_kit.tcl" "" tclsh flow/grade_kit.tcl $(KIT)

# partition
synth-part: kit
	@$(STAGE) $(PART)/synth "flow/synth.tcl flow/cell_map.v $(KIT)/grade.tcl $(PART_RTL)" "$(PART_SYNTH) RTL=$(PART_RTL)" \
	  env $(PART_SYNTH) RTL="$(PART_RTL)" yosys -c flow/synth.tcl

floorplan-part: synth-part
	@$(STAGE) $(PART)/floorplan "flow/floorplan.tcl $(SESSION) $(PART_SDC) $(PART)/synth.v" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/floorplan.tcl

scan-part: floorplan-part
	@$(STAGE) $(PART)/scan "flow/scan_swap.tcl $(SESSION) $(PART)/floorplan.odb" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/scan_swap.tcl

pdn-part: scan-part
	@$(STAGE) $(PART)/pdn "flow/pdn.tcl $(SESSION) $(PART)/scan.odb" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/pdn.tcl

global-part: pdn-part
	@$(STAGE) $(PART)/global "flow/global_place.tcl $(SESSION) $(PART_SDC) $(PART)/pdn.odb" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/global_place.tcl

stitch-part: global-part
	@$(STAGE) $(PART)/stitch "flow/stitch.tcl $(SESSION) $(PART)/global.odb" "$(PART_ENV) $(PART_SCAN)" \
	  env $(PART_ENV) $(PART_SCAN) $(OPENROAD) flow/stitch.tcl

place-part: stitch-part
	@$(STAGE) $(PART)/place "flow/place.tcl $(SESSION) $(PART_SDC) $(PART)/stitch.odb" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/place.tcl
	@$(MAKE) --no-print-directory picture-part

cts-part: place-part
	@$(STAGE) $(PART)/cts "flow/cts.tcl flow/clock_gates.tcl $(SESSION) $(PART_SDC) $(PART)/place.odb" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/cts.tcl

groute-part: cts-part
	@$(STAGE) $(PART)/groute "flow/groute.tcl $(SESSION) $(PART_SDC) $(PART)/cts.odb" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/groute.tcl

route-part: groute-part
	@$(STAGE) $(PART)/route "flow/droute.tcl $(SESSION) $(PART)/groute.odb" "$(PART_ENV) $(ROUTE_THREADS)" \
	  env $(PART_ENV) THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/droute.tcl

eco-part: route-part
	@$(STAGE) $(PART)/eco "flow/eco.tcl $(SESSION) $(PART_SDC) $(PART)/route.odb" "$(PART_ENV) $(ROUTE_THREADS)" \
	  env $(PART_ENV) THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl

# a second hold round on the ECO's routed database, which routes again only the nets of the cells that it adds
eco-hold-part: eco-part
	@$(STAGE) $(PART)/eco_hold "flow/eco_hold.tcl $(SESSION) $(PART_SDC) $(PART)/eco.odb $(PART)/eco.spef" "$(PART_ENV) $(ROUTE_THREADS)" \
	  env $(PART_ENV) THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_hold.tcl

finish-part: eco-hold-part
	@$(STAGE) $(PART)/finish "flow/slew_twins.tcl flow/finish.tcl $(SESSION) $(PART_SDC) $(PART)/eco_hold.odb" "$(PART_ENV) ECO_DB=eco_hold" \
	  sh -c 'env $(PART_ENV) ECO_DB=eco_hold $(OPENROAD) flow/slew_twins.tcl && env $(PART_ENV) ECO_DB=eco_hold $(OPENROAD) flow/finish.tcl'

gds-part: finish-part
	@$(STAGE) $(PART)/gds "flow/stream.py $(PART)/final.def" "$(KIT_LEFS) $(KIT_GDS)" \
	  klayout -b -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd design=conv_part \
	  -rd design_def=$(PART)/final.def -rd lefs="$(KIT_LEFS)" -rd streams="$(KIT_GDS)" -rd gds=$(PART)/final.gds

picture-part:
	@$(STAGE) $(PART)/picture "flow/picture.py $(PART)/reports/place_boxes.txt" "" \
	  klayout -b -r flow/picture.py -rd boxes=$(PART)/reports/place_boxes.txt -rd png=$(PART)/place.png

# Each corner's view is written in a session of its own, so that no corner takes another's clock-to-output.
views-part: gds-part
	@$(STAGE) $(PART)/views "flow/views.tcl $(SESSION) $(PART_SDC) $(PART)/final.odb" "$(PART_ENV)" \
	  sh -c 'for corner in SS TT FF; do env $(PART_ENV) CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done'

# top
synth-top: kit
	@$(STAGE) $(TOP)/synth "flow/synth.tcl flow/cell_map.v $(KIT)/grade.tcl $(TOP_RTL)" "$(TOP_SYNTH) RTL=$(TOP_RTL)" \
	  env $(TOP_SYNTH) RTL="$(TOP_RTL)" yosys -c flow/synth.tcl

floorplan-top: synth-top views-part
	@$(STAGE) $(TOP)/floorplan "flow/floorplan.tcl flow/margins_top.tcl $(SESSION) $(TOP_SDC) $(TOP)/synth.v $(PART_VIEW_FILES)" "$(TOP_ENV)" \
	  sh -c 'env $(TOP_ENV) $(OPENROAD) flow/floorplan.tcl && env $(TOP_ENV) $(OPENROAD) flow/margins_top.tcl'

scan-top: floorplan-top
	@$(STAGE) $(TOP)/scan "flow/scan_swap.tcl $(SESSION) $(TOP)/floorplan.odb" "$(TOP_ENV)" \
	  env $(TOP_ENV) $(OPENROAD) flow/scan_swap.tcl

pdn-top: scan-top
	@$(STAGE) $(TOP)/pdn "flow/pdn.tcl $(SESSION) $(TOP)/scan.odb $(PART_VIEW_FILES)" "$(TOP_ENV)" \
	  env $(TOP_ENV) $(OPENROAD) flow/pdn.tcl

global-top: pdn-top
	@$(STAGE) $(TOP)/global "flow/global_place_top.tcl flow/global_place.tcl $(SESSION) $(TOP_SDC) $(TOP)/pdn.odb $(PART_VIEW_FILES)" "$(TOP_ENV)" \
	  env $(TOP_ENV) $(OPENROAD) flow/global_place_top.tcl

stitch-top: global-top
	@$(STAGE) $(TOP)/stitch "flow/stitch.tcl $(SESSION) $(TOP)/global.odb $(PART_VIEW_FILES)" "$(TOP_ENV) $(TOP_SCAN)" \
	  env $(TOP_ENV) $(TOP_SCAN) $(OPENROAD) flow/stitch.tcl

place-top: stitch-top
	@$(STAGE) $(TOP)/place "flow/place.tcl $(SESSION) $(TOP_SDC) $(TOP)/stitch.odb $(PART_VIEW_FILES)" "$(TOP_ENV)" \
	  env $(TOP_ENV) $(OPENROAD) flow/place.tcl
	@$(MAKE) --no-print-directory picture-top

# CTS_LIFT_PINS: clock pins moved one stage up the tree after the tree builder (flow/cts_top.tcl); ctrl_phase_reg
# read 55.5 ps after the port registers' mean clock arrival at SS against 45.5 ps (run F36q).
TOP_CTS := CTS_LIFT_PINS=ctrl_phase_reg/CLK
cts-top: place-top
	@$(STAGE) $(TOP)/cts "flow/cts.tcl flow/cts_top.tcl flow/clock_gates.tcl $(SESSION) $(TOP_SDC) $(TOP)/place.odb $(PART_VIEW_FILES)" "$(TOP_ENV) $(TOP_CTS)" \
	  env $(TOP_ENV) $(TOP_CTS) $(OPENROAD) flow/cts.tcl

# The top's hold is repaired at SS in the functional mode with global routing, then in sessions of their own at SS
# in the shift mode and at FF in both modes.
groute-top: cts-top
	@$(STAGE) $(TOP)/groute "flow/groute.tcl flow/hold.tcl $(SESSION) $(TOP_SDC) $(TOP)/cts.odb $(PART_VIEW_FILES)" "$(TOP_ENV)" \
	  sh -c 'env $(TOP_ENV) $(OPENROAD) flow/groute.tcl && \
	    env $(TOP_ENV) HOLD_CORNER=SS HOLD_MODE=shift $(OPENROAD) flow/hold.tcl && \
	    env $(TOP_ENV) HOLD_CORNER=FF HOLD_MODE=func $(OPENROAD) flow/hold.tcl && \
	    env $(TOP_ENV) HOLD_CORNER=FF HOLD_MODE=shift $(OPENROAD) flow/hold.tcl'

route-top: groute-top
	@$(STAGE) $(TOP)/route "flow/droute_top.tcl $(SESSION) $(TOP)/groute.odb $(PART_VIEW_FILES)" "$(TOP_ENV) $(ROUTE_THREADS)" \
	  env $(TOP_ENV) THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/droute_top.tcl

# The top's ECO swaps cells for their twins in another threshold voltage and moves no wire (flow/eco_top.tcl): SLVT
# for setup at SS, RVT on a register's own clock branch for useful skew, and RVT for hold at FF where SS setup keeps
# 120 ps of room. The routed repair of the slew limit and hold comes after it, in a stage of its own.
TOP_ECO := ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5 ECO_HOLD_ROOM=120
eco-top: route-top
	@$(STAGE) $(TOP)/eco "flow/spef.tcl flow/eco_top.tcl $(SESSION) $(TOP_SDC) $(TOP)/route.odb $(PART_VIEW_FILES)" \
	  "$(TOP_ENV) $(TOP_ECO)" sh -c 'env $(TOP_ENV) SPEF_DB=route $(OPENROAD) flow/spef.tcl && \
	    for step in setup hold swap report_ff report_tt; do \
	      env $(TOP_ENV) $(TOP_ECO) ECO_STEP=$$step $(OPENROAD) flow/eco_top.tcl || exit 1; done'

# Routed repair of the top (flow/eco_route_top.tcl): a round at SS for the slew limit, setup and hold, then one at
# FF for hold, each on the extraction of the database before it. Only the nets of new, resized and moved cells and
# of the cells beside them are routed again. The slew margin is in percent of the limit, for the new nets' estimated
# wires. The setup margin (ps) covers the 23 ps by which sign-off read the top's setup worse than the flow (L4: +4.6
# ps in the flow, -18.4 ps in F27). The hold margin (ps) covers the few ps by which flat timing reads the top's scan
# paths worse than the top alone (F26: -4.3 ps at FF alone, -4.5 ps flat).
TOP_ECO_ROUTE := ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=8
eco-route-top: eco-top
	@$(STAGE) $(TOP)/eco_route "flow/spef.tcl flow/eco_route_top.tcl $(SESSION) $(TOP_SDC) $(TOP)/eco.odb $(PART_VIEW_FILES)" \
	  "$(TOP_ENV) $(TOP_ECO_ROUTE) $(ROUTE_THREADS)" sh -c 'env $(TOP_ENV) SPEF_DB=eco $(OPENROAD) flow/spef.tcl && \
	    env $(TOP_ENV) $(TOP_ECO_ROUTE) THREADS=$(ROUTE_THREADS) ECO_ROUND=ss ECO_CORNER=SS ECO_SLEW=1 ECO_SETUP=1 ECO_FROM=eco \
	      ECO_TO=eco_route_ss $(OPENROAD) flow/eco_route_top.tcl && \
	    env $(TOP_ENV) SPEF_DB=eco_route_ss $(OPENROAD) flow/spef.tcl && \
	    env $(TOP_ENV) $(TOP_ECO_ROUTE) THREADS=$(ROUTE_THREADS) ECO_ROUND=ff ECO_CORNER=FF ECO_SLEW=0 ECO_SETUP=0 ECO_FROM=eco_route_ss \
	      ECO_TO=eco_route $(OPENROAD) flow/eco_route_top.tcl'

# The top's last ECO (flow/eco_fix_top.tcl), on the routed repair's database, each step a session of one corner that
# reads the extraction before the constraints, as sign-off does: SLVT twins for the cells of the paths under
# ECO_FIX_SETUP ps of setup slack at SS, given back one a path where FF hold would fall under ECO_FIX_HOLD ps; hold
# buffers taken off the paths that still miss, the slowest at SS first, while the FF hold slack through each stays at
# ECO_FIX_HOLD; a chain of hold buffers at each endpoint under ECO_FIX_HOLD ps of hold at FF in either mode, the
# cheapest mix of ECO_FIX_HOLD_FAST and ECO_FIX_HOLD_SLOW (CELL:GAIN:COST, ps of hold at FF and of setup at SS, as
# read on T20's chains) that reaches it and keeps ECO_FIX_SETUP_FLOOR ps of setup at SS (on T20 the twins had taken
# the input ports' paths to -18.1 ps of FF hold with 60 ps of setup slack at SS on them); a buffer halfway to the
# pins over ECO_FIX_SLEW ps of slew at SS; and the nets of ECO_FIX_NETS routed again, the two nets of the one routing
# fault (M4 corner spacing) that sign-off run F32 found and the flow's router did not. Two rounds, each given as ROUND FROM TO REACH PADDING SPAN: the first reroutes the nets of the cells
# within 2 um of each new or moved one and gives each slew violator its own buffer; on T15's database it met setup
# (+4.5 ps) and hold, but the nets routed again came back with 22 new slew violators (run T16). The second reroutes
# only the nets of the new and moved cells, pads new cells by two sites, as the partition's second hold round does,
# and lets the violators of a net within 40 um of each other share one buffer. The report step writes each corner's
# and mode's slack to reports/eco_fix.rpt.
TOP_ECO_FIX := ECO_FIX_SETUP=15 ECO_FIX_HOLD=8 ECO_FIX_SLEW=140 ECO_FIX_BUFFER=BUFx6f_ASAP7_75t_SL \
  ECO_FIX_HOLD_FAST=BUFx2_ASAP7_75t_SL:9.3:21 ECO_FIX_HOLD_SLOW=BUFx2_ASAP7_75t_R:12.5:33 ECO_FIX_SETUP_FLOOR=5
TOP_ECO_FIX_ROUNDS := "1 eco_route eco_fix1 2 0 0 _12822_,net16276" "2 eco_fix1 eco_fix 0 2 40 ,"
eco-fix-top: eco-route-top
	@$(STAGE) $(TOP)/eco_fix "flow/spef.tcl flow/eco_fix_top.tcl $(SESSION) $(TOP_SDC) $(TOP)/eco_route.odb $(PART_VIEW_FILES)" \
	  "$(TOP_ENV) $(TOP_ECO_FIX) $(ROUTE_THREADS)" sh -c 'for round in $(TOP_ECO_FIX_ROUNDS); do set -- $$round; \
	      env $(TOP_ENV) SPEF_DB=$$2 $(OPENROAD) flow/spef.tcl || exit 1; \
	      for step in swaps_ss swaps_ff holds_func holds_shift plan_ss plan_ff; do \
	        env $(TOP_ENV) $(TOP_ECO_FIX) ECO_FROM=$$2 ECO_STEP=$$step $(OPENROAD) flow/eco_fix_top.tcl || exit 1; done; \
	      env $(TOP_ENV) $(TOP_ECO_FIX) THREADS=$(ROUTE_THREADS) ECO_FROM=$$2 ECO_TO=$$3 ECO_STEP=apply ECO_FIX_ROUND=$$1 \
	        ECO_FIX_REACH=$$4 ECO_FIX_PADDING=$$5 ECO_FIX_SPAN=$$6 ECO_FIX_NETS=$$7 $(OPENROAD) flow/eco_fix_top.tcl || exit 1; \
	    done && \
	    env $(TOP_ENV) SPEF_DB=eco_fix $(OPENROAD) flow/spef.tcl && \
	    rm -f $(TOP)/reports/eco_fix.rpt && for run in SS:func SS:shift FF:func FF:shift TT:func; do \
	      env $(TOP_ENV) $(TOP_ECO_FIX) ECO_FROM=eco_fix ECO_STEP=report ECO_CORNER=$${run%:*} \
	        ECO_MODE=$${run#*:} $(OPENROAD) flow/eco_fix_top.tcl || exit 1; done'

# A third round of the same ECO on the second's database, in a stage of its own: after the two rounds and the
# finishing stage, run T17 kept setup (+11.8 ps at SS) and hold but left two pins over the slew limit at SS (158.3 ps
# at _24110_/A1 and _22519_/A). Its report step writes reports/eco_fix.rpt again.
# The third round plans its hold buffers with the figures that the first round's buffers gave on run T22 (an SLVT
# BUFx2 7.3 ps of hold at FF for 17 ps of setup at SS, an RVT BUFx2 7.6 ps for 18 ps), against T20's estimates
# (9.3 for 21 and 12.5 for 33) with which the first two rounds plan; with those, endpoints 3 to 5 ps short of
# hold and 20 to 25 ps of setup were left without a buffer.
TOP_ECO_FIX3 := $(TOP_ECO_FIX) ECO_FIX_HOLD_FAST=BUFx2_ASAP7_75t_SL:7.3:17 ECO_FIX_HOLD_SLOW=BUFx2_ASAP7_75t_R:7.6:18
eco-fix3-top: eco-fix-top
	@$(STAGE) $(TOP)/eco_fix3 "flow/spef.tcl flow/eco_fix_top.tcl $(SESSION) $(TOP_SDC) $(TOP)/eco_fix.odb $(PART_VIEW_FILES)" \
	  "$(TOP_ENV) $(TOP_ECO_FIX3) $(ROUTE_THREADS)" sh -c 'env $(TOP_ENV) SPEF_DB=eco_fix $(OPENROAD) flow/spef.tcl && \
	    for step in swaps_ss swaps_ff holds_func holds_shift plan_ss plan_ff; do \
	      env $(TOP_ENV) $(TOP_ECO_FIX3) ECO_FROM=eco_fix ECO_STEP=$$step $(OPENROAD) flow/eco_fix_top.tcl || exit 1; done && \
	    env $(TOP_ENV) $(TOP_ECO_FIX3) THREADS=$(ROUTE_THREADS) ECO_FROM=eco_fix ECO_TO=eco_fix3 ECO_STEP=apply ECO_FIX_ROUND=3 \
	      ECO_FIX_REACH=0 ECO_FIX_PADDING=2 ECO_FIX_SPAN=40 ECO_FIX_NETS=, $(OPENROAD) flow/eco_fix_top.tcl && \
	    env $(TOP_ENV) SPEF_DB=eco_fix3 $(OPENROAD) flow/spef.tcl && \
	    rm -f $(TOP)/reports/eco_fix.rpt && for run in SS:func SS:shift FF:func FF:shift TT:func; do \
	      env $(TOP_ENV) $(TOP_ECO_FIX3) ECO_FROM=eco_fix3 ECO_STEP=report ECO_CORNER=$${run%:*} \
	        ECO_MODE=$${run#*:} $(OPENROAD) flow/eco_fix_top.tcl || exit 1; done'

finish-top: eco-fix3-top
	@$(STAGE) $(TOP)/finish "flow/slew_twins_top.tcl flow/slew_twins.tcl flow/finish.tcl $(SESSION) $(TOP_SDC) $(TOP)/eco_fix3.odb $(PART_VIEW_FILES)" \
	  "$(TOP_ENV) ECO_DB=eco_fix3" sh -c 'env $(TOP_ENV) ECO_DB=eco_fix3 $(OPENROAD) flow/slew_twins_top.tcl && \
	    env $(TOP_ENV) ECO_DB=eco_fix3 $(OPENROAD) flow/finish.tcl'

# KLayout finds a relative LEF path from the DEF's folder, so the partition's LEF is named from there. A full path
# would put the checkout's own folder into the stage's stamp, and every new checkout would stream again.
gds-top: finish-top gds-part
	@$(STAGE) $(TOP)/gds "flow/stream.py $(TOP)/final.def $(PART)/final.gds $(VIEWS)/conv_part.lef" "$(KIT_LEFS) $(KIT_GDS)" \
	  klayout -b -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd design=conv_top \
	  -rd design_def=$(TOP)/final.def -rd lefs="$(KIT_LEFS) ../conv_part/views/conv_part.lef" \
	  -rd streams="$(KIT_GDS) $(PART)/final.gds" -rd gds=$(TOP)/final.gds

picture-top:
	@$(STAGE) $(TOP)/picture "flow/picture.py $(TOP)/reports/place_boxes.txt" "" \
	  klayout -b -r flow/picture.py -rd boxes=$(TOP)/reports/place_boxes.txt -rd png=$(TOP)/place.png

# census of the top's signal nets across the spine from one stage's database; reads it and changes nothing
CUTS_STAGE ?= groute
cuts-top:
	env CUTS_DB=$(TOP)/$(CUTS_STAGE).odb CUTS_REPORT=$(TOP)/reports/spine_cuts_$(CUTS_STAGE).txt $(OPENROAD) flow/spine_cuts.tcl

views-top: gds-top
	@$(STAGE) $(TOP)/views "flow/views.tcl $(SESSION) $(TOP_SDC) $(TOP)/final.odb $(PART_VIEW_FILES)" "$(TOP_ENV)" \
	  sh -c 'for corner in SS TT FF; do env $(TOP_ENV) CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done'

# bump feed points of the top's grid for the drop analysis, committed in signoff/
sources: pdn-top
	env $(TOP_ENV) SOURCES=signoff/conv_top.sources.toml $(OPENROAD) flow/bumps.tcl

check-sources: pdn-top
	env $(TOP_ENV) SOURCES=$(TOP)/sources.toml $(OPENROAD) flow/bumps.tcl
	diff $(TOP)/sources.toml signoff/conv_top.sources.toml

# hand-off views of both levels, with both sign-off reports, the clock-layer report and the derated timing
# HANDOFF_FROM takes them from another build folder, whose stages are then left alone and never written.
HANDOFF := build/handoff
HANDOFF_FROM ?= build
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS := 3
HANDOFF_SIGNOFF := $(HANDOFF_FROM)/signoff
TIMING_RUNS := $(foreach level,conv_part conv_top flat,$(foreach mode,func shift,$(foreach corner,SS FF,$(level).$(mode).$(corner))))

# each of these takes "level mode corner"
timing_inputs = checks/derated_timing.tcl checks/flat_design.tcl $(HANDOFF_FROM)/kit/grade.tcl \
  constraints/$(if $(filter conv_part,$(word 1,$1)),conv_part,conv_top).$(word 2,$1).sdc \
  $(if $(filter conv_top,$(word 1,$1)),,$(HANDOFF_SIGNOFF)/conv_part/layout/final.v $(HANDOFF_SIGNOFF)/conv_part/parasitics/$(word 3,$1).spef) \
  $(if $(filter conv_part,$(word 1,$1)),,$(HANDOFF_SIGNOFF)/conv_top/layout/final.v $(HANDOFF_SIGNOFF)/conv_top/parasitics/$(word 3,$1).spef) \
  $(if $(filter conv_top,$(word 1,$1)),$(HANDOFF_FROM)/conv_part/views/conv_part_$(word 3,$1).lib)
timing_env = LEVEL=$(word 1,$1) MODE=$(word 2,$1) CORNER=$(word 3,$1) KIT=$(HANDOFF_FROM)/kit \
  PART_OUT=$(HANDOFF_SIGNOFF)/conv_part TOP_OUT=$(HANDOFF_SIGNOFF)/conv_top PART_VIEWS=$(HANDOFF_FROM)/conv_part/views \
  REPORTS=$(HANDOFF_WORK)/timing

# Every part runs and the target fails at the end if any missed, so that a clock-layer miss still leaves the
# whole hand-off to read. Missing or stale inputs stop it at once.
handoff: $(if $(filter build,$(HANDOFF_FROM)),views-part views-top)
	python3 checks/handoff.py check --from $(HANDOFF_FROM)
	@mkdir -p $(HANDOFF_WORK); status=0; \
	for level in conv_part conv_top; do \
	  env CHECK_DB=$(HANDOFF_FROM)/$$level/final.odb CHECK_REPORT=$(HANDOFF_WORK)/$${level}_clock_layers.txt \
	    $(OPENROAD) checks/clock_layers.tcl || status=1; \
	done; \
	$(MAKE) --no-print-directory -k $(addprefix handoff-timing-,$(TIMING_RUNS)) || status=1; \
	python3 checks/handoff.py collect --from $(HANDOFF_FROM) --work $(HANDOFF_WORK) --out $(HANDOFF) || status=1; \
	exit $$status

handoff-timing-%: run = $(subst ., ,$*)
handoff-timing-%:
	@$(STAGE) $(HANDOFF_WORK)/timing/$* "$(call timing_inputs,$(run))" "$(call timing_env,$(run))" \
	  env $(call timing_env,$(run)) sta -no_init -threads $(HANDOFF_THREADS) -exit checks/derated_timing.tcl

.PHONY: handoff

# scan shift through every chain of the routed netlists, and the four-state run after reset
scan-sim-part: gds-part
	python3 tests/scan/run_scan.py --level conv_part --netlist $(PART)/final.v

scan-sim-top: gds-top
	python3 tests/scan/run_scan.py --level conv_top --netlist $(TOP)/final.v --part-netlist $(PART)/final.v

xprop:
	python3 tests/xprop/run_xprop.py

.PHONY: scan-sim-part scan-sim-top xprop

# the project's own checks beyond the sign-off command, after both levels' sign-off runs; every check runs and
# the target fails at the end if any of them missed
CHECKS := build/checks
FLAT_ENV := KIT=$(KIT) PART_OUT=build/signoff/conv_part TOP_OUT=build/signoff/conv_top

checks-layout:
	@mkdir -p $(CHECKS); status=0; \
	env CHECK_DB=$(PART)/final.odb CHECK_REPORT=$(CHECKS)/conv_part_clock_layers.txt $(OPENROAD) checks/clock_layers.tcl || status=1; \
	env CHECK_DB=$(TOP)/final.odb CHECK_REPORT=$(CHECKS)/conv_top_clock_layers.txt $(OPENROAD) checks/clock_layers.tcl || status=1; \
	env PART_DB=$(PART)/place.odb TOP_DB=$(TOP)/place.odb $(OPENROAD) checks/floorplan_figures.tcl || status=1; \
	env PART_DB=$(PART)/final.odb TOP_DB=$(TOP)/final.odb $(OPENROAD) checks/slvt_share.tcl || status=1; \
	for corner in SS FF; do for mode in func shift; do \
	  env $(FLAT_ENV) CORNER=$$corner MODE=$$mode sta -no_init -threads $(THREADS) -exit checks/flat_timing.tcl || status=1; \
	done; done; \
	env $(FLAT_ENV) CORNER=SS MODE=func sta -no_init -threads $(THREADS) -exit checks/clock_insertion.tcl || status=1; \
	for level in conv_part conv_top; do for mode in func shift; do for corner in SS TT FF; do \
	  env KIT=$(KIT) PART_VIEWS=$(VIEWS) LEVEL=$$level CORNER=$$corner MODE=$$mode \
	    sta -no_init -threads $(THREADS) -exit checks/clock_slew.tcl || status=1; \
	done; done; done; \
	exit $$status

sims:
	@status=0; $(MAKE) --no-print-directory -k scan-sim-part scan-sim-top xprop || status=1; exit $$status

checks:
	@status=0; $(MAKE) --no-print-directory checks-layout || status=1; $(MAKE) --no-print-directory sims || status=1; \
	exit $$status

.PHONY: checks checks-layout sims

# The whole sign-off: both levels from the sources to GDS, the sign-off command at each level and the own checks.
# The partition's sign-off run and the scan simulations go alongside the top's build, and each result is kept in a
# status file, so that every part runs and the target fails at the end if any of them missed.
SIGNOFF_JOBS ?= 4
STATUS := build/signoff/status

signoff-part: views-part
	@mkdir -p $(STATUS)
	signoff run signoff/conv_part.toml -j $(SIGNOFF_JOBS) --out build/signoff/conv_part; echo $$? > $(STATUS)/conv_part

# The top's sign-off run reads the partition's report for its levels check, so it starts after the partition's run.
# Run F20 started both together, and the top read the partition's folder while that run had emptied it.
signoff-top: views-top check-sources signoff-part
	@mkdir -p $(STATUS)
	signoff run signoff/conv_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/conv_top; echo $$? > $(STATUS)/conv_top

signoff-sims: views-part gds-top
	@mkdir -p $(STATUS)
	$(MAKE) --no-print-directory sims; echo $$? > $(STATUS)/sims

signoff:
	rm -rf $(STATUS)
	$(MAKE) --no-print-directory -j 3 signoff-part signoff-top signoff-sims
	$(MAKE) --no-print-directory checks-layout; echo $$? > $(STATUS)/checks
	$(MAKE) --no-print-directory handoff; echo $$? > $(STATUS)/handoff
	@for part in conv_part conv_top sims checks handoff; do echo "$$part: exit $$(cat $(STATUS)/$$part)"; done
	@! grep -qv '^0$$' $(STATUS)/*

.PHONY: signoff-part signoff-top signoff-sims

.PHONY: views-top sources check-sources handoff signoff

# the partition through global placement and scan stitching, held to the floorplan and scan targets
ci-flow: stitch-part
	@$(MAKE) --no-print-directory check-floorplan LEVEL=conv_part CHECK_STAGE=stitch

check-floorplan:
	@env $(if $(filter conv_top,$(LEVEL)),$(TOP_ENV),$(PART_ENV)) CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) \
	  START_DB=build/$(LEVEL)/pdn.odb \
	  $(OPENROAD) flow/check_floorplan.tcl

# continuous integration: model, generated cases, bench and mutants at both levels, the partition
# through global placement held to the floorplan targets, and the early sign-off of each level
SIGNOFF_CORES ?= 4

ci: ci-model
	@$(MAKE) --no-print-directory -j 3 ci-part ci-top ci-place

ci-model:
	python3 -m pytest -q model
	rm -rf build/ci/cases
	python3 model/make_cases.py --quiet --out build/ci/cases
	diff -r -x '*.pyc' build/ci/cases tests/cases
	python3 tests/xprop/run_xprop.py
	for document in doc/*.rst; do python3 -m docutils --halt=warning $$document build/ci/$$(basename $$document .rst).html || exit 1; done

ci-part:
	signoff run signoff/conv_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_conv_part

ci-top:
	signoff run signoff/conv_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_conv_top

ci-place: ci-flow synth-top
	signoff run signoff/conv_part.toml --early $(PART)/global.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_conv_part_early
	signoff run signoff/conv_top.toml --early $(TOP)/synth.v -j $(SIGNOFF_CORES) --out build/signoff/ci_conv_top_early

.PHONY: ci ci-model ci-part ci-top ci-place
