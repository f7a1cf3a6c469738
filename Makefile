# ==============================================================================
# Makefile     temuco_dmm build from RTL to GDS and views
# ==============================================================================

TOP         := temuco_dmm
THREADS     ?= 8
DESIGN_JSON ?= design.json
BUILD       ?= build/$(TOP)

# The stage that ends a layout, and the floorplan the utilization is read
# from: a later ECO's layout may start from another build's routed database
LAYOUT_DONE    ?= finish
FLOORPLAN_DONE ?= floorplan
FLOORPLAN_DEF  ?= $(BUILD)/floorplan.def

RTL_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SETTINGS     = flow/settings.tcl
LAYOUT_SETTINGS = $(SETTINGS) tools/layout_hooks.tcl
SDC          = constraints/func.sdc constraints/shift.sdc

include tools/tools.mk
include tools/equiv.mk

# A stage runs again only when the md5 sums of its inputs change. The sums
# go to a file of the shell's own, so that makes side by side that only
# check a stage cannot make each other run it: $(call stage,name,inputs,command)
define stage
	@mkdir -p $(BUILD)
	@sums=$(BUILD)/$(1).inputs.$$$$; md5sum $(2) > $$sums; \
	if [ -f $(BUILD)/$(1).done ] && cmp -s $$sums $(BUILD)/$(1).inputs; then \
	  echo "$(1): inputs unchanged"; rm $$sums; \
	else \
	  rm -f $(BUILD)/$(1).done; echo "$(1): running"; start=$$(date +%s); \
	  $(3) || { rm -f $$sums; echo "$(1): failed, see $(BUILD)/$(1).log"; exit 1; }; \
	  mv $$sums $(BUILD)/$(1).inputs; touch $(BUILD)/$(1).done; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: all synth floorplan scan pdn place cts route eco finish picture handoff views ci-flow check-floorplan \
        check-floorplan-bad reports reports-bad check-conformance check-utilization check-skew check-vt clean

all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth:
	$(call stage,synth,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC),$(SYNTHESIS))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/pins_release_1.tcl $(LAYOUT_SETTINGS) $(SDC),$(call LAYOUT,floorplan))

scan: floorplan
	$(call stage,scan,$(BUILD)/floorplan.odb flow/scan.tcl $(LAYOUT_SETTINGS),$(call LAYOUT,scan))

pdn: scan
	$(call stage,pdn,$(BUILD)/scan.odb flow/pdn.tcl $(LAYOUT_SETTINGS),$(call LAYOUT,pdn))

place: pdn
	$(call stage,place,$(BUILD)/pdn.odb flow/place.tcl $(LAYOUT_SETTINGS) $(SDC),$(call LAYOUT,place))

cts: place
	$(call stage,cts,$(BUILD)/place.odb flow/cts.tcl $(LAYOUT_SETTINGS) $(SDC),$(call LAYOUT,cts))

route: cts
	$(call stage,route,$(BUILD)/cts.odb flow/route.tcl $(LAYOUT_SETTINGS) $(SDC),$(call LAYOUT,route))

eco: route
	$(call stage,eco,$(BUILD)/route.odb flow/eco.tcl $(LAYOUT_SETTINGS) $(SDC),$(call LAYOUT,eco))

finish: eco
	$(call stage,finish,$(BUILD)/eco.odb flow/finish.tcl flow/merge_gds.py $(LAYOUT_SETTINGS) $(SDC),$(call LAYOUT,finish) && $(MERGE_GDS))

# ------------------------------------------------------------------------------
# GDS, picture and hand-off views
# ------------------------------------------------------------------------------
PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach sram,fakeram_256x64 fakeram7_256x34 fakeram7_64x256,$(PLATFORM)/lef/$(sram).lef)
KIT_GDS  = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
OPENROAD = BUILD_DIR=$(BUILD) openroad -exit -no_splash -threads $(THREADS)

# KLayout reads a run-time copy of the kit's technology; the kit ships the
# SRAMs as abstracts only, so their cells stay empty
MERGE_GDS = mkdir -p $(BUILD)/klayout && \
            cp $(PLATFORM)/KLayout/asap7.lyt $(PLATFORM)/KLayout/asap7.lyp $(BUILD)/klayout/ && \
            klayout -zz -rd def=$(BUILD)/final.def -rd lyt=$(BUILD)/klayout/asap7.lyt \
              -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd blank="fakeram.*" \
              -rd out=$(BUILD)/$(TOP).gds -r flow/merge_gds.py > $(BUILD)/gds.log 2>&1

# Macros, standard-cell rows, edge pins and the M8/M9 mesh, without the signal
# routing. The script needs the GUI, run without a display; the time limit
# ends a session that stops at a prompt, and the GUI's exit status is always
# zero, so the log must show the picture written.
picture: $(LAYOUT_DONE)
	$(call stage,picture,$(BUILD)/final.def flow/picture.tcl,rm -f $(BUILD)/picture.png && \
	  BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash -threads $(THREADS) \
	    -log $(BUILD)/picture.log flow/picture.tcl > /dev/null 2>&1 && \
	  grep -q '^picture: [0-9]* macros' $(BUILD)/picture.log && test -s $(BUILD)/picture.png)

# Every hand-off view in one folder, with its manifest and the scan chain
# table (length and polarity). One session a view:
# LEF abstract, SDC of each mode, netlists, and two timing models of each
# corner and mode, one for a top with ideal clocks and one for a top with
# propagated clocks (the ideal one first, since the other takes its reset
# arcs from it).
HANDOFF_DIR    = $(BUILD)/handoff
HANDOFF_MODELS = $(foreach corner,ss tt ff,$(foreach mode,func shift,$(foreach clocks,ideal propagated,$(corner)_$(mode)_$(clocks))))
HANDOFF_VIEWS  = abstract func shift netlist $(HANDOFF_MODELS)
HANDOFF_INPUTS = $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/$(TOP).gds $(BUILD)/final_ss.spef \
                 $(BUILD)/final_ff.spef flow/views.tcl $(LAYOUT_SETTINGS) $(SDC) scripts/conformance.tcl scripts/manifest.py \
                 scripts/check_outline.py scripts/model_margin.py scripts/scan_chains.py
HANDOFF_FILES  = $(TOP).odb $(TOP).def $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_physical.v \
                 $(foreach corner,ss tt ff,$(TOP)_$(corner).spef) $(TOP)_func.sdc $(TOP)_shift.sdc \
                 $(foreach model,$(HANDOFF_MODELS),$(TOP)_$(model).lib) $(TOP)_conformance.rpt $(TOP)_chains.rpt

# The kit has one set of extraction rules, so the typical SPEF is the same
# extraction as the slow and fast ones
HANDOFF_COPY = rm -rf $(HANDOFF_DIR) $(BUILD)/handoff_work && mkdir -p $(HANDOFF_DIR) && \
               cp $(BUILD)/final.odb $(HANDOFF_DIR)/$(TOP).odb && \
               cp $(BUILD)/final.def $(HANDOFF_DIR)/$(TOP).def && \
               cp $(BUILD)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).gds && \
               cp $(BUILD)/final_ss.spef $(HANDOFF_DIR)/$(TOP)_ss.spef && \
               cp $(BUILD)/final_ss.spef $(HANDOFF_DIR)/$(TOP)_tt.spef && \
               cp $(BUILD)/final_ff.spef $(HANDOFF_DIR)/$(TOP)_ff.spef

# The report goes into the hand-off whatever its verdict, since the hand-off
# follows the best routed database; a report without a verdict stops it
HANDOFF_CONFORMANCE = { CONFORMANCE_DEF=$(BUILD)/final.def $(CONFORMANCE) > $(BUILD)/handoff_conformance.log 2>&1; \
                        grep -E '^(conformance: |  )' $(BUILD)/handoff_conformance.log > $(HANDOFF_DIR)/$(TOP)_conformance.rpt; \
                        grep -E '^conformance: (PASS|FAIL)' $(HANDOFF_DIR)/$(TOP)_conformance.rpt; \
                        test $$(grep -cE '^conformance: (clock trunk|clock leaves|padding|reserved tracks),' \
                          $(HANDOFF_DIR)/$(TOP)_conformance.rpt) -eq 6; }

# Every shape of the merged GDS inside the outline, or no hand-off
HANDOFF_OUTLINE = { $(OUTLINE) --gds $(BUILD)/$(TOP).gds --def $(BUILD)/final.def > $(BUILD)/handoff_outline.log 2>&1; \
                    grep -E '^outline: (PASS|FAIL)' $(BUILD)/handoff_outline.log; \
                    grep -qE '^outline: PASS' $(BUILD)/handoff_outline.log; }

handoff: $(LAYOUT_DONE)
	$(call stage,handoff,$(HANDOFF_INPUTS),( $(HANDOFF_COPY) && \
	  $(foreach view,$(HANDOFF_VIEWS),$(call LAYOUT_VIEW,$(view)) &&) $(HANDOFF_CONFORMANCE) && $(HANDOFF_OUTLINE) && \
	  python3 scripts/scan_chains.py $(BUILD)/final.v > $(HANDOFF_DIR)/$(TOP)_chains.rpt && \
	  python3 scripts/manifest.py $(HANDOFF_DIR) --expect $(HANDOFF_FILES) ))

views: handoff

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The stages themselves stop on an unconstrained endpoint (place), an unplaced
# or overlapping cell (place) and an unconnected supply (pdn). Here: constraints
# that match nothing, and the floorplan and scan targets.
UNMATCHED = WARNING STA-[0-9]+\].*(not found|no library cell|matches nothing|no port|no pin|no net|no clock)

# Both checks run whatever the other gives, and either fails the step
ci-flow: place
	@failed=0; \
	if grep -E "$(UNMATCHED)" $(BUILD)/floorplan.log $(BUILD)/place.log; then \
	  echo "ci-flow: a constraint matches nothing"; failed=1; \
	else echo "ci-flow: every constraint matches"; fi; \
	if ! $(MAKE) --no-print-directory check-floorplan; then \
	  echo "ci-flow: the placement check failed"; failed=1; fi; \
	test $$failed -eq 0 && echo "ci-flow: passed"

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(SETTINGS) \
                    --floorplan $(BUILD)/floorplan.def --placed

check-floorplan: place
	$(CHECK_FLOORPLAN) $(BUILD)/place.def

# The check must fail on a placed design with one macro rotated by 180 degrees
check-floorplan-bad: place
	python3 tests/cases/rotate_macro.py $(BUILD)/place.def $(BUILD)/rotated_macro.def
	@if $(CHECK_FLOORPLAN) $(BUILD)/rotated_macro.def > $(BUILD)/rotated_macro.log 2>&1; then \
	  echo "check-floorplan-bad: the rotated macro passed"; exit 1; \
	elif grep -q '^FAILED: ' $(BUILD)/rotated_macro.log; then echo "check-floorplan-bad: failed as expected"; \
	else echo "check-floorplan-bad: failed for another reason, see $(BUILD)/rotated_macro.log"; exit 1; fi

# ------------------------------------------------------------------------------
# Trial reports
# ------------------------------------------------------------------------------
# Worst setup paths from the block buffer and the probe result into each lane,
# and of the block, at placement; the edge-pin map of the floorplan
.PHONY: placed-paths pin-map

placed-paths: place
	@PATHS_DEF=$(BUILD)/place.def $(OPENROAD) scripts/placed_paths.tcl > $(BUILD)/placed_paths.log 2>&1; status=$$?; \
	grep -E '^(placed paths: |  )' $(BUILD)/placed_paths.log; exit $$status

pin-map: floorplan
	python3 scripts/pin_map.py $(BUILD)/floorplan.def

# ------------------------------------------------------------------------------
# Reports against the specification's targets
# ------------------------------------------------------------------------------
# Each script prints its own PASS or FAIL line and exits 1 on a miss; the log
# keeps the rest: $(call report,name,command)
define report
	@$(2) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	grep -E '^([a-z ]+: |  )' $(BUILD)/$(1).log | grep -v '^\[' ; exit $$status
endef

CONFORMANCE = $(OPENROAD) scripts/conformance.tcl
SKEW        = $(OPENROAD) scripts/clock_skew.tcl

reports: check-conformance check-utilization check-skew check-vt

check-conformance: $(LAYOUT_DONE)
	$(call report,conformance,CONFORMANCE_DEF=$(BUILD)/final.def $(CONFORMANCE))

# The specification's utilization is the starting one, at the floorplan
check-utilization: $(FLOORPLAN_DONE)
	$(call report,utilization,python3 scripts/utilization.py --def $(FLOORPLAN_DEF))

check-skew: $(LAYOUT_DONE)
	$(call report,skew,SKEW_DEF=$(BUILD)/final.def SKEW_SPEF=$(BUILD)/final_ss.spef $(SKEW))

check-vt: $(LAYOUT_DONE)
	$(call report,vt_mix,python3 scripts/vt_mix.py --def $(BUILD)/final.def)

# Spare census by kind, and the distance from every placed cell to the
# nearest spare of each kind
.PHONY: check-spares check-spares-bad

SPARES = python3 scripts/check_spares.py

check-spares: $(LAYOUT_DONE)
	$(call report,spares,$(SPARES) --def $(BUILD)/final.def $(if $(SPARES_USED),--used $(SPARES_USED)))

# The check must fail on a layout whose spare NAND2 cells are taken from a
# 50 um square of the band
check-spares-bad: $(LAYOUT_DONE)
	python3 tests/cases/remove_spares.py nand 50,90,100,140 $(BUILD)/final.def $(BUILD)/bad_spares.def
	$(call expect_failure,bad_spares,$(SPARES) --def $(BUILD)/bad_spares.def)
	@grep -q 'from the nearest spare nand' $(BUILD)/bad_spares.log || \
	  { echo "check-spares-bad: failed for another reason"; exit 1; }

# Each report must fail on a bad input: $(call expect_failure,name,command)
define expect_failure
	@if $(2) > $(BUILD)/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; \
	else grep -E 'FAIL' $(BUILD)/$(1).log | head -1; echo "$(1): failed as expected"; fi
endef

reports-bad: $(LAYOUT_DONE)
	python3 tests/cases/damage_routed_def.py trunk    $(BUILD)/final.def $(BUILD)/bad_trunk.def
	python3 tests/cases/damage_routed_def.py register_leaf $(BUILD)/final.def $(BUILD)/bad_register_leaf.def
	python3 tests/cases/damage_routed_def.py padding  $(BUILD)/final.def $(BUILD)/bad_padding.def
	python3 tests/cases/damage_routed_def.py reserved $(BUILD)/final.def $(BUILD)/bad_reserved.def
	python3 tests/cases/damage_routed_def.py near     $(BUILD)/final.def $(BUILD)/bad_near.def
	python3 tests/cases/raise_slvt.py $(BUILD)/final.def $(BUILD)/bad_slvt.def
	python3 tests/cases/damage_routed_def.py macro_clock $(BUILD)/final.def $(BUILD)/bad_macro_clock.def
	$(call expect_failure,bad_trunk,CONFORMANCE_DEF=$(BUILD)/bad_trunk.def $(CONFORMANCE))
	@grep -q '^conformance: FAIL, .*clk_core trunk wire off' $(BUILD)/bad_trunk.log || \
	  { echo "bad_trunk: failed for another reason"; exit 1; }
	$(call expect_failure,bad_register_leaf,CONFORMANCE_DEF=$(BUILD)/bad_register_leaf.def $(CONFORMANCE))
	@grep -q '^conformance: FAIL, .*clk_reg leaf wire off' $(BUILD)/bad_register_leaf.log || \
	  { echo "bad_register_leaf: failed for another reason"; exit 1; }
	$(call expect_failure,bad_padding,CONFORMANCE_DEF=$(BUILD)/bad_padding.def $(CONFORMANCE))
	$(call expect_failure,bad_reserved,CONFORMANCE_DEF=$(BUILD)/bad_reserved.def $(CONFORMANCE))
	$(call expect_failure,bad_near,CONFORMANCE_DEF=$(BUILD)/bad_near.def $(CONFORMANCE))
	$(call expect_failure,bad_utilization,python3 scripts/utilization.py --def $(BUILD)/floorplan.def --target 50)
	$(call expect_failure,bad_skew,SKEW_LIMIT=10 SKEW_DEF=$(BUILD)/final.def SKEW_SPEF=$(BUILD)/final_ss.spef $(SKEW))
	$(call expect_failure,bad_skew_macro,SKEW_DEF=$(BUILD)/bad_macro_clock.def SKEW_SPEF=$(BUILD)/final_ss.spef $(SKEW))
	@grep -q '^clock skew: FAIL, skew .* from SRAM clock pin' $(BUILD)/bad_skew_macro.log || \
	  { echo "bad_skew_macro: failed for another reason"; exit 1; }
	$(call expect_failure,bad_slvt,python3 scripts/vt_mix.py --def $(BUILD)/bad_slvt.def)

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------
SIGNOFF_CONFIG = signoff/$(TOP)_two_lane.toml
SIGNOFF_OUT    = build/signoff

.PHONY: model model-selftest cases-check bench mutants coverage equiv early signoff signoff-run ci

# Murphi models of the block-fetch protocol and the ancestor-cache pipeline
model:
	model/murphi/run_models.sh

model-selftest:
	python3 model/dmm_model.py --self-test

# The committed vectors and the path-field table are what the generators write
cases-check:
	python3 model/gen_cases.py
	python3 model/gen_two_lane_cases.py
	python3 scripts/gen_path_fields.py
	git diff --exit-code --stat tests/cases rtl/dmm_path_fields.sv

# The dispatch's orientation mutant that survives the mutant check is proved
# equivalent at every level; the proof must fail on a changed step
.PHONY: origin-mutant-proof
origin-mutant-proof:
	python3 scripts/origin_mutant_proof.py --work build/origin_mutant_proof
	python3 scripts/origin_mutant_proof.py --work build/origin_mutant_proof --bad

# Cores for each simulation step
SIM_JOBS ?= 4

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIM_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIM_JOBS) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIM_JOBS) --only coverage --out $(SIGNOFF_OUT)/coverage

# The placed netlist against the RTL
equiv: place
	@$(EQUIV_PASS)

# The check must fail on a placed netlist with one gate changed
.PHONY: equiv-bad
equiv-bad: place
	python3 tests/cases/change_gate.py $(BUILD)/place.v u_reg_cdc.reg_rdata $(BUILD)/changed_gate.v
	@$(call EQUIV_BAD,$(BUILD)/changed_gate.v)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(SIGNOFF_OUT)/early

# The whole sign-off: the command's checks, then the own scripts, each run
# whatever the others gave. RECORD=1 writes the figures to runs/signoff.csv;
# RELEASE=1 applies the release bars, under which an open item fails. The
# two-lane block's whole run took about 140 minutes at three jobs, own scripts
# included (layout 21 A).
SIGNOFF_JOBS ?= 3
OWN_CHECKS    = check-conformance check-utilization check-skew check-vt check-spares check-outline scan-flush reset-x \
                reset-x-netlist abstract-route model-check

signoff-run: $(LAYOUT_DONE)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release) --out $(SIGNOFF_OUT)/full

signoff: finish
	@passed=0; failed=0; \
	for step in signoff-run $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Continuous integration: every step runs, and the summary counts them. The
# flow's steps share one build and run in order in one lane; the others run
# side by side in further lanes.
CI_DIR         = build/ci
CI_JOBS       ?= 4
CI_FLOW        = ci-flow check-floorplan-bad early equiv equiv-bad
CI_INDEPENDENT = model-selftest cases-check origin-mutant-proof bench mutants coverage reset-x reset-x-bad bench-wrap bench-wrap-bad
CI_STEPS       = $(CI_FLOW) $(CI_INDEPENDENT)

ci-step-%:
	@echo "=== $* started"
	@start=$$(date +%s); $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(CI_DIR)/$*.rc

ci-lane-flow:
	@for step in $(CI_FLOW); do $(MAKE) --no-print-directory ci-step-$$step; done

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-lane-flow $(addprefix ci-step-,$(CI_INDEPENDENT))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.rc ]; then read rc seconds < $(CI_DIR)/$$step.rc; else rc=missing; seconds=0; fi; \
	  if [ "$$rc" = 0 ]; then passed=$$((passed + 1)); echo "=== $$step passed in $$seconds s"; \
	  else failed=$$((failed + 1)); echo "=== $$step failed ($$rc) in $$seconds s, log $(CI_DIR)/$$step.log:"; \
	    tail -20 $(CI_DIR)/$$step.log 2>/dev/null; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
.PHONY: scan-flush scan-flush-bad reset-x reset-x-bad reset-x-netlist

SCAN_FLUSH_DIR = build/scan_flush/$(notdir $(BUILD))
RESET_X_DIR   ?= build/reset_x
RESET_X_NAME  ?= good
RESET_X_TB    ?= tb/dmm_reset_x_tb.sv
RESET_X_FILES  = $(RTL_FILES) $(wildcard rtl/models/*.sv) $(RESET_X_DIR)/cells_L.v $(RESET_X_TB)
SCAN_FLUSH     = python3 scripts/scan_flush.py

# Scan shift through every chain of the routed netlist
scan-flush:
	$(SCAN_FLUSH) --netlist $(BUILD)/final.v --work $(SCAN_FLUSH_DIR)/good

# The check must fail on a netlist with one link cut and on one with two links
# swapped, and the bench alone must fail on each against the good chain table:
# $(call scan_flush_miss,name,arguments,expected line)
define scan_flush_miss
	@if $(SCAN_FLUSH) $(2) --work $(SCAN_FLUSH_DIR)/$(1) > $(SCAN_FLUSH_DIR)/$(1).log 2>&1; then \
	  echo "scan-flush-bad: $(1) passed"; exit 1; fi
	@grep -E '$(3)' $(SCAN_FLUSH_DIR)/$(1).log | head -3
	@grep -qE '$(3)' $(SCAN_FLUSH_DIR)/$(1).log || { echo "scan-flush-bad: $(1) failed for another reason"; exit 1; }
	@echo "scan-flush-bad: $(1) failed as expected"
endef

scan-flush-bad:
	@mkdir -p $(SCAN_FLUSH_DIR)
	python3 scripts/scan_chains.py $(BUILD)/final.v --table $(SCAN_FLUSH_DIR)/good_chains.txt > /dev/null
	python3 tests/cases/break_scan_chain.py cut  $(BUILD)/final.v $(SCAN_FLUSH_DIR)/cut.v
	python3 tests/cases/break_scan_chain.py swap $(BUILD)/final.v $(SCAN_FLUSH_DIR)/swap.v
	$(call scan_flush_miss,cut_traced,--netlist $(SCAN_FLUSH_DIR)/cut.v,^scan chains: FAIL)
	$(call scan_flush_miss,swap_traced,--netlist $(SCAN_FLUSH_DIR)/swap.v,^scan chains: FAIL)
	$(call scan_flush_miss,cut_bench,--netlist $(SCAN_FLUSH_DIR)/cut.v --table $(SCAN_FLUSH_DIR)/good_chains.txt,^scan flush: FAIL.*chains wrong)
	$(call scan_flush_miss,swap_bench,--netlist $(SCAN_FLUSH_DIR)/swap.v --table $(SCAN_FLUSH_DIR)/good_chains.txt,^scan flush: FAIL.*chains wrong)

# Four-state reset from unknown on the RTL: $(call reset_x,name,file list)
define reset_x
	@mkdir -p $(RESET_X_DIR)/$(1)
	@python3 scripts/cell_models.py $(RESET_X_DIR) --threshold L > /dev/null
	@printf '%s\n' $(2) > $(RESET_X_DIR)/$(1)/files.f
	@$(call RESET_X_SIM,$(RESET_X_DIR)/$(1)/files.f,$(RESET_X_DIR)/$(1)/sim.log); status=$$?; \
	grep -E '^(reset x: |  )' $(RESET_X_DIR)/$(1)/sim.log | head -12; \
	if [ $$status -ne 0 ] || ! grep -q '^reset x: PASS' $(RESET_X_DIR)/$(1)/sim.log; then \
	  echo "reset x: FAIL, simulator exit $$status, see $(RESET_X_DIR)/$(1)/sim.log"; exit 1; fi
endef

reset-x:
	$(call reset_x,$(RESET_X_NAME),$(RESET_X_FILES))

# The same bench on the routed netlist, with fill and taps left out. The
# bench leaves the scan outputs out under GATE_NETLIST, since each is a
# chain's last flip-flop, which no reset reaches.
RESET_X_NETLIST = $(RESET_X_DIR)/netlist/final.v

reset-x-netlist: $(LAYOUT_DONE)
	@mkdir -p $(RESET_X_DIR)/netlist
	@python3 scripts/cell_models.py $(RESET_X_DIR)/netlist > /dev/null
	@python3 -c 'import sys; sys.path.insert(0, "scripts"); import scan_flush; scan_flush.strip_netlist(*sys.argv[1:])' \
	  $(BUILD)/final.v $(RESET_X_NETLIST)
	$(call reset_x,netlist,-DGATE_NETLIST $(RESET_X_NETLIST) $(foreach vt,R L SL,$(RESET_X_DIR)/netlist/cells_$(vt).v) \
	  $(wildcard rtl/models/*.sv) $(RESET_X_TB))

# The check must fail when tri_valid loses its reset, in a copy of the RTL
reset-x-bad:
	@mkdir -p $(RESET_X_DIR)/bad
	python3 tests/cases/drop_reset.py rtl/dmm_output.sv tri_valid $(RESET_X_DIR)/bad/dmm_output.sv
	@if $(MAKE) --no-print-directory reset-x RESET_X_NAME=bad RESET_X_FILES="$(subst rtl/dmm_output.sv,$(RESET_X_DIR)/bad/dmm_output.sv,$(RESET_X_FILES))" \
	  > $(RESET_X_DIR)/bad.log 2>&1; then echo "reset-x-bad: the variant passed"; exit 1; fi
	@grep -E '^reset x: FAIL, [0-9]+ samples' $(RESET_X_DIR)/bad.log || { cat $(RESET_X_DIR)/bad.log; \
	  echo "reset-x-bad: failed for another reason"; exit 1; }
	@echo "reset-x-bad: failed as expected"

# ------------------------------------------------------------------------------
# Epoch-wrap bench
# ------------------------------------------------------------------------------
# The sign-off bench may not reach inside the design, so the run that sets a
# slot's epoch to its last value is a bench of its own on the RTL, from zeros
# and from all ones: $(call bench_wrap,name,files)
.PHONY: bench-wrap bench-wrap-bad

BENCH_WRAP_DIR   = build/bench_wrap
BENCH_WRAP_TB    = tb/dmm_tb_icg_model.sv $(wildcard rtl/models/*.sv)
BENCH_WRAP_BENCH = tb/dmm_tb_l1_model.sv tb/dmm_tb_reg_master.sv tb/dmm_tb_scoreboard.sv tb/dmm_epoch_wrap_tb.sv

define bench_wrap
	@mkdir -p $(BENCH_WRAP_DIR)/$(1)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module dmm_epoch_wrap_tb -j $(THREADS) \
	  --Mdir $(BENCH_WRAP_DIR)/$(1)/obj -o bench $(BENCH_WRAP_TB) $(2) $(BENCH_WRAP_BENCH) \
	  > $(BENCH_WRAP_DIR)/$(1)/build.log 2>&1 || { echo "bench-wrap: $(1) not built, see $(BENCH_WRAP_DIR)/$(1)/build.log"; exit 1; }
	@for start in 0 1; do \
	  $(BENCH_WRAP_DIR)/$(1)/obj/bench +verilator+rand+reset+$$start > $(BENCH_WRAP_DIR)/$(1)/start$$start.log 2>&1; \
	  grep -E '^(ERROR|errors|hits|BENCH)' $(BENCH_WRAP_DIR)/$(1)/start$$start.log | head -6; \
	  grep -q '^BENCH PASS' $(BENCH_WRAP_DIR)/$(1)/start$$start.log || exit 1; \
	done
endef

bench-wrap:
	$(call bench_wrap,good,$(RTL_FILES))

# The bench must fail when no wrap reaches the cache or the lanes
bench-wrap-bad:
	@mkdir -p $(BENCH_WRAP_DIR)/bad
	python3 tests/cases/drop_wrap.py rtl/temuco_dmm.sv $(BENCH_WRAP_DIR)/bad/temuco_dmm.sv
	@if $(MAKE) --no-print-directory bench-wrap-variant BENCH_WRAP_NAME=bad \
	  BENCH_WRAP_FILES="$(subst rtl/temuco_dmm.sv,$(BENCH_WRAP_DIR)/bad/temuco_dmm.sv,$(RTL_FILES))" \
	  > $(BENCH_WRAP_DIR)/bad.log 2>&1; then echo "bench-wrap-bad: the variant passed"; exit 1; fi
	@grep -E '^ERROR.*mismatch' $(BENCH_WRAP_DIR)/bad.log | head -2 | cut -c1-160
	@grep -qE '^ERROR.*mismatch' $(BENCH_WRAP_DIR)/bad.log || { cat $(BENCH_WRAP_DIR)/bad.log; \
	  echo "bench-wrap-bad: failed for another reason"; exit 1; }
	@echo "bench-wrap-bad: failed as expected"

.PHONY: bench-wrap-variant
bench-wrap-variant:
	$(call bench_wrap,$(BENCH_WRAP_NAME),$(BENCH_WRAP_FILES))

# ------------------------------------------------------------------------------
# Two-lane hazard bench
# ------------------------------------------------------------------------------
# The sign-off command runs this bench under its coverage and mutant checks
# and names no run of it when one fails, so the faults on its cases are
# judged by this target: it builds the bench once and runs the listed cases,
# each printing its verdict.
.PHONY: bench-two-lane

TWO_LANE_DIR   = build/bench_two_lane
TWO_LANE_TESTS ?= d1_latency unpin fill_key macro_share round_robin flush scrub reset_core reset_reg \
                  fill_latency probe_wait_latency direction_special api_order scrub_flush
TWO_LANE_BENCH = tb/dmm_tb_l1_model.sv tb/dmm_tb_reg_master.sv tb/dmm_tb_scoreboard.sv tb/two_lane/dmm_two_lane_tb.sv

bench-two-lane:
	@mkdir -p $(TWO_LANE_DIR)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --top-module dmm_two_lane_tb -j $(THREADS) --Mdir $(TWO_LANE_DIR)/obj -o bench \
	  tb/dmm_tb_icg_model.sv $(wildcard rtl/models/*.sv) $(RTL_FILES) $(TWO_LANE_BENCH) \
	  > $(TWO_LANE_DIR)/build.log 2>&1 || { echo "two-lane bench: not built, see $(TWO_LANE_DIR)/build.log"; exit 1; }
	@passed=0; failed=0; \
	for test in $(TWO_LANE_TESTS); do \
	  $(TWO_LANE_DIR)/obj/bench +test=$$test > $(TWO_LANE_DIR)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(TWO_LANE_DIR)/$$test.log; then passed=$$((passed + 1)); echo "two-lane bench: $$test PASS"; \
	  else failed=$$((failed + 1)); echo "two-lane bench: $$test FAIL"; grep -m2 -E '^(ERROR|FIGURE)' $(TWO_LANE_DIR)/$$test.log; fi; \
	  grep -E '^FIGURE' $(TWO_LANE_DIR)/$$test.log; \
	done; \
	echo "two-lane bench: $$passed of $$((passed + failed)) runs passed"; test $$failed -eq 0

# ------------------------------------------------------------------------------
# Outline of the merged GDS
# ------------------------------------------------------------------------------
# Every shape of the GDS, through the hierarchy, must lie inside the DEF's die
# area. Text labels and cell boxes are not shapes.
OUTLINE = python3 scripts/check_outline.py --layer-names $(PLATFORM)/KLayout/asap7.lyp

.PHONY: check-outline check-outline-bad

check-outline: $(LAYOUT_DONE)
	$(call report,outline,$(OUTLINE) --gds $(BUILD)/$(TOP).gds --def $(BUILD)/final.def)

check-outline-bad: $(LAYOUT_DONE)
	python3 tests/cases/outside_shape.py $(BUILD)/$(TOP).gds $(BUILD)/final.def $(BUILD)/bad_outline.gds
	$(call expect_failure,bad_outline,$(OUTLINE) --gds $(BUILD)/bad_outline.gds --def $(BUILD)/final.def)

# ------------------------------------------------------------------------------
# Routing across the abstract
# ------------------------------------------------------------------------------
# A top a little larger than the block holds the hand-off abstract in the
# orientation that the integration notes allow (R0; the mirrored ones cannot
# keep both the reserved tracks and the pins on the GPU's grid, which the
# script reports). The router routes 64 GPU nets across the block on M6 and
# 64 on M7, and 32 nets to the block's pins, in about five minutes.
.PHONY: abstract-route abstract-route-bad

ABSTRACT_ROUTE = BUILD_DIR=$(BUILD) $(OPENROAD) scripts/abstract_route_test.tcl

abstract-route: handoff
	$(call report,abstract_route,ABSTRACT_LEF=$(HANDOFF_DIR)/$(TOP).lef ORIENTATION=R0 \
	  ROUTE_DIR=$(BUILD)/abstract_route/R0 $(ABSTRACT_ROUTE))

# The check must fail on an abstract whose M4 and M5 obstructions are read at
# their drawn width, as in release 1.0: the router then reaches no pin
abstract-route-bad: handoff
	python3 tests/cases/drop_rule_width.py $(HANDOFF_DIR)/$(TOP).lef $(BUILD)/bad_abstract.lef M4 M5
	$(call expect_failure,bad_abstract,ABSTRACT_LEF=$(BUILD)/bad_abstract.lef ORIENTATION=R0 ROUTE_NETS=4 ROUTE_PIN_NETS=2 \
	  ROUTE_DIR=$(BUILD)/abstract_route/bad $(ABSTRACT_ROUTE))
	@grep -E 'No access point|pin nets not joined' $(BUILD)/bad_abstract.log || \
	  { echo "abstract-route-bad: failed for another reason"; exit 1; }

# ------------------------------------------------------------------------------
# Timing models against flat timing
# ------------------------------------------------------------------------------
# Every port of the SS models for setup and of the FF models for hold, each
# model read in its own clock mode, against the netlist with its parasitics
# in the same top. The netlist runs take about five minutes a corner and
# mode, and are used again while their inputs stay the same.
.PHONY: model-check model-check-bad

MODEL_CHECK_DIR    = $(BUILD)/model_check
MODEL_CHECK_MODELS = $(foreach corner,ss ff,$(foreach mode,func shift,$(foreach clocks,ideal propagated,$(corner)_$(mode)_$(clocks))))
MODEL_VS_FLAT      = python3 scripts/model_vs_flat.py --handoff $(HANDOFF_DIR) --threads $(THREADS)

model-check: handoff
	$(MODEL_VS_FLAT) --work $(MODEL_CHECK_DIR) $(foreach model,$(MODEL_CHECK_MODELS),$(model)=$(HANDOFF_DIR)/$(TOP)_$(model).lib)

# The check must fail on a fast model whose hold requirement at one L1
# response pin is 100 ps too small, and on a slow model whose setup
# requirement at rst_core_n is 20 ps too small, which the netlist times only
# under the reset's path-delay constraint, beside path ends that meet no check
model-check-bad: handoff
	@mkdir -p $(MODEL_CHECK_DIR)
	python3 tests/cases/speed_up_arc.py $(HANDOFF_DIR)/$(TOP)_ff_func_ideal.lib 'l1_rsp_data[181]' hold_rising 100 \
	  $(MODEL_CHECK_DIR)/fast_hold.lib
	@if $(MODEL_VS_FLAT) --work $(MODEL_CHECK_DIR) ff_func_ideal=$(MODEL_CHECK_DIR)/fast_hold.lib \
	  > $(MODEL_CHECK_DIR)/bad.log 2>&1; then echo "model-check-bad: the fast model passed"; exit 1; fi
	@grep -F 'l1_rsp_data[181] hold slack' $(MODEL_CHECK_DIR)/bad.log || { cat $(MODEL_CHECK_DIR)/bad.log; \
	  echo "model-check-bad: failed for another reason"; exit 1; }
	@grep -E '^model vs flat: FAIL' $(MODEL_CHECK_DIR)/bad.log
	python3 tests/cases/speed_up_arc.py $(HANDOFF_DIR)/$(TOP)_ss_func_ideal.lib rst_core_n setup_rising 20 \
	  $(MODEL_CHECK_DIR)/fast_reset.lib
	@if $(MODEL_VS_FLAT) --work $(MODEL_CHECK_DIR) ss_func_ideal=$(MODEL_CHECK_DIR)/fast_reset.lib \
	  > $(MODEL_CHECK_DIR)/bad_reset.log 2>&1; then echo "model-check-bad: the reset model passed"; exit 1; fi
	@grep -F 'rst_core_n setup slack' $(MODEL_CHECK_DIR)/bad_reset.log || { cat $(MODEL_CHECK_DIR)/bad_reset.log; \
	  echo "model-check-bad: the reset model failed for another reason"; exit 1; }
	@grep -E '^model vs flat: FAIL' $(MODEL_CHECK_DIR)/bad_reset.log
	@echo "model-check-bad: failed as expected"
