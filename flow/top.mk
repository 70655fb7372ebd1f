TOP_BUILD := build/rsi_index
TOP_NETLIST ?= $(INDEX_NETLIST)
BANK_VIEWS := build/rsi_bank/views
ECO_BUILD := build/rsi_index_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_FINAL := $(ECO_BUILD)/6_final
BANK_VIEW_FILES := $(BANK_VIEWS)/rsi_bank.lef $(BANK_VIEWS)/rsi_bank_slow.lib $(BANK_VIEWS)/rsi_bank_typical.lib $(BANK_VIEWS)/rsi_bank_fast.lib
# The top's floorplan and placement read bank views written from the bank's clock tree
# database, so that the top can be placed while the bank routes. The abstract blocks M1
# to M6 over the whole bank at both stages, and its pins are placed before the tree. The
# clock tree and every later stage read the routed bank, because the early views gave
# an insertion delay 46 ps longer at SS (335.1 against 289.5 ps), and a top tree balanced
# to it clocked the banks' registers about 31 ps early (top-signoff-3).
BANK_EARLY_VIEWS := build/rsi_bank/views_early
BANK_EARLY_FILES := $(BANK_EARLY_VIEWS)/rsi_bank.lef $(BANK_EARLY_VIEWS)/rsi_bank_slow.lib $(BANK_EARLY_VIEWS)/rsi_bank_fast.lib
TOP_OPENROAD := TOP_BUILD=$(TOP_BUILD) BANK_VIEWS=$(BANK_EARLY_VIEWS) TOP_NETLIST=$(TOP_NETLIST) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
TOP_FINAL_OPENROAD := TOP_BUILD=$(TOP_BUILD) BANK_VIEWS=$(BANK_VIEWS) TOP_NETLIST=$(TOP_NETLIST) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SCRIPTS := flow/scripts/asap7_views.tcl flow/scripts/scan.tcl flow/scripts/flow_checks.tcl flow/scripts/top_straps.tcl

.PHONY: bank-views top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-final top-gds top check-top-floorplan check-top-floorplan-bad

# bank abstract and timing views, one session each
bank-views: $(BANK_VIEW_FILES)

$(BANK_STAMPS)/views: flow/scripts/views.tcl flow/sdc/rsi_bank_func.sdc FORCE
	$(stamp)

$(BANK_VIEWS)/rsi_bank.lef: $(BANK_FINAL).odb $(BANK_STAMPS)/views
	mkdir -p $(BANK_VIEWS)
	VIEW_DESIGN=rsi_bank VIEW_DB=$(BANK_FINAL).odb VIEW_DIR=$(BANK_VIEWS) VIEW=abstract openroad -no_init -no_splash -exit \
	  flow/scripts/views.tcl > $(BANK_VIEWS)/abstract.log 2>&1 || { tail -n 20 $(BANK_VIEWS)/abstract.log; exit 1; }

$(BANK_VIEWS)/rsi_bank_%.lib: $(BANK_FINAL).odb $(BANK_STAMPS)/views
	mkdir -p $(BANK_VIEWS)
	VIEW_DESIGN=rsi_bank VIEW_DB=$(BANK_FINAL).odb VIEW_SPEF=$(BANK_FINAL).spef VIEW_DIR=$(BANK_VIEWS) VIEW=$* \
	  openroad -no_init -no_splash -exit flow/scripts/views.tcl > $(BANK_VIEWS)/$*.log 2>&1 || { tail -n 20 $(BANK_VIEWS)/$*.log; exit 1; }

# early bank views from the clock tree database, with placement-stage wire estimates
$(BANK_EARLY_VIEWS)/rsi_bank.lef: $(BANK_BUILD)/4_cts.odb $(BANK_STAMPS)/views
	mkdir -p $(BANK_EARLY_VIEWS)
	VIEW_DESIGN=rsi_bank VIEW_DB=$(BANK_BUILD)/4_cts.odb VIEW_DIR=$(BANK_EARLY_VIEWS) VIEW=abstract openroad -no_init -no_splash -exit \
	  flow/scripts/views.tcl > $(BANK_EARLY_VIEWS)/abstract.log 2>&1 || { tail -n 20 $(BANK_EARLY_VIEWS)/abstract.log; exit 1; }

$(BANK_EARLY_VIEWS)/rsi_bank_%.lib: $(BANK_BUILD)/4_cts.odb $(BANK_STAMPS)/views
	mkdir -p $(BANK_EARLY_VIEWS)
	VIEW_DESIGN=rsi_bank VIEW_DB=$(BANK_BUILD)/4_cts.odb VIEW_DIR=$(BANK_EARLY_VIEWS) VIEW=$* \
	  openroad -no_init -no_splash -exit flow/scripts/views.tcl > $(BANK_EARLY_VIEWS)/$*.log 2>&1 || { tail -n 20 $(BANK_EARLY_VIEWS)/$*.log; exit 1; }

# top floorplan, power grid and placement
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb

$(TOP_STAMPS)/floorplan: flow/scripts/top_floorplan.tcl $(TOP_SCRIPTS) FORCE
	$(stamp)

# the early views are written again whenever the bank's tree database is, so the top
# follows their content
$(TOP_STAMPS)/bank_early: $(BANK_EARLY_FILES) FORCE
	$(stamp)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_STAMPS)/bank_early $(TOP_STAMPS)/floorplan
	mkdir -p $(TOP_BUILD)
	$(TOP_OPENROAD) flow/scripts/top_floorplan.tcl > $(TOP_BUILD)/1_floorplan.log 2>&1 || { tail -n 40 $(TOP_BUILD)/1_floorplan.log; exit 1; }

$(TOP_STAMPS)/pdn: flow/scripts/top_pdn.tcl $(TOP_SCRIPTS) FORCE
	$(stamp)

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/1_floorplan.odb $(TOP_STAMPS)/pdn
	$(TOP_OPENROAD) flow/scripts/top_pdn.tcl > $(TOP_BUILD)/2_pdn.log 2>&1 || { tail -n 40 $(TOP_BUILD)/2_pdn.log; exit 1; }

$(TOP_STAMPS)/place: flow/scripts/top_place.tcl flow/scripts/clock_tree.tcl $(TOP_SCRIPTS) flow/sdc/rsi_index_func.sdc FORCE
	$(stamp)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_pdn.odb $(TOP_STAMPS)/place
	$(TOP_OPENROAD) flow/scripts/top_place.tcl > $(TOP_BUILD)/3_place.log 2>&1 || { tail -n 40 $(TOP_BUILD)/3_place.log; exit 1; }

# top clock trees, routing and final database
TOP_FINAL := $(TOP_BUILD)/6_final
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_FINAL).odb
top-gds: $(TOP_FINAL).gds
top: top-gds signoff/rsi_index_power.toml

$(TOP_STAMPS)/cts: flow/scripts/top_cts.tcl flow/scripts/clock_tree.tcl flow/scripts/scan.tcl $(TOP_SCRIPTS) flow/sdc/rsi_index_func.sdc FORCE
	$(stamp)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_STAMPS)/bank_views $(TOP_STAMPS)/cts
	$(TOP_FINAL_OPENROAD) flow/scripts/top_cts.tcl > $(TOP_BUILD)/4_cts.log 2>&1 || { tail -n 40 $(TOP_BUILD)/4_cts.log; exit 1; }

$(TOP_STAMPS)/route: flow/scripts/route.tcl $(TOP_SCRIPTS) flow/sdc/rsi_index_func.sdc FORCE
	$(stamp)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(TOP_STAMPS)/route
	FLOW_LEVEL=top FLOW_STAGE=global $(TOP_FINAL_OPENROAD) flow/scripts/route.tcl > $(TOP_BUILD)/5_1_grt.log 2>&1 || { tail -n 40 $(TOP_BUILD)/5_1_grt.log; exit 1; }

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(TOP_STAMPS)/route
	FLOW_LEVEL=top FLOW_STAGE=detailed $(TOP_FINAL_OPENROAD) flow/scripts/route.tcl > $(TOP_BUILD)/5_2_route.log 2>&1 || { tail -n 40 $(TOP_BUILD)/5_2_route.log; exit 1; }

# the last repair reads the routed bank's views
$(TOP_STAMPS)/eco: flow/scripts/route_eco.tcl flow/scripts/extract_routed.tcl $(TOP_SCRIPTS) flow/sdc/rsi_index_func.sdc FORCE
	$(stamp)

$(TOP_STAMPS)/bank_views: $(BANK_VIEW_FILES) FORCE
	$(stamp)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_STAMPS)/bank_views $(TOP_STAMPS)/eco
	FLOW_LEVEL=top $(TOP_FINAL_OPENROAD) flow/scripts/extract_routed.tcl > $(TOP_BUILD)/5_3_extract.log 2>&1 || { tail -n 40 $(TOP_BUILD)/5_3_extract.log; exit 1; }
	$(call repair_routed,$(TOP_BUILD),top,$(TOP_FINAL_OPENROAD))

# Nets that the extraction finds open after the repair stage are routed again, and the
# result is checked once more. This also serves the revision's database.
$(TOP_STAMPS)/reconnect: flow/scripts/open_nets.tcl flow/scripts/reconnect.tcl flow/scripts/asap7_views.tcl FORCE
	$(stamp)

build/%/5_4_reconnect.odb: build/%/5_3_eco.odb $(TOP_STAMPS)/bank_views $(TOP_STAMPS)/reconnect
	OPEN_DB=$< OPEN_LIST=$(@D)/5_4_open_nets.txt BANK_VIEWS=$(BANK_VIEWS) openroad -no_init -no_splash -exit \
	  -threads $(FLOW_THREADS) flow/scripts/open_nets.tcl > $(@D)/5_4_open_nets.log 2>&1 || { tail -n 20 $(@D)/5_4_open_nets.log; exit 1; }
	RECONNECT_DB=$< OPEN_LIST=$(@D)/5_4_open_nets.txt RECONNECT_OUT=$@.new openroad -no_init -no_splash -exit \
	  -threads $(FLOW_THREADS) flow/scripts/reconnect.tcl > $(@D)/5_4_reconnect.log 2>&1 || { tail -n 20 $(@D)/5_4_reconnect.log; exit 1; }
	OPEN_DB=$@.new OPEN_LIST=$(@D)/5_4_open_after.txt BANK_VIEWS=$(BANK_VIEWS) openroad -no_init -no_splash -exit \
	  -threads $(FLOW_THREADS) flow/scripts/open_nets.tcl > $(@D)/5_4_open_after.log 2>&1 || { tail -n 20 $(@D)/5_4_open_after.log; exit 1; }
	if [ -s $(@D)/5_4_open_after.txt ]; then echo "nets still open:"; cat $(@D)/5_4_open_after.txt; exit 1; fi
	mv $@.new $@

# Hold is repaired once more at the fast corner alone, as sign-off times it, and every
# port that meets logic gets a buffer. This also serves the revision's database.
$(TOP_STAMPS)/fast: flow/scripts/fast_repair.tcl flow/scripts/flow_checks.tcl flow/sdc/rsi_index_func.sdc eco/result_link.sdc FORCE
	$(stamp)

.SECONDARY: $(TOP_BUILD)/5_4_reconnect.odb $(ECO_BUILD)/5_4_reconnect.odb
build/%/5_5_fast.odb: build/%/5_4_reconnect.odb $(TOP_STAMPS)/bank_views $(TOP_STAMPS)/fast
	REPAIR_BUILD=$(@D) BANK_VIEWS=$(BANK_VIEWS) $(if $(filter rsi_index_eco,$*),REVISION_SDC=eco/result_link.sdc) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/fast_repair.tcl \
	  > $(@D)/5_5_fast.log 2>&1 || { tail -n 40 $(@D)/5_5_fast.log; exit 1; }

$(TOP_STAMPS)/final: flow/scripts/final.tcl $(TOP_SCRIPTS) flow/sdc/rsi_index_func.sdc FORCE
	$(stamp)

$(TOP_FINAL).odb: $(TOP_BUILD)/5_5_fast.odb $(TOP_STAMPS)/bank_views $(TOP_STAMPS)/final
	FLOW_LEVEL=top FINAL_DB=$< $(TOP_FINAL_OPENROAD) flow/scripts/final.tcl > $(TOP_BUILD)/6_final.log 2>&1 || { tail -n 40 $(TOP_BUILD)/6_final.log; exit 1; }

$(TOP_STAMPS)/gds: flow/scripts/stream_gds.sh FORCE
	$(stamp)

$(TOP_FINAL).gds: $(TOP_FINAL).odb $(BANK_FINAL).gds $(BANK_VIEWS)/rsi_bank.lef $(TOP_STAMPS)/gds
	flow/scripts/stream_gds.sh rsi_index $(TOP_FINAL).def $@ $(BANK_VIEWS)/rsi_bank.lef $(BANK_FINAL).gds \
	  > $(TOP_BUILD)/6_gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/6_gds.log; exit 1; }

# floorplan targets on the placed top
check-top-floorplan: $(TOP_BUILD)/3_place.odb
	TOP_DB=$(TOP_BUILD)/3_place.odb BANK_DB=$(BANK_PLACED_DB) openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl

# The same check on a copy with a south bank turned to R0, one result register moved
# to the die centre, one input buffer register moved 100 um east, the ahb_hwrite pin
# moved onto the west VSS strap of the south middle channel and the scan_out[32]
# buffer moved into the south west channel must fail on those five.
check-top-floorplan-bad: $(TOP_BUILD)/3_place.odb
	printf '%s\n' 'read_db $(TOP_BUILD)/3_place.odb' \
	  'set block [ord::get_db_block]' \
	  'set bank [$$block findInst {g_bank\[1\].u_bank}]' \
	  '$$bank setPlacementStatus PLACED' \
	  '$$bank setOrient R0' \
	  '[$$block findInst {u_result/res_data\[0\]$$_DFF_P_}] setLocation 285120 140000' \
	  '[$$block findInst {u_intake/g_entry\[1\].stored\[0\]$$_DFF_P_}] setLocation 100008 140130' \
	  'set pin [lindex [[$$block findBTerm ahb_hwrite] getBPins] 0]' \
	  'odb::dbBox_destroy [lindex [$$pin getBoxes] 0]' \
	  'odb::dbBox_create $$pin [[ord::get_db_tech] findLayer M3] 297288 0 297306 320' \
	  '[$$block findInst _2_] setLocation 148014 60480' \
	  'write_db $(TOP_BUILD)/bad_floorplan.odb' | openroad -no_init -no_splash -exit > $(TOP_BUILD)/bad_floorplan.log 2>&1
	! TOP_DB=$(TOP_BUILD)/bad_floorplan.odb BANK_DB=$(BANK_PLACED_DB) openroad -no_init -no_splash -exit \
	  scripts/check_top_floorplan.tcl > $(TOP_BUILD)/bad_floorplan_check.log 2>&1
	grep "^FAIL" $(TOP_BUILD)/bad_floorplan_check.log
	grep -q "^FAIL bank orientations" $(TOP_BUILD)/bad_floorplan_check.log
	grep -q "^FAIL result output registers" $(TOP_BUILD)/bad_floorplan_check.log
	grep -q "^FAIL sketch-link input registers" $(TOP_BUILD)/bad_floorplan_check.log
	grep -q "^FAIL M3 pins" $(TOP_BUILD)/bad_floorplan_check.log
	grep -q "^FAIL cells other than taps" $(TOP_BUILD)/bad_floorplan_check.log

# supply feed points for sign-off, from the top's grid
signoff/rsi_index_power.toml: $(TOP_BUILD)/2_pdn.odb flow/scripts/bump_sources.tcl
	TOP_BUILD=$(TOP_BUILD) BUMP_FILE=$@ openroad -no_init -no_splash -exit flow/scripts/bump_sources.tcl

# hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and SDC
HANDOFF := build/handoff
TOP_VIEW_FILES := $(HANDOFF)/rsi_index.lef $(HANDOFF)/rsi_index_slow.lib $(HANDOFF)/rsi_index_typical.lib $(HANDOFF)/rsi_index_fast.lib
.PHONY: views

$(TOP_STAMPS)/views: flow/scripts/views.tcl flow/sdc/rsi_index_func.sdc FORCE
	$(stamp)

$(HANDOFF)/rsi_index.lef: $(TOP_FINAL).odb $(TOP_STAMPS)/views
	mkdir -p $(HANDOFF)
	VIEW_DESIGN=rsi_index VIEW_DB=$(TOP_FINAL).odb VIEW_DIR=$(HANDOFF) VIEW=abstract openroad -no_init -no_splash -exit \
	  flow/scripts/views.tcl > $(HANDOFF)/abstract.log 2>&1 || { tail -n 20 $(HANDOFF)/abstract.log; exit 1; }

$(HANDOFF)/rsi_index_%.lib: $(TOP_FINAL).odb $(BANK_VIEW_FILES) $(TOP_STAMPS)/views
	mkdir -p $(HANDOFF)
	VIEW_DESIGN=rsi_index VIEW_DB=$(TOP_FINAL).odb VIEW_SPEF=$(TOP_FINAL).spef VIEW_DIR=$(HANDOFF) VIEW=$* BANK_VIEWS=$(BANK_VIEWS) \
	  openroad -no_init -no_splash -exit flow/scripts/views.tcl > $(HANDOFF)/$*.log 2>&1 || { tail -n 20 $(HANDOFF)/$*.log; exit 1; }

# The revision's views go to a folder of their own. Its SDC changes only port budgets,
# which no abstract or timing model contains, so its views are written as the base's.
ECO_HANDOFF := $(HANDOFF)/eco
ECO_VIEW_FILES := $(ECO_HANDOFF)/rsi_index.lef $(ECO_HANDOFF)/rsi_index_slow.lib $(ECO_HANDOFF)/rsi_index_typical.lib $(ECO_HANDOFF)/rsi_index_fast.lib

$(ECO_HANDOFF)/rsi_index.lef: $(ECO_FINAL).odb $(TOP_STAMPS)/views
	mkdir -p $(ECO_HANDOFF)
	VIEW_DESIGN=rsi_index VIEW_DB=$(ECO_FINAL).odb VIEW_DIR=$(ECO_HANDOFF) VIEW=abstract openroad -no_init -no_splash -exit \
	  flow/scripts/views.tcl > $(ECO_HANDOFF)/abstract.log 2>&1 || { tail -n 20 $(ECO_HANDOFF)/abstract.log; exit 1; }

$(ECO_HANDOFF)/rsi_index_%.lib: $(ECO_FINAL).odb $(BANK_VIEW_FILES) $(TOP_STAMPS)/views
	mkdir -p $(ECO_HANDOFF)
	VIEW_DESIGN=rsi_index VIEW_DB=$(ECO_FINAL).odb VIEW_SPEF=$(ECO_FINAL).spef VIEW_DIR=$(ECO_HANDOFF) VIEW=$* BANK_VIEWS=$(BANK_VIEWS) \
	  openroad -no_init -no_splash -exit flow/scripts/views.tcl > $(ECO_HANDOFF)/$*.log 2>&1 || { tail -n 20 $(ECO_HANDOFF)/$*.log; exit 1; }

views: $(TOP_FINAL).gds $(BANK_FINAL).gds $(BANK_VIEW_FILES) $(TOP_VIEW_FILES) $(ECO_FINAL).gds $(ECO_VIEW_FILES)
	mkdir -p $(HANDOFF)
	cp $(BANK_FINAL).gds $(HANDOFF)/rsi_bank.gds
	cp $(BANK_VIEW_FILES) $(HANDOFF)/
	cp $(BANK_FINAL).v $(HANDOFF)/rsi_bank.v
	cp $(BANK_FINAL).spef $(HANDOFF)/rsi_bank.spef
	cp flow/sdc/rsi_bank_func.sdc flow/sdc/rsi_bank_shift.sdc $(HANDOFF)/
	cp $(TOP_FINAL).gds $(HANDOFF)/rsi_index.gds
	cp $(TOP_FINAL).v $(HANDOFF)/rsi_index.v
	cp $(TOP_FINAL).spef $(HANDOFF)/rsi_index.spef
	cp flow/sdc/rsi_index_func.sdc flow/sdc/rsi_index_shift.sdc $(HANDOFF)/
	cp $(ECO_FINAL).gds $(ECO_HANDOFF)/rsi_index.gds
	cp $(ECO_FINAL).v $(ECO_HANDOFF)/rsi_index.v
	cp $(ECO_FINAL).spef $(ECO_HANDOFF)/rsi_index.spef
	cp flow/sdc/rsi_index_func.sdc flow/sdc/rsi_index_shift.sdc eco/result_link.sdc $(ECO_HANDOFF)/
	cp flow/scripts/eco_result_link.tcl $(ECO_HANDOFF)/

# next revision: the result link on the north edge, by a script on the routed top
.PHONY: eco

eco: $(ECO_FINAL).gds

$(ECO_STAMPS)/eco: flow/scripts/eco_result_link.tcl eco/result_link.sdc $(TOP_SCRIPTS) flow/sdc/rsi_index_func.sdc FORCE
	$(stamp)

$(ECO_BUILD)/5_3_eco.odb: $(TOP_FINAL).odb $(BANK_VIEW_FILES) $(ECO_STAMPS)/eco
	mkdir -p $(ECO_BUILD)
	BASE_BUILD=$(TOP_BUILD) ECO_BUILD=$(ECO_BUILD) BANK_VIEWS=$(BANK_VIEWS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/eco_result_link.tcl \
	  > $(ECO_BUILD)/5_3_eco.log 2>&1 || { tail -n 40 $(ECO_BUILD)/5_3_eco.log; exit 1; }

$(ECO_STAMPS)/final: flow/scripts/final.tcl eco/result_link.sdc $(TOP_SCRIPTS) flow/sdc/rsi_index_func.sdc FORCE
	$(stamp)

$(ECO_FINAL).odb: $(ECO_BUILD)/5_5_fast.odb $(ECO_STAMPS)/final
	FLOW_LEVEL=top REVISION_SDC=eco/result_link.sdc FINAL_DB=$< TOP_BUILD=$(ECO_BUILD) BANK_VIEWS=$(BANK_VIEWS) TOP_NETLIST=$(TOP_NETLIST) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/final.tcl \
	  > $(ECO_BUILD)/6_final.log 2>&1 || { tail -n 40 $(ECO_BUILD)/6_final.log; exit 1; }

$(ECO_FINAL).gds: $(ECO_FINAL).odb $(BANK_FINAL).gds $(BANK_VIEWS)/rsi_bank.lef $(TOP_STAMPS)/gds
	flow/scripts/stream_gds.sh rsi_index $(ECO_FINAL).def $@ $(BANK_VIEWS)/rsi_bank.lef $(BANK_FINAL).gds \
	  > $(ECO_BUILD)/6_gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/6_gds.log; exit 1; }
