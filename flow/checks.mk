# checks of the project's own, outside the sign-off command

EQUIV_SCRIPT := tools/equiv.sh

# netlist of the placed partition, scan chains included
$(BUILD)/host/place.v: $(BUILD)/host/place.odb
	$(call logged,STAGE_DB=$< NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl,$(BUILD)/host/logs/place_netlist.log)

# the placed partition against its RTL, scan held off and its outputs left out
equiv-host: $(BUILD)/host/place.v
	$(EQUIV_SCRIPT) $(BUILD)/eq/host rre_host $< "$(SLOW_LIBS) $(MACRO_LIBS)" "$(HOST_MACROS)" \
		scan_out "scan_en: 0" $(BUILD)/host/synth/stages $(HOST_RTL)

.PHONY: equiv-host

# the top's constraints on its synthesized netlist, for a run that does not place the top
early-top-synth: $(TOP_NETLIST)
	signoff run -j $(THREADS) signoff/rre_top.toml --early $(TOP_NETLIST) --out $(BUILD)/top/early-synth

# the specification's targets that sign-off does not measure, on the final layouts of both levels
check-targets:
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		HOST_ABSTRACT_LEF=$(HOST_ABSTRACT_LEF) python3 scripts/check_targets.py

.PHONY: check-targets

# timing across the hierarchy, from the final netlists and wires of the top and the partition
FLAT_RUN ?= final
FLAT_OUT ?= $(BUILD)/flat_timing
flat-timing: THREADS = 4
flat-timing:
	FLAT_OUT=$(FLAT_OUT) FLAT_RUN=$(FLAT_RUN) $(PNR_RUN) scripts/flat_timing.tcl

.PHONY: flat-timing

# the checks of every landing
test:
	scripts/ci.sh

# the whole sign-off of both levels from what is committed, and the project's own checks
signoff:
	scripts/signoff.sh

.PHONY: early-top-synth test signoff
