PYTHON_EXE   ?= python3
BACKEND_RUN   = FLOW_WORK=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 8
BACKEND_COMMON = flow/settings.tcl flow/corners.tcl constraints/func.sdc
SIGNOFF_VIEW  ?= eco

.PHONY: stitch cts route fill final gds eco views clock-report layout-check scan-flush reset-x-check views-check backend-checks power-sources

# STAGES AFTER PLACEMENT
stitch: $(FLOW_WORK)/stitch.odb

$(FLOW_WORK)/stitch.odb: $(FLOW_WORK)/place.odb $(call stamp,flow/stitch.tcl $(BACKEND_COMMON))
	$(BACKEND_RUN) flow/stitch.tcl > $(FLOW_WORK)/stitch.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/stitch.log; exit 1)

cts: $(FLOW_WORK)/cts.odb

$(FLOW_WORK)/cts.odb: $(FLOW_WORK)/stitch.odb $(call stamp,flow/cts.tcl $(BACKEND_COMMON))
	$(BACKEND_RUN) flow/cts.tcl > $(FLOW_WORK)/cts.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/cts.log; exit 1)

route: $(FLOW_WORK)/route.odb

$(FLOW_WORK)/route.odb: $(FLOW_WORK)/cts.odb $(call stamp,flow/route.tcl $(BACKEND_COMMON))
	$(BACKEND_RUN) flow/route.tcl > $(FLOW_WORK)/route.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/route.log; exit 1)

fill: $(FLOW_WORK)/fill.odb

$(FLOW_WORK)/fill.odb: $(FLOW_WORK)/route.odb $(call stamp,flow/fill.tcl)
	$(BACKEND_RUN) flow/fill.tcl > $(FLOW_WORK)/fill.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/fill.log; exit 1)

final: $(FLOW_WORK)/final.odb

$(FLOW_WORK)/final.odb: $(FLOW_WORK)/fill.odb $(call stamp,flow/final.tcl flow/corners.tcl)
	$(BACKEND_RUN) flow/final.tcl > $(FLOW_WORK)/final.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/final.log; exit 1)

gds: $(FLOW_WORK)/final.gds

$(FLOW_WORK)/final.gds: $(FLOW_WORK)/final.odb $(call stamp,flow/gds.py)
	FLOW_WORK=$(FLOW_WORK) $(PYTHON_EXE) flow/gds.py > $(FLOW_WORK)/gds.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/gds.log; exit 1)

# ECO ON THE ROUTED DATABASE
eco: $(FLOW_WORK)/eco.odb

$(FLOW_WORK)/eco.odb: $(FLOW_WORK)/final.odb $(call stamp,flow/eco.tcl $(BACKEND_COMMON))
	$(BACKEND_RUN) flow/eco.tcl > $(FLOW_WORK)/eco.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/eco.log; exit 1)

$(FLOW_WORK)/eco.gds: $(FLOW_WORK)/eco.odb $(call stamp,flow/gds.py)
	FLOW_WORK=$(FLOW_WORK) $(PYTHON_EXE) flow/gds.py eco > $(FLOW_WORK)/eco_gds.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/eco_gds.log; exit 1)

# HAND-OFF VIEWS
views: $(FLOW_WORK)/views/glasswort_fec_fast.lib

$(FLOW_WORK)/views/glasswort_fec_fast.lib: $(FLOW_WORK)/$(SIGNOFF_VIEW).gds $(call stamp,flow/views.tcl)
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_STAGE=$(SIGNOFF_VIEW) $(BACKEND_RUN) flow/views.tcl > $(FLOW_WORK)/views_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_WORK)/views_$$corner.log; exit 1; }; \
	done

# OWN CHECKS
# They judge the view that sign-off reads.

clock-report: $(FLOW_WORK)/$(SIGNOFF_VIEW).odb $(FLOW_WORK)/views/glasswort_fec_fast.lib scripts/clock_report.tcl
	CHECK_VIEW=$(SIGNOFF_VIEW) $(BACKEND_RUN) scripts/clock_report.tcl
	CHECK_VIEW=$(SIGNOFF_VIEW) CHECK_PARASITICS=$(FLOW_WORK)/views/glasswort_fec_slow.spef $(BACKEND_RUN) scripts/clock_report.tcl

layout-check: $(FLOW_WORK)/$(SIGNOFF_VIEW).odb scripts/check_floorplan.tcl
	CHECK_VIEW=$(SIGNOFF_VIEW) FLOW_WORK=$(FLOW_WORK) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

scan-flush: $(FLOW_WORK)/$(SIGNOFF_VIEW).odb scripts/scan_flush
	scripts/scan_flush $(FLOW_WORK)/$(SIGNOFF_VIEW).v --work $(FLOW_WORK)/scan_flush

reset-x-check: $(FLOW_WORK)/$(SIGNOFF_VIEW).odb scripts/reset_x_check
	scripts/reset_x_check $(FLOW_WORK)/$(SIGNOFF_VIEW).v --work $(FLOW_WORK)/reset_x_check

views-check: views scripts/views_check.tcl
	CHECK_VIEW=$(SIGNOFF_VIEW) CHECK_WORK=$(FLOW_WORK)/views_check FLOW_WORK=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads 4 scripts/views_check.tcl

backend-checks: layout-check clock-report scan-flush reset-x-check views-check

# FEED POINTS FOR THE DROP ANALYSIS
power-sources: $(FLOW_WORK)/pdn.odb scripts/power_sources.tcl
	FLOW_WORK=$(FLOW_WORK) openroad -exit -no_init scripts/power_sources.tcl

# LAYOUT PICTURE OF THE SIGNED-OFF VIEW
$(FLOW_WORK)/$(SIGNOFF_VIEW).png: $(FLOW_WORK)/$(SIGNOFF_VIEW).odb $(call stamp,scripts/layout_picture.py)
	PICTURE_DEF=$(FLOW_WORK)/$(SIGNOFF_VIEW).def PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/layout_picture.py > $(FLOW_WORK)/$(SIGNOFF_VIEW)_png.log 2>&1

# SURVIVOR READ PATHS
$(FLOW_WORK)/read_registers.png: $(FLOW_WORK)/$(SIGNOFF_VIEW).odb scripts/read_registers.tcl scripts/read_registers.py
	CHECK_VIEW=$(SIGNOFF_VIEW) FLOW_WORK=$(FLOW_WORK) openroad -exit -no_init scripts/read_registers.tcl
	FLOW_WORK=$(FLOW_WORK) PICTURE_PNG=$@ klayout -zz -r scripts/read_registers.py

read-registers: $(FLOW_WORK)/read_registers.png

.PHONY: read-registers
