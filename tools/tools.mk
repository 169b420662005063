SYNTH    = gatesyn
PNR      = laypnr
EQCHECK  = eqcheck

SYNTH_RUN   = $(PIN_CPUS) $(SYNTH) tools/synth.tcl
PNR_RUN     = $(PIN_CPUS) $(PNR) -no_splash -threads $(THREADS) -exit
EQCHECK_RUN = $(PIN_CPUS) $(EQCHECK)
REF_RUN     = $(SYNTH) ref


# EQUIVALENCE
# The reference is the RTL without the scan outputs, and the candidate a copy
# of the stage netlist without them, compared with scan_en held at 0.
define equivalence_recipe
@mkdir -p $(LOGS) $(BUILD)/eqcheck
@work=$$(realpath $(BUILD))/eqcheck; rm -rf $$work/in; mkdir -p $$work/in; \
 $(SYNTH) ref --top $(LEVEL) $(addprefix --lib ,$(LIBS_SS) $(EXTRA_LIBS_SS)) \
   $(addprefix --blackbox ,$(BLACKBOXES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
   -o $$work/in/ref.v $(RTL_FILES) > $(LOGS)/eqcheck.log 2>&1 && \
 python3 tools/eqcheck_job.py --top $(LEVEL) --netlist $(1) --stages $(BUILD)/1_synth.stages \
   --work $$work $(addprefix --lib ,$(LIBS_SS) $(EXTRA_LIBS_SS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
   --constant scan_en=0 $(addprefix --clock ,$(CLOCK_PORTS)) --threads $(THREADS) && \
 cd $$work && $(EQCHECK_RUN) --config job.yaml >> $(CURDIR)/$(LOGS)/eqcheck.log 2>&1; \
 status=$$?; grep -h "Verdict" $(CURDIR)/$(LOGS)/eqcheck.log | tail -1; exit $$status
endef
