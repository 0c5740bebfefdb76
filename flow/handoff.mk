# hand-off to chip integration

# Both levels' final files are taken from their build folders unless named here, so that a
# hand-off can be made from another build's layouts without starting either flow. RUN and
# HOST_RUN name the runs of the top and of the partition that made them.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_HOST ?= $(BUILD)/host
HANDOFF_TOP ?= $(BUILD)/top
HANDOFF_HOST_VIEWS ?= $(HOST_VIEWS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

ifneq ($(filter handoff integration-tables,$(MAKECMDGOALS)),)
ifeq ($(and $(RUN),$(HOST_RUN)),)
$(error name the runs that made the layouts, such as RUN=top-15 HOST_RUN=host-17)
endif
endif

# side products of the last stage of each level
$(BUILD)/host/final.v $(BUILD)/host/final.spef: $(BUILD)/host/route.odb
	@test -f $@
$(BUILD)/top/final.v $(BUILD)/top/final.spef: $(BUILD)/top/eco.odb
	@test -f $@

# Views of the top, as for the partition: an abstract and a timing view for each corner, each
# corner in a session of its own, from the ECO stage's database and wires. The eight partitions
# are timed by the partition's view of the same corner.
TOP_VIEWS := $(BUILD)/top/views
TOP_VIEW_DB ?= $(HANDOFF_TOP)/eco.odb
TOP_VIEW_SPEF ?= $(HANDOFF_TOP)/final.spef
TOP_VIEW_SDC := $(TOP_VIEWS)/rre_top_views.sdc
TOP_VIEW_HOST_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_HOST_VIEWS)/rre_host_$(corner).lib)
TOP_VIEW_ENV = STAGE_IN=$(TOP_VIEW_DB) VIEW_SDC=$(TOP_VIEW_SDC) VIEW_SPEF=$(TOP_VIEW_SPEF)

$(BUILD)/top/stamps/views.sha: FORCE | $(TOP_VIEW_DB) $(TOP_VIEW_SPEF) $(TOP_VIEW_HOST_LIBS)
	$(call stamp,flow/common.tcl flow/top/views.tcl $(TOP_SDC) $(TOP_VIEW_DB) $(TOP_VIEW_SPEF) $(TOP_VIEW_HOST_LIBS),)

# the timing model would count the driving cell's delay into every arc from an input
$(TOP_VIEW_SDC): $(BUILD)/top/stamps/views.sha
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_SDC) > $@

$(TOP_VIEWS)/rre_top_%.lib: $(TOP_VIEW_SDC)
	$(call logged,$(TOP_VIEW_ENV) VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*)" \
		VIEW_HOST_LIB=$(HANDOFF_HOST_VIEWS)/rre_host_$*.lib VIEW_LIB=$@ \
		$(PNR_RUN) flow/top/views.tcl,$(BUILD)/top/logs/views_$*.log)

$(TOP_VIEWS)/rre_top.lef: $(TOP_VIEW_SDC)
	$(call logged,$(TOP_VIEW_ENV) VIEW_SPEF=none VIEW_LIBS="$(SLOW_LIBS)" \
		VIEW_HOST_LIB=$(HANDOFF_HOST_VIEWS)/rre_host_SS.lib VIEW_LEF=$@ \
		$(PNR_RUN) flow/top/views.tcl,$(BUILD)/top/logs/views_lef.log)

views-top: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/rre_top_$(corner).lib) $(TOP_VIEWS)/rre_top.lef
.PHONY: views-top

# constraints of each mode, resolved on the final database at SS
$(HANDOFF)/rre_host_%.sdc: $(HANDOFF_HOST)/route.odb $(HANDOFF_HOST)/final.spef $(HOST_SDC) flow/write_sdc.tcl
	@mkdir -p $(@D)
	$(call logged,STAGE_IN=$(HANDOFF_HOST)/route.odb SDC_SPEF=$(HANDOFF_HOST)/final.spef \
		SDC_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" DESIGN_SDC=$(HOST_SDC) SDC_MODE=$* SDC_OUT=$@ \
		$(PNR_RUN) flow/write_sdc.tcl,$(BUILD)/host/logs/sdc_$*.log)

$(HANDOFF)/rre_top_%.sdc: $(TOP_VIEW_DB) $(TOP_VIEW_SPEF) $(HANDOFF_HOST_VIEWS)/rre_host_SS.lib $(TOP_SDC) flow/write_sdc.tcl
	@mkdir -p $(@D)
	$(call logged,STAGE_IN=$(TOP_VIEW_DB) SDC_SPEF=$(TOP_VIEW_SPEF) \
		SDC_LIBS="$(SLOW_LIBS) $(HANDOFF_HOST_VIEWS)/rre_host_SS.lib" DESIGN_SDC=$(TOP_SDC) SDC_MODE=$* SDC_OUT=$@ \
		$(PNR_RUN) flow/write_sdc.tcl,$(BUILD)/top/logs/sdc_$*.log)

# copies of what the flows wrote; the kit has one set of extraction rules, so each corner's
# parasitics are the one extraction
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,rre_host.gds,$(HANDOFF_HOST)/final.gds))
$(eval $(call handoff_copy,rre_host.v,$(HANDOFF_HOST)/final.v))
$(eval $(call handoff_copy,rre_host.lef,$(HANDOFF_HOST_VIEWS)/rre_host.lef))
$(eval $(call handoff_copy,rre_top.gds,$(HANDOFF_TOP)/final.gds))
$(eval $(call handoff_copy,rre_top.v,$(HANDOFF_TOP)/final.v))
$(eval $(call handoff_copy,rre_top.lef,$(TOP_VIEWS)/rre_top.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_copy,rre_host_$(corner).lib,$(HANDOFF_HOST_VIEWS)/rre_host_$(corner).lib))\
	$(eval $(call handoff_copy,rre_host_$(corner).spef,$(HANDOFF_HOST)/final.spef))\
	$(eval $(call handoff_copy,rre_top_$(corner).lib,$(TOP_VIEWS)/rre_top_$(corner).lib))\
	$(eval $(call handoff_copy,rre_top_$(corner).spef,$(HANDOFF_TOP)/final.spef)))

HANDOFF_FILES := $(foreach level,rre_host rre_top,\
	$(addprefix $(HANDOFF)/$(level),.gds .lef .v \
		$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

# the manifest is written afresh each time, since it names the commit of the checkout
handoff: $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --commit "$$(git describe --always --dirty)" \
		--run rre_host=$(HOST_RUN) --run rre_top=$(RUN) --out $(HANDOFF)/manifest.csv $(HANDOFF_FILES)

.PHONY: handoff

# the top's timing views against flat timing of one wrapper, with the hand-off's port budgets
VIEWS_OUT ?= $(BUILD)/check_top_views
VIEWS_TOLERANCE_PS ?= 10.0
VIEWS_LIB_SS ?= $(TOP_VIEWS)/rre_top_SS.lib
VIEWS_LIB_FF ?= $(TOP_VIEWS)/rre_top_FF.lib
VIEWS_WRAPPER ?= budgets
VIEWS_SDC ?= $(HANDOFF)/rre_top_func.sdc
# The check takes the build's thread count: a count of its own would pass to every prerequisite,
# and the layout stages' stamps, which hold it, would then rebuild the top from its floorplan.
check-top-views: $(VIEWS_LIB_SS) $(VIEWS_LIB_FF) $(VIEWS_SDC)
	VIEWS_OUT=$(VIEWS_OUT) VIEWS_WRAPPER=$(VIEWS_WRAPPER) VIEWS_RUN="$(RUN)" VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
		VIEWS_LIB_SS=$(VIEWS_LIB_SS) VIEWS_LIB_FF=$(VIEWS_LIB_FF) VIEWS_SDC=$(VIEWS_SDC) \
		VIEWS_TOP_NETLIST=$(HANDOFF_TOP)/final.v VIEWS_TOP_SPEF=$(HANDOFF_TOP)/final.spef \
		VIEWS_HOST_NETLIST=$(HANDOFF_HOST)/final.v VIEWS_HOST_SPEF=$(HANDOFF_HOST)/final.spef \
		$(PNR_RUN) scripts/check_top_views.tcl

.PHONY: check-top-views

# outline, pin, supply and clock tables of the integration notes, from the top's final layout and
# the last views check
integration-tables: $(HANDOFF_TOP)/final.def $(HANDOFF_HOST_VIEWS)/rre_host.lef
	python3 scripts/integration_tables.py --def $(HANDOFF_TOP)/final.def --host-lef $(HANDOFF_HOST_VIEWS)/rre_host.lef \
		--sources signoff/rre_top.sources.toml --views-check $(VIEWS_OUT)/budgets \
		--host-chains $(HANDOFF_HOST)/reports/scan_chains.txt --top-chains $(HANDOFF_TOP)/reports/scan_chains.txt \
		--run $(RUN) --host-run $(HOST_RUN) --out doc/integration_layout.rst

.PHONY: integration-tables
