# RELEASE 1.1 HAND-OFF VIEWS
# One session for each mode and corner on the ECO stage's database. The
# openroad wrapper puts the system Python first on PATH, so the sessions
# get the interpreter that carries liberty-parser by its full path.
TEI_VIEWS      = $(TEI_FLOW)/views_1.1
LIBERTY_PYTHON ?= $(shell $(PYTHON) -c 'import sys; print(sys.executable)')
TEI_VIEW_RUN   = FLOW_WORK=$(TEI_FLOW) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4

.PHONY: tei-views tei-views-check

tei-views: $(TEI_VIEWS)/glasswort_fec_shift_fast.lib

$(TEI_VIEWS)/glasswort_fec_shift_fast.lib: $(TEI_FLOW)/tei.gds $(call stamp,flow/tei_views.tcl scripts/liberty_fix.py constraints/func.sdc constraints/shift.sdc)
	for mode in func shift; do \
	    for corner in slow typ fast; do \
	        VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_STAGE=tei VIEW_PYTHON=$(LIBERTY_PYTHON) $(TEI_VIEW_RUN) flow/tei_views.tcl \
	            > $(TEI_FLOW)/views_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(TEI_FLOW)/views_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done

# OWN CHECK OF THE VIEWS
tei-views-check: tei-views scripts/views_check.tcl scripts/liberty_fix.py
	for mode in func shift; do \
	    CHECK_VIEW=tei CHECK_MODE=$$mode CHECK_VIEWS=$(TEI_VIEWS) CHECK_PYTHON=$(LIBERTY_PYTHON) CHECK_WORK=$(TEI_FLOW)/views_check \
	        FLOW_WORK=$(TEI_FLOW) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4 scripts/views_check.tcl || exit 1; \
	done
