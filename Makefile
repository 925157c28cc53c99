.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

include tools/flow.mk
-include model/model.mk
-include flow/eco.mk
-include flow/physical.mk
-include checks/checks.mk
-include tools/power.mk
-include flow/power/power.mk

# SYNTHESIS
synth-slice: $(BUILD)/arq_slice/1_synth.v $(BUILD)/arq_slice/1_synth.sdc
synth-top: $(BUILD)/arq_top/1_synth.v $(BUILD)/arq_top/1_synth.sdc

# EQUIVALENCE
$(eval $(call equivalence_rule,arq_slice,$(BUILD)/arq_slice/1_synth.v,synth))
$(eval $(call equivalence_rule,arq_top,$(BUILD)/arq_top/1_synth.v,synth))

equivalence-slice: $(BUILD)/arq_slice/equivalence_synth/passed
equivalence-top: $(BUILD)/arq_top/equivalence_synth/passed

# LAYOUT
# flow/physical.mk names the files of each step; a step it leaves empty fails.
define layout_target
$(1): $($(2))
	@test -n "$(strip $($(2)))" || { echo "$(1): flow/physical.mk gives no $(2)" >&2; exit 1; }
endef

$(eval $(call layout_target,place-slice,PLACE_arq_slice))
$(eval $(call layout_target,route-slice,ROUTE_arq_slice))
$(eval $(call layout_target,views-slice,VIEWS_arq_slice))
$(eval $(call layout_target,gds-slice,GDS_arq_slice))
$(eval $(call layout_target,place-top,PLACE_arq_top))
$(eval $(call layout_target,route-top,ROUTE_arq_top))
$(eval $(call layout_target,gds-top,GDS_arq_top))
$(eval $(call layout_target,handoff,HANDOFF_FILES))
$(eval $(call layout_target,ci-layout,CI_LAYOUT))

# MODEL CHECKS
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model: model/model.mk is missing" >&2; exit 1
endif

# SIGN-OFF
# Early checks hold each level's constraints to its limits: the slice on the layout that CI placed,
# the top on its synthesized netlist, since CI does not place the top.
EARLY_arq_slice ?= $(BUILD)/arq_slice/5_global.def
EARLY_arq_top ?= $(BUILD)/arq_top/1_synth.v
SIGNOFF_CORES ?= 8
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

early: $(EARLY_arq_slice) $(EARLY_arq_top)
	signoff run signoff/arq_slice.toml -j $(SIGNOFF_CORES) --early $(EARLY_arq_slice)
	signoff run signoff/arq_top.toml -j $(SIGNOFF_CORES) --early $(EARLY_arq_top)

function-slice:
	signoff run signoff/arq_slice.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_slice

function-top:
	signoff run signoff/arq_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_top

# Whole runs, the slice first, since the top's levels check reads the slice's run. A level that fails
# does not stop the next one or the project's checks; the target fails at the end. SIGNOFF_FLAGS passes
# options to both runs; the release target applies the release bars.
SIGNOFF_FLAGS ?=
signoff: all
	status=0; \
	signoff run signoff/arq_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/arq_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Sign-off's DRC with the kit's density rules, on each level's GDS as handed off, without fill; it
# prints the kit's table of densities. The layouts hold no metal fill, which the chip adds, so the
# minimum-density rules fail and the target fails with them (doc/integration.rst).
density: $(GDS_arq_slice) $(GDS_arq_top)
	status=0; \
	for level in arq_slice arq_top; do \
	  signoff run signoff/density/$$level.toml -j $(SIGNOFF_CORES) --only drc --out $(BUILD)/signoff/density_$$level || status=1; \
	  log=$(BUILD)/signoff/density_$$level/drc/density.log; \
	  grep -q 'Density % =' $$log || { echo "density: no density table in $$log" >&2; status=1; continue; }; \
	  sed -n 's/^.*: \([A-Za-z0-9]* *Density % = .*\)$$/'"$$level"' \1/p' $$log; \
	done; \
	exit $$status

# The test command of the README: functional checks of both levels, the slice's flow through placement
# with the checks of its global placement (equivalence proof included) and of its placed database, whose
# utilization is the target's, and the early checks of both levels.
ci: function-slice function-top ci-layout
	$(MAKE) early

# EVERYTHING
all: synth-slice synth-top equivalence-slice equivalence-top place-slice route-slice views-slice gds-slice \
    place-top route-top gds-top handoff

.PHONY: all density synth-slice synth-top equivalence-slice equivalence-top place-slice route-slice views-slice gds-slice \
    place-top route-top gds-top handoff ci-layout early signoff ci model function-slice function-top release
