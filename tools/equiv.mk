# ==============================================================================
# equiv.mk     Equivalence check command line
# ==============================================================================

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below. Scan is
# held off, and the scan outputs leave both designs. The macros' simulation
# models only declare their ports here: the macros stay black boxes.
EQUIV_DIR     = $(shell readlink -f $(BUILD))/equiv
EQUIV_THREADS = 4
KIT_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The macros come from their Liberty views on both sides, so that the
# synthesis stages, which name them too, can be read as hints
EQUIV_LIBS    = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeram7_64x256,$(KIT_LIB_DIR)/$(macro).lib)

# Reference, netlist copy, hints of the same synthesis run, job, proof:
# $(call EQUIVALENCE,folder,netlist)
EQUIVALENCE = start=$$(date +%s); rm -rf $(1) && mkdir -p $(1)/in && \
  gatesyn ref --top $(TOP) --lib $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    --blackbox fakeram_256x64 --blackbox fakeram7_256x34 --blackbox fakeram7_64x256 \
    --remove-port scan_out --findings $(1)/findings.txt \
    -o $(1)/in/ref.v $(RTL_FILES) rtl/models/*.sv > $(1)/ref.log 2>&1 && \
  python3 tools/drop_scan_outputs.py $(2) $(1)/in/net.v && \
  cp -r $(BUILD)/reports/stages $(1)/in/stages && \
  python3 tools/equiv_relation.py $(1)/in/ref.v $(1)/in/stages/ladder.txt && \
  python3 tools/equiv_job.py $(TOP) $(EQUIV_THREADS) $(EQUIV_LIBS) > $(1)/job.yaml && \
  cd $(1) && eqcheck --config job.yaml > $(1)/equiv.log 2>&1; \
  status=$$?; tail -1 $(1)/equiv.log; echo "equivalence checker: exit $$status after $$(( $$(date +%s) - start )) s"

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget
EQUIV_PASS = $(call EQUIVALENCE,$(EQUIV_DIR),$(BUILD)/place.v); test $$status -eq 0

# The bad netlist must end in a difference, not in a refusal or no answer
EQUIV_BAD  = $(call EQUIVALENCE,$(EQUIV_DIR)_bad,$(1)); \
  if [ $$status -eq 1 ] && grep -q '"verdict":"NOT-EQUIVALENT"' $(EQUIV_DIR)_bad/report.json; then \
    grep -o '"why":"[^"]*"' $(EQUIV_DIR)_bad/report.json; echo "equiv-bad: failed as expected"; \
  else echo "equiv-bad: the changed netlist did not fail with a difference"; exit 1; fi
