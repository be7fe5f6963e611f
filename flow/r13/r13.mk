# RELEASE 1.3: THE FUNCTION REPAIRS, LAID OUT ANEW
# Release 1.1's patched sources with eco/r13.patch applied in build/r13/src,
# synthesized with release 1.0's settings and implemented in release 1.0's
# outline in build/r13/flow. R13_DIR holds the settings and links to the
# stage scripts: release 1.0's, and the compact derivative's placement,
# repair and shift hold check.
R13_DIR     = flow/r13
R13_WORK    = build/r13
R13_SRC     = $(R13_WORK)/src
R13_FLOW    = $(R13_WORK)/flow
R13_CONFIG  = signoff/glasswort_fec_r13.toml
R13_VERILOG = $(patsubst rtl/%,$(R13_SRC)/rtl/%,$(FLOW_VERILOG))
R13_SYNTH   = $(R13_FLOW)/results/ihp-sg13g2/glasswort_fec/base/1_synth.odb
R13_COMMON  = $(R13_DIR)/settings.tcl $(R13_DIR)/corners.tcl constraints/func.sdc
R13_STAGE   = FLOW_WORK=$(R13_FLOW) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4
R13_CHECK   = FLOW_WORK=$(R13_FLOW) FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS=$(R13_DIR)/settings.tcl \
              CHECK_TARGETS=$(R13_DIR)/check_targets.tcl openroad -exit -no_init -threads 4

.PHONY: r13-src r13-bench r13-synth r13-place r13-check-floorplan r13-trial

# PATCHED SOURCES
r13-src: $(R13_SRC)/applied

$(R13_SRC)/applied: $(TEI_SRC)/applied $(call stamp,eco/r13.patch)
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r $(TEI_SRC)/rtl $(TEI_SRC)/tb $(TEI_SRC)/model $(TEI_SRC)/tests $(R13_SRC)/
	patch -p1 -s -d $(R13_SRC) < eco/r13.patch
	touch $@

r13-bench: $(R13_SRC)/applied
	signoff run $(R13_CONFIG) --only lock,design,bench --out build/signoff/r13_bench

# SYNTHESIS
# The inner make redoes synthesis only when the RTL's content changes, and
# the copies keep the results' dates, so a patch that changes only the
# bench or the model redoes no stage.
r13-synth: $(R13_SYNTH)

$(R13_SYNTH): $(R13_SRC)/applied
	$(MAKE) synth FLOW_WORK=$(R13_WORK)/synth FLOW_VERILOG="$(R13_VERILOG)"
	mkdir -p $(dir $@)
	cp -p $(R13_WORK)/synth/results/ihp-sg13g2/glasswort_fec/base/1_synth.odb $@
	cp -p $(R13_WORK)/synth/1_synth.v $(R13_FLOW)/1_synth.v

# STAGES
# r13_stage(stage, previous stage's database)
define r13_stage
$(R13_FLOW)/$(1).odb: $(2) $$(call stamp,$(R13_DIR)/$(1).tcl $(R13_COMMON))
	$$(R13_STAGE) $(R13_DIR)/$(1).tcl > $(R13_FLOW)/$(1).log 2>&1 \
	    || (tail -20 $(R13_FLOW)/$(1).log; exit 1)
endef
$(eval $(call r13_stage,floorplan,$(R13_SYNTH)))
$(eval $(call r13_stage,scan,$(R13_FLOW)/floorplan.odb))
$(eval $(call r13_stage,pdn,$(R13_FLOW)/scan.odb))
$(eval $(call r13_stage,gplace,$(R13_FLOW)/pdn.odb))
$(eval $(call r13_stage,place,$(R13_FLOW)/gplace.odb))

r13-place: $(R13_FLOW)/place.odb

r13-check-floorplan: $(R13_FLOW)/place.odb scripts/check_floorplan.tcl $(R13_DIR)/check_targets.tcl
	$(R13_CHECK) scripts/check_floorplan.tcl

# TRIAL GLOBAL ROUTE
r13-trial: $(R13_FLOW)/place.odb $(R13_DIR)/trial.tcl $(R13_DIR)/trial_picture.tcl
	$(R13_STAGE) $(R13_DIR)/trial.tcl > $(R13_FLOW)/trial.log 2>&1 \
	    || (tail -20 $(R13_FLOW)/trial.log; exit 1)
	FLOW_WORK=$(R13_FLOW) FLOW_SETTINGS=$(R13_DIR)/settings.tcl QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(R13_DIR)/trial_picture.tcl \
	    > $(R13_FLOW)/trial_picture.log 2>&1

# STAGES AFTER PLACEMENT
$(eval $(call r13_stage,stitch,$(R13_FLOW)/place.odb))
$(eval $(call r13_stage,cts,$(R13_FLOW)/stitch.odb))
$(eval $(call r13_stage,route,$(R13_FLOW)/cts.odb))
$(eval $(call r13_stage,fill,$(R13_FLOW)/route.odb))
$(eval $(call r13_stage,final,$(R13_FLOW)/fill.odb))

# REPAIR ON THE ROUTED DATABASE
$(R13_FLOW)/repair.odb: $(R13_FLOW)/final.odb $(call stamp,$(R13_DIR)/repair.tcl flow/tei_route.tcl $(R13_COMMON))
	$(R13_STAGE) $(R13_DIR)/repair.tcl > $(R13_FLOW)/repair.log 2>&1 \
	    || (tail -20 $(R13_FLOW)/repair.log; exit 1)

$(R13_FLOW)/repair.gds: $(R13_FLOW)/repair.odb $(call stamp,flow/gds.py)
	FLOW_WORK=$(R13_FLOW) $(PYTHON_EXE) flow/gds.py repair > $(R13_FLOW)/repair_gds.log 2>&1 \
	    || (tail -20 $(R13_FLOW)/repair_gds.log; exit 1)

.PHONY: r13-route r13-repair r13-gds
r13-route: $(R13_FLOW)/final.odb
r13-repair: $(R13_FLOW)/repair.odb
r13-gds: $(R13_FLOW)/repair.gds

# HAND-OFF VIEWS
# Release 1.1's script, one session for each mode and corner, into
# build/r13/flow/views_1.1.
R13_VIEWS = $(R13_FLOW)/views_1.1
R13_VIEW_RUN = FLOW_WORK=$(R13_FLOW) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4

.PHONY: r13-views
r13-views: $(R13_VIEWS)/glasswort_fec_shift_fast.lib

$(R13_VIEWS)/glasswort_fec_shift_fast.lib: $(R13_FLOW)/repair.gds $(call stamp,flow/tei_views.tcl scripts/liberty_fix.py constraints/func.sdc constraints/shift.sdc)
	for mode in func shift; do \
	    for corner in slow typ fast; do \
	        VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_STAGE=repair VIEW_PYTHON=$(LIBERTY_PYTHON) $(R13_VIEW_RUN) flow/tei_views.tcl \
	            > $(R13_FLOW)/views_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(R13_FLOW)/views_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done

# OWN CHECKS
R13_OWN = FLOW_WORK=$(R13_FLOW) FLOW_HOME=$(FLOW_HOME) CHECK_VIEW=repair openroad -exit -no_init -threads 4

.PHONY: r13-checks r13-shift-hold r13-layout-check r13-clock-report r13-scan-flush r13-reset-x-check r13-views-check signoff-r13

r13-layout-check: $(R13_FLOW)/repair.odb scripts/check_floorplan.tcl $(R13_DIR)/check_targets.tcl
	CHECK_VIEW=repair $(R13_CHECK) scripts/check_floorplan.tcl

r13-clock-report: $(R13_FLOW)/repair.odb $(R13_VIEWS)/glasswort_fec_shift_fast.lib scripts/clock_report.tcl
	$(R13_OWN) scripts/clock_report.tcl
	CHECK_PARASITICS=$(R13_VIEWS)/glasswort_fec_slow.spef $(R13_OWN) scripts/clock_report.tcl

r13-scan-flush: $(R13_FLOW)/repair.odb scripts/scan_flush
	scripts/scan_flush $(R13_FLOW)/repair.v --work $(R13_FLOW)/scan_flush

r13-reset-x-check: $(R13_FLOW)/repair.odb scripts/reset_x_check
	scripts/reset_x_check $(R13_FLOW)/repair.v --work $(R13_FLOW)/reset_x_check

r13-views-check: r13-views scripts/views_check.tcl scripts/liberty_fix.py
	for mode in func shift; do \
	    CHECK_VIEW=repair CHECK_MODE=$$mode CHECK_VIEWS=$(R13_VIEWS) CHECK_PYTHON=$(LIBERTY_PYTHON) CHECK_WORK=$(R13_FLOW)/views_check \
	        FLOW_WORK=$(R13_FLOW) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4 scripts/views_check.tcl || exit 1; \
	done

r13-shift-hold: $(R13_FLOW)/repair.odb $(R13_DIR)/shift_hold.tcl
	$(R13_OWN) $(R13_DIR)/shift_hold.tcl

r13-checks: r13-layout-check r13-clock-report r13-scan-flush r13-reset-x-check r13-views-check r13-shift-hold

# LAYOUT PICTURE
$(R13_FLOW)/repair.png: $(R13_FLOW)/repair.odb $(call stamp,scripts/layout_picture.py)
	PICTURE_DEF=$(R13_FLOW)/repair.def PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/layout_picture.py > $(R13_FLOW)/repair_png.log 2>&1

# SIGN-OFF
signoff-r13: $(R13_SRC)/applied $(R13_SYNTH) $(R13_FLOW)/repair.gds r13-checks $(R13_FLOW)/repair.png
	signoff run $(R13_CONFIG) $(SIGNOFF_ARGS)
