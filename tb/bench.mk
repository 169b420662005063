# BENCH WITH INTERNAL CHECKS
# The design's bench with the clock-gate watch and the synchronized reset's
# watch bound in, on the RTL only, and the reset-release runs of DR-22.
BENCH_DIR   ?= build/tb
RTL_DIR     ?= rtl
TB_DIR      ?= tb
BENCH_RTL   := $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 -c 'import json; d = json.load(open("designs/prs_top.json")); print(" ".join(d["files"]))'))
BENCH_MODELS = tb/models/asap7_cells.v tb/models/fakeram7_256x32.v tb/models/fakeram_32x46.v
GATE_RUNS    = resets idle workload cutwrite shortreset
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
 -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(THREADS) --x-initial unique --x-assign unique -I$(RTL_DIR)

.PHONY: gate-checks gate-checks-netlist reset-window parse-gate-proof

$(BENCH_DIR)/gates/prs_tb: $(BENCH_RTL) $(BENCH_MODELS) $(TB_DIR)/prs_tb.sv $(TB_DIR)/gate_checks.sv $(TB_DIR)/reset_watch.sv
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --Mdir $(dir $@)obj -o ../prs_tb --top-module prs_tb \
	 $(BENCH_MODELS) $(BENCH_RTL) $(TB_DIR)/prs_tb.sv $(TB_DIR)/gate_checks.sv $(TB_DIR)/reset_watch.sv > $(dir $@)build.log 2>&1

gate-checks: $(BENCH_DIR)/gates/prs_tb
	@status=0; for run in $(GATE_RUNS); do \
	  $< +test=$$run > $(BENCH_DIR)/gates/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/gates/$$run.log && ! grep -q '%Error\|BENCH FAIL' $(BENCH_DIR)/gates/$$run.log; \
	  then echo "$$run: pass"; else echo "$$run: FAIL ($(BENCH_DIR)/gates/$$run.log)"; status=1; fi; \
	done; exit $$status

# DR-22: rst_n released inside the synchronizer's setup window, with the
# first stage resolving low and then high, in Verilator and the simulator
WINDOW_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) $(TB_DIR)/prs_tb.sv

$(BENCH_DIR)/window/prs_tb: $(WINDOW_SOURCES)
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -DRESET_WINDOW --Mdir $(dir $@)obj -o ../prs_tb --top-module prs_tb \
	 $(WINDOW_SOURCES) > $(dir $@)build.log 2>&1

reset-window: $(BENCH_DIR)/window/prs_tb
	@printf '%s\n' -DRESET_WINDOW $(WINDOW_SOURCES) > $(BENCH_DIR)/window/sources.f
	@status=0; for stage in 0 1; do \
	  $< +test=resets +stage1=$$stage > $(BENCH_DIR)/window/verilator.stage$$stage.log 2>&1; \
	  echo "exit $$?" >> $(BENCH_DIR)/window/verilator.stage$$stage.log; \
	  $(SIM_RUN) -f $(BENCH_DIR)/window/sources.f $(SIM_TOP) prs_tb +test=resets +stage1=$$stage \
	   > $(BENCH_DIR)/window/sim.stage$$stage.log 2>&1; \
	  echo "exit $$?" >> $(BENCH_DIR)/window/sim.stage$$stage.log; \
	  for log in verilator sim; do \
	    file=$(BENCH_DIR)/window/$$log.stage$$stage.log; \
	    if grep -q '^BENCH PASS' $$file && grep -qx 'exit 0' $$file && ! grep -qi 'error\|BENCH FAIL' $$file; \
	    then echo "$$log, stage1 $$stage: pass"; else echo "$$log, stage1 $$stage: FAIL ($$file)"; status=1; fi; \
	  done; \
	done; exit $$status

# GATE CHECKS ON THE NETLISTS
# The same watch bound to the gate cells of the stage netlists, in the
# simulator. Every gate must be the one cell type that the watch binds to. A
# planted run holds context 0's parse gate open in a copy of the tile netlist
# and passes only when the watch reports it. The plant edits the instance from
# its name to its closing bracket, as synthesis puts each pin on a line of its own.
GATE_CELL   = ICGx1_ASAP7_75t_R
GATE_WORK   = $(BENCH_DIR)/gates-$(STAGE)
GATE_PLANT  = u_context.u_parse_gate.u_icg

gate-checks-netlist: $(CELL_MODELS)
	@mkdir -p $(GATE_WORK)
	@others=$$(grep -ohE '\bICG\w+' $(TOP_DIR)/$(STAGE).v $(TILE_DIR)/$(STAGE).v | grep -v '^$(GATE_CELL)$$' | sort -u); \
	if [ -n "$$others" ]; then echo "gate cells that the watch does not bind to: $$others"; exit 1; fi
	@printf '%s\n' "-v $(CELL_MODELS)" $(TOP_DIR)/$(STAGE).v $(TILE_DIR)/$(STAGE).v $(BENCH_MODELS:tb/models/asap7_cells.v=) \
	 $(TB_DIR)/prs_tb.sv $(TB_DIR)/gate_checks.sv > $(GATE_WORK)/sources.f
	@sed -E '/\\g_context\[0\]\.$(GATE_PLANT) /,/\);/ s/\.ENA\([^)]*\)/.ENA(1'"'"'b1)/' \
	 $(TILE_DIR)/$(STAGE).v > $(GATE_WORK)/tile_planted.v
	@sed 's#^$(TILE_DIR)/$(STAGE).v$$#$(GATE_WORK)/tile_planted.v#' $(GATE_WORK)/sources.f > $(GATE_WORK)/planted.f
	@status=0; for run in $(GATE_RUNS); do \
	  $(SIM_RUN) -f $(GATE_WORK)/sources.f $(SIM_TOP) prs_tb +test=$$run > $(GATE_WORK)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(GATE_WORK)/$$run.log && ! grep -qi 'error\|BENCH FAIL' $(GATE_WORK)/$$run.log; \
	  then echo "$(STAGE) netlists, $$run: pass"; else echo "$(STAGE) netlists, $$run: FAIL ($(GATE_WORK)/$$run.log)"; status=1; fi; \
	done; \
	if cmp -s $(TILE_DIR)/$(STAGE).v $(GATE_WORK)/tile_planted.v; then \
	  echo "planted open gate: FAIL (no $(GATE_PLANT) of context 0 in the tile netlist)"; status=1; \
	else \
	  $(SIM_RUN) -f $(GATE_WORK)/planted.f $(SIM_TOP) prs_tb +test=idle > $(GATE_WORK)/planted.log 2>&1; \
	  if grep -q 'g_context\[0\]\.$(GATE_PLANT)\.u_gate_watch open on an idle block' $(GATE_WORK)/planted.log; \
	  then echo "planted open gate: reported, pass"; else echo "planted open gate: not reported, FAIL ($(GATE_WORK)/planted.log)"; status=1; fi; \
	fi; exit $$status

# PARSE-STATE GATE PROOF
# The mutants inside the parse-state gate act only while reset holds the gate
# open. Each is proved to give the same context outputs as the design
# from its next load on, under the tile's own rules, by k-induction. The
# planted change acts on every load, and its proof must fail.
PROOF_WORK  = $(BENCH_DIR)/parse-gate
PROOF_FILES = rtl/clock_gate.sv rtl/win_capture.sv tests/formal/icg_model.sv tests/formal/parse_gate_miter.sv

parse-gate-proof: rtl/tile_context.sv tests/formal/mutate.py $(PROOF_FILES)
	@rm -rf $(PROOF_WORK); mkdir -p $(PROOF_WORK)
	@python3 tests/formal/mutate.py rtl/tile_context.sv $(PROOF_WORK)
	@status=0; for mutant in lookups_hold fill_taken truncated_hold truncated_taken planted; do \
	  { printf '[options]\nmode prove\ndepth 12\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n[script]\n'; \
	    printf 'read_verilog -sv -formal -DMUTANT=tile_context_%s %s tile_context_design.sv tile_context_%s.sv\n' \
	      $$mutant "$(notdir $(PROOF_FILES))" $$mutant; \
	    printf 'prep -top parse_gate_miter\n\n[files]\n'; \
	    for file in $(PROOF_FILES); do echo $(CURDIR)/$$file; done; \
	    echo $(abspath $(PROOF_WORK))/tile_context_design.sv; echo $(abspath $(PROOF_WORK))/tile_context_$$mutant.sv; \
	  } > $(PROOF_WORK)/$$mutant.sby; \
	  (cd $(PROOF_WORK) && timeout 900 sby -f $$mutant.sby > $$mutant.log 2>&1); \
	  verdict=$$(grep -o 'DONE ([A-Z]*' $(PROOF_WORK)/$$mutant.log | tail -1 | cut -c7-); \
	  if [ $$mutant = planted ]; then expected=FAIL; else expected=PASS; fi; \
	  if [ "$$verdict" = "$$expected" ]; then echo "$$mutant: proof $$verdict as expected"; \
	  else echo "$$mutant: proof $${verdict:-did not finish}, expected $$expected, FAIL ($(PROOF_WORK)/$$mutant.log)"; status=1; fi; \
	done; exit $$status
