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
	$(call stage,floorplan,$(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS) $(SDC),$(call LAYOUT,floorplan))

scan: floorplan
	$(call stage,scan,$(BUILD)/floorplan.odb flow/scan.tcl $(SETTINGS),$(call LAYOUT,scan))

pdn: scan
	$(call stage,pdn,$(BUILD)/scan.odb flow/pdn.tcl $(SETTINGS),$(call LAYOUT,pdn))

place: pdn
	$(call stage,place,$(BUILD)/pdn.odb flow/place.tcl $(SETTINGS) $(SDC),$(call LAYOUT,place))

cts: place
	$(call stage,cts,$(BUILD)/place.odb flow/cts.tcl $(SETTINGS) $(SDC),$(call LAYOUT,cts))

route: cts
	$(call stage,route,$(BUILD)/cts.odb flow/route.tcl $(SETTINGS) $(SDC),$(call LAYOUT,route))

eco: route
	$(call stage,eco,$(BUILD)/route.odb flow/eco.tcl $(SETTINGS) $(SDC),$(call LAYOUT,eco))

finish: eco
	$(call stage,finish,$(BUILD)/eco.odb flow/finish.tcl flow/merge_gds.py $(SETTINGS) $(SDC),$(call LAYOUT,finish) && $(MERGE_GDS))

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
                 $(BUILD)/final_ff.spef flow/views.tcl $(SETTINGS) $(SDC) scripts/conformance.tcl scripts/manifest.py \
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
                        test $$(grep -cE '^conformance: (clock trunk|padding|reserved tracks),' \
                          $(HANDOFF_DIR)/$(TOP)_conformance.rpt) -eq 3; }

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
	@if $(CHECK_FLOORPLAN) $(BUILD)/rotated_macro.def; then \
	  echo "check-floorplan-bad: the rotated macro passed"; exit 1; \
	else echo "check-floorplan-bad: failed as expected"; fi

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
	python3 tests/cases/damage_routed_def.py padding  $(BUILD)/final.def $(BUILD)/bad_padding.def
	python3 tests/cases/damage_routed_def.py reserved $(BUILD)/final.def $(BUILD)/bad_reserved.def
	python3 tests/cases/damage_routed_def.py near     $(BUILD)/final.def $(BUILD)/bad_near.def
	python3 tests/cases/raise_slvt.py $(BUILD)/final.def $(BUILD)/bad_slvt.def
	python3 tests/cases/damage_routed_def.py macro_clock $(BUILD)/final.def $(BUILD)/bad_macro_clock.def
	$(call expect_failure,bad_trunk,CONFORMANCE_DEF=$(BUILD)/bad_trunk.def $(CONFORMANCE))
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
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_OUT    = build/signoff

.PHONY: model model-selftest cases-check bench mutants coverage equiv early signoff signoff-run ci

# Murphi models of the block-fetch protocol and the ancestor-cache pipeline
model:
	model/murphi/run_models.sh

model-selftest:
	python3 model/dmm_model.py --self-test

# The committed vectors are what the generator writes
cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat tests/cases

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
# RELEASE=1 applies the release bars, under which an open item fails.
SIGNOFF_JOBS ?= 4
OWN_CHECKS    = check-conformance check-utilization check-skew check-vt check-spares check-outline scan-flush reset-x \
                reset-x-netlist abstract-route model-check check-lef-pins

signoff-run: $(LAYOUT_DONE)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release) --out $(SIGNOFF_OUT)/full

# The ECO's layout follows the base's; its own checks add the wiring against
# the base and views equal to the base's, and read the base's floorplan
ECO2_OWN_CHECKS = eco2-wiring-check $(OWN_CHECKS) eco2-views
ECO2_SIGNOFF    = $(ECO2_MAKE) LAYOUT_DONE=eco2-finish FLOORPLAN_DONE= FLOORPLAN_DEF=build/$(TOP)/floorplan.def \
                    SPARES_USED=$(ECO2_CHANGES)

signoff: finish
	@passed=0; failed=0; \
	for step in signoff-run $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "=== eco2-finish"; \
	if $(MAKE) --no-print-directory eco2-finish THREADS=$(THREADS); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "=== eco2-finish failed"; fi; \
	for step in signoff-run $(ECO2_OWN_CHECKS); do \
	  echo "=== eco2 $$step"; \
	  if $(ECO2_SIGNOFF) $$step THREADS=$(THREADS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== eco2 $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Continuous integration: every step runs, and the summary counts them. The
# flow's steps share one build and run in order in one lane; the others run
# side by side in further lanes.
CI_DIR         = build/ci
CI_JOBS       ?= 4
CI_FLOW        = ci-flow check-floorplan-bad early equiv equiv-bad
CI_INDEPENDENT = model-selftest cases-check bench mutants coverage reset-x reset-x-bad bench-wrap bench-wrap-bad \
                 eco2-cases-check eco2-bench eco2-mutants eco2-coverage
CI_STEPS       = eco2-src $(CI_FLOW) $(CI_INDEPENDENT)

ci-step-%:
	@echo "=== $* started"
	@start=$$(date +%s); $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(CI_DIR)/$*.rc

ci-lane-flow:
	@for step in $(CI_FLOW); do $(MAKE) --no-print-directory ci-step-$$step; done

# The ECO's copy is made once, ahead of the lanes that read it
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-step-eco2-src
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
# in the same top. The netlist runs take about three minutes a corner and
# mode, and are used again while their inputs stay the same.
.PHONY: model-check model-check-bad

MODEL_CHECK_DIR    = $(BUILD)/model_check
MODEL_CHECK_MODELS = $(foreach corner,ss ff,$(foreach mode,func shift,$(foreach clocks,ideal propagated,$(corner)_$(mode)_$(clocks))))
MODEL_VS_FLAT      = python3 scripts/model_vs_flat.py --handoff $(HANDOFF_DIR) --threads $(THREADS)

model-check: handoff
	$(MODEL_VS_FLAT) --work $(MODEL_CHECK_DIR) $(foreach model,$(MODEL_CHECK_MODELS),$(model)=$(HANDOFF_DIR)/$(TOP)_$(model).lib)

# The check must fail on a fast model whose hold requirement at one L1
# response pin is 100 ps too small
model-check-bad: handoff
	@mkdir -p $(MODEL_CHECK_DIR)
	python3 tests/cases/speed_up_arc.py $(HANDOFF_DIR)/$(TOP)_ff_func_ideal.lib 'l1_rsp_data[181]' hold_rising 100 \
	  $(MODEL_CHECK_DIR)/fast_hold.lib
	@if $(MODEL_VS_FLAT) --work $(MODEL_CHECK_DIR) ff_func_ideal=$(MODEL_CHECK_DIR)/fast_hold.lib \
	  > $(MODEL_CHECK_DIR)/bad.log 2>&1; then echo "model-check-bad: the fast model passed"; exit 1; fi
	@grep -F 'l1_rsp_data[181] hold slack' $(MODEL_CHECK_DIR)/bad.log || { cat $(MODEL_CHECK_DIR)/bad.log; \
	  echo "model-check-bad: failed for another reason"; exit 1; }
	@grep -E '^model vs flat: FAIL' $(MODEL_CHECK_DIR)/bad.log
	@echo "model-check-bad: failed as expected"

# ------------------------------------------------------------------------------
# Pins of the abstract against release 1.2's
# ------------------------------------------------------------------------------
# The views of this release drop in where release 1.2's sit: the abstract's
# size, pins, pin shapes and pin order equal those of the 1.2 abstract, whose
# pins tests/fixtures/release_1.2_pins.lef holds (written from the 1.2
# release run's abstract by scripts/compare_lef_pins.py --extract).
.PHONY: check-lef-pins check-lef-pins-bad

LEF_PINS_START = tests/fixtures/release_1.2_pins.lef

check-lef-pins: handoff
	$(call report,lef_pins,python3 scripts/compare_lef_pins.py $(LEF_PINS_START) $(HANDOFF_DIR)/$(TOP).lef)

# The check must fail on an abstract with one pin moved by 1 nm
check-lef-pins-bad: handoff
	python3 tests/cases/move_lef_pin.py $(HANDOFF_DIR)/$(TOP).lef 'hit_data[0]' $(BUILD)/bad_pins.lef
	$(call expect_failure,bad_lef_pins,python3 scripts/compare_lef_pins.py $(LEF_PINS_START) $(BUILD)/bad_pins.lef)

# ------------------------------------------------------------------------------
# Metal-only ECO 2 on the routed 1.4 database
# ------------------------------------------------------------------------------
# The RTL, bench, model and vectors of 1.4 stay as they are. The patch goes
# into a copy, which synthesis reads with the unchanged script; the copy's
# design description points its bench at the copy's vectors. The targets
# eco2-synth, eco2-bench, eco2-mutants and eco2-coverage run synth, bench,
# mutants and coverage of this Makefile on the copy.
.PHONY: eco2-src eco2-synth eco2-bench eco2-mutants eco2-coverage eco2-cases-check

ECO2_BUILD   = build/$(TOP)_eco2
ECO2_SRC     = $(ECO2_BUILD)/src
ECO2_PATCH   = eco/halt_on_error.patch
ECO2_COPIED  = rtl tb model tests/cases design.json doc/interface.rst doc/specification.rst
ECO2_SOURCES = $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' | sort) \
               design.json doc/interface.rst doc/specification.rst
ECO2_MAKE    = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) DESIGN_JSON=$(ECO2_BUILD)/design.json \
                 SIGNOFF_CONFIG=signoff/$(TOP)_eco2.toml SIGNOFF_OUT=build/signoff/eco2

# The patch must apply exactly, with no fuzz
eco2-src: BUILD = $(ECO2_BUILD)
eco2-src:
	$(call stage,eco2_src,$(ECO2_PATCH) scripts/eco_design.py $(ECO2_SOURCES),\
	  rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r --parents $(ECO2_COPIED) $(ECO2_SRC)/ && \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH) > $(ECO2_BUILD)/eco2_src.log 2>&1 && \
	  python3 scripts/eco_design.py $(ECO2_SRC) $(ECO2_BUILD)/design.json >> $(ECO2_BUILD)/eco2_src.log 2>&1)

eco2-synth: eco2-src
	@$(ECO2_MAKE) synth

eco2-bench eco2-mutants eco2-coverage: eco2-src
	@$(ECO2_MAKE) $(subst eco2-,,$@)

# The copy's generator, run in a folder of its own, writes the vectors that
# the patch holds
ECO2_CASES = $(ECO2_BUILD)/cases_check

eco2-cases-check: eco2-src
	rm -rf $(ECO2_CASES) && mkdir -p $(ECO2_CASES)/tests/cases && cp -r $(ECO2_SRC)/model $(ECO2_CASES)/
	python3 $(ECO2_CASES)/model/gen_cases.py
	@written=0; for file in $(ECO2_CASES)/tests/cases/*; do \
	  cmp $$file $(ECO2_SRC)/tests/cases/$$(basename $$file) || exit 1; written=$$((written + 1)); done; \
	  copied=$$(ls $(ECO2_SRC)/tests/cases/*.hex | wc -l); \
	  test $$written -gt 0 && echo "eco2-cases-check: $$written files as the patch has them ($$copied vector files in the copy)"

# ------------------------------------------------------------------------------
# ECO 2 logic on the spare cells of the routed 1.4 database
# ------------------------------------------------------------------------------
# The registers whose logic the RTL change reaches, by reading the patch; the
# script stops if the netlists show others. Each register's new logic is
# written in the spare kinds, proved against the patched synthesis with z3,
# and mapped onto the nearest free spares; the change list names every pin
# that is reconnected, and the nets renamed after the RTL's registers.
.PHONY: eco2-logic eco2-logic-bad

ECO2_START     ?= build/$(TOP)
ECO2_CHANGES   ?= $(ECO2_BUILD)/eco2_changes.json
ECO2_LIBS       = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                  $(foreach group,INVBUF SIMPLE AO OA,$(foreach vt,LVT RVT SLVT,\
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
ECO2_REGISTERS  = 'u_intake.hit_ready_register$$_DFF_P_' 'u_regs.access_rdata[3]$$_DFFE_PP_' \
                  'u_regs.access_rdata[8]$$_DFFE_PP_' 'u_regs.halt_on_error$$_DFFE_PP_' \
                  'u_reg_cdc.held_wdata[3]$$_DFFE_PP_' 'u_reg_cdc.access_wdata[3]$$_DFFE_PP_'
ECO2_SPARES     = python3 scripts/eco_spares.py --liberty $(ECO2_LIBS) --lef $(KIT_LEFS) --expect $(ECO2_REGISTERS)

eco2-logic: BUILD = $(ECO2_BUILD)
eco2-logic: eco2-synth
	$(call stage,eco2_logic,$(ECO2_START)/final.v $(ECO2_START)/final.def $(ECO2_BUILD)/synth.v scripts/eco_spares.py \
	  scripts/spare_logic.py scripts/eco_patch.py,\
	  $(ECO2_SPARES) --old $(ECO2_START)/final.v --def $(ECO2_START)/final.def --new $(BUILD)/synth.v \
	    --json $(ECO2_CHANGES) --report $(BUILD)/eco2_logic.rpt > $(BUILD)/eco2_logic.log 2>&1)

# The mapping must fail when the spare buffers near the reg_wdata[3] pin are
# gone from the base (the two within 20 by 10 um of the south-west corner),
# since the port buffer may lie at most 12 um from the pin
ECO2_BAD        = $(ECO2_BUILD)/bad
ECO2_BAD_WINDOW = 0,0,20,10

eco2-logic-bad: BUILD = $(ECO2_BUILD)
eco2-logic-bad: eco2-synth
	@mkdir -p $(ECO2_BAD)
	python3 tests/cases/take_spares.py buffer $(ECO2_BAD_WINDOW) $(ECO2_START)/final.v $(ECO2_START)/final.def \
	  $(ECO2_BAD)/no_buffer.v
	$(call expect_failure,eco2_bad_logic,$(ECO2_SPARES) --old $(ECO2_BAD)/no_buffer.v --def $(ECO2_START)/final.def \
	  --new $(BUILD)/synth.v --json $(ECO2_BAD)/changes.json --report $(ECO2_BAD)/logic.rpt)

# ------------------------------------------------------------------------------
# ECO 2 wiring on the routed 1.4 database
# ------------------------------------------------------------------------------
# The change list only reconnects pins of existing cells. A net that loses a
# pin loses the wire branch that served only that pin, cut below M5; a net
# that gains a pin keeps its wiring and is joined from its nearest segment on
# M2 to M4; new nets are routed. The router works in a scratch session in
# which every other net is special wiring, so that it can move none of them,
# and the new wiring is spliced into the start's DEF.
.PHONY: eco2-wiring eco2-finish eco2-wiring-check eco2-wiring-bad

ECO2_WIRING   = python3 scripts/eco2_wiring.py
ECO2_LAYERS   = M1,M2,M3,M4,V1,V2,V3,V4
ECO2_FROZEN   = M5-Pad
GDS_XOR       = $(PYTHON_EXE) scripts/gds_xor.py --layer-names $(PLATFORM)/KLayout/asap7.lyp --threads $(THREADS)
# The DEF's pins reach the GDS on the pin purpose alone (datatype 251), so a
# via landing inside a pin shows on the drawn metal only
ECO2_PIN_DATATYPE = 251

# Router markers of the start, against which every round is judged
ECO2_DRC_START = $(call stage,eco2_drc_start,$(ECO2_START)/final.def scripts/eco2_drc.tcl $(SETTINGS),\
	  ECO2_DRC_DEF=$(ECO2_START)/final.def ECO2_DRC_REPORT=$(BUILD)/eco2_drc_start.rpt \
	    $(OPENROAD) scripts/eco2_drc.tcl > $(BUILD)/eco2_drc_start.log 2>&1)

# One round: the scratch session routes against the held nets and the
# keep-outs, and the spliced layout is checked whole. A marker beyond the
# start's becomes a keep-out for the next round.
ECO2_ROUNDS = 1 2 3 4 5
define eco2_round
$(ECO2_WIRING) hold --patched $(BUILD)/eco2_patched.def --plan $(BUILD)/eco2_plan.json --lef $(KIT_LEFS) \
  --blockages $(BUILD)/eco2_keepouts.txt --out $(BUILD)/eco2_scratch.def >> $(BUILD)/eco2_wiring.log 2>&1 && \
$(OPENROAD) flow/eco2.tcl > $(BUILD)/eco2_round$${round}.log 2>&1 && \
$(ECO2_WIRING) splice --patched $(BUILD)/eco2_patched.def --plan $(BUILD)/eco2_plan.json --lef $(KIT_LEFS) \
  --routed $(BUILD)/eco2_routed.def --out $(BUILD)/eco2.def >> $(BUILD)/eco2_wiring.log 2>&1 && \
ECO2_DRC_DEF=$(BUILD)/eco2.def ECO2_DRC_REPORT=$(BUILD)/eco2_round$${round}_drc.rpt \
  $(OPENROAD) scripts/eco2_drc.tcl > $(BUILD)/eco2_round$${round}_drc.log 2>&1
endef

eco2-wiring: BUILD = $(ECO2_BUILD)
eco2-wiring: eco2-logic
	$(ECO2_DRC_START)
	$(call stage,eco2_wiring,$(ECO2_START)/final.def $(ECO2_CHANGES) scripts/eco2_wiring.py flow/eco2.tcl \
	  scripts/eco2_drc.tcl $(SETTINGS) $(BUILD)/eco2_drc_start.rpt,\
	  $(ECO2_WIRING) patch --start $(ECO2_START)/final.def --changes $(ECO2_CHANGES) --lef $(KIT_LEFS) \
	    --out $(BUILD)/eco2_patched.def --plan $(BUILD)/eco2_plan.json --changed $(BUILD)/eco2_changed.txt \
	    > $(BUILD)/eco2_wiring.log 2>&1 && rm -f $(BUILD)/eco2_keepouts.txt && touch $(BUILD)/eco2_keepouts.txt && \
	  ( for round in $(ECO2_ROUNDS); do \
	      echo "eco wiring: round $$round" >> $(BUILD)/eco2_wiring.log; \
	      { $(eco2_round); } || exit 1; \
	      if $(ECO2_WIRING) markers --start $(BUILD)/eco2_drc_start.rpt --eco $(BUILD)/eco2_round$${round}_drc.rpt \
	        >> $(BUILD)/eco2_wiring.log 2>&1; then exit 0; fi; \
	      $(ECO2_WIRING) block --start $(BUILD)/eco2_drc_start.rpt --eco $(BUILD)/eco2_round$${round}_drc.rpt \
	        --plan $(BUILD)/eco2_plan.json --blockages $(BUILD)/eco2_keepouts.txt --append \
	        >> $(BUILD)/eco2_wiring.log 2>&1 || exit 1; \
	    done; exit 1 ))

# Database, netlist and parasitics as the flow's finish stage writes them,
# and the GDS as make's merge writes it; the supply pins are read last, as
# the flow made them, so that the abstract lists the pins in the base's order
eco2-finish: BUILD = $(ECO2_BUILD)
eco2-finish: eco2-wiring
	$(call stage,eco2_finish,$(BUILD)/eco2.def scripts/def_pin_order.py flow/eco2_finish.tcl flow/merge_gds.py \
	  $(SETTINGS) $(SDC),python3 scripts/def_pin_order.py $(BUILD)/eco2.def $(BUILD)/eco2_pins.def > $(BUILD)/eco2_pins.log && \
	  $(call LAYOUT,eco2_finish) && $(MERGE_GDS))

# Wiring against the start (every other net, the clock nets, the supply grid,
# cells and pins as they were, nothing cut or added on M5 and above), router
# markers beyond the start's in both checks (that of the rounds and that of
# the finish stage, which also finds dead ends), and the layers whose merged
# shapes differ
eco2-wiring-check: BUILD = $(ECO2_BUILD)
eco2-wiring-check: eco2-finish
	$(call report,eco2_compare,python3 scripts/compare_wiring.py --start $(ECO2_START)/final.def \
	  --eco $(BUILD)/final.def --changed $(BUILD)/eco2_changed.txt --hold-others \
	  --frozen-layers $(ECO2_FROZEN) --lef $(KIT_LEFS))
	$(call report,eco2_drc,ECO2_DRC_DEF=$(BUILD)/final.def ECO2_DRC_REPORT=$(BUILD)/eco2_drc.rpt \
	  $(OPENROAD) scripts/eco2_drc.tcl > $(BUILD)/eco2_drc_run.log 2>&1 && grep '^eco drc' $(BUILD)/eco2_drc_run.log && \
	  $(ECO2_WIRING) markers --start $(BUILD)/eco2_drc_start.rpt --eco $(BUILD)/eco2_drc.rpt)
	$(call report,eco2_finish_markers,$(ECO2_WIRING) markers --start $(ECO2_START)/final_drc.rpt --eco $(BUILD)/final_drc.rpt)
	$(call report,eco2_xor_drawn,$(GDS_XOR) --start $(ECO2_START)/$(TOP).gds --eco $(BUILD)/$(TOP).gds)
	$(call report,eco2_xor,$(GDS_XOR) --start $(ECO2_START)/$(TOP).gds --eco $(BUILD)/$(TOP).gds \
	  --pins-as-drawing $(ECO2_PIN_DATATYPE) --allowed $(ECO2_LAYERS))

# The abstract and the chain table of the ECO's views as the base's, byte
# for byte, since the ECO changes nothing at the pins or in the chains
.PHONY: eco2-handoff eco2-views
ECO2_VIEWS = $(TOP).lef $(TOP)_chains.rpt

eco2-handoff:
	@$(ECO2_SIGNOFF) handoff

eco2-views: eco2-handoff
	@for view in $(ECO2_VIEWS); do \
	  cmp build/$(TOP)/handoff/$$view $(ECO2_BUILD)/handoff/$$view || { echo "eco2-views: FAIL, $$view differs"; exit 1; }; \
	  echo "eco2-views: $$view equal to the base's"; \
	done

# Each check must fail on a bad input: a cut that needs M1 when only M2 to M4
# may be cut, new wiring allowed on M1 only, an ECO DEF with an M5 wire
# added to a changed net, with another net changed, with a cell moved, with an
# M2 wire of a changed net half a track off, a GDS with an M6 shape added, and
# the base layout with the change list's spares taken as used

eco2-wiring-bad: BUILD = $(ECO2_BUILD)
eco2-wiring-bad: eco2-finish
	@mkdir -p $(ECO2_BAD)
	$(call expect_failure,eco2_bad_cut,$(ECO2_WIRING) patch --start $(ECO2_START)/final.def --changes $(ECO2_CHANGES) \
	  --lef $(KIT_LEFS) --cut-layers M2-M4 --out $(ECO2_BAD)/patched.def --plan $(ECO2_BAD)/plan.json \
	  --changed $(ECO2_BAD)/changed.txt)
	@grep -qE 'stays joined by|has wiring outside' $(BUILD)/eco2_bad_cut.log || { echo "eco2_bad_cut: failed for another reason"; exit 1; }
	$(call expect_failure,eco2_bad_layers,$(ECO2_WIRING) splice --patched $(BUILD)/eco2_patched.def \
	  --plan $(BUILD)/eco2_plan.json --lef $(KIT_LEFS) --routed $(BUILD)/eco2_routed.def --new-layers M1-M1 \
	  --out $(ECO2_BAD)/eco2.def)
	@grep -qE 'reaches (M[2-9]|V[1-9])' $(BUILD)/eco2_bad_layers.log || { echo "eco2_bad_layers: failed for another reason"; exit 1; }
	@for mode in frozen other move; do \
	  python3 tests/cases/damage_eco_def.py $$mode $(BUILD)/final.def $(BUILD)/eco2_changed.txt $(ECO2_BAD)/$$mode.def || exit 1; \
	done
	$(call expect_failure,eco2_bad_frozen,python3 scripts/compare_wiring.py --start $(ECO2_START)/final.def \
	  --eco $(ECO2_BAD)/frozen.def --changed $(BUILD)/eco2_changed.txt --hold-others --frozen-layers $(ECO2_FROZEN) \
	  --lef $(KIT_LEFS))
	@grep -q 'added M5 .* on M5' $(BUILD)/eco2_bad_frozen.log || { echo "eco2_bad_frozen: failed for another reason"; exit 1; }
	$(call expect_failure,eco2_bad_other,python3 scripts/compare_wiring.py --start $(ECO2_START)/final.def \
	  --eco $(ECO2_BAD)/other.def --changed $(BUILD)/eco2_changed.txt --hold-others)
	@grep -q 'not in the change list differs' $(BUILD)/eco2_bad_other.log || \
	  { echo "eco2_bad_other: failed for another reason"; exit 1; }
	$(call expect_failure,eco2_bad_move,python3 scripts/compare_wiring.py --start $(ECO2_START)/final.def \
	  --eco $(ECO2_BAD)/move.def --changed $(BUILD)/eco2_changed.txt --hold-others)
	@grep -q 'lines outside the nets differ' $(BUILD)/eco2_bad_move.log || \
	  { echo "eco2_bad_move: failed for another reason"; exit 1; }
	python3 tests/cases/damage_eco_def.py shift $(BUILD)/final.def $(BUILD)/eco2_changed.txt $(ECO2_BAD)/shift.def
	$(call expect_failure,eco2_bad_markers,ECO2_DRC_DEF=$(ECO2_BAD)/shift.def ECO2_DRC_REPORT=$(ECO2_BAD)/shift_drc.rpt \
	  $(OPENROAD) scripts/eco2_drc.tcl && \
	  $(ECO2_WIRING) markers --start $(BUILD)/eco2_drc_start.rpt --eco $(ECO2_BAD)/shift_drc.rpt)
	@grep -q 'router markers that the start layout does not have' $(BUILD)/eco2_bad_markers.log || \
	  { echo "eco2_bad_markers: failed for another reason"; exit 1; }
	$(PYTHON_EXE) tests/cases/add_gds_shape.py $(BUILD)/$(TOP).gds 60/0 20,100,22,100.032 $(ECO2_BAD)/$(TOP).gds
	$(call expect_failure,eco2_bad_xor,$(GDS_XOR) --start $(ECO2_START)/$(TOP).gds --eco $(ECO2_BAD)/$(TOP).gds \
	  --pins-as-drawing $(ECO2_PIN_DATATYPE) --allowed $(ECO2_LAYERS))
	@grep -q 'outside .* differ: M6' $(BUILD)/eco2_bad_xor.log || { echo "eco2_bad_xor: failed for another reason"; exit 1; }
	$(call expect_failure,eco2_bad_spares,$(SPARES) --def $(ECO2_START)/final.def --used $(ECO2_CHANGES))
	@grep -q 'listed as used, but every pin is on its ties' $(BUILD)/eco2_bad_spares.log || \
	  { echo "eco2_bad_spares: failed for another reason"; exit 1; }
