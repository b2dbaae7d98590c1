LEVEL ?= ldpc_partition
THREADS ?= 4
RTL ?= rtl

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/$(LEVEL)
KIT := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# sources by level
ifeq ($(LEVEL),ldpc_partition)
RTL_FILES := $(sort $(wildcard $(ROOT)/$(RTL)/common/*.v $(ROOT)/$(RTL)/partition/*.v))
BLACKBOX_FILES :=
MACROS := fakeregfile_128x64 fakeram7_64x256 fakeram_256x128
BLOCK_VIEWS :=
else ifeq ($(LEVEL),ldpc_top)
RTL_FILES := $(sort $(wildcard $(ROOT)/$(RTL)/common/*.v $(ROOT)/$(RTL)/top/*.v))
BLACKBOX_FILES := $(ROOT)/$(RTL)/partition/ldpc_partition.v
MACROS := fakeram7_256x256 fakeram7_256x32 fakeram7_64x256
BLOCK_VIEWS := $(ROOT)/build/ldpc_partition/views/ldpc_partition.lef $(ROOT)/build/ldpc_partition/views_ideal/ldpc_partition_slow.lib \
  $(ROOT)/build/ldpc_partition/views/ldpc_partition_slow.lib $(ROOT)/build/ldpc_partition/views/ldpc_partition_fast.lib
else
$(error LEVEL is ldpc_partition or ldpc_top)
endif
SDC := flow/sdc/$(LEVEL)_func.sdc

# kit views, unpacked at run time, one folder a corner
corner_libs = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120 INVBUF_$(vt)VT_$(1)_nldm_220122 OA_$(vt)VT_$(1)_nldm_211120 SIMPLE_$(vt)VT_$(1)_nldm_211120 SEQ_$(vt)VT_$(1)_nldm_220123,asap7sc7p5t_$(group).lib))
CELL_LIBS := $(call corner_libs,SS)
LIBS := $(addprefix $(BUILD)/lib/,$(CELL_LIBS) $(addsuffix .lib,$(MACROS)))
TYPICAL_LIBS := $(addprefix $(BUILD)/lib_typical/,$(call corner_libs,TT) $(addsuffix .lib,$(MACROS)))
FAST_LIBS := $(addprefix $(BUILD)/lib_fast/,$(call corner_libs,FF) $(addsuffix .lib,$(MACROS)))

# rounds of the post-route ECO stage at most (flow/eco.tcl); a round that
# finds nothing failing ends them. ECO_FIRST_ROUND, with ECO_INPUT naming the
# round before it, resumes the rounds from that round's database. Four at
# both levels: the top's run T13 read setup -51.3, -5.9 and -1.9 ps after
# its first three rounds (the stage's clock balancing ran from the third).
ECO_ROUNDS ?= 4
ECO_FIRST_ROUND ?= 1
export ECO_ROUNDS ECO_FIRST_ROUND

relative = $(patsubst $(ROOT)/%,%,$(1))
export LEVEL THREADS
export RTL_FILES := $(call relative,$(RTL_FILES))
export BLACKBOX_FILES := $(call relative,$(BLACKBOX_FILES))
export MACROS
export SDC

# Views come from the latest stage whose database exists when make starts,
# so a clean build that is to stop at global placement, as continuous
# integration does, names VIEW_STAGE=gpl.
VIEW_STAGE ?= $(if $(wildcard $(BUILD)/final.odb),final,$(if $(wildcard $(BUILD)/cts.odb),cts,$(if $(wildcard $(BUILD)/placed.odb),placed,$(if $(wildcard $(BUILD)/gpl.odb),gpl,placed))))
VIEWS := $(BUILD)/views/$(LEVEL).lef $(foreach corner,slow typical fast,$(BUILD)/views/$(LEVEL)_$(corner).lib $(BUILD)/views/$(LEVEL)_$(corner).arrival)

.PHONY: all synth floorplan macros pins pdn gpl place scan cts grt routed route gds check views views-ideal handoff picture routed-picture clean FORCE
.DELETE_ON_ERROR:
all: place check

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
macros: $(BUILD)/macros.odb
pins: $(BUILD)/pins.odb
pdn: $(BUILD)/pdn.odb
gpl: $(BUILD)/gpl.odb
place: $(BUILD)/placed.odb
scan: $(BUILD)/scan.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
routed: $(BUILD)/routed.odb
route: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(VIEWS)

$(BUILD)/lib $(BUILD)/lib_typical $(BUILD)/lib_fast:
	mkdir -p $@

$(BUILD)/lib/%.lib: $(KIT)/lib/NLDM/%.lib.gz | $(BUILD)/lib
	gunzip -c $< > $@

$(BUILD)/lib/%.lib: $(KIT)/lib/NLDM/%.lib | $(BUILD)/lib
	cp $< $@

$(BUILD)/lib_typical/%.lib: $(KIT)/lib/NLDM/%.lib.gz | $(BUILD)/lib_typical
	gunzip -c $< > $@

$(BUILD)/lib_typical/%.lib: $(KIT)/lib/NLDM/%.lib | $(BUILD)/lib_typical
	cp $< $@

$(BUILD)/lib_fast/%.lib: $(KIT)/lib/NLDM/%.lib.gz | $(BUILD)/lib_fast
	gunzip -c $< > $@

$(BUILD)/lib_fast/%.lib: $(KIT)/lib/NLDM/%.lib | $(BUILD)/lib_fast
	cp $< $@

# A stage's signature holds the content of its inputs and settings, and is
# rewritten only when that changes, so a touched but unchanged file reruns nothing.
# Scripts count as this level runs them (flow/level_text.tcl), so an edit in
# the other level's branch of a shared script rebuilds nothing here.
define signature
	@mkdir -p $(@D)
	@cd $(ROOT) && { cat flow/level_text.tcl && for file in $(call relative,$(1)); do \
	    case $$file in *.tcl) tclsh flow/level_text.tcl $(LEVEL) $$file || exit 1;; *) echo $$file && cat $$file || exit 1;; esac; \
	  done && echo '$(2)'; } > $@.text
	@sha256sum < $@.text > $@.new && rm $@.text
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS := $(RTL_FILES) $(BLACKBOX_FILES) $(ROOT)/flow/synth.tcl $(ROOT)/flow/select_map.v
$(BUILD)/synth.sig: FORCE
	$(call signature,$(SYNTH_INPUTS),$(CELL_LIBS) $(MACROS))

$(BUILD)/synth.v: $(BUILD)/synth.sig $(LIBS)
	cd $(ROOT) && yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl
	@awk '$$3 ~ /_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	  END { printf "synth: %d kit cells, SLVT %.1f%%\n", cells, 100 * slvt / cells; exit (slvt >= 0.32 * cells) }' $(BUILD)/synth_cells.rpt || (rm -f $@; false)

# The partition's views are read at every stage of the top and rewritten at
# every stage of the partition. Their content is part of the floorplan's
# signature, so the top is rebuilt from its floorplan whenever the abstract or
# a timing view changes, and the layout always carries the abstract that is
# handed off with it. A clean build makes the partition's final views first.
$(BUILD)/floorplan.sig: FORCE | $(BLOCK_VIEWS)
	$(call signature,$(ROOT)/flow/floorplan.tcl $(ROOT)/flow/scan_swap.tcl $(ROOT)/flow/kit.tcl $(ROOT)/$(SDC) $(BLOCK_VIEWS),$(MACROS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sig $(BUILD)/synth.v | $(BLOCK_VIEWS)
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/pins.sig: FORCE
	$(call signature,$(ROOT)/flow/pins.tcl,)

$(BUILD)/pins.odb: $(BUILD)/pins.sig $(BUILD)/macros.odb
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/pins.log flow/pins.tcl

$(BUILD)/macros.sig: FORCE
	$(call signature,$(ROOT)/flow/macros.tcl,)

$(BUILD)/macros.odb: $(BUILD)/macros.sig $(BUILD)/floorplan.odb
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/macros.log flow/macros.tcl

$(BUILD)/pdn.sig: FORCE
	$(call signature,$(ROOT)/flow/pdn.tcl,)

$(BUILD)/pdn.odb: $(BUILD)/pdn.sig $(BUILD)/pins.odb
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

# Global placement fails on a name in the SDC that matches nothing, an
# unconstrained endpoint, an illegal macro and an unconnected supply.
$(BUILD)/gpl.sig: FORCE
	$(call signature,$(ROOT)/flow/gpl.tcl $(ROOT)/flow/port_group.tcl $(ROOT)/flow/kit.tcl $(ROOT)/$(SDC),)

$(BUILD)/gpl.odb: $(BUILD)/gpl.sig $(BUILD)/pdn.odb $(LIBS)
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/gpl.log flow/gpl.tcl

# The output stage, crossbar pull and select tree scripts run at the top only (flow/place.tcl).
PLACE_TOP_SCRIPTS := $(if $(filter ldpc_top,$(LEVEL)),$(ROOT)/flow/output_stage.tcl $(ROOT)/flow/hub_pull.tcl $(ROOT)/flow/select_trees.tcl)
$(BUILD)/place.sig: FORCE
	$(call signature,$(ROOT)/flow/place.tcl $(ROOT)/flow/port_group.tcl $(ROOT)/flow/fanout_tree.tcl $(ROOT)/flow/vt_swap.tcl $(ROOT)/flow/kit.tcl $(PLACE_TOP_SCRIPTS) $(ROOT)/$(SDC),)

$(BUILD)/placed.odb: $(BUILD)/place.sig $(BUILD)/gpl.odb $(LIBS)
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/place.log flow/place.tcl

# Scan chains are stitched by location on the placed design.
$(BUILD)/scan.sig: FORCE
	$(call signature,$(ROOT)/flow/scan_stitch.tcl $(ROOT)/flow/kit.tcl,)

$(BUILD)/scan.odb: $(BUILD)/scan.sig $(BUILD)/placed.odb $(LIBS)
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/scan.log flow/scan_stitch.tcl

# From the clock tree on, both the slow and the fast corner are loaded.
# The clock taps, port leaf and bulk flavour swap scripts run at the top only, so they are left
# out of the partition's signature.
# The top balances its tree against the partition's mean register arrival
# at SS, written beside the partition's slow view.
CTS_TOP_SCRIPTS := $(if $(filter ldpc_top,$(LEVEL)),$(ROOT)/flow/clock_taps.tcl $(ROOT)/flow/clock_ports.tcl $(ROOT)/flow/vt_swap_bulk.tcl)
CTS_BLOCK_INPUTS := $(if $(filter ldpc_top,$(LEVEL)),$(ROOT)/build/ldpc_partition/views/ldpc_partition_slow.arrival)
$(BUILD)/cts.sig: FORCE | $(CTS_BLOCK_INPUTS)
	$(call signature,$(ROOT)/flow/cts.tcl $(ROOT)/flow/cts_partitions.tcl $(CTS_TOP_SCRIPTS) $(CTS_BLOCK_INPUTS) $(ROOT)/flow/port_buffers.tcl $(ROOT)/flow/clock_leaves.tcl $(ROOT)/flow/scan_leaves.tcl $(ROOT)/flow/corners.tcl $(ROOT)/$(SDC),)

$(BUILD)/cts.odb: $(BUILD)/cts.sig $(BUILD)/scan.odb $(LIBS) $(FAST_LIBS)
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl

$(BUILD)/grt.sig: FORCE
	$(call signature,$(ROOT)/flow/grt.tcl $(ROOT)/flow/corners.tcl $(ROOT)/$(SDC),)

$(BUILD)/grt.odb: $(BUILD)/grt.sig $(BUILD)/cts.odb
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/grt.log flow/grt.tcl

$(BUILD)/route.sig: FORCE
	$(call signature,$(ROOT)/flow/drt.tcl $(ROOT)/flow/corners.tcl,)

$(BUILD)/routed.odb: $(BUILD)/route.sig $(BUILD)/grt.odb
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/route.log flow/drt.tcl

# timing repair on the routed database (ECO), fill and the final database
$(BUILD)/eco.sig: FORCE
	$(call signature,$(ROOT)/flow/eco.tcl $(ROOT)/flow/extract.tcl $(ROOT)/flow/clock_leaves.tcl $(ROOT)/flow/corners.tcl $(ROOT)/$(SDC),$(ECO_ROUNDS) $(ECO_FIRST_ROUND) $(ECO_GLOBAL) $(ECO_INPUT) $(DRT_PASSES))

$(BUILD)/final.odb: $(BUILD)/eco.sig $(BUILD)/routed.odb
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/eco.log flow/eco.tcl

# GDS from the routed DEF, with the kit's cell layouts merged in
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
GDS_FILES := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(if $(BLOCK_VIEWS),$(ROOT)/build/ldpc_partition/final.gds)

$(BUILD)/final.gds: $(ROOT)/flow/gds.py $(BUILD)/final.odb $(GDS_FILES)
	klayout -zz -r $(ROOT)/flow/gds.py -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd def_file=$(BUILD)/final.def \
	  -rd lefs="$(KIT_LEFS) $(filter %.lef,$(BLOCK_VIEWS))" -rd gds_files="$(GDS_FILES)" -rd top=$(LEVEL) -rd out=$@

# The floorplan check reads the placed database when it is newer than the
# global placement, else the global placement, so that 'gpl check' checks
# what continuous integration builds.
check: $(BUILD)/gpl.odb
	cd $(ROOT) && CHECK_STAGE=$$(test $(BUILD)/placed.odb -nt $(BUILD)/gpl.odb && echo placed || echo gpl) \
	  $(OPENROAD) -log $(BUILD)/check_floorplan.log flow/check_floorplan.tcl

# Each corner's timing view is written in a session of its own, since with
# several corners loaded every view gets the slow clock-to-output. The
# abstract comes with the slow view.
$(BUILD)/views/$(LEVEL).lef $(BUILD)/views/$(LEVEL)_slow.lib $(BUILD)/views/$(LEVEL)_slow.arrival &: $(ROOT)/flow/views.tcl $(ROOT)/$(SDC) $(BUILD)/$(VIEW_STAGE).odb $(LIBS)
	cd $(ROOT) && CORNER=slow VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) -log $(BUILD)/views_slow.log flow/views.tcl

$(BUILD)/views/$(LEVEL)_typical.lib $(BUILD)/views/$(LEVEL)_typical.arrival &: $(ROOT)/flow/views.tcl $(ROOT)/$(SDC) $(BUILD)/$(VIEW_STAGE).odb $(TYPICAL_LIBS)
	cd $(ROOT) && CORNER=typical VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) -log $(BUILD)/views_typical.log flow/views.tcl

$(BUILD)/views/$(LEVEL)_fast.lib $(BUILD)/views/$(LEVEL)_fast.arrival &: $(ROOT)/flow/views.tcl $(ROOT)/$(SDC) $(BUILD)/$(VIEW_STAGE).odb $(FAST_LIBS)
	cd $(ROOT) && CORNER=fast VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) -log $(BUILD)/views_fast.log flow/views.tcl

# Hand-off views of the routed level. The constraints of each mode are
# written out resolved against the level's clock tree, and a manifest names
# the run and the commit of every file.
RUN ?=
HANDOFF := $(BUILD)/handoff
HANDOFF_SDC := $(foreach mode,func shift,$(BUILD)/handoff_sdc/$(LEVEL)_$(mode).sdc)

$(BUILD)/handoff_sdc/$(LEVEL)_%.sdc: $(ROOT)/flow/handoff_sdc.tcl $(ROOT)/flow/sdc/$(LEVEL)_%.sdc $(BUILD)/final.odb $(BUILD)/views/$(LEVEL).lef $(LIBS) | $(BLOCK_VIEWS)
	cd $(ROOT) && MODE=$* $(OPENROAD) -log $(BUILD)/handoff_sdc_$*.log flow/handoff_sdc.tcl

handoff: $(BUILD)/final.gds $(VIEWS) $(HANDOFF_SDC)
	@test "$(VIEW_STAGE)" = final || (echo "handoff: views are from the $(VIEW_STAGE) stage, not the routed one"; false)
	@test -n "$(RUN)" || (echo "handoff: name the run that built $(LEVEL), as in RUN=P8"; false)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(BUILD)/final.v $(VIEWS) $(BUILD)/views/$(LEVEL).spef $(HANDOFF_SDC) $(HANDOFF)/
	commit=$$(git -C $(ROOT) rev-parse HEAD) && \
	  if [ -n "$$(git -C $(ROOT) status --porcelain --untracked-files=no)" ]; then commit="$$commit with local changes"; fi && \
	  cd $(HANDOFF) && for file in *; do \
	    echo "$$file run $(RUN) commit $$commit sha256 $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	  done > ../handoff.manifest && mv ../handoff.manifest MANIFEST
	cat $(HANDOFF)/MANIFEST

# the ideal-clock view of the placed level, for the top's placement
views-ideal: $(BUILD)/views_ideal/$(LEVEL)_slow.lib

$(BUILD)/views_ideal/$(LEVEL)_slow.lib: $(ROOT)/flow/views.tcl $(ROOT)/$(SDC) $(BUILD)/placed.odb $(LIBS)
	cd $(ROOT) && CORNER=slow VIEW_STAGE=placed VIEW_DIR=views_ideal $(OPENROAD) -log $(BUILD)/views_ideal.log flow/views.tcl

# layout picture of the placed level, from a DEF and the kit's LEFs
PICTURE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef) $(filter %.lef,$(BLOCK_VIEWS))

picture: $(ROOT)/runs/$(LEVEL)_placed.png
routed-picture: $(ROOT)/runs/$(LEVEL)_routed.png

$(BUILD)/placed.def: $(BUILD)/placed.odb
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/write_def.log flow/write_def.tcl

$(ROOT)/runs/$(LEVEL)_placed.png: $(ROOT)/flow/picture.py $(BUILD)/placed.def
	klayout -b -r $(ROOT)/flow/picture.py -rd def_file=$(BUILD)/placed.def -rd lefs="$(PICTURE_LEFS)" -rd out=$@ -rd width=1200

$(ROOT)/runs/$(LEVEL)_routed.png: $(ROOT)/flow/picture.py $(BUILD)/final.odb
	klayout -b -r $(ROOT)/flow/picture.py -rd def_file=$(BUILD)/final.def -rd lefs="$(PICTURE_LEFS)" -rd out=$@ -rd width=1200 -rd routed=1

# The top makes the partition's views only where they are missing. A clean
# build ('make levels') routes the partition and writes its final views
# first.
$(ROOT)/build/ldpc_partition/views/%:
	$(MAKE) -f $(ROOT)/flow/Makefile LEVEL=ldpc_partition views

$(ROOT)/build/ldpc_partition/views_ideal/%:
	$(MAKE) -f $(ROOT)/flow/Makefile LEVEL=ldpc_partition views-ideal

clean:
	rm -rf $(BUILD)
