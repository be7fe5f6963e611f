# RELEASES LAID OUT ANEW FROM PATCHED SOURCES
# release_rules(name, PREFIX, base, patch, folder) gives the make rules of a
# release whose sources are a copy of the base release's patched sources,
# the variable named by base (such as TEI_SRC), with the patch applied in
# build/NAME/src. They are synthesized with release 1.0's settings and
# implemented in release 1.0's outline in build/NAME/flow, with the settings
# and stage scripts in the folder: release 1.0's stages, and the compact
# derivative's placement, repair and shift hold check. The targets are
# NAME-src, NAME-bench, NAME-synth, NAME-place, NAME-check-floorplan,
# NAME-trial, NAME-route, NAME-repair, NAME-gds, NAME-views, NAME-checks,
# signoff-NAME, ci-function-NAME and ci-flow-NAME; the variables PREFIX_SRC, PREFIX_FLOW, PREFIX_CONFIG and so
# on. release_stages(PREFIX) then gives the stage rules.

define release_rules
$(2)_DIR     = $(5)
$(2)_WORK    = build/$(1)
$(2)_SRC     = $$($(2)_WORK)/src
$(2)_FLOW    = $$($(2)_WORK)/flow
$(2)_CONFIG  = signoff/glasswort_fec_$(1).toml
$(2)_VERILOG = $$(patsubst rtl/%,$$($(2)_SRC)/rtl/%,$$(FLOW_VERILOG))
$(2)_SYNTH   = $$($(2)_FLOW)/results/ihp-sg13g2/glasswort_fec/base/1_synth.odb
$(2)_COMMON  = $$($(2)_DIR)/settings.tcl $$($(2)_DIR)/corners.tcl constraints/func.sdc
$(2)_STAGE   = FLOW_WORK=$$($(2)_FLOW) FLOW_HOME=$$(FLOW_HOME) openroad -exit -no_init -threads 4
$(2)_CHECK   = FLOW_WORK=$$($(2)_FLOW) FLOW_HOME=$$(FLOW_HOME) FLOW_SETTINGS=$$($(2)_DIR)/settings.tcl \
               CHECK_TARGETS=$$($(2)_DIR)/check_targets.tcl openroad -exit -no_init -threads 4

.PHONY: $(1)-src $(1)-bench $(1)-synth $(1)-place $(1)-check-floorplan $(1)-trial

# PATCHED SOURCES
$(1)-src: $$($(2)_SRC)/applied

$$($(2)_SRC)/applied: $$($(3))/applied $$(call stamp,$(4))
	rm -rf $$($(2)_SRC)
	mkdir -p $$($(2)_SRC)
	cp -r $$($(3))/rtl $$($(3))/tb $$($(3))/model $$($(3))/tests $$($(2)_SRC)/
	patch -p1 -s -d $$($(2)_SRC) < $(4)
	touch $$@

$(1)-bench: $$($(2)_SRC)/applied
	signoff run $$($(2)_CONFIG) --only lock,design,bench --out build/signoff/$(1)_bench

# SYNTHESIS
# The inner make redoes synthesis only when the RTL's content changes, and
# the copies keep the results' dates, so a patch that changes only the
# bench or the model redoes no stage.
$(1)-synth: $$($(2)_SYNTH)

$$($(2)_SYNTH): $$($(2)_SRC)/applied
	$$(MAKE) synth FLOW_WORK=$$($(2)_WORK)/synth FLOW_VERILOG="$$($(2)_VERILOG)"
	mkdir -p $$(dir $$@)
	cp -p $$($(2)_WORK)/synth/results/ihp-sg13g2/glasswort_fec/base/1_synth.odb $$@
	cp -p $$($(2)_WORK)/synth/1_synth.v $$($(2)_FLOW)/1_synth.v

$(1)-place: $$($(2)_FLOW)/place.odb

$(1)-check-floorplan: $$($(2)_FLOW)/place.odb scripts/check_floorplan.tcl $$($(2)_DIR)/check_targets.tcl
	$$($(2)_CHECK) scripts/check_floorplan.tcl

# TRIAL GLOBAL ROUTE
$(1)-trial: $$($(2)_FLOW)/place.odb $$($(2)_DIR)/trial.tcl $$($(2)_DIR)/trial_picture.tcl
	$$($(2)_STAGE) $$($(2)_DIR)/trial.tcl > $$($(2)_FLOW)/trial.log 2>&1 \
	    || (tail -20 $$($(2)_FLOW)/trial.log; exit 1)
	FLOW_WORK=$$($(2)_FLOW) FLOW_SETTINGS=$$($(2)_DIR)/settings.tcl QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $$($(2)_DIR)/trial_picture.tcl \
	    > $$($(2)_FLOW)/trial_picture.log 2>&1

# REPAIR ON THE ROUTED DATABASE
$$($(2)_FLOW)/repair.odb: $$($(2)_FLOW)/final.odb $$(call stamp,$$($(2)_DIR)/repair.tcl flow/tei_route.tcl $$($(2)_COMMON))
	$$($(2)_STAGE) $$($(2)_DIR)/repair.tcl > $$($(2)_FLOW)/repair.log 2>&1 \
	    || (tail -20 $$($(2)_FLOW)/repair.log; exit 1)

$$($(2)_FLOW)/repair.gds: $$($(2)_FLOW)/repair.odb $$(call stamp,flow/gds.py)
	FLOW_WORK=$$($(2)_FLOW) $$(PYTHON_EXE) flow/gds.py repair > $$($(2)_FLOW)/repair_gds.log 2>&1 \
	    || (tail -20 $$($(2)_FLOW)/repair_gds.log; exit 1)

.PHONY: $(1)-route $(1)-repair $(1)-gds
$(1)-route: $$($(2)_FLOW)/final.odb
$(1)-repair: $$($(2)_FLOW)/repair.odb
$(1)-gds: $$($(2)_FLOW)/repair.gds

# HAND-OFF VIEWS
# Release 1.1's script, one session for each mode and corner, into
# build/NAME/flow/views_1.1.
$(2)_VIEWS = $$($(2)_FLOW)/views_1.1
$(2)_VIEW_RUN = FLOW_WORK=$$($(2)_FLOW) FLOW_HOME=$$(FLOW_HOME) openroad -exit -no_init -threads 4

.PHONY: $(1)-views
$(1)-views: $$($(2)_VIEWS)/glasswort_fec_shift_fast.lib

$$($(2)_VIEWS)/glasswort_fec_shift_fast.lib: $$($(2)_FLOW)/repair.gds $$(call stamp,flow/tei_views.tcl scripts/liberty_fix.py constraints/func.sdc constraints/shift.sdc)
	for mode in func shift; do \
	    for corner in slow typ fast; do \
	        VIEW_MODE=$$$$mode VIEW_CORNER=$$$$corner VIEW_STAGE=repair VIEW_PYTHON=$$(LIBERTY_PYTHON) $$($(2)_VIEW_RUN) flow/tei_views.tcl \
	            > $$($(2)_FLOW)/views_$$$${mode}_$$$$corner.log 2>&1 \
	            || { tail -20 $$($(2)_FLOW)/views_$$$${mode}_$$$$corner.log; exit 1; }; \
	    done; \
	done

# OWN CHECKS
$(2)_OWN = FLOW_WORK=$$($(2)_FLOW) FLOW_HOME=$$(FLOW_HOME) CHECK_VIEW=repair openroad -exit -no_init -threads 4

.PHONY: $(1)-checks $(1)-shift-hold $(1)-layout-check $(1)-clock-report $(1)-scan-flush $(1)-reset-x-check $(1)-views-check signoff-$(1)

$(1)-layout-check: $$($(2)_FLOW)/repair.odb scripts/check_floorplan.tcl $$($(2)_DIR)/check_targets.tcl
	CHECK_VIEW=repair $$($(2)_CHECK) scripts/check_floorplan.tcl

$(1)-clock-report: $$($(2)_FLOW)/repair.odb $$($(2)_VIEWS)/glasswort_fec_shift_fast.lib scripts/clock_report.tcl
	$$($(2)_OWN) scripts/clock_report.tcl
	CHECK_PARASITICS=$$($(2)_VIEWS)/glasswort_fec_slow.spef $$($(2)_OWN) scripts/clock_report.tcl

$(1)-scan-flush: $$($(2)_FLOW)/repair.odb scripts/scan_flush
	scripts/scan_flush $$($(2)_FLOW)/repair.v --work $$($(2)_FLOW)/scan_flush

$(1)-reset-x-check: $$($(2)_FLOW)/repair.odb scripts/reset_x_check
	scripts/reset_x_check $$($(2)_FLOW)/repair.v --work $$($(2)_FLOW)/reset_x_check

$(1)-views-check: $(1)-views scripts/views_check.tcl scripts/liberty_fix.py
	for mode in func shift; do \
	    CHECK_VIEW=repair CHECK_MODE=$$$$mode CHECK_VIEWS=$$($(2)_VIEWS) CHECK_PYTHON=$$(LIBERTY_PYTHON) CHECK_WORK=$$($(2)_FLOW)/views_check \
	        FLOW_WORK=$$($(2)_FLOW) FLOW_HOME=$$(FLOW_HOME) openroad -exit -no_init -threads 4 scripts/views_check.tcl || exit 1; \
	done

$(1)-shift-hold: $$($(2)_FLOW)/repair.odb $$($(2)_DIR)/shift_hold.tcl
	$$($(2)_OWN) $$($(2)_DIR)/shift_hold.tcl

$(1)-checks: $(1)-layout-check $(1)-clock-report $(1)-scan-flush $(1)-reset-x-check $(1)-views-check $(1)-shift-hold

# LAYOUT PICTURE
$$($(2)_FLOW)/repair.png: $$($(2)_FLOW)/repair.odb $$(call stamp,scripts/layout_picture.py)
	PICTURE_DEF=$$($(2)_FLOW)/repair.def PICTURE_PNG=$$@ PICTURE_LEFS="$$(PICTURE_LEFS)" klayout -zz -r scripts/layout_picture.py > $$($(2)_FLOW)/repair_png.log 2>&1

# SIGN-OFF
signoff-$(1): $$($(2)_SRC)/applied $$($(2)_SYNTH) $$($(2)_FLOW)/repair.gds $(1)-checks $$($(2)_FLOW)/repair.png
	signoff run $$($(2)_CONFIG) $$(SIGNOFF_ARGS)

# CONTINUOUS INTEGRATION
.PHONY: ci-function-$(1) ci-flow-$(1)
ci-function-$(1): $(1)-src
	$$(CI_NICE) signoff run $$($(2)_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/$(1)_function

ci-flow-$(1): $(1)-place $(1)-check-floorplan
	signoff run $$($(2)_CONFIG) --early $$($(2)_FLOW)/place.odb --out build/signoff/$(1)_early
endef

# STAGES
# release_stage(PREFIX, stage, previous stage's database)
define release_stage
$$($(1)_FLOW)/$(2).odb: $(3) $$(call stamp,$$($(1)_DIR)/$(2).tcl $$($(1)_COMMON))
	$$($(1)_STAGE) $$($(1)_DIR)/$(2).tcl > $$($(1)_FLOW)/$(2).log 2>&1 \
	    || (tail -20 $$($(1)_FLOW)/$(2).log; exit 1)
endef

# Each stage after the one before it, floorplan after synthesis.
RELEASE_STAGES = floorplan:synth scan:floorplan pdn:scan gplace:pdn place:gplace stitch:place cts:stitch \
                 route:cts fill:route final:fill
release_previous = $(if $(filter synth,$(2)),$($(1)_SYNTH),$($(1)_FLOW)/$(2).odb)
release_stages = $(foreach pair,$(RELEASE_STAGES),$(eval $(call release_stage,$(1),$(word 1,$(subst :, ,$(pair))),$(call release_previous,$(1),$(word 2,$(subst :, ,$(pair)))))))
