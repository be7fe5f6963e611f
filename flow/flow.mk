FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= build/flow
FLOW_VERILOG ?= $(sort $(wildcard rtl/*.v))
FLOW_SYNTH    = $(FLOW_WORK)/results/ihp-sg13g2/glasswort_fec/base/1_synth.odb
FLOW_STAGE    = FLOW_WORK=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4
FLOW_COMMON   = flow/settings.tcl flow/corners.tcl constraints/func.sdc

.PHONY: synth floorplan scan pdn place check-floorplan stamp-check
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage is redone when an input's content changes, not its date. Each
# source input stands behind a checksum file that is rewritten only when
# the checksum differs, and make reads the stamp's unchanged date.
STAMPS = $(FLOW_WORK)/stamps
stamp  = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: stamp-check
	@mkdir -p $(dir $@)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth: $(FLOW_SYNTH)

$(FLOW_SYNTH): $(call stamp,flow/config.mk constraints/func.sdc $(FLOW_VERILOG))
	mkdir -p $(FLOW_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
	    VERILOG_FILES="$(abspath $(FLOW_VERILOG))" synth > $(FLOW_WORK)/synth.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/synth.log; exit 1)
	cp $(dir $(FLOW_SYNTH))1_2_yosys.v $(FLOW_WORK)/1_synth.v

# OWN STAGES
floorplan: $(FLOW_WORK)/floorplan.odb

$(FLOW_WORK)/floorplan.odb: $(FLOW_SYNTH) $(call stamp,flow/floorplan.tcl $(FLOW_COMMON))
	$(FLOW_STAGE) flow/floorplan.tcl > $(FLOW_WORK)/floorplan.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/floorplan.log; exit 1)

scan: $(FLOW_WORK)/scan.odb

$(FLOW_WORK)/scan.odb: $(FLOW_WORK)/floorplan.odb $(call stamp,flow/scan.tcl $(FLOW_COMMON))
	$(FLOW_STAGE) flow/scan.tcl > $(FLOW_WORK)/scan.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/scan.log; exit 1)

pdn: $(FLOW_WORK)/pdn.odb

$(FLOW_WORK)/pdn.odb: $(FLOW_WORK)/scan.odb $(call stamp,flow/pdn.tcl $(FLOW_COMMON))
	$(FLOW_STAGE) flow/pdn.tcl > $(FLOW_WORK)/pdn.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/pdn.log; exit 1)

place: $(FLOW_WORK)/place.odb

$(FLOW_WORK)/place.odb: $(FLOW_WORK)/pdn.odb $(call stamp,flow/place.tcl $(FLOW_COMMON))
	$(FLOW_STAGE) flow/place.tcl > $(FLOW_WORK)/place.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/place.log; exit 1)

# CHECKS
check-floorplan: $(FLOW_WORK)/place.odb scripts/check_floorplan.tcl
	FLOW_WORK=$(FLOW_WORK) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# LAYOUT PICTURE
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(foreach size,64x64 256x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

$(FLOW_WORK)/place.def: $(FLOW_WORK)/place.odb
	echo "read_db $(FLOW_WORK)/place.odb; write_def $@" | openroad -exit -no_init > $(FLOW_WORK)/place_def.log 2>&1

$(FLOW_WORK)/place.png: $(FLOW_WORK)/place.def $(call stamp,scripts/layout_picture.py)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/layout_picture.py > $(FLOW_WORK)/place_png.log 2>&1

picture-place: $(FLOW_WORK)/place.png

.PHONY: picture-place
