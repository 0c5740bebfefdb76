THREADS := 8

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := medium
SYNTH_RUN = $(SYNTH) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT)

# cells that synthesis must not use: the platform's small cells, flops without a scan twin
# (the swap after the floorplan needs one), scan flops themselves and clock gates beyond the
# instantiated one
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# place and route
PNR := laypnr
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim --threads 4 --build-threads 4
# many short runs side by side, one thread each
SIM_BATCH_RUN = $(SIM) sim --threads 1 --build-threads 1

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

# mutants of the RTL in tests/cases/mutants, each against the frozen RTL; a patch names its top,
# its black boxes and the outcome that passes
MUTANT_EQUIV := tools/mutant_equiv.sh
MUTANT_EQUIV_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

mutant-equiv: setup
	@status=0; for patch in tests/cases/mutants/*.patch; do \
		$(MUTANT_EQUIV) $(BUILD)/mutant-equiv/$$(basename $$patch .patch) $$patch "$(MUTANT_EQUIV_LIBS)" || status=1; \
	done; exit $$status

.PHONY: mutant-equiv
