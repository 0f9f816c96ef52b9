# -----------------------------------------------------------------------------
# timing_checks.mk : flat timing, RC table, stage margins and layout figures
# -----------------------------------------------------------------------------
# Included by the root Makefile. No target here has a flow file as a
# prerequisite, so none of them can start a stage of the flow. Each script
# checks its own inputs and fails when one is missing.

PYTHON          ?= python3
STA             ?= sta
CHECKS          ?= build/checks
SIGNOFF_DIR     ?= build/signoff
TECH_TCL        ?= build/tech/tech.tcl
CHECK_LEVELS    ?= tmu_slice tmu_top

.PHONY: timing-checks flat-timing rc-table stage-margins layout-figures
.PHONY: test-timing-checks test-flat-timing test-rc-table test-stage-margins test-layout-figures

# Every check runs, and the target fails at the end if any of them failed.
timing-checks:
	status=0; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) rc-table || status=1; \
	$(MAKE) stage-margins || status=1; \
	$(MAKE) layout-figures || status=1; \
	exit $$status

test-timing-checks:
	status=0; \
	$(MAKE) test-flat-timing || status=1; \
	$(MAKE) test-rc-table || status=1; \
	$(MAKE) test-stage-margins || status=1; \
	$(MAKE) test-layout-figures || status=1; \
	exit $$status

# =============================================================================
# Flat timing
# =============================================================================
# One OpenSTA session for each mode and corner, THREADS at a time. SPEF
# files left empty are taken from each level's sign-off run where it has
# them, and from the flow's final stage otherwise.

FLAT_TOP_DIR        ?= $(FLOW)/tmu_top
FLAT_SLICE_DIR      ?= $(FLOW)/tmu_slice
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_DIR)/6_final.v
FLAT_SLICE_NETLIST  ?= $(FLAT_SLICE_DIR)/6_final.v
FLAT_TOP_SPEF       ?=
FLAT_SLICE_SPEF     ?=
FLAT_SDC            ?= constraints/tmu_top.sdc
FLAT_MODES          ?= func capture shift
FLAT_CORNERS        ?= SS FF TT
FLAT_OUT            ?= $(CHECKS)/flat_timing

FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --tech $(TECH_TCL) --sta "$(STA)" --jobs $(THREADS) \
  --top tmu_top --block tmu_slice \
  --top-dir $(FLAT_TOP_DIR) --block-dir $(FLAT_SLICE_DIR) \
  --top-signoff $(SIGNOFF_DIR)/tmu_top --block-signoff $(SIGNOFF_DIR)/tmu_slice \
  --top-netlist $(FLAT_TOP_NETLIST) --block-netlist $(FLAT_SLICE_NETLIST) \
  --top-spef "$(FLAT_TOP_SPEF)" --block-spef "$(FLAT_SLICE_SPEF)"

flat-timing:
	$(FLAT_TIMING) --sdc $(FLAT_SDC) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --out $(FLAT_OUT)

# With the clock uncertainty above the period, setup and hold must fail, on
# the slices' inner paths and across their boundary alike.
test-flat-timing:
	mkdir -p $(dir $(FLAT_OUT))
	! $(FLAT_TIMING) --sdc tests/cases/flat_late_clock.sdc --modes func --corners SS \
	  --out $(FLAT_OUT)_late > $(FLAT_OUT)_late.log 2>&1
	grep -q "^FAIL  setup/func/SS " $(FLAT_OUT)_late.log
	grep -q "^FAIL  hold/func/SS " $(FLAT_OUT)_late.log
	grep -q "^FAIL  boundary_setup/func/SS " $(FLAT_OUT)_late.log
	grep -q "^FAIL  boundary_hold/func/SS " $(FLAT_OUT)_late.log
	grep -q "^PASS  annotated/func/SS " $(FLAT_OUT)_late.log

# =============================================================================
# Layer RC table
# =============================================================================
# Each level's routed database, the final one where it exists, against the
# table that its flow reads (RC_TABLE overrides it for every level)

RC_TABLE            ?=
RC_LEVELS           ?= $(CHECK_LEVELS)
RC_DB_tmu_slice     ?= $(firstword $(wildcard $(FLOW)/tmu_slice/6_final.odb) $(FLOW)/tmu_slice/5_route.odb)
RC_DB_tmu_top       ?= $(firstword $(wildcard $(FLOW)/tmu_top/6_final.odb) $(FLOW)/tmu_top/5_route.odb)
RC_OUT              ?= $(CHECKS)/rc_table

rc_table = $(PYTHON) scripts/rc_table.py --level $(1) --db $(RC_DB_$(1)) --tech $(TECH_TCL) \
  --config flow/$(1)/config.tcl --openroad "$(OPENROAD)" --out $(RC_OUT)/$(1)

rc-table:
	mkdir -p $(RC_OUT)
	status=0; \
	$(foreach level,$(RC_LEVELS),$(call rc_table,$(level)) --rc $(or $(RC_TABLE),flow/tech/rc_$(level).tcl) || status=1;) \
	exit $$status

# A table with M3 capacitance doubled and M4 resistance halved must fail on
# those two. The slice's extraction from rc-table is reused when present.
test-rc-table:
	mkdir -p $(RC_OUT)
	tclsh tests/cases/rc_skewed.tcl $(or $(RC_TABLE),flow/tech/rc_tmu_slice.tcl) $(RC_OUT)/rc_skewed.tcl
	! $(call rc_table,tmu_slice) --rc $(RC_OUT)/rc_skewed.tcl --reuse > $(RC_OUT)/skewed.log 2>&1
	grep -q "^FAIL  C/M3/tmu_slice " $(RC_OUT)/skewed.log
	grep -q "^FAIL  R/M4/tmu_slice " $(RC_OUT)/skewed.log

# =============================================================================
# Layer RC tables fitted to extraction
# =============================================================================
# Each level's table is fitted on its own routed database and then checked
# against the same extraction. The run name goes into the table's header, so
# it must be given with any other database. RC_FIT_REUSE=--reuse takes the
# extraction already in RC_FIT_OUT.

RC_KIT                ?= build/tech/rc.tcl
RC_FIT_DB_tmu_slice   ?= $(FLOW)/tmu_slice/6_final.odb
RC_FIT_DB_tmu_top     ?= $(FLOW)/tmu_top/6_final.odb
RC_FIT_RUN_tmu_slice  ?= R22
RC_FIT_RUN_tmu_top    ?= R25
RC_FIT_OUT            ?= $(CHECKS)/rc_fit
RC_FIT_REUSE          ?=

rc_fit = $(PYTHON) flow/tech/fit_rc.py --level $(1) --run $(RC_FIT_RUN_$(1)) --db $(RC_FIT_DB_$(1)) \
  --tech $(TECH_TCL) --config flow/$(1)/config.tcl --openroad "$(OPENROAD)" --out $(RC_FIT_OUT)/$(1)

.PHONY: rc-fit test-rc-fit

rc-fit:
	mkdir -p $(RC_FIT_OUT)
	$(foreach level,$(RC_LEVELS),\
	  $(call rc_fit,$(level)) --kit $(RC_KIT) --output flow/tech/rc_$(level).tcl $(RC_FIT_REUSE) && \
	  $(PYTHON) scripts/rc_table.py --level $(level) --db $(RC_FIT_DB_$(level)) --tech $(TECH_TCL) \
	    --config flow/$(level)/config.tcl --out $(RC_FIT_OUT)/$(level) --reuse \
	    --rc flow/tech/rc_$(level).tcl &&) true

# A kit table without M4 must stop the fit before any extraction, and so must
# a routed design whose nets are all shorter than 20 um. Neither may leave a
# table behind.
test-rc-fit:
	mkdir -p $(RC_FIT_OUT)
	rm -f $(RC_FIT_OUT)/no_m4.tcl $(RC_FIT_OUT)/short_nets.tcl
	! $(call rc_fit,tmu_slice) --kit tests/cases/rc_no_m4.tcl --output $(RC_FIT_OUT)/no_m4.tcl \
	  > $(RC_FIT_OUT)/no_m4.log 2>&1
	grep -q "^FAIL  inputs/tmu_slice .* has no value for M4$$" $(RC_FIT_OUT)/no_m4.log
	test ! -e $(RC_FIT_OUT)/no_m4.tcl
	! $(PYTHON) flow/tech/fit_rc.py --level tmu_slice --run test --db none --tech $(TECH_TCL) \
	  --kit $(RC_KIT) --config flow/tmu_slice/config.tcl --out tests/cases/rc_short_nets --reuse \
	  --output $(RC_FIT_OUT)/short_nets.tcl > $(RC_FIT_OUT)/short_nets.log 2>&1
	grep -q "^FAIL  nets/tmu_slice " $(RC_FIT_OUT)/short_nets.log
	test ! -e $(RC_FIT_OUT)/short_nets.tcl

# =============================================================================
# Stage margins
# =============================================================================

MARGIN_FLOW         ?= $(FLOW)
MARGIN_SIGNOFF      ?= $(SIGNOFF_DIR)
MARGIN_LEVELS       ?= $(CHECK_LEVELS)

stage-margins:
	$(PYTHON) scripts/stage_margins.py --levels "$(MARGIN_LEVELS)" --flow $(MARGIN_FLOW) \
	  --signoff $(MARGIN_SIGNOFF) --config flow

# Sign-off 19 ps under the stages: placement is 21.6 ps optimistic and must
# fail, the clock tree stage at 19.6 ps must pass.
test-stage-margins:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/stage_margins.py --levels tmu_slice --flow tests/cases/stage_margins/flow \
	  --signoff tests/cases/stage_margins/signoff --config flow > $(CHECKS)/stage_margins_bad.log 2>&1
	grep -q "^FAIL  place/tmu_slice " $(CHECKS)/stage_margins_bad.log
	grep -q "^PASS  cts/tmu_slice " $(CHECKS)/stage_margins_bad.log
	grep -q "^PASS  grt/tmu_slice " $(CHECKS)/stage_margins_bad.log

# =============================================================================
# Layout figures
# =============================================================================

FIGURES_DB_tmu_slice ?= $(FLOW)/tmu_slice/6_final.odb
FIGURES_DB_tmu_top   ?= $(FLOW)/tmu_top/6_final.odb
FIGURES_LEVELS       ?= $(CHECK_LEVELS)
FIGURES_CORNERS      ?= SS FF
FIGURES_MODE         ?= func
FIGURES_OUT          ?= $(CHECKS)/layout_figures

LAYOUT_FIGURES = $(PYTHON) scripts/layout_figures.py --tech $(TECH_TCL) --openroad "$(OPENROAD)" \
  --signoff $(SIGNOFF_DIR) --block-cell tmu_slice --channel-levels tmu_top \
  --block-libs "tmu_top=$(FLOW)/tmu_slice/views/tmu_slice_{corner}.lib" --mode $(FIGURES_MODE)

layout-figures:
	$(LAYOUT_FIGURES) --levels "$(FIGURES_LEVELS)" --corners "$(FIGURES_CORNERS)" \
	  $(foreach level,$(FIGURES_LEVELS),--db $(level)=$(FIGURES_DB_$(level))) --out $(FIGURES_OUT)

# A top with one column channel and one row channel widened past 12 um
test-layout-figures:
	mkdir -p $(FIGURES_OUT)_wide
	DB=$(FIGURES_DB_tmu_top) BAD_DB=$(FIGURES_OUT)_wide/wide_channels.odb $(OPENROAD) \
	  -log $(FIGURES_OUT)_wide/wide_channels.log tests/cases/wide_channels.tcl
	! $(LAYOUT_FIGURES) --levels tmu_top --corners SS --db tmu_top=$(FIGURES_OUT)_wide/wide_channels.odb \
	  --out $(FIGURES_OUT)_wide > $(FIGURES_OUT)_wide.log 2>&1
	grep -q "^FAIL  column_channel/1-2/tmu_top " $(FIGURES_OUT)_wide.log
	grep -q "^FAIL  row_channel/1/tmu_top " $(FIGURES_OUT)_wide.log
