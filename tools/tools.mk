# synthesis
# with no arguments the base; a revision passes its folder, RTL and the
# operator choices of the synthesis that it is patched from (-like)
SYNTH_RUN = gatesyn --run-record $(or $(1),$(SYNTH_DIR))/run.json tools/synth.tcl $(or $(1),$(SYNTH_DIR)) $(LANES) $(THREADS) \
  $(or $(3),-) $(or $(2),$(RTL))
SYNTH_LINT = gatesyn lint --top tsr -G LANES=$(1) --ours $(LINT_DIR)/kit_stubs.v --empty-blackboxes $(RTL)
SYNTH_ELAB = gatesyn elab --top tsr -G LANES=$(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(LINT_DIR)/elab_$(1).v $(RTL)

# layout: one session a stage, from the previous checkpoint
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit

# equivalence in two proofs, each in functional mode with scan_en held low and
# the scan outputs taken off both designs: the synthesized netlist against the
# RTL, guided by synthesis's hints, and the routed netlist against the
# synthesized one register by register; eqcheck wants its inputs one folder
# below its working folder, by real paths
EQ_DIR = $(realpath $(BUILD))/eqcheck

# a revision passes its synthesis folder, RTL and working folder after the
# routed netlist
EQ_SYNTH = $(or $(2),$(SYNTH_DIR))
EQ_SOURCES = $(or $(3),$(RTL))
EQ_FOLDER = $(or $(4),$(EQ_DIR))
EQ_LIBS = $(SLOW_LIBS)
EQ_WALL = 3600
comma := ,
EQ_LIB_LIST = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]

define EQ_RUN
rm -rf $(EQ_FOLDER) && mkdir -p $(EQ_FOLDER)/rtl/in $(EQ_FOLDER)/routed/in
python3 tools/remove_ports.py $(EQ_SYNTH)/tsr.v $(EQ_FOLDER)/rtl/in/net.v tsr scan_out
cp -r $(EQ_SYNTH)/hints $(EQ_FOLDER)/rtl/in/hints
gatesyn ref --top tsr -G LANES=$(LANES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --ignore-assertions --hierarchical \
  --remove-port scan_out --findings $(EQ_FOLDER)/rtl/in/ref.found -o $(EQ_FOLDER)/rtl/in/ref.v $(abspath $(EQ_SOURCES)) \
  > $(EQ_FOLDER)/rtl/ref.log 2>&1
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'tsr'" \
  "verilog_design2_top: 'tsr'" \
  "liberty_files: $(EQ_LIB_LIST)" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: ['core_clk', 's_axi_aclk', 'radio_clk']" \
  "control_rule: off" \
  "clock_gates: as_enables" \
  "constants: {scan_en: 0}" \
  "hints: ['in/hints']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_WALL)" \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(EQ_FOLDER)/rtl/job.yaml
cd $(EQ_FOLDER)/rtl && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -2 run.log; exit $$status
python3 tools/remove_ports.py $(EQ_SYNTH)/tsr.v $(EQ_FOLDER)/routed/in/synth.v tsr scan_out
python3 tools/remove_ports.py $(1) $(EQ_FOLDER)/routed/in/net.v tsr scan_out
printf '%s\n' \
  "input_paths: ['in/synth.v', 'in/net.v']" \
  "verilog_design1_top: 'tsr'" \
  "verilog_design2_top: 'tsr'" \
  "liberty_files: $(EQ_LIB_LIST)" \
  "registers: paired" \
  "clock: ['core_clk', 's_axi_aclk', 'radio_clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_WALL)" \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(EQ_FOLDER)/routed/job.yaml
cd $(EQ_FOLDER)/routed && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -2 run.log; exit $$status
endef

# the change stage's own proof of its patched layout against the revision's
# synthesis, register by register, as one shell command: $(1) the layout's
# netlist, $(2) the synthesized one, $(3) a working folder by its real path;
# the registers found apart are listed in $(3)/apart.txt, and a verdict other
# than equivalent or not equivalent fails
ECO_PROOF = rm -rf $(3) && mkdir -p $(3)/in && python3 tools/remove_ports.py $(2) $(3)/in/synth.v tsr scan_out \
  && python3 tools/remove_ports.py $(1) $(3)/in/net.v tsr scan_out \
  && printf '%s\n' "input_paths: ['in/synth.v', 'in/net.v']" "verilog_design1_top: 'tsr'" "verilog_design2_top: 'tsr'" \
    "liberty_files: $(EQ_LIB_LIST)" "registers: paired" "clock: ['core_clk', 's_axi_aclk', 'radio_clk']" \
    "control_rule: off" "constants: {scan_en: 0}" "threads: $(THREADS)" "budget_wall_s: $(EQ_WALL)" \
    "report_json: report.json" "log_file: eqcheck.log" > $(3)/job.yaml \
  && { (cd $(3) && eqcheck --config job.yaml > run.log 2>&1); tail -1 $(3)/run.log | cut -c1-160; } \
  && python3 tools/eco_apart.py $(3)/report.json > $(3)/apart.txt

# one run of the bench on the RTL, with its plusargs
SIM_RUN = poppy sim -f tb/files.f --top tsr_tb --cache $(BUILD)/sim $(1)

# one run of the bench from another file list (a changed copy of the RTL), in
# its own cache folder: list, cache folder, plusargs
SIM_FILES_RUN = poppy sim -f $(1) --top tsr_tb --threads 2 --build-threads 2 --cache $(2) $(3)

# the streaming transform's unit bench: the transform's file, cases folder,
# cache folder
FFT_RUN = poppy sim --timescale 1ns/1ps tb/fft_stream_tb.sv rtl/tsr_pkg.sv rtl/tsr_clock_gate.sv $(1) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  --top tsr_fft_stream_tb --cache $(3) +cases=$(2)

# one run of the bench at another lane count, set on the second top
SIM_LANES_RUN = poppy sim -f tb/files.f tb/tsr_lanes.sv --top tsr_tb --top tsr_lanes -GLANES=$(1) \
  --threads 4 --build-threads 4 --cache $(BUILD)/bench_lanes/cache $(2)

# four-state run of the reset bench on the RTL or a netlist, with the kit's
# cell and memory models
RESET_X_RUN = poppy sim --timescale 1ns/1ps -f checks/reset_x/kit.f $(1) checks/reset_x/tsr_reset_x_tb.sv --top tsr_reset_x_tb \
  --threads 4 --build-threads 4 --cache $(BUILD)/reset_x/cache $(2)
