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
EQUIV_DIR   = $(realpath $(BUILD))/equiv
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The macros come from their Liberty views on both sides, so that the
# synthesis stages, which name them too, can be read as hints
EQUIV_LIBS  = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
              $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeram7_64x256,$(KIT_LIB_DIR)/$(macro).lib)
EQUIVALENCE = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
  gatesyn ref --top $(TOP) --lib $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    --blackbox fakeram_256x64 --blackbox fakeram7_256x34 --blackbox fakeram7_64x256 \
    --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) rtl/models/*.sv > $(EQUIV_DIR)/ref.log 2>&1 && \
  python3 tools/drop_scan_outputs.py $(BUILD)/place.v $(EQUIV_DIR)/in/net.v && \
  cp -r $(BUILD)/reports/stages $(EQUIV_DIR)/in/stages && \
  python3 tools/equiv_job.py $(EQUIV_DIR) $(TOP) $(EQUIV_LIBS) > $(EQUIV_DIR)/job.yaml && \
  cd $(EQUIV_DIR) && eqcheck --config job.yaml > $(EQUIV_DIR)/equiv.log 2>&1
