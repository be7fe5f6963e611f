# RELEASE 1.1: THE TRANSPORT ERROR INDICATOR ECO
# The frozen sources are copied to build/tei/src and eco/tei.patch is applied
# there. The ECO's bench, coverage, mutants and reference synthesis run on
# that copy, and its stages on the signed database of release 1.0.
TEI_WORK    = build/tei
TEI_SRC     = $(TEI_WORK)/src
TEI_FLOW    = $(TEI_WORK)/flow
TEI_CONFIG  = signoff/glasswort_fec_tei.toml
TEI_FROZEN  = $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/*))
TEI_VERILOG = $(patsubst rtl/%,$(TEI_SRC)/rtl/%,$(FLOW_VERILOG))

.PHONY: tei-src tei-bench tei-synth

# PATCHED SOURCES
tei-src: $(TEI_SRC)/applied

$(TEI_SRC)/applied: $(call stamp,eco/tei.patch $(TEI_FROZEN))
	rm -rf $(TEI_SRC)
	mkdir -p $(TEI_SRC)
	cp -r rtl tb model tests $(TEI_SRC)/
	patch -p1 -s -d $(TEI_SRC) < eco/tei.patch
	touch $@

tei-bench: $(TEI_SRC)/applied
	signoff run $(TEI_CONFIG) --only lock,design,bench --out build/signoff/tei_bench

# REFERENCE NETLIST
# The patched RTL with release 1.0's synthesis settings, as the target of
# sign-off's equivalence check.
tei-synth: $(TEI_FLOW)/1_synth.v

$(TEI_FLOW)/1_synth.v: $(TEI_SRC)/applied
	$(MAKE) synth FLOW_WORK=$(TEI_FLOW) FLOW_VERILOG="$(TEI_VERILOG)"

# LOGIC OF THE DIFFERENCE
TEI_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(TEI_FLOW)/tei_logic_mapped.v: $(call stamp,eco/tei_logic.v eco/tei_logic.ys)
	mkdir -p $(TEI_FLOW)
	cp $(TEI_LIBERTY) $(TEI_FLOW)/tei_logic.lib
	yosys -q -l $(TEI_FLOW)/tei_logic.log -s eco/tei_logic.ys > /dev/null

# ECO STAGE ON RELEASE 1.0'S SIGNED DATABASE
TEI_STAGE = FLOW_WORK=$(TEI_FLOW) FLOW_HOME=$(FLOW_HOME) TEI_START=$(FLOW_WORK)/eco \
            TEI_REFERENCE=$(TEI_FLOW)/1_synth.v TEI_LOGIC=$(TEI_FLOW)/tei_logic_mapped.v \
            openroad -exit -no_init -threads 8

.PHONY: tei tei-gds
tei: $(TEI_FLOW)/tei.odb

$(TEI_FLOW)/tei.odb: $(FLOW_WORK)/eco.odb $(TEI_FLOW)/1_synth.v $(TEI_FLOW)/tei_logic_mapped.v \
                     $(call stamp,flow/tei.tcl flow/tei_route.tcl $(BACKEND_COMMON))
	$(TEI_STAGE) flow/tei.tcl > $(TEI_FLOW)/tei.log 2>&1 \
	    || (tail -20 $(TEI_FLOW)/tei.log; exit 1)

tei-gds: $(TEI_FLOW)/tei.gds

$(TEI_FLOW)/tei.gds: $(TEI_FLOW)/tei.odb $(call stamp,flow/gds.py)
	FLOW_WORK=$(TEI_FLOW) $(PYTHON_EXE) flow/gds.py tei > $(TEI_FLOW)/tei_gds.log 2>&1 \
	    || (tail -20 $(TEI_FLOW)/tei_gds.log; exit 1)

include eco/views.mk

# OWN CHECKS ON THE ECO
TEI_CHECK = FLOW_WORK=$(TEI_FLOW) FLOW_HOME=$(FLOW_HOME) CHECK_VIEW=tei openroad -exit -no_init -threads 4

.PHONY: tei-checks tei-layout-check tei-clock-report tei-scan-flush tei-reset-x-check signoff-tei

tei-layout-check: $(TEI_FLOW)/tei.odb scripts/check_floorplan.tcl
	$(TEI_CHECK) scripts/check_floorplan.tcl

tei-clock-report: $(TEI_FLOW)/tei.odb $(TEI_VIEWS)/glasswort_fec_shift_fast.lib scripts/clock_report.tcl
	$(TEI_CHECK) scripts/clock_report.tcl
	CHECK_PARASITICS=$(TEI_VIEWS)/glasswort_fec_slow.spef $(TEI_CHECK) scripts/clock_report.tcl

tei-scan-flush: $(TEI_FLOW)/tei.odb scripts/scan_flush
	scripts/scan_flush $(TEI_FLOW)/tei.v --work $(TEI_FLOW)/scan_flush

tei-reset-x-check: $(TEI_FLOW)/tei.odb scripts/reset_x_check
	scripts/reset_x_check $(TEI_FLOW)/tei.v --work $(TEI_FLOW)/reset_x_check

tei-checks: tei-layout-check tei-clock-report tei-scan-flush tei-reset-x-check tei-views-check

# LAYOUT PICTURE
$(TEI_FLOW)/tei.png: $(TEI_FLOW)/tei.odb $(call stamp,scripts/layout_picture.py)
	PICTURE_DEF=$(TEI_FLOW)/tei.def PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/layout_picture.py > $(TEI_FLOW)/tei_png.log 2>&1

# SIGN-OFF OF THE ECO
signoff-tei: $(TEI_SRC)/applied $(TEI_FLOW)/tei.gds tei-checks $(TEI_FLOW)/tei.png
	signoff run $(TEI_CONFIG) $(SIGNOFF_ARGS)

# ROUTE TRIAL
# The held-net route on release 1.0's database with four nets stripped of
# their wires, judged by sign-off's routing, parasitics and slack checks
# (run tei_route_trial). It writes build/flow/trial.odb.
.PHONY: tei-route-trial
tei-route-trial: $(FLOW_WORK)/eco.odb flow/tei_route_trial.tcl flow/tei_route.tcl
	$(BACKEND_RUN) flow/tei_route_trial.tcl > $(FLOW_WORK)/trial.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/trial.log; exit 1)
	signoff run $(CONFIG) -D view=trial --only routing,parasitics,slack -j 6 --out build/signoff/trial
