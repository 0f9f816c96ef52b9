# -----------------------------------------------------------------------------
# checks.mk : scan, unknown-state and cell-count checks
# -----------------------------------------------------------------------------
# Targets read the flow's results without depending on them, to avoid
# rebuilding a stage. A missing input fails the check.

CHECKS          := build/checks
PYTHON          ?= python3

.PHONY: check-scan check-xprop check-cells test-check-scan test-check-xprop test-check-cells

# =============================================================================
# Scan shift through every chain
# =============================================================================

SCAN_DB_tmu_slice   ?= $(FLOW)/tmu_slice/6_final.odb
SCAN_DB_tmu_top     ?= $(FLOW)/tmu_top/6_final.odb

# First chain of the level and the chain that gets a foreign clock
SCAN_FIRST_tmu_slice := 0
SCAN_FIRST_tmu_top   := 32
SCAN_OTHER_tmu_slice := 2
SCAN_OTHER_tmu_top   := 34

define scan_rules

.PHONY: check-scan-$(1) test-check-scan-$(1)

check-scan-$(1):
	mkdir -p $(CHECKS)/$(1)/scan
	$(PYTHON) scripts/check_scan.py --db $$(SCAN_DB_$(1)) --out $(CHECKS)/$(1)/scan \
	  --openroad "$(OPENROAD)" | tee $(CHECKS)/$(1)/scan/check_scan.log

# The check must fail on a copy with planted faults (tests/cases).
test-check-scan-$(1):
	mkdir -p $(CHECKS)/$(1)/scan_faults
	DB=$$(SCAN_DB_$(1)) BAD_DB=$(CHECKS)/$(1)/scan_faults/faults.odb FIRST_CHAIN=$(SCAN_FIRST_$(1)) \
	  $(OPENROAD) -log $(CHECKS)/$(1)/scan_faults/plant.log tests/cases/scan_faults.tcl
	! $(PYTHON) scripts/check_scan.py --db $(CHECKS)/$(1)/scan_faults/faults.odb \
	  --out $(CHECKS)/$(1)/scan_faults --openroad "$(OPENROAD)" | tee $(CHECKS)/$(1)/scan_faults/check_scan.log
	grep -q "FAIL  trace_$(SCAN_FIRST_$(1)) " $(CHECKS)/$(1)/scan_faults/check_scan.log
	grep -q "FAIL  chain_cover" $(CHECKS)/$(1)/scan_faults/check_scan.log
	grep -q "FAIL  domain_$(SCAN_OTHER_$(1)) " $(CHECKS)/$(1)/scan_faults/check_scan.log
	grep "FAIL  shift_" $(CHECKS)/$(1)/scan_faults/check_scan.log | grep -qv "shift_$(SCAN_FIRST_$(1)) "
	$(if $(filter tmu_top,$(1)),grep -q "FAIL  sync_u_core_reset" $(CHECKS)/$(1)/scan_faults/check_scan.log)

endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

check-scan: $(addprefix check-scan-,$(LEVELS))
test-check-scan: $(addprefix test-check-scan-,$(LEVELS))

# =============================================================================
# Unknown outputs of the top after reset
# =============================================================================
# Icarus cannot elaborate the RTL (a variable part-select on a struct member
# in tmu_lane), so the synthesized netlists are simulated. XPROP_SOURCE=rtl
# tries the RTL.

XPROP_TOP       ?= $(FLOW)/tmu_top/6_final.v
XPROP_SLICE     ?= $(FLOW)/tmu_slice/6_final.v
XPROP_SOURCE    ?= netlist
XPROP_CYCLES    ?= 2400
XPROP_BENCH     := --bench tests/cases/xprop/tmu_top_xprop_tb.v --models tests/cases/xprop/fakeram_models.v

check-xprop:
	mkdir -p $(CHECKS)/tmu_top/xprop
	$(PYTHON) scripts/check_xprop.py --source $(XPROP_SOURCE) --top $(XPROP_TOP) --slice $(XPROP_SLICE) \
	  $(XPROP_BENCH) --cycles $(XPROP_CYCLES) --out $(CHECKS)/tmu_top/xprop --openroad "$(OPENROAD)" \
	  | tee $(CHECKS)/tmu_top/xprop/check_xprop.log

test-check-xprop:
	mkdir -p $(CHECKS)/tmu_top/xprop_faults
	$(PYTHON) tests/cases/xprop_faults.py $(XPROP_TOP) $(CHECKS)/tmu_top/xprop_faults/top.v "$(OPENROAD)"
	! $(PYTHON) scripts/check_xprop.py --top $(CHECKS)/tmu_top/xprop_faults/top.v --slice $(XPROP_SLICE) \
	  $(XPROP_BENCH) --cycles 300 --out $(CHECKS)/tmu_top/xprop_faults --openroad "$(OPENROAD)" \
	  | tee $(CHECKS)/tmu_top/xprop_faults/check_xprop.log
	grep -q "FAIL  mc_out_valid" $(CHECKS)/tmu_top/xprop_faults/check_xprop.log
	grep -q "FAIL  rp_ack" $(CHECKS)/tmu_top/xprop_faults/check_xprop.log

# =============================================================================
# Cell count and SLVT share
# =============================================================================
# Estimates of the specification (section 1) and its SLVT limit per level
# (section 3.3). Size is reported, only the SLVT share fails.

CELLS_tmu_slice ?= $(FLOW)/tmu_slice/6_final.odb
CELLS_tmu_top   ?= $(FLOW)/tmu_top/6_final.odb
CELLS_ESTIMATE  := --level tmu_slice:8:21000:$(CELLS_tmu_slice) --total 178000 --slvt-limit 0.35

check-cells:
	mkdir -p $(CHECKS)/cells
	$(PYTHON) scripts/check_cells.py $(CELLS_ESTIMATE) --level tmu_top:1:10000:$(CELLS_tmu_top) \
	  --out $(CHECKS)/cells --openroad "$(OPENROAD)" | tee $(CHECKS)/cells/check_cells.log

# Two in five slice cells swapped to SLVT, then a top that is missing
test-check-cells:
	mkdir -p $(CHECKS)/cells_faults
	DB=$(CELLS_tmu_slice) BAD_DB=$(CHECKS)/cells_faults/slvt.odb $(OPENROAD) \
	  -log $(CHECKS)/cells_faults/plant.log tests/cases/cells_slvt.tcl
	! $(PYTHON) scripts/check_cells.py --level tmu_slice:8:21000:$(CHECKS)/cells_faults/slvt.odb \
	  --total 178000 --slvt-limit 0.35 --level tmu_top:1:10000:$(CELLS_tmu_top) \
	  --out $(CHECKS)/cells_faults --openroad "$(OPENROAD)" | tee $(CHECKS)/cells_faults/check_cells.log
	grep -q "FAIL  slvt_tmu_slice" $(CHECKS)/cells_faults/check_cells.log
	! $(PYTHON) scripts/check_cells.py $(CELLS_ESTIMATE) --level tmu_top:1:10000:$(CHECKS)/cells_faults/none.v \
	  --out $(CHECKS)/cells_faults --openroad "$(OPENROAD)" | tee $(CHECKS)/cells_faults/check_missing.log
	grep -q "FAIL  read_tmu_top" $(CHECKS)/cells_faults/check_missing.log
