# synthesis
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(LANES) $(THREADS) $(RTL)
SYNTH_LINT = gatesyn lint --top tsr -G LANES=$(1) --ours $(LINT_DIR)/kit_stubs.v --empty-blackboxes $(RTL)
SYNTH_ELAB = gatesyn elab --top tsr -G LANES=$(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(LINT_DIR)/elab_$(1).v $(RTL)

# layout: one session a stage, from the previous checkpoint
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit

# equivalence of the synthesized netlist with the RTL; eqcheck wants its
# inputs one folder below its working folder, by real paths
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_LIBS = $(SLOW_LIBS)
EQ_WALL = 3600
comma := ,

define EQ_RUN
rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
cp $(SYNTH_DIR)/tsr.v $(EQ_DIR)/in/net.v
cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
gatesyn ref --top tsr -G LANES=$(LANES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --ignore-assertions --hierarchical \
  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(abspath $(RTL)) > $(EQ_DIR)/ref.log 2>&1
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'tsr'" \
  "verilog_design2_top: 'tsr'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['core_clk', 's_axi_aclk', 'radio_clk']" \
  "control_rule: off" \
  "clock_gates: as_enables" \
  "hints: ['in/hints']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_WALL)" \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

# one run of the bench on the RTL, with its plusargs
SIM_RUN = poppy sim -f tb/files.f --top tsr_tb --cache $(BUILD)/sim $(1)

# four-state run of the reset bench on the RTL or a netlist, with the kit's
# cell and memory models
RESET_X_RUN = poppy sim --timescale 1ns/1ps -f checks/reset_x/kit.f $(1) checks/reset_x/tsr_reset_x_tb.sv --top tsr_reset_x_tb \
  --threads 4 --build-threads 4 --cache $(BUILD)/reset_x/cache $(2)
