FLOW_HOME ?= /opt/orfs/flow

# placement repeats exactly only at one thread count
FLOW_THREADS := 8
RTL_FILES := rtl/rsi_pkg.sv $(filter-out rtl/rsi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BANK_RTL := rtl/rsi_pkg.sv $(sort $(wildcard rtl/rsi_bank*.sv)) rtl/rsi_clock_gate.sv rtl/rsi_sram.sv

# stock flow rules overwrite DONT_USE_CELLS, so it goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# A stage is redone when the content of its sources changes, not their dates. Each
# stage depends on a stamp that lists the checksums of its sources and is rewritten
# only when they differ, so a fresh checkout over an old build redoes nothing.
FORCE:
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The repair stage starts again from the routed database while its router stops on
# pins without access points, which route_eco.tcl records (three attempts at most).
# Pins recorded on an older routed database are dropped.
define repair_routed
	if [ ! $(1)/5_3_eco_access_pins.txt -nt $(1)/5_2_route.odb ]; then rm -f $(1)/5_3_eco_access_pins.txt; fi
	for attempt in 1 2 3; do \
	  FLOW_LEVEL=$(2) $(3) flow/scripts/route_eco.tcl > $(1)/5_3_eco.log 2>&1 && break; \
	  cp $(1)/5_3_eco.log $(1)/5_3_eco_attempt_$$attempt.log; \
	  if [ $$attempt = 3 ] || ! grep -q 'DRT-1231' $(1)/5_3_eco.log; then tail -n 40 $(1)/5_3_eco.log; exit 1; fi; \
	done
endef

BANK_BUILD := build/flow_bank
BANK_ORFS := $(BANK_BUILD)/orfs
BANK_STAMPS := $(BANK_BUILD)/stamps
BANK_NETLIST := $(BANK_BUILD)/1_synth.v
BANK_PLACED_DB := $(BANK_BUILD)/3_place.odb
BANK_FINAL := $(BANK_BUILD)/6_final
BANK_OPENROAD := BANK_BUILD=$(BANK_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
STAGE_TCL := flow/scripts/asap7_views.tcl flow/scripts/flow_checks.tcl

INDEX_BUILD := build/rsi_index/synth
INDEX_NETLIST := $(INDEX_BUILD)/1_synth.v

.PHONY: bank-synth bank-floorplan bank-pdn bank-place bank-cts bank-grt bank-route bank-eco bank-final bank-gds bank \
  bank-timing check-floorplan check-floorplan-bad top-synth

# bank synthesis
bank-synth: $(BANK_NETLIST)

$(BANK_STAMPS)/synth: $(BANK_RTL) flow/rsi_bank/config.mk flow/sdc/rsi_bank_func.sdc FORCE
	$(stamp)

$(BANK_NETLIST): $(BANK_STAMPS)/synth
	mkdir -p $(BANK_BUILD)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rsi_bank/config.mk \
	  WORK_HOME=$(CURDIR)/$(BANK_ORFS) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)" clean_synth synth
	cp $(BANK_ORFS)/results/asap7/rsi_bank/base/1_2_yosys.v $@
	cp $(BANK_ORFS)/reports/asap7/rsi_bank/base/synth_stat.txt $(BANK_BUILD)/synth_stat.txt

# bank floorplan, power grid and placement
bank-floorplan: $(BANK_BUILD)/1_floorplan.odb
bank-pdn: $(BANK_BUILD)/2_pdn.odb
bank-place: $(BANK_PLACED_DB)

$(BANK_STAMPS)/floorplan: flow/scripts/bank_floorplan.tcl flow/scripts/scan.tcl $(STAGE_TCL) flow/sdc/rsi_bank_func.sdc FORCE
	$(stamp)

$(BANK_BUILD)/1_floorplan.odb: $(BANK_NETLIST) $(BANK_STAMPS)/floorplan
	$(BANK_OPENROAD) flow/scripts/bank_floorplan.tcl > $(BANK_BUILD)/1_floorplan.log 2>&1 || { tail -n 40 $(BANK_BUILD)/1_floorplan.log; exit 1; }

$(BANK_STAMPS)/pdn: flow/scripts/bank_pdn.tcl flow/scripts/flow_checks.tcl FORCE
	$(stamp)

$(BANK_BUILD)/2_pdn.odb: $(BANK_BUILD)/1_floorplan.odb $(BANK_STAMPS)/pdn
	$(BANK_OPENROAD) flow/scripts/bank_pdn.tcl > $(BANK_BUILD)/2_pdn.log 2>&1 || { tail -n 40 $(BANK_BUILD)/2_pdn.log; exit 1; }

$(BANK_STAMPS)/place: flow/scripts/bank_place.tcl flow/scripts/scan.tcl flow/scripts/clock_tree.tcl $(STAGE_TCL) flow/sdc/rsi_bank_func.sdc FORCE
	$(stamp)

$(BANK_PLACED_DB): $(BANK_BUILD)/2_pdn.odb $(BANK_STAMPS)/place
	$(BANK_OPENROAD) flow/scripts/bank_place.tcl > $(BANK_BUILD)/3_place.log 2>&1 || { tail -n 40 $(BANK_BUILD)/3_place.log; exit 1; }

# bank clock tree, routing and final database
bank-cts: $(BANK_BUILD)/4_cts.odb
bank-grt: $(BANK_BUILD)/5_1_grt.odb
bank-route: $(BANK_BUILD)/5_2_route.odb
bank-eco: $(BANK_BUILD)/5_3_eco.odb
bank-final: $(BANK_FINAL).odb
bank-gds: $(BANK_FINAL).gds
bank: bank-gds bank-views

$(BANK_STAMPS)/cts: flow/scripts/bank_cts.tcl flow/scripts/clock_tree.tcl flow/scripts/scan.tcl $(STAGE_TCL) flow/sdc/rsi_bank_func.sdc FORCE
	$(stamp)

$(BANK_BUILD)/4_cts.odb: $(BANK_PLACED_DB) $(BANK_STAMPS)/cts
	$(BANK_OPENROAD) flow/scripts/bank_cts.tcl > $(BANK_BUILD)/4_cts.log 2>&1 || { tail -n 40 $(BANK_BUILD)/4_cts.log; exit 1; }

$(BANK_STAMPS)/route: flow/scripts/route.tcl $(STAGE_TCL) flow/sdc/rsi_bank_func.sdc FORCE
	$(stamp)

$(BANK_BUILD)/5_1_grt.odb: $(BANK_BUILD)/4_cts.odb $(BANK_STAMPS)/route
	FLOW_LEVEL=bank FLOW_STAGE=global $(BANK_OPENROAD) flow/scripts/route.tcl > $(BANK_BUILD)/5_1_grt.log 2>&1 || { tail -n 40 $(BANK_BUILD)/5_1_grt.log; exit 1; }

$(BANK_BUILD)/5_2_route.odb: $(BANK_BUILD)/5_1_grt.odb $(BANK_STAMPS)/route
	FLOW_LEVEL=bank FLOW_STAGE=detailed $(BANK_OPENROAD) flow/scripts/route.tcl > $(BANK_BUILD)/5_2_route.log 2>&1 || { tail -n 40 $(BANK_BUILD)/5_2_route.log; exit 1; }

$(BANK_STAMPS)/eco: flow/scripts/route_eco.tcl flow/scripts/extract_routed.tcl $(STAGE_TCL) flow/sdc/rsi_bank_func.sdc FORCE
	$(stamp)

$(BANK_BUILD)/5_3_eco.odb: $(BANK_BUILD)/5_2_route.odb $(BANK_STAMPS)/eco
	FLOW_LEVEL=bank $(BANK_OPENROAD) flow/scripts/extract_routed.tcl > $(BANK_BUILD)/5_3_extract.log 2>&1 || { tail -n 40 $(BANK_BUILD)/5_3_extract.log; exit 1; }
	$(call repair_routed,$(BANK_BUILD),bank,$(BANK_OPENROAD))

$(BANK_STAMPS)/final: flow/scripts/final.tcl $(STAGE_TCL) flow/sdc/rsi_bank_func.sdc FORCE
	$(stamp)

$(BANK_FINAL).odb: $(BANK_BUILD)/5_3_eco.odb $(BANK_STAMPS)/final
	FLOW_LEVEL=bank $(BANK_OPENROAD) flow/scripts/final.tcl > $(BANK_BUILD)/6_final.log 2>&1 || { tail -n 40 $(BANK_BUILD)/6_final.log; exit 1; }

$(BANK_STAMPS)/gds: flow/scripts/stream_gds.sh FORCE
	$(stamp)

$(BANK_FINAL).gds: $(BANK_FINAL).odb $(BANK_STAMPS)/gds
	flow/scripts/stream_gds.sh rsi_bank $(BANK_FINAL).def $@ > $(BANK_BUILD)/6_gds.log 2>&1 || { tail -n 20 $(BANK_BUILD)/6_gds.log; exit 1; }

bank-timing: $(BANK_PLACED_DB)
	$(BANK_OPENROAD) flow/scripts/bank_timing.tcl 2>&1 | tee $(BANK_BUILD)/3_place_timing.log

# floorplan and scan targets on the placed bank
check-floorplan: $(BANK_PLACED_DB)
	BANK_DB=$(BANK_PLACED_DB) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# top synthesis, with rsi_bank as a black box
top-synth: $(INDEX_NETLIST)

$(INDEX_BUILD)/stamp: $(RTL_FILES) flow/rsi_index/config.mk flow/rsi_index/canonicalize.tcl flow/sdc/rsi_index_func.sdc FORCE
	$(stamp)

$(INDEX_NETLIST): $(INDEX_BUILD)/stamp
	mkdir -p $(INDEX_BUILD)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rsi_index/config.mk \
	  WORK_HOME=$(CURDIR)/$(INDEX_BUILD)/orfs NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)" clean_synth do-yosys-canonicalize do-yosys
	cp $(INDEX_BUILD)/orfs/results/asap7/rsi_index/base/1_2_yosys.v $@
	cp $(INDEX_BUILD)/orfs/reports/asap7/rsi_index/base/synth_stat.txt $(INDEX_BUILD)/synth_stat.txt

# the floorplan check must fail on a turned SRAM and on a pin off the spine edge
check-floorplan-bad: $(BANK_PLACED_DB)
	BANK_BUILD=$(BANK_BUILD) openroad -no_init -no_splash -exit flow/scripts/bank_floorplan_faults.tcl > $(BANK_BUILD)/faults.log 2>&1
	! BANK_DB=$(BANK_BUILD)/fault_macro.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BANK_BUILD)/fault_macro.log 2>&1
	grep "^FAIL" $(BANK_BUILD)/fault_macro.log
	grep -q "^FAIL  sram_placement" $(BANK_BUILD)/fault_macro.log
	! BANK_DB=$(BANK_BUILD)/fault_pin.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BANK_BUILD)/fault_pin.log 2>&1
	grep "^FAIL" $(BANK_BUILD)/fault_pin.log
	grep -q "^FAIL  signal_pins" $(BANK_BUILD)/fault_pin.log
