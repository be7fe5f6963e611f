SHELL  := bash
PYTHON ?= python3
CONFIG := signoff/glasswort_fec.toml

.PHONY: all cases model-check bench ci-function ci-function-tei ci-flow ci-flow-compact ci signoff signoff-1.0 clean

all: place

# REFERENCE MODEL AND TEST CASES
cases:
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) model/check_rs.py
	$(PYTHON) model/check_model.py

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# FLOW
include flow/flow.mk
-include flow/backend.mk
include eco/eco.mk
include flow/compact/compact.mk
include flow/release.mk
include flow/r13/r13.mk
include flow/r14/r14.mk

# CONTINUOUS INTEGRATION
# CI_NICE lowers the function checks' priority, so that the placements,
# the longest chain, keep their cores when they run side by side. Each run
# has a folder of its own, since a run empties its folder. The targets of
# releases 1.3 and 1.4 come from flow/release.mk.
CI_NICE ?=

ci-function:
	$(CI_NICE) signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

ci-function-tei: tei-src
	$(CI_NICE) signoff run $(TEI_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/tei_function

ci-flow: place check-floorplan
	signoff run $(CONFIG) --early build/flow/place.odb --out build/signoff/early

# The derivative is placed beside release 1.0; its function checks are
# release 1.1's, on the same patched sources (ci-function-tei).
ci-flow-compact: compact-place compact-check-floorplan
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/place.odb --out build/signoff/compact_early

# Release 1.4 is placed by release 1.3's stages, so CI places release 1.4
# and not both.
ci: ci-function ci-function-tei ci-function-r13 ci-function-r14 ci-flow ci-flow-compact ci-flow-r14

# SIGN-OFF
# From a clean checkout this rebuilds every stage of release 1.0 to the
# final GDS, writes its hand-off views, runs the own checks and signs it
# off, then does the same for the ECO of release 1.1 on that database, and
# for the compact derivative of release 1.2 from release 1.1's reference
# netlist, and for releases 1.3 and 1.4 from their own patched sources in
# release 1.0's outline; with make -j2 the branches of the derivative and
# releases 1.3 and 1.4 run beside release 1.0's.
# SIGNOFF_ARGS passes options such as --record or --release.
SIGNOFF_ARGS ?= -j 6

signoff: signoff-1.0 signoff-tei signoff-compact signoff-r13 signoff-r14

signoff-1.0: $(FLOW_WORK)/$(SIGNOFF_VIEW).gds views backend-checks $(FLOW_WORK)/$(SIGNOFF_VIEW).png
	signoff run $(CONFIG) -D view=$(SIGNOFF_VIEW) $(SIGNOFF_ARGS)

clean:
	rm -rf build/*
