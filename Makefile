SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
LANES ?= 3
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/tsr.sdc
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KINDS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
# sign-off reads the open flow's copies of the kit's views where it has them
view = $(firstword $(wildcard $(PLATFORM)/$(1)) $(KIT)/$(2))
SLOW_LIBS := $(call view,lib/sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib) \
  $(foreach kind,$(SRAM_KINDS),$(call view,lib/$(kind)_slow_1p08V_125C.lib,sg13g2_sram/lib/$(kind)_slow_1p08V_125C.lib))

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORTS_DIR := $(FLOW_DIR)/reports
LINT_DIR := $(BUILD)/lint
STAMPS := $(BUILD)/stamps
PLACED_DEF := $(FLOW_DIR)/4_3_detail.def
ROUTED_DEF := $(FLOW_DIR)/8_final.def

# what the project's own checks judge: the base's layout by default, a
# revision's when signoff-revision passes its own (see there)
CHECK_DIR ?= $(BUILD)
CHECK_DEF ?= $(ROUTED_DEF)
CHECK_GDS ?= $(FLOW_DIR)/8_final.gds
CHECK_RTL ?= $(RTL)
CHAIN_REPORT ?= $(FLOW_DIR)/reports/5_stitch.txt
SIGNOFF_VARS ?= -D build=$(BUILD)
IDLE_VARS ?=
CLOCK_ENV ?=

include tools/tools.mk

.PHONY: all synth floorplan place stitch cts grt route gds equiv early lint check-floorplan check-inserted mutant-proofs check-slack cases model-test function \
  layout-checks routed-checks check-scan check-utilization check-topmetal2 check-idle-power check-clock-tree check-reset-x \
  signoff ci ci-function ci-layout eco check-eco eco-equiv FORCE
all: place

# A stage runs again when the content of its inputs changes: each stamp
# holds their sums and is rewritten only when a sum differs.
define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

STAGE_ENV = FLOW_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORTS_DIR) THREADS=$(THREADS) SDC=$(SDC)

# synthesis
SYNTH_INPUTS := $(RTL) $(SDC) constraints/synthesis.sdc tools/synth.tcl tools/tools.mk flow/settings.tcl
$(eval $(call stamp,synth,$(SYNTH_INPUTS),lanes $(LANES)))
synth: $(SYNTH_DIR)/tsr.v
$(SYNTH_DIR)/tsr.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[02]|SEQ-011' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/units.txt

# floorplan, scan flops, grid
$(eval $(call stamp,floorplan,$(SYNTH_DIR)/tsr.v $(SDC) flow/floorplan.tcl flow/settings.tcl))
$(eval $(call stamp,scan,$(FLOW_DIR)/1_floorplan.odb flow/scan.tcl flow/settings.tcl))
$(eval $(call stamp,pdn,$(FLOW_DIR)/2_scan.odb flow/pdn.tcl flow/settings.tcl))
floorplan: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(FLOW_DIR)
	$(STAGE_ENV) NETLIST=$(SYNTH_DIR)/tsr.v $(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/1_floorplan.log; exit 1; }
	@grep '^floorplan:' $(FLOW_DIR)/1_floorplan.log
$(FLOW_DIR)/2_scan.odb: $(STAMPS)/scan.sum
	$(STAGE_ENV) $(PNR_RUN) flow/scan.tcl > $(FLOW_DIR)/2_scan.log 2>&1 || { tail -20 $(FLOW_DIR)/2_scan.log; exit 1; }
	@grep '^scan:' $(FLOW_DIR)/2_scan.log
$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(STAGE_ENV) $(PNR_RUN) flow/pdn.tcl > $(FLOW_DIR)/3_pdn.log 2>&1 || { tail -20 $(FLOW_DIR)/3_pdn.log; exit 1; }

# placement, with a picture of the result and one of its cells by unit
$(eval $(call stamp,place,$(FLOW_DIR)/3_pdn.odb $(SDC) flow/place.tcl flow/settings.tcl))
place: $(REPORTS_DIR)/4_3_detail.png $(REPORTS_DIR)/4_3_units.png
$(PLACED_DEF): $(STAMPS)/place.sum
	@mkdir -p $(REPORTS_DIR)
	$(STAGE_ENV) $(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/4_place.log 2>&1 || { tail -20 $(FLOW_DIR)/4_place.log; exit 1; }
	@cat $(REPORTS_DIR)/4_3_detail.txt
$(REPORTS_DIR)/4_3_units.png: $(PLACED_DEF) flow/unit_image.py
	python3 flow/unit_image.py $(PLACED_DEF) $@ > $(FLOW_DIR)/unit_image.log 2>&1 || { tail -20 $(FLOW_DIR)/unit_image.log; exit 1; }
$(REPORTS_DIR)/4_3_detail.png: $(PLACED_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) IMAGE=$@ openroad -no_init -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/image.log; exit 1; }

# scan chains, clock trees, global and detailed route, each from the previous
# checkpoint; a stage prints its report
LAYOUT_SCRIPTS := flow/settings.tcl flow/report.tcl flow/corners.tcl $(SDC)
$(eval $(call stamp,stitch,$(PLACED_DEF) flow/stitch.tcl flow/settings.tcl $(SDC)))
$(eval $(call stamp,cts,$(FLOW_DIR)/5_stitch.def flow/cts.tcl $(LAYOUT_SCRIPTS)))
$(eval $(call stamp,grt,$(FLOW_DIR)/6_2_repair.def flow/grt.tcl $(LAYOUT_SCRIPTS)))
$(eval $(call stamp,drt,$(FLOW_DIR)/7_route.def flow/drt.tcl $(LAYOUT_SCRIPTS)))
stitch: $(FLOW_DIR)/5_stitch.def
cts: $(FLOW_DIR)/6_2_repair.def
grt: $(FLOW_DIR)/7_route.def
route: $(ROUTED_DEF)
$(FLOW_DIR)/5_stitch.def: $(STAMPS)/stitch.sum
	$(STAGE_ENV) $(PNR_RUN) flow/stitch.tcl > $(FLOW_DIR)/5_stitch.log 2>&1 || { tail -20 $(FLOW_DIR)/5_stitch.log; exit 1; }
	@cat $(REPORTS_DIR)/5_stitch.txt
$(FLOW_DIR)/6_2_repair.def: $(STAMPS)/cts.sum
	$(STAGE_ENV) $(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/6_cts.log 2>&1 || { tail -20 $(FLOW_DIR)/6_cts.log; exit 1; }
	@grep -E '^(cells|utilization|setup slow core_clk|hold fast)' $(REPORTS_DIR)/6_2_repair.txt
$(FLOW_DIR)/7_route.def: $(STAMPS)/grt.sum
	$(STAGE_ENV) $(PNR_RUN) flow/grt.tcl > $(FLOW_DIR)/7_grt.log 2>&1 || { tail -20 $(FLOW_DIR)/7_grt.log; exit 1; }
	@grep -E '^(cells|utilization|setup slow core_clk|hold fast|gcells)' $(REPORTS_DIR)/7_route.txt
$(ROUTED_DEF): $(STAMPS)/drt.sum
	$(STAGE_ENV) $(PNR_RUN) flow/drt.tcl > $(FLOW_DIR)/8_drt.log 2>&1 || { tail -20 $(FLOW_DIR)/8_drt.log; exit 1; }
	@grep -E '^(cells|utilization|setup slow core_clk|hold fast|router)' $(REPORTS_DIR)/8_final.txt

# stream of the routed layout with the kit's cells, and its picture
gds: $(FLOW_DIR)/8_final.gds $(REPORTS_DIR)/8_final.png
$(FLOW_DIR)/8_final.gds: $(ROUTED_DEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ROUTED_DEF) $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@grep '^gds:' $(FLOW_DIR)/gds.log
$(REPORTS_DIR)/8_final.png: $(ROUTED_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ROUTED_DEF) IMAGE=$@ openroad -no_init -exit flow/image.tcl > $(FLOW_DIR)/image_final.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/image_final.log; exit 1; }

# equivalence of the routed netlist with the RTL, through the synthesized one
EQ_NETLIST := $(BUILD)/equiv/tsr.v
$(eval $(call stamp,equiv,$(SYNTH_DIR)/tsr.v $(ROUTED_DEF) $(RTL) tools/tools.mk tools/remove_ports.py))
equiv: $(BUILD)/equiv/passed
$(BUILD)/equiv/passed: $(STAMPS)/equiv.sum
	@mkdir -p $(@D)
	DEF=$(ROUTED_DEF) NETLIST=$(EQ_NETLIST) openroad -no_init -exit checks/scan/netlist.tcl > $(BUILD)/equiv/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/equiv/netlist.log; exit 1; }
	$(call EQ_RUN,$(EQ_NETLIST))
	@touch $@

# functional changes on the routed layout, one revision at a time: the
# revision's RTL is synthesized as the base was, and the cones of its changed
# registers are patched into the routed database of the revision before it
REVISION ?= gear
REVISIONS := gear erasure
ECO_FROM_gear := base
ECO_FROM_erasure := gear
ECO_FROM ?= $(ECO_FROM_$(REVISION))

# a revision's RTL is that of the revision before it with the revision's own
# patches (eco/REVISION/NAME.sv.patch) applied exactly and its added modules
# (eco/REVISION/NAME.sv), copied into the build with the design file that
# lists them; the copies are then held to the patches line by line
eco_chain = $(if $(filter base,$(ECO_FROM_$(1))),,$(call eco_chain,$(ECO_FROM_$(1)))) $(1)
eco_from_design = $(if $(filter base,$(ECO_FROM_$(1))),design.json,$(BUILD)/eco/$(ECO_FROM_$(1))/design.json)
eco_from_rtl = $(if $(filter base,$(ECO_FROM_$(1))),$(RTL),$(ECO_RTL_$(ECO_FROM_$(1))))
define revision_rtl
ECO_RTL_$(1) := $$(shell python3 eco/design.py list $(BUILD)/eco $(call eco_chain,$(1)))
$$(filter $(BUILD)/eco/$(1)/rtl/%,$$(ECO_RTL_$(1))) $(BUILD)/eco/$(1)/design.json &: $(call eco_from_design,$(1)) \
    $(call eco_from_rtl,$(1)) $(wildcard eco/$(1)/*.sv eco/$(1)/*.sv.patch) design.json eco/design.py checks/revision_lines.py
	python3 eco/design.py build $(1) $(call eco_from_design,$(1)) $(BUILD)/eco/$(1)
	python3 checks/revision_lines.py $(call eco_from_design,$(1)) $(BUILD)/eco/$(1)/design.json eco/$(1)
endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_rtl,$(revision))))
ECO_DESIGN := $(BUILD)/eco/$(REVISION)/design.json
ECO_RTL := $(ECO_RTL_$(REVISION))
ECO_DIR := $(BUILD)/eco/$(REVISION)
ECO_FLOW := $(ECO_DIR)/flow
ifeq ($(ECO_FROM),base)
ECO_BASE_SYNTH := $(SYNTH_DIR)/tsr.v
ECO_BASE_FLOW := $(FLOW_DIR)
else
ECO_BASE_SYNTH := $(BUILD)/eco/$(ECO_FROM)/synth/tsr.v
ECO_BASE_FLOW := $(BUILD)/eco/$(ECO_FROM)/flow
$(ECO_BASE_FLOW)/8_final.def: FORCE
	$(MAKE) eco REVISION=$(ECO_FROM) ECO_FROM=$(ECO_FROM_$(ECO_FROM))
$(ECO_BASE_SYNTH): $(ECO_BASE_FLOW)/8_final.def
endif
$(ECO_BASE_FLOW)/8_final.odb: $(ECO_BASE_FLOW)/8_final.def

# the revision's synthesis builds its operators as the synthesis that it is
# patched from did (its choices file), so that the patched layout and the
# revision's netlist hold the same arithmetic where the RTL is unchanged
ECO_BASE_CHOICES := $(dir $(ECO_BASE_SYNTH))choices.txt
$(ECO_BASE_CHOICES): $(ECO_BASE_SYNTH)
	@test -s $@ || { echo "no operator choices beside $(ECO_BASE_SYNTH): synthesize it again"; exit 1; }
$(eval $(call stamp,eco_synth_$(REVISION),$(ECO_DESIGN) $(ECO_RTL) $(SDC) constraints/synthesis.sdc tools/synth.tcl tools/tools.mk flow/settings.tcl \
  $(ECO_BASE_CHOICES),lanes $(LANES)))
$(ECO_DIR)/synth/tsr.v: $(STAMPS)/eco_synth_$(REVISION).sum
	@mkdir -p $(@D)
	$(call SYNTH_RUN,$(@D),$(ECO_RTL),$(ECO_BASE_CHOICES)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-063' $(@D)/synth.log
	@cat $(@D)/units.txt

$(eval $(call stamp,eco_$(REVISION),$(ECO_BASE_SYNTH) $(ECO_BASE_FLOW)/8_final.odb $(ECO_DIR)/synth/tsr.v \
  flow/eco.tcl flow/eco_diff.py flow/eco_netlist.tcl tools/tools.mk tools/eco_apart.py tools/remove_ports.py $(LAYOUT_SCRIPTS),from \
  $(ECO_FROM)))
# each round patches the routed base and proves the result against the
# revision's synthesis; registers found apart are copied gate by gate in the
# next round, because the comparison of the netlists only samples their logic
ECO_ROUNDS := 4
ECO_PROOF_DIR = $(realpath $(BUILD))/eco/$(REVISION)/proof
ECO_ENV = FLOW_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_FLOW)/reports THREADS=$(THREADS) SDC=$(SDC) REVISION=$(REVISION) \
  ECO_BASE=$(ECO_BASE_FLOW)/8_final.odb ECO_PATCH=$(ECO_DIR)/patch.tcl
eco: $(ECO_FLOW)/8_final.def
$(ECO_FLOW)/8_final.def: $(STAMPS)/eco_$(REVISION).sum
	@mkdir -p $(ECO_FLOW)/reports
	DB=$(ECO_BASE_FLOW)/8_final.odb NETLIST=$(ECO_DIR)/base.v $(PNR_RUN) flow/eco_netlist.tcl > $(ECO_DIR)/base_netlist.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/base_netlist.log; exit 1; }
	: > $(ECO_DIR)/literal.txt
	for round in $$(seq $(ECO_ROUNDS)); do \
	  echo "eco: round $$round, $$(wc -l < $(ECO_DIR)/literal.txt) registers copied gate by gate"; \
	  python3 flow/eco_diff.py --literal $(ECO_DIR)/literal.txt $(ECO_BASE_SYNTH) $(ECO_DIR)/synth/tsr.v $(ECO_DIR)/base.v \
	    $(ECO_DIR)/patch.tcl $(ECO_DIR)/changes.txt $(REVISION) $(SLOW_LIBS) > $(ECO_DIR)/diff.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/diff.log; exit 1; }; \
	  $(ECO_ENV) $(PNR_RUN) flow/eco.tcl > $(ECO_FLOW)/eco.log 2>&1 || { tail -20 $(ECO_FLOW)/eco.log; exit 1; }; \
	  DB=$(ECO_FLOW)/8_final.odb NETLIST=$(ECO_DIR)/routed.v $(PNR_RUN) flow/eco_netlist.tcl > $(ECO_DIR)/routed_netlist.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/routed_netlist.log; exit 1; }; \
	  $(call ECO_PROOF,$(ECO_DIR)/routed.v,$(ECO_DIR)/synth/tsr.v,$(ECO_PROOF_DIR)) || exit 1; \
	  test -s $(ECO_PROOF_DIR)/apart.txt || break; \
	  if grep -qxFf $(ECO_DIR)/literal.txt $(ECO_PROOF_DIR)/apart.txt; then \
	    echo "eco: registers copied gate by gate are still apart"; exit 1; fi; \
	  cat $(ECO_PROOF_DIR)/apart.txt >> $(ECO_DIR)/literal.txt; \
	  test $$round -lt $(ECO_ROUNDS) || { echo "eco: still apart after $(ECO_ROUNDS) rounds"; exit 1; }; \
	done
	@grep -E '^(added|moved|removed|changed_pct|leaf|canceller_loop|router)' $(ECO_FLOW)/reports/eco.txt
	python3 checks/eco.py $(ECO_FLOW)/reports/eco.txt

# the change report within its limit, and once each on reports with too many
# cells added or moved and with a count missing, which must be refused
check-eco: $(ECO_FLOW)/8_final.def
	python3 checks/eco.py $(ECO_FLOW)/reports/eco.txt
	! python3 checks/eco.py tests/cases/eco/over_limit.txt > $(ECO_DIR)/over_limit.log
	grep -q '^FAIL eco: .* over 1.0% of the base' $(ECO_DIR)/over_limit.log
	! python3 checks/eco.py tests/cases/eco/missing.txt > $(ECO_DIR)/missing.log
	grep -q '^FAIL eco: no count moved' $(ECO_DIR)/missing.log
	@echo "check-eco: the revision is within its limit, and the crowded and the incomplete reports are refused"

# the revision's copies held to its patches, and once each on a copy with a
# stray edit and on an edited copy of a file without a patch, which the check
# must refuse, and on a file moved down one line, to which the build must
# refuse to apply the file's patch
LINES_DIR = $(ECO_DIR)/lines
LINES_FROM = $(call eco_from_design,$(REVISION))
LINES_PATCHED = $(notdir $(basename $(firstword $(wildcard eco/$(REVISION)/*.sv.patch))))
LINES_SOURCE = $(filter %/$(LINES_PATCHED),$(call eco_from_rtl,$(REVISION)))
LINES_UNCHANGED = $(firstword $(filter rtl/%,$(ECO_RTL)))
.PHONY: check-revision-lines
check-revision-lines: $(ECO_DESIGN)
	python3 checks/revision_lines.py $(LINES_FROM) $(ECO_DESIGN) eco/$(REVISION)
	rm -rf $(LINES_DIR) && mkdir -p $(LINES_DIR)/stray $(LINES_DIR)/unpatched/rtl $(LINES_DIR)/moved
	cp -r $(ECO_DIR)/rtl $(LINES_DIR)/stray/rtl
	sed -i '1s|$$| // stray|' $(LINES_DIR)/stray/rtl/$(LINES_PATCHED)
	sed 's|"$(ECO_DIR)/rtl/|"$(LINES_DIR)/stray/rtl/|' $(ECO_DESIGN) > $(LINES_DIR)/stray/design.json
	! python3 checks/revision_lines.py $(LINES_FROM) $(LINES_DIR)/stray/design.json eco/$(REVISION) > $(LINES_DIR)/stray.log
	grep '^FAIL $(LINES_PATCHED) line 1: differs from the revision before it outside ' $(LINES_DIR)/stray.log
	cp $(ECO_DIR)/rtl/* $(LINES_DIR)/unpatched/rtl/
	sed '1s|$$| // stray|' $(LINES_UNCHANGED) > $(LINES_DIR)/unpatched/rtl/$(notdir $(LINES_UNCHANGED))
	sed -e 's|"$(ECO_DIR)/rtl/|"$(LINES_DIR)/unpatched/rtl/|' \
	  -e 's|"$(LINES_UNCHANGED)"|"$(LINES_DIR)/unpatched/rtl/$(notdir $(LINES_UNCHANGED))"|' \
	  $(ECO_DESIGN) > $(LINES_DIR)/unpatched/design.json
	! python3 checks/revision_lines.py $(LINES_FROM) $(LINES_DIR)/unpatched/design.json eco/$(REVISION) > $(LINES_DIR)/unpatched.log
	grep '^FAIL $(notdir $(LINES_UNCHANGED)) line 1: differs from $(LINES_UNCHANGED), and eco/$(REVISION) has no patch' \
	  $(LINES_DIR)/unpatched.log
	{ echo; cat $(LINES_SOURCE); } > $(LINES_DIR)/moved/$(LINES_PATCHED)
	sed 's|"$(LINES_SOURCE)"|"$(LINES_DIR)/moved/$(LINES_PATCHED)"|' $(LINES_FROM) > $(LINES_DIR)/moved/from.json
	! python3 eco/design.py build $(REVISION) $(LINES_DIR)/moved/from.json $(LINES_DIR)/moved/out > $(LINES_DIR)/moved.log 2>&1
	grep '^eco: eco/$(REVISION)/$(LINES_PATCHED).patch does not apply exactly' $(LINES_DIR)/moved.log
	grep -m 1 '(offset 1 line)' $(LINES_DIR)/moved.log
	@echo "check-revision-lines: the copies differ from the revision before it in their patches' lines alone, and the stray edit," \
	  "the unpatched copy and the moved file are refused"

# equivalence of a revision's routed netlist with its RTL, through its synthesis
$(eval $(call stamp,eco_equiv_$(REVISION),$(ECO_DIR)/synth/tsr.v $(ECO_FLOW)/8_final.def $(ECO_RTL) tools/tools.mk \
  tools/remove_ports.py))
eco-equiv: $(ECO_DIR)/equiv/passed
$(ECO_DIR)/equiv/passed: $(STAMPS)/eco_equiv_$(REVISION).sum
	@mkdir -p $(@D)
	DEF=$(ECO_FLOW)/8_final.def NETLIST=$(@D)/tsr.v openroad -no_init -exit checks/scan/netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }
	$(call EQ_RUN,$(@D)/tsr.v,$(ECO_DIR)/synth,$(ECO_RTL),$(realpath $(BUILD))/eco/$(REVISION)/equiv/work)
	@touch $@

# sign-off's early checks on the netlist and on the placed layout
early: $(SYNTH_DIR)/tsr.v $(PLACED_DEF)
	signoff run signoff/tsr.toml --early $(SYNTH_DIR)/tsr.v --out $(BUILD)/signoff/tsr.early.synth -j $(THREADS)
	signoff run signoff/tsr.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/tsr.early -j $(THREADS)

# lint at three lane counts against port-only models of the kit's cells, and
# elaboration at the two lane counts that synthesis does not build
lint:
	@mkdir -p $(LINT_DIR)
	@{ echo '/* verilator lint_off UNDRIVEN */'; echo '/* verilator lint_off UNUSEDSIGNAL */'; echo '/* verilator lint_off DECLFILENAME */'; \
	  echo 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);'; echo 'endmodule'; \
	  for kind in $(SRAM_KINDS); do \
	    awk '/^module/ { keep = 1 } /^`ifdef/ { exit } keep' $(KIT)/sg13g2_sram/verilog/$$kind.v; echo 'endmodule'; \
	  done; } > $(LINT_DIR)/kit_stubs.v
	@for lanes in 3 8 10; do \
	  echo "lint at LANES = $$lanes"; \
	  verilator --lint-only -Wall -Wno-fatal --top-module tsr -GLANES=$$lanes $(LINT_DIR)/kit_stubs.v $(RTL) || exit 1; \
	done
	@for lanes in 3 10; do \
	  echo "elaboration at LANES = $$lanes"; \
	  $(call SYNTH_LINT,$$lanes) > $(LINT_DIR)/lint_$$lanes.log 2>&1 || { cat $(LINT_DIR)/lint_$$lanes.log; exit 1; }; \
	  $(call SYNTH_ELAB,$$lanes) > $(LINT_DIR)/elab_$$lanes.log 2>&1 || { cat $(LINT_DIR)/elab_$$lanes.log; exit 1; }; \
	done

# floorplan and scan targets on the placed layout, and once each on a layout
# with a turned macro and on one whose core is narrower than the north row,
# which the check must refuse
check-floorplan: $(PLACED_DEF) $(ROUTED_DEF)
	DEF=$(PLACED_DEF) openroad -no_init -exit checks/floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check|FAIL)' $(FLOW_DIR)/check_floorplan.log; exit $$status
	python3 tests/cases/floorplan/turn_macro.py $(PLACED_DEF) $(FLOW_DIR)/turned.def
	! DEF=$(FLOW_DIR)/turned.def openroad -no_init -exit checks/floorplan.tcl > $(FLOW_DIR)/check_turned.log 2>&1
	grep '^FAIL macros .* orientation .*, not ' $(FLOW_DIR)/check_turned.log
	python3 tests/cases/floorplan/narrow_core.py $(PLACED_DEF) $(FLOW_DIR)/narrow.def
	! DEF=$(FLOW_DIR)/narrow.def openroad -no_init -exit checks/floorplan.tcl > $(FLOW_DIR)/check_narrow.log 2>&1
	grep '^FAIL north_row core .* um wide, the north row needs ' $(FLOW_DIR)/check_narrow.log
	@mkdir -p $(CHECK_DIR)
	DEF=$(CHECK_DEF) openroad -no_init -exit checks/floorplan.tcl > $(CHECK_DIR)/check_routed.log 2>&1; \
	  status=$$?; grep -E '^(check|FAIL)' $(CHECK_DIR)/check_routed.log; exit $$status
	@echo "check-floorplan: the placed and routed layouts pass, and the turned SRAM and the narrow core are refused"

# placed slack against the pending list, and once on reports that it must refuse
check-slack: $(PLACED_DEF)
	python3 checks/slack.py $(REPORTS_DIR)/4_3_detail.txt signoff/pending
	! python3 checks/slack.py tests/cases/slack/negative.txt /dev/null > /dev/null 2>&1
	! python3 checks/slack.py tests/cases/slack/missing.txt /dev/null > /dev/null 2>&1
	@echo "check-slack: negative and missing slack are refused"

# reference model and its cases
cases:
	python3 model/generate.py
	python3 model/generate.py --revision gear
	python3 model/generate.py --revision erasure

model-test:
	python3 -m pytest -q model/test_model.py

# the model's bit errors for the specification's Detection performance table
.PHONY: performance
performance:
	cd model && python3 performance.py

# sign-off's function checks on the RTL and bench
function:
	signoff run signoff/tsr.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/tsr.function -j $(THREADS)

# the streaming transform against the model's FFT on 200 quarters, and once
# on a copy with one twiddle a step off, which the bench must refuse
FFT_DIR := $(BUILD)/fft_stream
FFT_PASSED = { tail -n 1 $(1) | grep -qx 'FFT PASS'; }
.PHONY: fft-unit
fft-unit:
	@mkdir -p $(FFT_DIR)/bad
	python3 tests/fft_stream_cases.py $(FFT_DIR)/cases > $(FFT_DIR)/cases.log
	-$(call FFT_RUN,rtl/tsr_fft_stream.sv,$(FFT_DIR)/cases,$(FFT_DIR)/cache) > $(FFT_DIR)/run.log 2>&1
	@$(call FFT_PASSED,$(FFT_DIR)/run.log) || { grep -E 'Error|ERROR|FFT' $(FFT_DIR)/run.log | head -20; exit 1; }
	grep -c "14'd8153;" rtl/tsr_fft_stream.sv | grep -qx 1
	sed "s/14'd8153;/14'd8152;/" rtl/tsr_fft_stream.sv > $(FFT_DIR)/bad/tsr_fft_stream.sv
	-$(call FFT_RUN,$(FFT_DIR)/bad/tsr_fft_stream.sv,$(FFT_DIR)/cases,$(FFT_DIR)/bad/cache) > $(FFT_DIR)/bad.log 2>&1
	@tail -n 1 $(FFT_DIR)/bad.log | grep -qx 'FFT FAIL' || { echo "fft-unit: the copy with a changed twiddle was not refused"; exit 1; }
	@echo "fft-unit: the transform passes, and the changed twiddle is refused"

# a short bench run at LANES = 10, and once more against a copy of its case
# with one metrics word changed, which the run must refuse
BENCH_LANES_DIR := $(BUILD)/bench_lanes
BENCH_LANES_PASSED = { tail -n 1 $(1) | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1); }
.PHONY: bench-lanes
bench-lanes:
	@mkdir -p $(BENCH_LANES_DIR)
	$(call SIM_LANES_RUN,10,+test=held_release) > $(BENCH_LANES_DIR)/run.log 2>&1 || { tail -20 $(BENCH_LANES_DIR)/run.log; exit 1; }
	@$(call BENCH_LANES_PASSED,$(BENCH_LANES_DIR)/run.log) || { grep -E '^(ERROR|BENCH)' $(BENCH_LANES_DIR)/run.log; exit 1; }
	rm -rf $(BENCH_LANES_DIR)/cases && mkdir -p $(BENCH_LANES_DIR)/cases && cp -r tests/cases/held_release $(BENCH_LANES_DIR)/cases/
	awk 'NR == 2 { $$0 = substr($$0, 1, length($$0) - 1) (substr($$0, length($$0)) == "0" ? "1" : "0") } 1' \
	  tests/cases/held_release/metrics.hex > $(BENCH_LANES_DIR)/cases/held_release/metrics.hex
	-$(call SIM_LANES_RUN,10,+test=held_release +cases=$(BENCH_LANES_DIR)/cases) > $(BENCH_LANES_DIR)/refused.log 2>&1
	@! $(call BENCH_LANES_PASSED,$(BENCH_LANES_DIR)/refused.log)
	grep -q '\[metrics\] METRICS offset' $(BENCH_LANES_DIR)/refused.log
	@echo "bench-lanes: the run at LANES = 10 passes, and the changed metrics word is refused"

# hand changes of the lines that the revisions add, each run in the simulator
# on a changed copy of the final revision's RTL: the unchanged copies must pass
# and every change must fail its run
HAND_DIR := $(BUILD)/hand
.PHONY: hand-changes
hand-changes: $(BUILD)/eco/erasure/design.json
	@mkdir -p $(HAND_DIR)
	python3 tests/hand_changes.py $(HAND_DIR) $(BUILD)/eco/erasure/design.json > $(HAND_DIR)/runs.txt
	@status=0; while read name test expect; do \
	  $(call SIM_FILES_RUN,$(HAND_DIR)/$$name/files.f,$(HAND_DIR)/$$name/cache,+test=$$test +cases=tests/cases/erasure +revision=erasure) \
	    > $(HAND_DIR)/$$name/run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(HAND_DIR)/$$name/run.log | tail -n 1); \
	  case "$$verdict" in "BENCH PASS") got=pass ;; "BENCH FAIL"*) got=fail ;; *) got="no verdict" ;; esac; \
	  errors=$$(grep -E '^ERROR' $(HAND_DIR)/$$name/run.log | sed -E 's/^ERROR [0-9.]+ ns \[([a-z_]+)\].*/\1/' | sort | uniq -c \
	    | awk '{printf "%s%s %s", (NR > 1 ? ", " : ""), $$1, $$2}'); \
	  printf '%-24s %-34s expected %s, %s %s\n' $$name $$test $$expect "$$got" "$$errors"; \
	  test "$$got" = "$$expect" || status=1; \
	done < $(HAND_DIR)/runs.txt; \
	test $$status = 0 || { echo "hand-changes: a run did not end as expected"; exit 1; }
	@echo "hand-changes: the unchanged copies pass, and each hand change fails its run"

# sign-off's checks of the placed layout that need no routing
layout-checks: $(ROUTED_DEF)
	signoff run signoff/tsr.toml --only placement,macros,grid,size,structure,crossings --out $(BUILD)/signoff/tsr.layout -j $(THREADS)

# a shift through every scan chain of the routed netlist, in Verilator with
# cells from Liberty; once more with one flop's scan input cut, which must fail
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_LENGTHS = $$(awk '$$1 == "chain" { print $$5 }' $(CHAIN_REPORT))
define SCAN_BUILD
verilator --cc --exe --build -j $(THREADS) -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module tsr \
  -CFLAGS -DSCAN_CHAINS=$$(awk '$$1 == "input" && $$NF == "scan_in;" { split($$2, range, /[\[:]/); print range[2] + 1 }' $(SCAN_DIR)/$(1).v) \
  -Mdir $(SCAN_DIR)/$(1) $(SCAN_DIR)/cells.v checks/scan/clock_gate.v $(SCAN_DIR)/sram_stubs.v $(SCAN_DIR)/$(1).v \
  $(abspath checks/scan/shift.cpp) > $(SCAN_DIR)/$(1).log 2>&1 || { tail -20 $(SCAN_DIR)/$(1).log; exit 1; }
endef
check-scan: $(ROUTED_DEF)
	@mkdir -p $(SCAN_DIR)
	DEF=$(CHECK_DEF) NETLIST=$(SCAN_DIR)/tsr.v openroad -no_init -exit checks/scan/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	yosys -q -p "read_liberty -ignore_miss_func $(firstword $(SLOW_LIBS)); write_verilog -noattr $(SCAN_DIR)/cells.v"
	@for kind in $(SRAM_KINDS); do \
	  awk '/^module/ { keep = 1 } /^`ifdef/ { exit } keep' $(KIT)/sg13g2_sram/verilog/$$kind.v; echo 'endmodule'; \
	done > $(SCAN_DIR)/sram_stubs.v
	python3 checks/scan/count.py $(SCAN_DIR)/tsr.v $(CHAIN_REPORT)
	awk '$$1 == "chain" && !done { $$5 = $$5 - 1; done = 1 } { print }' $(CHAIN_REPORT) > $(SCAN_DIR)/short.txt
	! python3 checks/scan/count.py $(SCAN_DIR)/tsr.v $(SCAN_DIR)/short.txt > $(SCAN_DIR)/short.log
	python3 checks/scan/cut.py $(SCAN_DIR)/tsr.v $(SCAN_DIR)/cut.v
	$(call SCAN_BUILD,tsr)
	$(SCAN_DIR)/tsr/Vtsr $(SCAN_LENGTHS)
	$(call SCAN_BUILD,cut)
	! $(SCAN_DIR)/cut/Vtsr $(SCAN_LENGTHS)
	@echo "check-scan: every flop is on a chain and every chain shifts its pattern; a short count and a cut chain are refused"

# utilization at the floorplan and after routing, and once on the placed
# layout, which is not at the start utilization and must be refused
check-utilization: $(ROUTED_DEF)
	@mkdir -p $(CHECK_DIR)
	START_DEF=$(FLOW_DIR)/1_floorplan.def FINAL_DEF=$(CHECK_DEF) openroad -no_init -exit checks/utilization.tcl \
	  > $(CHECK_DIR)/check_utilization.log 2>&1; status=$$?; grep -E '^(utilization|FAIL)' $(CHECK_DIR)/check_utilization.log; \
	  exit $$status
	! START_DEF=$(PLACED_DEF) openroad -no_init -exit checks/utilization.tcl > $(CHECK_DIR)/check_utilization_placed.log 2>&1
	grep '^FAIL utilization start' $(CHECK_DIR)/check_utilization_placed.log
	@echo "check-utilization: the floorplan is at its start utilization, and the placed layout is refused"

# mutants that sign-off's draw leaves as survivors or undecided, each proved
# to change no output, under the condition that its proof states; bit 4 of
# the operand of saturate16's upper compare inverted (the revisions' survivor
# 14) once as written in the RTL and once with bit 15, which must be found to
# differ, and the others in checks/mutants/, each proved with its condition
# and seen to fail once weakened (the condition dropped or the covering terms
# cut)
MUTANT_DIR := $(BUILD)/mutant_proofs
MUTANT_PROOFS := sync_first_stage lane_update_busy
mutant-proofs:
	@mkdir -p $(MUTANT_DIR)
	grep -q "if (value > 36'sd32767) begin" rtl/tsr_canceller_lms.sv || { echo "mutant-proofs: saturate16's compare is not in the RTL as proved"; exit 1; }
	yosys -p "read_verilog -sv checks/mutants/saturate_compare.sv; chparam -set BIT 4 saturate_compare; prep -top saturate_compare; \
	  sat -prove same 1 -verify" > $(MUTANT_DIR)/bit4.log 2>&1 || { tail -5 $(MUTANT_DIR)/bit4.log; exit 1; }
	grep '^SAT proof finished - no model found: SUCCESS' $(MUTANT_DIR)/bit4.log
	! yosys -p "read_verilog -sv checks/mutants/saturate_compare.sv; chparam -set BIT 15 saturate_compare; prep -top saturate_compare; \
	  sat -prove same 1 -verify" > $(MUTANT_DIR)/bit15.log 2>&1
	grep -q 'proof did fail' $(MUTANT_DIR)/bit15.log
	@echo "mutant-proofs: bit 4 of saturate16's compare changes no result, and bit 15 is found to"
	python3 checks/mutants/copies.py $(MUTANT_DIR)
	@status=0; for proof in $(MUTANT_PROOFS); do \
	  cp checks/mutants/$$proof.sv checks/mutants/$$proof.sby $(MUTANT_DIR)/$$proof/; \
	  (cd $(MUTANT_DIR)/$$proof && timeout 1800 sby -f $$proof.sby) > $(MUTANT_DIR)/$$proof.log 2>&1; \
	  proved=$$(cat $(MUTANT_DIR)/$$proof/$${proof}_proof/status 2>/dev/null); \
	  weakened=$$(cat $(MUTANT_DIR)/$$proof/$${proof}_weakened/status 2>/dev/null); \
	  printf 'mutant-proofs: %-20s proof %s, weakened %s\n' $$proof "$${proved:-no verdict}" "$${weakened:-no verdict}"; \
	  case "$$proved" in "PASS "*) ;; *) status=1 ;; esac; \
	  case "$$weakened" in "FAIL "*) ;; *) status=1 ;; esac; \
	done; \
	test $$status = 0 || { echo "mutant-proofs: a proof did not pass, or its weakened form did not fail"; exit 1; }
	@echo "mutant-proofs: every proof passes with its condition, and fails once weakened"

# the layout's repair cells by the unit they serve, and no driver without a
# load; once on the layout with one more buffer that drives nothing, which
# must be refused
check-inserted: $(ROUTED_DEF)
	@mkdir -p $(CHECK_DIR)
	DEF=$(CHECK_DEF) REPORT=$(CHECK_DIR)/inserted.txt openroad -no_init -exit checks/inserted.tcl > $(CHECK_DIR)/check_inserted.log 2>&1; \
	  status=$$?; grep -E '^(inserted|FAIL)' $(CHECK_DIR)/check_inserted.log; cat $(CHECK_DIR)/inserted.txt; exit $$status
	python3 checks/inserted_case.py $(CHECK_DEF) $(CHECK_DIR)/unloaded.def
	! DEF=$(CHECK_DIR)/unloaded.def REPORT=$(CHECK_DIR)/inserted_unloaded.txt openroad -no_init -exit checks/inserted.tcl \
	  > $(CHECK_DIR)/check_inserted_unloaded.log 2>&1
	grep '^FAIL inserted: 1 drivers without a load, such as bad_unloaded' $(CHECK_DIR)/check_inserted_unloaded.log
	@rm -f $(CHECK_DIR)/unloaded.def
	@echo "check-inserted: no driver without a load, and the added one is refused"

# TopMetal2 spacing of the GDS, and once on small drawn cases, of which only
# the close wide lines must be refused
TM2_DIR := $(CHECK_DIR)/topmetal2
check-topmetal2: gds
	$(PYTHON_EXE) checks/topmetal2.py $(CHECK_GDS) tsr
	$(PYTHON_EXE) tests/cases/topmetal2/make_cases.py $(TM2_DIR)
	for name in spaced short_run narrow; do $(PYTHON_EXE) checks/topmetal2.py $(TM2_DIR)/$$name.gds || exit 1; done
	$(PYTHON_EXE) checks/topmetal2.py $(TM2_DIR)/close.gds > $(TM2_DIR)/close.log; test $$? -eq 1
	grep -x 'violation space 4.000 run 60.000 box 6.000 0.000 10.000 60.000' $(TM2_DIR)/close.log
	$(PYTHON_EXE) checks/topmetal2.py $(TM2_DIR)/missing.gds > $(TM2_DIR)/missing.log; test $$? -eq 2
	@echo "check-topmetal2: the layout passes, and the close wide lines are refused"

SIGNOFF_OUT ?= $(BUILD)/signoff/tsr

# idle standard-cell power against full load at the typical corner, from the
# whole sign-off run's power and a power run on the idle run's activity
IDLE_OUT ?= $(BUILD)/signoff/tsr_idle
check-idle-power: $(SIGNOFF_OUT)/report.json
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/tsr_idle.toml --only power --out $(IDLE_OUT) -j $(THREADS) $(SIGNOFF_VARS) $(IDLE_VARS) > $(CHECK_DIR)/idle_power.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/idle_power.log; exit 1; }
	python3 checks/idle_power.py $(SIGNOFF_OUT)/report.json $(IDLE_OUT)/report.json
	! python3 checks/idle_power.py tests/cases/idle_power/workload.json tests/cases/idle_power/idle_high.json > /dev/null
	! python3 checks/idle_power.py tests/cases/idle_power/workload.json tests/cases/idle_power/idle_missing.json > /dev/null
	@echo "check-idle-power: too high an idle power and a missing figure are refused"

# no control output unknown after reset, in four states on the RTL and the
# routed netlist, and once on a netlist whose s_axi_bvalid has lost its reset
RESET_X_DIR := $(CHECK_DIR)/reset_x
check-reset-x: $(ROUTED_DEF)
	@mkdir -p $(RESET_X_DIR)
	DEF=$(CHECK_DEF) NETLIST=$(RESET_X_DIR)/tsr.v openroad -no_init -exit checks/scan/netlist.tcl > $(RESET_X_DIR)/netlist_write.log 2>&1 \
	  || { tail -20 $(RESET_X_DIR)/netlist_write.log; exit 1; }
	$(call RESET_X_RUN,$(CHECK_RTL)) > $(RESET_X_DIR)/rtl.log 2>&1 || { tail -20 $(RESET_X_DIR)/rtl.log; exit 1; }
	grep '^RESET X PASS' $(RESET_X_DIR)/rtl.log
	$(call RESET_X_RUN,$(RESET_X_DIR)/tsr.v,-nospecify) > $(RESET_X_DIR)/netlist.log 2>&1 || { tail -20 $(RESET_X_DIR)/netlist.log; exit 1; }
	grep '^RESET X PASS' $(RESET_X_DIR)/netlist.log
	python3 checks/reset_x/break_reset.py $(RESET_X_DIR)/tsr.v $(RESET_X_DIR)/broken.v s_axi_bvalid
	! $(call RESET_X_RUN,$(RESET_X_DIR)/broken.v,-nospecify) > $(RESET_X_DIR)/broken.log 2>&1
	grep '^ERROR: .*s_axi_bvalid is unknown' $(RESET_X_DIR)/broken.log
	@echo "check-reset-x: no control output is unknown after reset, and the lost reset is refused"

# insertion and skew per domain and the leaves of the routed layout at the
# slow corner, from the whole sign-off run's parasitics, and once each on the
# stitched layout, which has no clock tree, and on the parasitics with one
# loaded net taken out, which must be refused
CLOCK_DIR := $(CHECK_DIR)/clock_tree
check-clock-tree: $(ROUTED_DEF) $(SIGNOFF_OUT)/report.json
	@mkdir -p $(CLOCK_DIR)
	DEF=$(CHECK_DEF) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef THREADS=$(THREADS) $(CLOCK_ENV) openroad -no_init -exit \
	  checks/clock_tree.tcl > $(CLOCK_DIR)/routed.log 2>&1; status=$$?; \
	  grep -E '^(parasitics|domain|leaves|change|canceller_loop|FAIL|check)' $(CLOCK_DIR)/routed.log; exit $$status
	THREADS=$(THREADS) tests/cases/clock_tree/no_tree.sh $(FLOW_DIR)/5_stitch.def $(CLOCK_DIR)/no_tree.log
	python3 tests/cases/clock_tree/drop_net.py $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(CLOCK_DIR)/dropped.spef
	! DEF=$(CHECK_DEF) SPEF=$(CLOCK_DIR)/dropped.spef THREADS=$(THREADS) $(CLOCK_ENV) openroad -no_init -exit checks/clock_tree.tcl \
	  > $(CLOCK_DIR)/dropped.log 2>&1
	grep '^FAIL parasitics: 1 loaded drivers without parasitics' $(CLOCK_DIR)/dropped.log
	@rm -f $(CLOCK_DIR)/dropped.spef
	@echo "check-clock-tree: the routed layout passes, and the layout without trees and the dropped net are refused"

# hand-off views of one revision of the routed layout: stream, abstract,
# netlist, timing models and parasitics at three corners, and the modes'
# constraints; the base unless REVISION is given, and a later revision from
# its own routed database; sign-off holds the committed views to the base's
HANDOFF_REVISION := $(if $(filter command line environment,$(origin REVISION)),$(REVISION),base)
ROUTED_DIR ?= $(if $(filter base,$(HANDOFF_REVISION)),$(FLOW_DIR),$(BUILD)/eco/$(HANDOFF_REVISION)/flow)
HANDOFF_ODB ?= $(ROUTED_DIR)/8_final.odb
HANDOFF_DEF ?= $(ROUTED_DIR)/8_final.def
HANDOFF_GDS ?= $(ROUTED_DIR)/8_final.gds
HANDOFF_DIR := $(BUILD)/handoff/$(HANDOFF_REVISION)
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS := tsr.lef $(CORNERS:%=tsr_%.lib) tsr_func.sdc tsr_shift.sdc
HANDOFF_BUILT := tsr.gds tsr.v $(CORNERS:%=tsr_%.spef)
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) ODB=$(HANDOFF_ODB) THREADS=$(THREADS)
# the writers' own stamp is taken off, so that a view changes only with the layout
UNSTAMP = sed -i '/^\(\#\|\/\*\) generated-by: /d'

.PHONY: handoff check-views
handoff: $(HANDOFF_DIR)/manifest.sha256 $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/%)

# timing models from the constraints without driving cells, which the chip
# provides
$(HANDOFF_DIR)/views.sdc: $(SDC)
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' $< || { echo "handoff: $< sets no driving cell to take off"; exit 1; }
	sed '/^set_driving_cell/d' $< > $@

# each corner in a session of its own, so that no corner's delays enter
# another's model
$(HANDOFF_DIR)/tsr_%.lib $(HANDOFF_DIR)/tsr_%.spef $(HANDOFF_DIR)/tsr_%.clocks: $(HANDOFF_ODB) $(HANDOFF_DIR)/views.sdc \
    flow/handoff.tcl flow/settings.tcl
	$(HANDOFF_ENV) STEP=views CORNER=$* SIGNOFF_MODE=func VIEW_SDC=$(HANDOFF_DIR)/views.sdc $(PNR_RUN) flow/handoff.tcl \
	  > $(HANDOFF_DIR)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1; }
	$(UNSTAMP) $(HANDOFF_DIR)/tsr_$*.lib

$(HANDOFF_DIR)/tsr.lef $(HANDOFF_DIR)/tsr.v &: $(HANDOFF_ODB) flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) STEP=abstract CORNER=slow_1p08V_125C $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }
	$(UNSTAMP) $(HANDOFF_DIR)/tsr.lef

$(HANDOFF_DIR)/tsr_func.sdc $(HANDOFF_DIR)/tsr_shift.sdc: $(HANDOFF_DIR)/tsr_%.sdc: $(HANDOFF_DIR)/tsr_slow_1p08V_125C.spef $(SDC) \
    flow/handoff.tcl flow/settings.tcl
	$(HANDOFF_ENV) STEP=sdc CORNER=slow_1p08V_125C SIGNOFF_MODE=$* SDC=$(SDC) $(PNR_RUN) flow/handoff.tcl \
	  > $(HANDOFF_DIR)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }
	$(UNSTAMP) $@

$(HANDOFF_ODB): $(HANDOFF_DEF)
$(BUILD)/eco/%/flow/8_final.gds: $(BUILD)/eco/%/flow/8_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
$(HANDOFF_DIR)/tsr.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/manifest.sha256: $(HANDOFF_BUILT:%=$(HANDOFF_DIR)/%)
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_BUILT) > manifest.sha256
	@cat $@

# the views against the netlist's ports, the die and sign-off's port slack
# at the slow and fast corners, and once each on a fast model that holds
# the slow corner's timing and on an abstract with a turned pin, which the
# check must refuse
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
FAST_CELLS := $(call view,lib/sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib)
VIEWS_CHECK = python3 checks/views.py $(1) $(HANDOFF_DEF) $(VIEWS_SIGNOFF)/timing/func $(SDC) \
  slow_1p08V_125C=$(firstword $(SLOW_LIBS)) fast_1p32V_m40C=$(FAST_CELLS)
VIEW_CASES := $(HANDOFF_DIR)/cases
check-views: handoff
	$(call VIEWS_CHECK,$(HANDOFF_DIR)) > $(HANDOFF_DIR)/check_views.log; status=$$?; \
	  grep -E '^(check|FAIL)' $(HANDOFF_DIR)/check_views.log; exit $$status
	python3 tests/cases/views/make_cases.py $(HANDOFF_DIR) $(VIEW_CASES)
	! $(call VIEWS_CHECK,$(VIEW_CASES)/slow_in_fast) > $(VIEW_CASES)/slow_in_fast.log
	grep -m 3 '^FAIL lib fast_1p32V_m40C .* min slack' $(VIEW_CASES)/slow_in_fast.log
	! $(call VIEWS_CHECK,$(VIEW_CASES)/turned_pin) > $(VIEW_CASES)/turned_pin.log
	grep '^FAIL lef pin llr_valid is input' $(VIEW_CASES)/turned_pin.log
	@echo "check-views: the views pass, and the slow timing in the fast model and the turned pin are refused"

# the whole sign-off of the three revisions: for each, every stage from the
# RTL to GDS (the base) or the change stage on the revision before it, the
# hand-off views, the sign-off command, then the project's own checks, each of
# which runs even when one before it failed; RECORD=--record renews
# runs/signoff.csv, and RELEASE=--release applies the release bars to the
# base and the final revision (erasure), the two that are handed off
OWN_CHECKS := equiv check-floorplan check-utilization check-inserted check-scan check-clock-tree check-reset-x check-idle-power check-topmetal2 \
  check-views
RECORD ?=
RELEASE ?=
signoff:
	$(MAKE) -k signoff-base $(REVISIONS:%=signoff-%); status=$$?; \
	  for name in base $(REVISIONS); do \
	    printf 'signoff %-8s %s\n' $$name "$$(tail -n 1 $(BUILD)/signoff_$$name.verdict 2>/dev/null || echo 'not run')"; \
	  done; exit $$status
$(REVISIONS:%=signoff-%): signoff-%:
	$(MAKE) signoff-revision REVISION=$*

signoff-base: gds handoff
	signoff run signoff/tsr.toml --out $(SIGNOFF_OUT) -j $(THREADS) -D build=$(BUILD) $(RECORD) $(RELEASE) > $(BUILD)/signoff.log 2>&1; \
	  echo $$? > $(BUILD)/signoff.status; tail -3 $(BUILD)/signoff.log
	$(MAKE) -k $(OWN_CHECKS); echo $$? > $(BUILD)/own_checks.status
	@{ tail -n 1 $(BUILD)/signoff.log; test "$$(cat $(BUILD)/own_checks.status)" = 0 && echo "own checks passed" \
	  || echo "an own check failed"; } | paste -sd ';' > $(BUILD)/signoff_base.verdict
	@test "$$(cat $(BUILD)/signoff.status)" = 0 || { echo "signoff: the sign-off command failed"; exit 1; }
	@test "$$(cat $(BUILD)/own_checks.status)" = 0 || { echo "signoff: an own check failed"; exit 1; }
	@grep -q '^SIGNOFF PASS' $(BUILD)/signoff.log || echo "signoff: not signed off, see signoff/pending"

# a revision: its configuration includes the base's and adds what the change
# stage kept frozen; the revision's design, its folder under the build and the
# views that it is held to go in as sign-off's variables. The own checks judge
# the revision's layout: its routed DEF and GDS, its RTL, the chains of its
# change report, its clock tree with the reserved leaf slots spent and the
# canceller loop at non-negative slack, and the final revision's views.
REV_OUT = $(BUILD)/signoff/tsr_$(REVISION)
REV_VIEWS = $(if $(filter erasure,$(REVISION)),erasure,base)
REV_VARS = -D build=$(BUILD) -D design=$(ECO_DESIGN) -D tree=eco/$(REVISION) -D views=$(REV_VIEWS)
REV_IDLE_gear := test=idle,cases=gear
REV_IDLE_erasure := test=idle,cases=erasure,revision=erasure
REV_CHANGES_gear := erasure_threshold {u_regs.* u_combiner.*}
REV_CHANGES_erasure :=
REV_CHECKS = check-revision-lines check-eco eco-equiv check-floorplan check-utilization check-inserted check-scan check-clock-tree check-reset-x \
  check-idle-power check-topmetal2 $(if $(filter erasure,$(REV_VIEWS)),check-views hand-changes)
.PHONY: signoff-base signoff-revision $(REVISIONS:%=signoff-%)
signoff-revision: $(ECO_FLOW)/8_final.gds $(ECO_DESIGN)
	$(if $(filter erasure,$(REV_VIEWS)),$(MAKE) handoff REVISION=$(REVISION))
	signoff run signoff/tsr_$(REVISION).toml --out $(REV_OUT) -j $(THREADS) $(REV_VARS) $(RECORD) \
	  $(if $(filter erasure,$(REVISION)),$(RELEASE)) \
	  > $(ECO_DIR)/signoff.log 2>&1; echo $$? > $(ECO_DIR)/signoff.status; tail -3 $(ECO_DIR)/signoff.log
	$(MAKE) -k $(REV_CHECKS) REVISION=$(REVISION) CHECK_DIR=$(ECO_DIR)/checks CHECK_DEF=$(ECO_FLOW)/8_final.def \
	  CHECK_GDS=$(ECO_FLOW)/8_final.gds CHECK_RTL="$(ECO_RTL)" CHAIN_REPORT=$(ECO_FLOW)/reports/eco.txt \
	  SIGNOFF_OUT=$(REV_OUT) IDLE_OUT=$(BUILD)/signoff/tsr_idle_$(REVISION) VIEWS_SIGNOFF=$(REV_OUT) \
	  SIGNOFF_VARS="$(REV_VARS)" IDLE_VARS="-D idle_run=$(REV_IDLE_$(REVISION))" CLOCK_ENV="RESERVED_LIMIT=8 LOOP_MARGIN_NS=0 CHANGES='$(REV_CHANGES_$(REVISION))'"; \
	  echo $$? > $(ECO_DIR)/own_checks.status
	@{ tail -n 1 $(ECO_DIR)/signoff.log; test "$$(cat $(ECO_DIR)/own_checks.status)" = 0 && echo "own checks passed" \
	  || echo "an own check failed"; } | paste -sd ';' > $(BUILD)/signoff_$(REVISION).verdict
	@test "$$(cat $(ECO_DIR)/signoff.status)" = 0 || { echo "signoff: the sign-off command failed on $(REVISION)"; exit 1; }
	@test "$$(cat $(ECO_DIR)/own_checks.status)" = 0 || { echo "signoff: an own check failed on $(REVISION)"; exit 1; }
$(SIGNOFF_OUT)/report.json:
	@echo "no whole sign-off run in $(SIGNOFF_OUT): run make signoff first"; exit 1

# sign-off's checks of the routed layout
routed-checks: gds
	signoff run signoff/tsr.toml --only slack,electrical,clocks,routing,antenna --out $(BUILD)/signoff/tsr.routed -j $(THREADS)

# everything that CI runs on a landing
# the function checks and the layout go side by side, each on THREADS
ci:
	$(MAKE) -j 2 ci-function ci-layout
	@echo "ci: passed"
ci-function: model-test function lint bench-lanes hand-changes fft-unit mutant-proofs
ci-layout: place check-slack early route equiv layout-checks routed-checks check-floorplan

FORCE:
