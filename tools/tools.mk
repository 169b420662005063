SYNTH    = gatesyn
PNR      = laypnr
EQCHECK  = eqcheck

SYNTH_RUN   = $(PIN_CPUS) $(SYNTH) tools/synth.tcl
PNR_RUN     = $(PIN_CPUS) $(PNR) -no_splash -threads $(THREADS) -exit
EQCHECK_RUN = $(PIN_CPUS) $(EQCHECK)
REF_RUN     = $(SYNTH) ref

