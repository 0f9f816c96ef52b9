# -----------------------------------------------------------------------------
# Makefile : Torgau-TMU implementation flow
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS      ?= 6
LEVELS       := tmu_slice tmu_top
TECH         := build/tech
FLOW         := build/flow
STAMP        := flow/scripts/stamp.sh
OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)

RTL_FILES    ?= rtl/tmu_pkg.sv $(filter-out rtl/tmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
COMMON       := flow/scripts/common.tcl flow/scripts/report.tcl $(TECH)/tech.tcl

export THREADS
export RTL_FILES
export SDC_FILE

.DEFAULT_GOAL := all

.PHONY: all tech clean-flow FORCE
FORCE:

all: place-tmu_top

# =============================================================================
# Technology set-up
# =============================================================================

PLATFORM     := $(FLOW_HOME)/platforms/asap7
TECH_INPUTS  := flow/tech/make_tech.tcl $(PLATFORM)/config.mk $(PLATFORM)/setRC.tcl \
                $(PLATFORM)/openRoad/make_tracks.tcl

tech: $(TECH)/tech.tcl

$(TECH)/tech.stamp: $(TECH_INPUTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TECH)/tech.tcl: $(TECH)/tech.stamp
	tclsh flow/tech/make_tech.tcl $(TECH)

# =============================================================================
# Stages of one level
# =============================================================================
# Each stage hashes its inputs into a stamp, and reruns only when the stamp
# changes. The level's own floorplan and grid scripts may be replaced on the
# command line (FLOORPLAN_tmu_slice=..., PDN_tmu_slice=...).

SLICE_VIEWS   := $(FLOW)/tmu_slice/views
VIEWS_tmu_top := $(SLICE_VIEWS)/tmu_slice.lef \
                 $(foreach corner,SS TT FF,$(SLICE_VIEWS)/tmu_slice_$(corner).lib)
GDS_tmu_top   := $(FLOW)/tmu_slice/6_final.gds

define level_rules

FLOORPLAN_$(1) ?= flow/$(1)/floorplan.tcl
PDN_$(1)       ?= flow/$(1)/pdn.tcl
SDC_$(1)       := $$(if $$(SDC_FILE),$$(SDC_FILE),constraints/$(1).sdc)
CONFIG_$(1)    := flow/$(1)/config.tcl $$(COMMON)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) gpl-$(1) place-$(1)
synth-$(1):     $(FLOW)/$(1)/1_synth.v
floorplan-$(1): $(FLOW)/$(1)/2_floorplan.odb
pdn-$(1):       $(FLOW)/$(1)/3_pdn.odb
gpl-$(1):       $(FLOW)/$(1)/4_gpl.odb
place-$(1):     $(FLOW)/$(1)/4_place.odb

$(FLOW)/$(1)/1_synth.stamp: flow/scripts/synth.tcl $$(CONFIG_$(1)) $$(RTL_FILES) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/1_synth.v: $(FLOW)/$(1)/1_synth.stamp
	mkdir -p $(FLOW)/$(1)/logs
	LEVEL=$(1) yosys -q -l $(FLOW)/$(1)/logs/1_synth.log -c flow/scripts/synth.tcl

$(FLOW)/$(1)/2_floorplan.stamp: flow/scripts/floorplan.tcl flow/scripts/open.tcl $$(CONFIG_$(1)) \
    $$(FLOORPLAN_$(1)) $$(SDC_$(1)) $$(VIEWS_$(1)) $(FLOW)/$(1)/1_synth.v FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/2_floorplan.odb: $(FLOW)/$(1)/2_floorplan.stamp
	LEVEL=$(1) LEVEL_SCRIPT=$$(FLOORPLAN_$(1)) $$(OPENROAD) \
	  -log $(FLOW)/$(1)/logs/2_floorplan.log flow/scripts/floorplan.tcl

$(FLOW)/$(1)/3_pdn.stamp: flow/scripts/pdn.tcl flow/scripts/open.tcl $$(CONFIG_$(1)) \
    $$(PDN_$(1)) $(FLOW)/$(1)/2_floorplan.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/3_pdn.odb: $(FLOW)/$(1)/3_pdn.stamp
	LEVEL=$(1) LEVEL_SCRIPT=$$(PDN_$(1)) $$(OPENROAD) \
	  -log $(FLOW)/$(1)/logs/3_pdn.log flow/scripts/pdn.tcl

$(FLOW)/$(1)/4_gpl.stamp: flow/scripts/gpl.tcl flow/scripts/open.tcl flow/scripts/scan_swap.tcl \
    flow/scripts/scan_stitch.tcl \
    $$(wildcard flow/$(1)/fixed_cells.tcl) $$(CONFIG_$(1)) $$(SDC_$(1)) flow/tech/rc_$(1).tcl $$(VIEWS_$(1)) $(FLOW)/$(1)/3_pdn.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/4_gpl.odb: $(FLOW)/$(1)/4_gpl.stamp
	LEVEL=$(1) $$(OPENROAD) -log $(FLOW)/$(1)/logs/4_gpl.log flow/scripts/gpl.tcl

$(FLOW)/$(1)/4_place.stamp: flow/scripts/place.tcl flow/scripts/open.tcl \
    flow/scripts/picture.tcl $$(CONFIG_$(1)) $$(SDC_$(1)) flow/tech/rc_$(1).tcl $$(VIEWS_$(1)) \
    $(FLOW)/$(1)/4_gpl.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/4_place.odb: $(FLOW)/$(1)/4_place.stamp
	LEVEL=$(1) $$(OPENROAD) -log $(FLOW)/$(1)/logs/4_place.log flow/scripts/place.tcl
	LEVEL=$(1) PICTURE_DB=$$@ PICTURE_PNG=$(FLOW)/$(1)/reports/place.png QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) -log $(FLOW)/$(1)/logs/4_place_picture.log flow/scripts/picture.tcl

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
cts-$(1):   $(FLOW)/$(1)/4_cts.odb
grt-$(1):   $(FLOW)/$(1)/5_grt.odb
route-$(1): $(FLOW)/$(1)/5_route.odb
eco-$(1):   $(FLOW)/$(1)/5_eco2.odb
final-$(1): $(FLOW)/$(1)/6_final.odb
gds-$(1):   $(FLOW)/$(1)/6_final.gds

$(FLOW)/$(1)/4_cts.stamp: flow/scripts/cts.tcl flow/scripts/open.tcl $$(CONFIG_$(1)) $$(SDC_$(1)) \
    flow/tech/rc_$(1).tcl $$(VIEWS_$(1)) $(FLOW)/$(1)/4_place.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/4_cts.odb: $(FLOW)/$(1)/4_cts.stamp
	LEVEL=$(1) $$(OPENROAD) -log $(FLOW)/$(1)/logs/4_cts.log flow/scripts/cts.tcl

# The repaired level is routed again in a session of its own (grt_route.tcl).
$(FLOW)/$(1)/5_grt_repair.stamp: flow/scripts/grt.tcl flow/scripts/grt_common.tcl flow/scripts/keep_gates.tcl \
    flow/scripts/open.tcl $$(CONFIG_$(1)) $$(SDC_$(1)) flow/tech/rc_$(1).tcl $$(VIEWS_$(1)) $(FLOW)/$(1)/4_cts.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/5_grt_repair.odb: $(FLOW)/$(1)/5_grt_repair.stamp
	LEVEL=$(1) $$(OPENROAD) -log $(FLOW)/$(1)/logs/5_grt.log flow/scripts/grt.tcl

$(FLOW)/$(1)/5_grt.stamp: flow/scripts/grt_route.tcl flow/scripts/grt_common.tcl flow/scripts/open.tcl \
    $$(CONFIG_$(1)) $$(SDC_$(1)) flow/tech/rc_$(1).tcl $$(VIEWS_$(1)) $(FLOW)/$(1)/5_grt_repair.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/5_grt.odb: $(FLOW)/$(1)/5_grt.stamp
	LEVEL=$(1) $$(OPENROAD) -log $(FLOW)/$(1)/logs/5_grt_route.log flow/scripts/grt_route.tcl

$(FLOW)/$(1)/5_route.stamp: flow/scripts/route.tcl flow/scripts/open.tcl $$(CONFIG_$(1)) $$(SDC_$(1)) \
    $$(VIEWS_$(1)) $(FLOW)/$(1)/5_grt.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/5_route.odb: $(FLOW)/$(1)/5_route.stamp
	LEVEL=$(1) $$(OPENROAD) -log $(FLOW)/$(1)/logs/5_route.log flow/scripts/route.tcl

# Timing left after the route is repaired on the routed database, and the
# nets that the repair touches are routed again. The ECO reads parasitics
# extracted in a session of its own, and the final stage reads its database.
$(FLOW)/$(1)/5_route_spef.stamp: flow/scripts/extract.tcl flow/scripts/open.tcl $$(CONFIG_$(1)) \
    $(FLOW)/$(1)/5_route.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/5_route.spef: $(FLOW)/$(1)/5_route_spef.stamp
	LEVEL=$(1) $$(OPENROAD) -log $(FLOW)/$(1)/logs/5_extract.log flow/scripts/extract.tcl

$(FLOW)/$(1)/5_eco.stamp: flow/scripts/eco.tcl flow/scripts/keep_gates.tcl flow/scripts/open.tcl \
    $$(CONFIG_$(1)) $$(SDC_$(1)) flow/tech/rc_$(1).tcl $$(VIEWS_$(1)) $(FLOW)/$(1)/5_route.odb \
    $(FLOW)/$(1)/5_route.spef FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/5_eco.odb: $(FLOW)/$(1)/5_eco.stamp
	LEVEL=$(1) $$(OPENROAD) -log $(FLOW)/$(1)/logs/5_eco.log flow/scripts/eco.tcl

# A second round repairs what round 1's new route left, on its own
# extraction. With nothing left it writes the database unchanged.
$(FLOW)/$(1)/5_eco_spef.stamp: flow/scripts/extract.tcl flow/scripts/open.tcl $$(CONFIG_$(1)) \
    $(FLOW)/$(1)/5_eco.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/5_eco.spef: $(FLOW)/$(1)/5_eco_spef.stamp
	LEVEL=$(1) EXTRACT_INPUT=5_eco $$(OPENROAD) -log $(FLOW)/$(1)/logs/5_extract2.log flow/scripts/extract.tcl

# It starts with the clock leaves of late port registers, found in each
# signed-off mode at each corner alone (port_clock.tcl).
$(FLOW)/$(1)/5_eco2.stamp: flow/scripts/eco.tcl flow/scripts/keep_gates.tcl flow/scripts/port_clock.tcl \
    flow/scripts/open.tcl $$(CONFIG_$(1)) $$(SDC_$(1)) flow/tech/rc_$(1).tcl $$(VIEWS_$(1)) $(FLOW)/$(1)/5_eco.odb \
    $(FLOW)/$(1)/5_eco.spef FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/5_eco2.odb: $(FLOW)/$(1)/5_eco2.stamp
	$$(foreach mode,func capture,$$(foreach corner,SS FF,LEVEL=$(1) TMU_MODE=$$(mode) \
	  PORT_CLOCK_CORNER=$$(corner) PORT_CLOCK_INPUT=5_eco $$(OPENROAD) \
	  -log $(FLOW)/$(1)/logs/5_port_clock_$$(mode)_$$(corner).log flow/scripts/port_clock.tcl &&)) true
	LEVEL=$(1) ECO_ROUND=2 $$(OPENROAD) -log $(FLOW)/$(1)/logs/5_eco2.log flow/scripts/eco.tcl

$(FLOW)/$(1)/6_final.stamp: flow/scripts/final.tcl flow/scripts/open.tcl flow/scripts/picture.tcl \
    $$(CONFIG_$(1)) $$(SDC_$(1)) flow/tech/rc_$(1).tcl $$(VIEWS_$(1)) $(FLOW)/$(1)/5_eco2.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/6_final.odb: $(FLOW)/$(1)/6_final.stamp
	LEVEL=$(1) $$(OPENROAD) -log $(FLOW)/$(1)/logs/6_final.log flow/scripts/final.tcl
	LEVEL=$(1) PICTURE_DB=$$@ PICTURE_PNG=$(FLOW)/$(1)/reports/final.png QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) -log $(FLOW)/$(1)/logs/6_final_picture.log flow/scripts/picture.tcl

$(FLOW)/$(1)/6_final.gds.stamp: flow/scripts/gds.tcl $$(CONFIG_$(1)) $$(GDS_$(1)) \
    $(FLOW)/$(1)/6_final.odb FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(FLOW)/$(1)/6_final.gds: $(FLOW)/$(1)/6_final.gds.stamp
	LEVEL=$(1) tclsh flow/scripts/gds.tcl > $(FLOW)/$(1)/logs/6_gds.log 2>&1

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# =============================================================================
# Slice views for the top
# =============================================================================
# Views come from the routed slice. An earlier stage (VIEW_SOURCE=4_cts)
# lets the top start ahead of it, with estimated wires.

VIEW_SOURCE ?= 6_final

.PHONY: views-tmu_slice
views-tmu_slice: $(VIEWS_tmu_top)

$(SLICE_VIEWS)/views.stamp: flow/scripts/views.tcl flow/scripts/open.tcl $(CONFIG_tmu_slice) \
    $(SDC_tmu_slice) flow/tech/rc_tmu_slice.tcl $(FLOW)/tmu_slice/$(VIEW_SOURCE).odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE_VIEWS)/tmu_slice.lef: $(SLICE_VIEWS)/views.stamp
	LEVEL=tmu_slice VIEW=lef VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) \
	  -log $(FLOW)/tmu_slice/logs/5_views_lef.log flow/scripts/views.tcl

# One session a corner. With several corners loaded, every model would get
# the slow corner's clock-to-output.
$(SLICE_VIEWS)/tmu_slice_%.lib: $(SLICE_VIEWS)/views.stamp
	LEVEL=tmu_slice VIEW=$* VIEW_SOURCE=$(VIEW_SOURCE) TMU_VIEWS=1 TMU_MODE=flow $(OPENROAD) \
	  -log $(FLOW)/tmu_slice/logs/5_views_$*.log flow/scripts/views.tcl

# =============================================================================
# Checks
# =============================================================================

SIGNOFF         := signoff run
CHECK_FLOORPLAN := scripts/check_floorplan.tcl

.PHONY: check-floorplan test-check-floorplan ci

check-floorplan: $(FLOW)/tmu_slice/4_gpl.odb
	@test -f $(CHECK_FLOORPLAN) || { echo "Error: $(CHECK_FLOORPLAN) is missing"; exit 1; }
	LEVEL=tmu_slice DB=$(FLOW)/tmu_slice/4_gpl.odb UTIL_DB=$(FLOW)/tmu_slice/2_floorplan.odb $(OPENROAD) \
	  -log $(FLOW)/tmu_slice/logs/check_floorplan.log $(CHECK_FLOORPLAN)

# The check must fail on a copy with planted faults (tests/cases).
test-check-floorplan: $(FLOW)/tmu_slice/4_gpl.odb
	DB=$(FLOW)/tmu_slice/4_gpl.odb BAD_DB=$(FLOW)/tmu_slice/faults.odb $(OPENROAD) \
	  -log $(FLOW)/tmu_slice/logs/floorplan_faults.log tests/cases/floorplan_faults.tcl
	! LEVEL=tmu_slice DB=$(FLOW)/tmu_slice/faults.odb UTIL_DB=$(FLOW)/tmu_slice/2_floorplan.odb $(OPENROAD) \
	  -log $(FLOW)/tmu_slice/logs/check_floorplan_faults.log $(CHECK_FLOORPLAN)
	grep -q "FAIL  macro_orientation" $(FLOW)/tmu_slice/logs/check_floorplan_faults.log
	grep -q "FAIL  pin_sides" $(FLOW)/tmu_slice/logs/check_floorplan_faults.log
	grep -q "FAIL  chain_0" $(FLOW)/tmu_slice/logs/check_floorplan_faults.log

# The design repair must buffer a net with kept clock gates among its loads
# once their other inputs have buffers of their own, and must stop on it
# without them (tests/cases).
.PHONY: test-keep-gates
test-keep-gates: $(FLOW)/tmu_slice/4_gpl.odb
	LEVEL=tmu_slice DB=$< KEEP_CASE=isolated $(OPENROAD) \
	  -log $(FLOW)/tmu_slice/logs/keep_gates_isolated.log tests/cases/keep_gates.tcl
	grep -q "keep_gates: isolated, 44 gates kept, repair finished" $(FLOW)/tmu_slice/logs/keep_gates_isolated.log
	! LEVEL=tmu_slice DB=$< KEEP_CASE=bare $(OPENROAD) \
	  -log $(FLOW)/tmu_slice/logs/keep_gates_bare.log tests/cases/keep_gates.tcl
	grep -q "ERROR RSZ-3006" $(FLOW)/tmu_slice/logs/keep_gates_bare.log
	! LEVEL=tmu_slice DB=$< KEEP_CASE=unisolated $(OPENROAD) \
	  -log $(FLOW)/tmu_slice/logs/keep_gates_unisolated.log tests/cases/keep_gates.tcl
	grep -q "has no buffer of its own" $(FLOW)/tmu_slice/logs/keep_gates_unisolated.log

# Function first, then the slice to global placement, the constraints of
# both levels, the slice floorplan and the repair with kept clock gates. Each
# step stops the target on failure.
ci:
	$(SIGNOFF) signoff/tmu_slice.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/ci_slice_function -j $(THREADS)
	$(SIGNOFF) signoff/tmu_top.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/ci_top_function -j $(THREADS)
	$(MAKE) gpl-tmu_slice
	$(SIGNOFF) signoff/tmu_slice.toml --early $(FLOW)/tmu_slice/4_gpl.odb \
	  --out build/signoff/ci_slice_early -j $(THREADS)
	$(MAKE) synth-tmu_top
	$(SIGNOFF) signoff/tmu_top.toml --early $(FLOW)/tmu_top/1_synth.v \
	  --out build/signoff/ci_top_early -j $(THREADS)
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan
	$(MAKE) test-keep-gates

# =============================================================================
# Own checks
# =============================================================================
# What the sign-off command does not measure: scan shift, unknown outputs
# after reset, cell counts and SLVT share, flat timing across the levels, the
# layer RC table, stage margins, utilization, channels and port-register skew.

include scripts/checks.mk
include scripts/timing_checks.mk
include scripts/handoff.mk

.PHONY: own-checks
own-checks:
	status=0; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-xprop || status=1; \
	$(MAKE) check-cells || status=1; \
	$(MAKE) timing-checks || status=1; \
	exit $$status

# =============================================================================
# Sign-off
# =============================================================================
# The slice's IR run is fed where the top's M8 straps cross it, and the top's
# at its bumps. Both sets of feed points come from the top's power grid and
# are committed, since the configurations include them.

.PHONY: ir-sources signoff-tmu_slice signoff-tmu_top signoff

ir-sources: $(FLOW)/tmu_top/3_pdn.odb
	LEVEL=tmu_top DB=$< SLICE_OUT=signoff/tmu_slice.ir.toml TOP_OUT=signoff/tmu_top.ir.toml \
	  $(OPENROAD) -log $(FLOW)/tmu_top/logs/ir_sources.log scripts/ir_sources.tcl

signoff-tmu_slice: $(FLOW)/tmu_slice/6_final.gds ir-sources
	$(SIGNOFF) signoff/tmu_slice.toml -j $(THREADS)

signoff-tmu_top: $(FLOW)/tmu_top/6_final.gds ir-sources
	$(SIGNOFF) signoff/tmu_top.toml -j $(THREADS)

# Every level and every own check runs, and the target fails at the end if
# any of them failed.
signoff:
	status=0; \
	$(MAKE) signoff-tmu_slice || status=1; \
	$(MAKE) signoff-tmu_top || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# =============================================================================
# Housekeeping
# =============================================================================

clean-flow:
	rm -rf $(FLOW)/tmu_slice $(FLOW)/tmu_top
