VIEWS := $(BUILD)/views
VIEWS_RUN = GAB_VIEWS=$(abspath $(VIEWS)) $(OPENROAD_RUN)
VIEW_FILES := gab.gds gab.lef gab.v gab_ss.lib gab_ff.lib gab_ss.spef gab_ff.spef gab_func.sdc gab_shift.sdc

.PHONY: views views-check bus-plan bus-plan-placed

# hand-off views of the final database
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(VIEWS)/gab.gds: $(GAB)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# the final stage writes the netlist beside its database
$(VIEWS)/gab.v: $(GAB)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(GAB)/6_final.v $@

$(VIEWS)/gab.lef: $(GAB)/6_final.odb scripts/views.tcl
	@mkdir -p $(VIEWS) $(GAB)/logs
	GAB_VIEW=lef $(VIEWS_RUN) scripts/views.tcl 2>&1 | tee $(GAB)/logs/views_lef.log

$(VIEWS)/gab_%.spef: $(GAB)/6_final.odb scripts/views.tcl
	@mkdir -p $(VIEWS) $(GAB)/logs
	GAB_VIEW=spef GAB_CORNER=$* $(VIEWS_RUN) scripts/views.tcl 2>&1 | tee $(GAB)/logs/views_spef_$*.log

$(VIEWS)/gab_%.lib: $(VIEWS)/gab_%.spef constraints/func.sdc scripts/views.tcl
	GAB_VIEW=lib GAB_CORNER=$* $(VIEWS_RUN) scripts/views.tcl 2>&1 | tee $(GAB)/logs/views_lib_$*.log

$(VIEWS)/gab_%.sdc: constraints/%.sdc $(VIEWS)/gab_ss.spef scripts/views.tcl
	GAB_VIEW=sdc GAB_MODE=$* $(VIEWS_RUN) scripts/views.tcl 2>&1 | tee $(GAB)/logs/views_sdc_$*.log

# timing models against flat timing of the layout at a few ports
views-check: $(VIEWS)/gab.lef $(VIEWS)/gab_ss.lib $(VIEWS)/gab_ff.lib
	GAB_CORNER=ss $(VIEWS_RUN) scripts/views_check.tcl 2>&1 | tee $(GAB)/logs/views_check_ss.log
	GAB_CORNER=ff $(VIEWS_RUN) scripts/views_check.tcl 2>&1 | tee $(GAB)/logs/views_check_ff.log

# the routed database against the bus plan, with the final stage's extraction
bus-plan: $(GAB)/6_final.odb
	@mkdir -p $(GAB)/logs
	GAB_BUS_SPEF=$(abspath $(GAB)/6_final.spef) $(OPENROAD_RUN) scripts/bus_plan.tcl 2>&1 | tee $(GAB)/logs/bus_plan.log

# register groups only, on the timing-repaired placement
bus-plan-placed: $(GAB)/4_place.odb
	@mkdir -p $(GAB)/logs
	GAB_BUS_ODB=$(abspath $(GAB)/4_place.odb) GAB_BUS_PLACEMENT_ONLY=1 $(OPENROAD_RUN) scripts/bus_plan.tcl 2>&1 | tee $(GAB)/logs/bus_plan_placed.log
