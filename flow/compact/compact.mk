# RELEASE 1.2: THE COMPACT DERIVATIVE (glasswort_fec_compact)
# Release 1.1's function in a smaller outline, implemented from release
# 1.1's reference netlist in build/compact/flow. COMPACT_DIR holds the
# derivative's settings.tcl and its stage scripts: links to release 1.0's
# where a stage is the same, its own placement and repair stages where not.
# Release 1.0's and 1.1's stamped inputs are not shared with it, but for
# the linked scripts themselves, corners.tcl and the constraints.
COMPACT_DIR    = flow/compact
COMPACT_WORK   = build/compact
COMPACT_FLOW   = $(COMPACT_WORK)/flow
COMPACT_CONFIG = signoff/glasswort_fec_compact.toml
COMPACT_SYNTH  = $(COMPACT_FLOW)/results/ihp-sg13g2/glasswort_fec/base/1_synth.odb
COMPACT_COMMON = $(COMPACT_DIR)/settings.tcl $(COMPACT_DIR)/corners.tcl constraints/func.sdc
COMPACT_STAGE  = FLOW_WORK=$(COMPACT_FLOW) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4
COMPACT_CHECK  = FLOW_WORK=$(COMPACT_FLOW) FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS=$(COMPACT_DIR)/settings.tcl \
                 CHECK_TARGETS=$(COMPACT_DIR)/check_targets.tcl openroad -exit -no_init -threads 4

.PHONY: compact-synth compact-place compact-check-floorplan compact-trial

# REFERENCE NETLIST
# Release 1.1's synthesis of the patched sources is the derivative's start.
compact-synth: $(COMPACT_SYNTH)

$(COMPACT_SYNTH): $(TEI_FLOW)/1_synth.v
	mkdir -p $(dir $@)
	cp $(TEI_FLOW)/results/ihp-sg13g2/glasswort_fec/base/1_synth.odb $@
	cp $(TEI_FLOW)/1_synth.v $(COMPACT_FLOW)/1_synth.v

# STAGES
# compact_stage(stage, previous stage's database)
define compact_stage
$(COMPACT_FLOW)/$(1).odb: $(2) $$(call stamp,$(COMPACT_DIR)/$(1).tcl $(COMPACT_COMMON))
	$$(COMPACT_STAGE) $(COMPACT_DIR)/$(1).tcl > $(COMPACT_FLOW)/$(1).log 2>&1 \
	    || (tail -20 $(COMPACT_FLOW)/$(1).log; exit 1)
endef
$(eval $(call compact_stage,floorplan,$(COMPACT_SYNTH)))
$(eval $(call compact_stage,scan,$(COMPACT_FLOW)/floorplan.odb))
$(eval $(call compact_stage,pdn,$(COMPACT_FLOW)/scan.odb))
$(eval $(call compact_stage,gplace,$(COMPACT_FLOW)/pdn.odb))
$(eval $(call compact_stage,place,$(COMPACT_FLOW)/gplace.odb))

compact-place: $(COMPACT_FLOW)/place.odb

# FLOORPLAN CHECK ON THE DERIVATIVE'S OWN TARGETS
compact-check-floorplan: $(COMPACT_FLOW)/place.odb scripts/check_floorplan.tcl $(COMPACT_DIR)/check_targets.tcl
	$(COMPACT_CHECK) scripts/check_floorplan.tcl

# FEED POINTS FOR THE DROP ANALYSIS
# The same strap pitch and offset as release 1.0's, over the derivative's
# own grid, into the derivative's own file.
.PHONY: compact-power-sources
compact-power-sources: $(COMPACT_FLOW)/pdn.odb scripts/power_sources.tcl
	FLOW_WORK=$(COMPACT_FLOW) POWER_SOURCES=signoff/glasswort_fec_compact.power.toml openroad -exit -no_init scripts/power_sources.tcl

# TRIAL GLOBAL ROUTE
# Usage and overflow per layer, slack on the global routes and congestion
# pictures of the placement, before the clock tree (build/compact/flow/trial_place).
compact-trial: $(COMPACT_FLOW)/place.odb $(COMPACT_DIR)/trial.tcl $(COMPACT_DIR)/trial_picture.tcl
	$(COMPACT_STAGE) $(COMPACT_DIR)/trial.tcl > $(COMPACT_FLOW)/trial.log 2>&1 \
	    || (tail -20 $(COMPACT_FLOW)/trial.log; exit 1)
	FLOW_WORK=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_DIR)/settings.tcl QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(COMPACT_DIR)/trial_picture.tcl \
	    > $(COMPACT_FLOW)/trial_picture.log 2>&1

# STAGES AFTER PLACEMENT
$(eval $(call compact_stage,stitch,$(COMPACT_FLOW)/place.odb))
$(eval $(call compact_stage,cts,$(COMPACT_FLOW)/stitch.odb))
$(eval $(call compact_stage,route,$(COMPACT_FLOW)/cts.odb))
$(eval $(call compact_stage,fill,$(COMPACT_FLOW)/route.odb))
$(eval $(call compact_stage,final,$(COMPACT_FLOW)/fill.odb))

# REPAIR ON THE ROUTED DATABASE
# It routes with the held-net procedures of release 1.1's ECO stage.
$(COMPACT_FLOW)/repair.odb: $(COMPACT_FLOW)/final.odb $(call stamp,$(COMPACT_DIR)/repair.tcl flow/tei_route.tcl $(COMPACT_COMMON))
	$(COMPACT_STAGE) $(COMPACT_DIR)/repair.tcl > $(COMPACT_FLOW)/repair.log 2>&1 \
	    || (tail -20 $(COMPACT_FLOW)/repair.log; exit 1)

$(COMPACT_FLOW)/repair.gds: $(COMPACT_FLOW)/repair.odb $(call stamp,flow/gds.py)
	FLOW_WORK=$(COMPACT_FLOW) $(PYTHON_EXE) flow/gds.py repair > $(COMPACT_FLOW)/repair_gds.log 2>&1 \
	    || (tail -20 $(COMPACT_FLOW)/repair_gds.log; exit 1)

.PHONY: compact-route compact-repair compact-gds
compact-route: $(COMPACT_FLOW)/final.odb
compact-repair: $(COMPACT_FLOW)/repair.odb
compact-gds: $(COMPACT_FLOW)/repair.gds

# HAND-OFF VIEWS
# Of release 1.1's kind, by release 1.1's script: one session for each mode
# and corner, into build/compact/flow/views_1.1.
COMPACT_VIEWS = $(COMPACT_FLOW)/views_1.1
COMPACT_VIEW_RUN = FLOW_WORK=$(COMPACT_FLOW) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4

.PHONY: compact-views
compact-views: $(COMPACT_VIEWS)/glasswort_fec_shift_fast.lib

$(COMPACT_VIEWS)/glasswort_fec_shift_fast.lib: $(COMPACT_FLOW)/repair.gds $(call stamp,flow/tei_views.tcl scripts/liberty_fix.py constraints/func.sdc constraints/shift.sdc)
	for mode in func shift; do \
	    for corner in slow typ fast; do \
	        VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_STAGE=repair VIEW_PYTHON=$(LIBERTY_PYTHON) $(COMPACT_VIEW_RUN) flow/tei_views.tcl \
	            > $(COMPACT_FLOW)/views_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(COMPACT_FLOW)/views_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done

# OWN CHECKS ON THE DERIVATIVE
COMPACT_OWN = FLOW_WORK=$(COMPACT_FLOW) FLOW_HOME=$(FLOW_HOME) CHECK_VIEW=repair openroad -exit -no_init -threads 4

.PHONY: compact-checks compact-shift-hold compact-layout-check compact-clock-report compact-scan-flush compact-reset-x-check compact-views-check signoff-compact

compact-layout-check: $(COMPACT_FLOW)/repair.odb scripts/check_floorplan.tcl $(COMPACT_DIR)/check_targets.tcl
	CHECK_VIEW=repair $(COMPACT_CHECK) scripts/check_floorplan.tcl

compact-clock-report: $(COMPACT_FLOW)/repair.odb $(COMPACT_VIEWS)/glasswort_fec_shift_fast.lib scripts/clock_report.tcl
	$(COMPACT_OWN) scripts/clock_report.tcl
	CHECK_PARASITICS=$(COMPACT_VIEWS)/glasswort_fec_slow.spef $(COMPACT_OWN) scripts/clock_report.tcl

compact-scan-flush: $(COMPACT_FLOW)/repair.odb scripts/scan_flush
	scripts/scan_flush $(COMPACT_FLOW)/repair.v --work $(COMPACT_FLOW)/scan_flush

compact-reset-x-check: $(COMPACT_FLOW)/repair.odb scripts/reset_x_check
	scripts/reset_x_check $(COMPACT_FLOW)/repair.v --work $(COMPACT_FLOW)/reset_x_check

compact-views-check: compact-views scripts/views_check.tcl scripts/liberty_fix.py
	for mode in func shift; do \
	    CHECK_VIEW=repair CHECK_MODE=$$mode CHECK_VIEWS=$(COMPACT_VIEWS) CHECK_PYTHON=$(LIBERTY_PYTHON) CHECK_WORK=$(COMPACT_FLOW)/views_check \
	        FLOW_WORK=$(COMPACT_FLOW) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4 scripts/views_check.tcl || exit 1; \
	done

# Shift hold on every chain link of the new placement, at each corner.
compact-shift-hold: $(COMPACT_FLOW)/repair.odb $(COMPACT_DIR)/shift_hold.tcl
	$(COMPACT_OWN) $(COMPACT_DIR)/shift_hold.tcl

compact-checks: compact-layout-check compact-clock-report compact-scan-flush compact-reset-x-check compact-views-check compact-shift-hold

# LAYOUT PICTURE
$(COMPACT_FLOW)/repair.png: $(COMPACT_FLOW)/repair.odb $(call stamp,scripts/layout_picture.py)
	PICTURE_DEF=$(COMPACT_FLOW)/repair.def PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/layout_picture.py > $(COMPACT_FLOW)/repair_png.log 2>&1

# SIGN-OFF OF THE DERIVATIVE
signoff-compact: $(TEI_SRC)/applied $(TEI_FLOW)/1_synth.v $(COMPACT_FLOW)/repair.gds compact-checks $(COMPACT_FLOW)/repair.png
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_ARGS)
