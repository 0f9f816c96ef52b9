# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels
# -----------------------------------------------------------------------------
# Included by the root Makefile, where the levels' final files are targets of
# the flow and make builds them when missing. Run alone (make -f) with another
# HANDOFF_IN, a missing input fails the target.

THREADS         ?= 6
FLOW            ?= build/flow
LEVELS          ?= tmu_slice tmu_top
OPENROAD        ?= openroad -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_IN      ?= $(FLOW)
HANDOFF_OUT     ?= build/handoff

export THREADS

# The slice's abstract and Liberty come from its views stage, which the top
# already reads. Every other view is written from the final database.
HANDOFF_REUSED  := tmu_slice
HANDOFF_MODES   := func capture shift

handoff_views = $(if $(filter $(1),$(HANDOFF_REUSED)),,lef SS TT FF) $(HANDOFF_MODES)

HANDOFF_INPUTS  := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_IN)/$(level)/6_final.,odb gds v spef)) \
                   $(foreach level,$(HANDOFF_REUSED),$(HANDOFF_IN)/$(level)/views/$(level).lef \
                     $(foreach corner,SS TT FF,$(HANDOFF_IN)/$(level)/views/$(level)_$(corner).lib))

# Slice views from an earlier database (VIEW_SOURCE=4_cts) would be handed
# off as final ones, so such a call stops before anything is built.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(filter-out 6_final,$(VIEW_SOURCE)),)
$(error the hand-off needs the slice views of 6_final, not VIEW_SOURCE=$(VIEW_SOURCE))
endif
endif

# =============================================================================
# Hand-off views
# =============================================================================

define handoff_session
LEVEL=$(1) HANDOFF_VIEW=$(2) HANDOFF_IN=$(HANDOFF_IN) HANDOFF_OUT=$(HANDOFF_OUT) \
  $(OPENROAD) -log $(HANDOFF_OUT)/logs/$(1)_$(2).log flow/scripts/handoff.tcl

endef

.PHONY: handoff

handoff: $(HANDOFF_INPUTS)
	rm -rf $(addprefix $(HANDOFF_OUT)/,$(LEVELS) logs MANIFEST.txt)
	mkdir -p $(HANDOFF_OUT)/logs
	$(foreach level,$(LEVELS),$(foreach view,$(call handoff_views,$(level)),$(call handoff_session,$(level),$(view))))
	HANDOFF_IN=$(HANDOFF_IN) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_LEVELS="$(LEVELS)" \
	  HANDOFF_REUSED="$(HANDOFF_REUSED)" tclsh flow/scripts/handoff_files.tcl

# The final stage writes the netlist and SPEF beside its database, so these
# rules only check that they are there.
define handoff_final_rules

$(HANDOFF_IN)/$(1)/6_final.v $(HANDOFF_IN)/$(1)/6_final.spef: $(HANDOFF_IN)/$(1)/6_final.odb
	@test -f $$@ || { echo "Error: $$@ is missing"; exit 1; }

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_final_rules,$(level))))
