SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff run signoff/gab.toml
ORFS_FLOW ?= /opt/orfs/flow
OPENROAD ?= openroad
# The flow's runs repeat exactly at a fixed thread count; the recorded runs use 12.
THREADS ?= 12
TAGS ?= 128
GAB := $(BUILD)/gab
STAMPS := $(GAB)/stamps

# synthesis keeps the platform's own exclusions and drops DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_MAKE = $(MAKE) --no-print-directory -C $(ORFS_FLOW) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(GAB)/orfs) \
	NUM_CORES=$(THREADS) TAGS=$(TAGS) \
	DONT_USE_CELLS="$(DONT_USE)"

ORFS_RESULTS = $(GAB)/orfs/results/asap7/gab/base

STAGE_ENV = GAB_BUILD=$(abspath $(GAB)) GAB_THREADS=$(THREADS) GAB_TAGS=$(TAGS)
OPENROAD_RUN = $(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: synth floorplan pdn scan global_place stitch place flow-place flow-check bus-plan-stitch place-check early picture picture-final FORCE

# content stamps: a stage runs again only when the hash of its inputs changes
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "TAGS=$(TAGS) DONT_USE=$(DONT_USE) $(3)"; sha256sum $(2); } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).hash; then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).hash; fi
endef

# The netlist takes its clock period from config.mk, so a constraint edit starts no new synthesis,
# and only the top and the source list of design.json count, so a bench edit starts none either.
SYNTH_DESIGN = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(d["top"], *d["files"], *d["inc"])')
SYNTH_INPUTS = $(filter-out $(firstword $(SYNTH_DESIGN)),$(SYNTH_DESIGN)) flow/config.mk
FLOORPLAN_INPUTS = $(STAMPS)/synth.hash flow/common.tcl flow/floorplan.tcl
PDN_INPUTS = $(STAMPS)/floorplan.hash flow/common.tcl flow/pdn.tcl
SCAN_INPUTS = $(STAMPS)/pdn.hash flow/common.tcl flow/scan.tcl
GLOBAL_PLACE_INPUTS = $(STAMPS)/scan.hash flow/common.tcl flow/global_place.tcl constraints/func.sdc
STITCH_INPUTS = $(STAMPS)/global_place.hash flow/common.tcl flow/stitch.tcl
PLACE_INPUTS = $(STAMPS)/stitch.hash flow/common.tcl flow/place.tcl constraints/func.sdc

$(STAMPS)/synth.hash: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),top $(firstword $(SYNTH_DESIGN)))
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS))
$(STAMPS)/pdn.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stamp,pdn,$(PDN_INPUTS))
$(STAMPS)/scan.hash: $(STAMPS)/pdn.hash FORCE
	$(call stamp,scan,$(SCAN_INPUTS))
$(STAMPS)/global_place.hash: $(STAMPS)/scan.hash FORCE
	$(call stamp,global_place,$(GLOBAL_PLACE_INPUTS))
$(STAMPS)/stitch.hash: $(STAMPS)/global_place.hash FORCE
	$(call stamp,stitch,$(STITCH_INPUTS))
$(STAMPS)/place.hash: $(STAMPS)/stitch.hash FORCE
	$(call stamp,place,$(PLACE_INPUTS))

# synthesis
$(GAB)/1_synth.v: $(STAMPS)/synth.hash
	rm -rf $(GAB)/orfs
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(GAB)/1_synth.v

# own stages
$(GAB)/2_floorplan.odb: $(STAMPS)/floorplan.hash $(GAB)/1_synth.v
	@mkdir -p $(GAB)/logs
	$(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(GAB)/logs/2_floorplan.log

$(GAB)/3_pdn.odb: $(STAMPS)/pdn.hash $(GAB)/2_floorplan.odb
	@mkdir -p $(GAB)/reports
	$(OPENROAD_RUN) flow/pdn.tcl 2>&1 | tee $(GAB)/logs/3_pdn.log

$(GAB)/3_scan.odb: $(STAMPS)/scan.hash $(GAB)/3_pdn.odb
	$(OPENROAD_RUN) flow/scan.tcl 2>&1 | tee $(GAB)/logs/3_scan.log

$(GAB)/4_1_global.odb: $(STAMPS)/global_place.hash $(GAB)/3_scan.odb
	$(OPENROAD_RUN) flow/global_place.tcl 2>&1 | tee $(GAB)/logs/4_1_global.log

$(GAB)/4_2_stitch.odb: $(STAMPS)/stitch.hash $(GAB)/4_1_global.odb
	$(OPENROAD_RUN) flow/stitch.tcl 2>&1 | tee $(GAB)/logs/4_2_stitch.log

$(GAB)/4_place.odb: $(STAMPS)/place.hash $(GAB)/4_2_stitch.odb
	$(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(GAB)/logs/4_place.log

floorplan: $(GAB)/2_floorplan.odb
pdn: $(GAB)/3_pdn.odb
scan: $(GAB)/3_scan.odb
global_place: $(GAB)/4_1_global.odb
stitch: $(GAB)/4_2_stitch.odb
place: $(GAB)/4_place.odb
flow-place: stitch

# landing checks on the globally placed design
# The stage itself stops on an SDC warning or an unconstrained endpoint. The floorplan check
# then covers macros, keep-outs, pins, layers, supply pins and scan flops, and the bus plan
# check the register groups.
flow-check: $(GAB)/4_2_stitch.odb bus-plan-stitch
	GAB_CHECK_ODB=$(abspath $(GAB)/4_2_stitch.odb) $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(GAB)/logs/check_floorplan.log

# bus plan register groups on the globally placed design, about a minute
bus-plan-stitch: $(GAB)/4_2_stitch.odb
	GAB_BUS_ODB=$(abspath $(GAB)/4_2_stitch.odb) GAB_BUS_PLACEMENT_ONLY=1 GAB_BUS_REPORT=$(abspath $(GAB)/reports/bus_plan_stitch.rpt) \
	  $(OPENROAD_RUN) scripts/bus_plan.tcl 2>&1 | tee $(GAB)/logs/bus_plan_stitch.log

early: $(GAB)/4_2_stitch.odb
	$(SIGNOFF) --early $(GAB)/4_2_stitch.odb --out $(BUILD)/signoff/early

# the same check on the timing-repaired placement
place-check: $(GAB)/4_place.odb
	$(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(GAB)/logs/check_floorplan_place.log

picture: $(GAB)/4_place.odb
	klayout -b -r flow/picture.py -rd source=$(GAB)/4_place.def -rd image=$(GAB)/reports/gab_place.png

# the final layout without fill, as committed in runs/final
picture-final: $(GAB)/6_final.odb
	klayout -b -r flow/picture.py -rd source=$(abspath $(GAB)/6_final.def) -rd image=$(abspath $(GAB)/reports/gab_final.png)

# clock tree
CTS_INPUTS = $(STAMPS)/place.hash flow/common.tcl flow/cts.tcl flow/shift_hold.tcl constraints/func.sdc constraints/shift.sdc

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stamp,cts,$(CTS_INPUTS))

# the tree with its functional repair, then hold repair in the shift mode in a session of
# its own; a failed second session leaves no database behind
$(GAB)/5_cts.odb: $(STAMPS)/cts.hash $(GAB)/4_place.odb
	$(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(GAB)/logs/5_cts.log
	$(OPENROAD_RUN) flow/shift_hold.tcl 2>&1 | tee $(GAB)/logs/5_cts_shift.log || { rm -f $@; exit 1; }

cts: $(GAB)/5_cts.odb

# insertion and skew of clk_core at SS, TT and FF, and the failing hold endpoints at FF by
# class before and after the stage's hold repair
clock-report: $(GAB)/5_cts.odb
	$(OPENROAD_RUN) scripts/clock_tree_report.tcl 2>&1 | tee $(GAB)/logs/clock_tree_report.log
	GAB_CHECK_ODB=$(abspath $(GAB)/5_cts_tree.odb) $(OPENROAD_RUN) scripts/hold_classes.tcl 2>&1 | tee $(GAB)/logs/hold_classes_tree.log
	GAB_CHECK_ODB=$(abspath $(GAB)/5_cts.odb) $(OPENROAD_RUN) scripts/hold_classes.tcl 2>&1 | tee $(GAB)/logs/hold_classes.log

.PHONY: cts clock-report

# routing
GRT_INPUTS = $(STAMPS)/cts.hash flow/common.tcl flow/modes.tcl flow/global_route.tcl constraints/func.sdc constraints/shift.sdc
DRT_INPUTS = $(STAMPS)/grt.hash flow/common.tcl flow/detail_route.tcl
ECO_ROUTE_INPUTS = $(STAMPS)/drt.hash flow/common.tcl flow/modes.tcl flow/names.tcl flow/eco_extract.tcl flow/clock_balance.tcl flow/eco_clock.tcl flow/eco_clock_slew.tcl flow/eco_route.tcl flow/eco_route_drt.tcl constraints/func.sdc constraints/shift.sdc
ECO_INPUTS = $(STAMPS)/eco_route.hash flow/common.tcl flow/names.tcl flow/eco.tcl flow/hold_swaps.tcl flow/eco_hold.tcl flow/eco_apply.tcl scripts/check_wires.tcl constraints/func.sdc constraints/shift.sdc
FINAL_INPUTS = $(STAMPS)/eco.hash flow/common.tcl flow/names.tcl flow/final.tcl constraints/func.sdc

$(STAMPS)/grt.hash: $(STAMPS)/cts.hash FORCE
	$(call stamp,grt,$(GRT_INPUTS))
$(STAMPS)/drt.hash: $(STAMPS)/grt.hash FORCE
	$(call stamp,drt,$(DRT_INPUTS))
$(STAMPS)/eco_route.hash: $(STAMPS)/drt.hash FORCE
	$(call stamp,eco_route,$(ECO_ROUTE_INPUTS))
$(STAMPS)/eco.hash: $(STAMPS)/eco_route.hash FORCE
	$(call stamp,eco,$(ECO_INPUTS))
$(STAMPS)/final.hash: $(STAMPS)/eco.hash FORCE
	$(call stamp,final,$(FINAL_INPUTS))

$(GAB)/5_1_grt.odb: $(STAMPS)/grt.hash $(GAB)/5_cts.odb
	$(OPENROAD_RUN) flow/global_route.tcl 2>&1 | tee $(GAB)/logs/5_1_grt.log

$(GAB)/5_2_route.odb: $(STAMPS)/drt.hash $(GAB)/5_1_grt.odb
	$(OPENROAD_RUN) flow/detail_route.tcl 2>&1 | tee $(GAB)/logs/5_2_route.log

# ECO on the routed database, in two targets: 5_3_route.odb, electrical and hold repair with
# the changed nets routed again, and 5_3_eco.odb, threshold swaps against extracted setup,
# slew and hold in both modes with no new routing, so that a change to the swaps starts
# from the routed ECO database and not from the router
# The detailed router runs again, at most six times, while it stops with DRT-1231 at a pin
# not yet listed: that net then loses its wires too (flow/eco_route_drt.tcl).
# one pass of the ECO route stage (flow/eco_route.tcl) after its extraction: repair and the
# detailed route of the changed nets into 5_3_route.odb; the logs take the pass number
define eco_route_pass
	GAB_ECO_PASS=$(1) $(OPENROAD_RUN) flow/eco_route.tcl 2>&1 | tee $(GAB)/logs/5_3_eco_route_$(1).log
	rm -f $(GAB)/5_3_route_pins.txt $(GAB)/5_3_route.odb
	for try in 1 2 3 4 5 6; do \
	  if $(OPENROAD_RUN) flow/eco_route_drt.tcl > $(GAB)/logs/5_3_eco_route_drt_$(1)_$$try.log 2>&1; then break; fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(GAB)/logs/5_3_eco_route_drt_$(1)_$$try.log); \
	  if [ -z "$$pin" ] || grep -qxF "$$pin" $(GAB)/5_3_route_pins.txt 2>/dev/null; then \
	    echo "eco route drt: pass $(1) try $$try failed, see $(GAB)/logs/5_3_eco_route_drt_$(1)_$$try.log"; exit 1; fi; \
	  echo "eco route drt: pass $(1) try $$try stopped at $$pin"; echo "$$pin" >> $(GAB)/5_3_route_pins.txt; \
	done
	test -f $(GAB)/5_3_route.odb
endef

$(GAB)/5_3_route.odb: $(STAMPS)/eco_route.hash $(GAB)/5_2_route.odb
	rm -f $(GAB)/5_3_clock_sizes.txt $(GAB)/5_3_route_1.odb
	GAB_ECO_PASS=1 $(OPENROAD_RUN) flow/eco_extract.tcl 2>&1 | tee $(GAB)/logs/5_3_eco_extract_1.log
	$(OPENROAD_RUN) flow/eco_clock.tcl 2>&1 | tee $(GAB)/logs/5_3_eco_clock.log
	$(OPENROAD_RUN) flow/eco_clock_slew.tcl 2>&1 | tee $(GAB)/logs/5_3_eco_clock_slew.log
	$(call eco_route_pass,1)
	mv $(GAB)/5_3_route.odb $(GAB)/5_3_route_1.odb
	GAB_ECO_PASS=2 $(OPENROAD_RUN) flow/eco_extract.tcl 2>&1 | tee $(GAB)/logs/5_3_eco_extract_2.log
	$(call eco_route_pass,2)

$(GAB)/5_3_eco.odb: $(STAMPS)/eco.hash $(GAB)/5_3_route.odb
	$(OPENROAD_RUN) flow/eco.tcl 2>&1 | tee $(GAB)/logs/5_3_eco.log
	GAB_ECO_MODE=func $(OPENROAD_RUN) flow/eco_hold.tcl 2>&1 | tee $(GAB)/logs/5_3_eco_hold_func.log
	GAB_ECO_MODE=shift $(OPENROAD_RUN) flow/eco_hold.tcl 2>&1 | tee $(GAB)/logs/5_3_eco_hold_shift.log
	$(OPENROAD_RUN) flow/eco_apply.tcl 2>&1 | tee $(GAB)/logs/5_3_eco_apply.log

$(GAB)/6_final.odb: $(STAMPS)/final.hash $(GAB)/5_3_eco.odb
	$(OPENROAD_RUN) flow/final.tcl 2>&1 | tee $(GAB)/logs/6_final.log

# GDS from the final DEF and the kit's cell layouts
# The macros have no layout in the kit, so their cells stay empty in the stream.
KLAYOUT_LEFS = $(ORFS_FLOW)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ORFS_FLOW)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(ORFS_FLOW)/platforms/asap7/lef/$(macro).lef)
CELL_GDS = $(foreach vt,L R SL,$(ORFS_FLOW)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(GAB)/6_final.gds: $(GAB)/6_final.odb
	$(PYTHON) $(ORFS_FLOW)/util/generate_klayout_tech.py \
		--template $(ORFS_FLOW)/platforms/asap7/KLayout/asap7.lyt \
		--output $(GAB)/klayout.lyt \
		--lef-files $(KLAYOUT_LEFS) \
		--reference-dir $(abspath $(GAB))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gab \
		-rd in_def=$(abspath $(GAB)/6_final.def) \
		-rd in_files="$(CELL_GDS)" \
		-rd seal_file="" \
		-rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(GAB)/klayout.lyt) \
		-rd layer_map="" \
		-r $(ORFS_FLOW)/util/def2stream.py 2>&1 | tee $(GAB)/logs/6_gds.log

grt: $(GAB)/5_1_grt.odb
route: $(GAB)/5_2_route.odb
eco-route: $(GAB)/5_3_route.odb
eco: $(GAB)/5_3_eco.odb
final: $(GAB)/6_final.odb
gds: $(GAB)/6_final.gds

.PHONY: grt route eco-route eco final gds
