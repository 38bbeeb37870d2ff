LEVELS := ats_lane ats_template ats_top
BUILD  := build

NUM_THREADS ?= 4
export NUM_THREADS

include tools/flow.mk

# DESIGN
PACKAGES := rtl/ats_pkg.sv rtl/ats_kernel_pkg.sv
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
MACROS   := fakeregfile_64x64 fakeram_256x128 fakeram7_256x32 fakeram_32x46 fakeregfile_32x46

PARTITIONS_ats_top := ats_lane ats_template
BLACKBOXES_ats_top := $(PARTITIONS_ats_top)
ABSTRACTS_ats_top  := $(foreach p,$(PARTITIONS_ats_top),$(BUILD)/$(p)/$(p).lef \
                        $(BUILD)/$(p)/$(p)_slow.lib $(BUILD)/$(p)/$(p)_fast.lib)

# The functional constraints time synthesis and layout. The cost predictor
# and the multiplier array that it shares with the inverse transform are
# also synthesized alone, under the template's constraints, so that their
# cells are counted apart.
COUNTED_ALONE := ats_template_cost ats_template_products
CONSTRAINTS_OF_ats_template_cost     := ats_template
CONSTRAINTS_OF_ats_template_products := ats_template
sdc = constraints/$(or $(CONSTRAINTS_OF_$(1)),$(1)).func.sdc
CONSTRAINTS := $(wildcard constraints/*)

# Every layout stage reads the level's settings and the constraints.
FLOW_COMMON = flow/setup.tcl flow/$*/settings.tcl $(CONSTRAINTS)

# TARGETS
.PHONY: synth-all place-all pictures-all
synth-all: $(foreach l,$(LEVELS) $(COUNTED_ALONE),$(BUILD)/$(l)/synth.v)
place-all: $(foreach l,$(LEVELS),$(BUILD)/$(l)/place.odb)
pictures-all: $(foreach l,$(LEVELS),$(BUILD)/$(l)/floorplan.png $(BUILD)/$(l)/place.png)

define short_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-global-place $(1)-stitch $(1)-place $(1)-abstract $(1)-pictures
$(1)-synth:        $(BUILD)/$(2)/synth.v
$(1)-floorplan:    $(BUILD)/$(2)/floorplan.odb
$(1)-scan:         $(BUILD)/$(2)/scan.odb
$(1)-global-place: $(BUILD)/$(2)/global_place.odb
$(1)-stitch:       $(BUILD)/$(2)/stitch.odb
$(1)-place:        $(BUILD)/$(2)/place.odb
$(1)-abstract:     $(BUILD)/$(2)/$(2).lef
$(1)-pictures:     $(BUILD)/$(2)/floorplan.png $(BUILD)/$(2)/place.png
endef
$(eval $(call short_targets,lane,ats_lane))
$(eval $(call short_targets,template,ats_template))
$(eval $(call short_targets,top,ats_top))

# CONTENT STAMPS
# A stamp holds the digests of a stage's inputs and is rewritten only when
# they change, so make's dates follow content: a stage whose inputs come
# back byte for byte is not run again.
FORCE:
.PHONY: FORCE
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

stamp = mkdir -p $(@D) && { sha256sum $(sort $(1)); echo '$(2)'; } > $@.new && \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

failed = { tail -n 30 $(1); exit 1; }

# SYNTHESIS
$(BUILD)/%/synth.hash: FORCE
	@$(call stamp,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk,$(MACROS) $(BLACKBOXES_$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	@echo "synthesis: $*"
	@rm -rf $(BUILD)/$*/stages
	@$(call synthesize,$*,$(BUILD)/$*,$(call sdc,$*),$(RTL),$(BLACKBOXES_$*),$(BUILD)/$*/synth.log) || \
	  $(call failed,$(BUILD)/$*/synth.log)
	@python3 flow/count_cells.py $@ > $(BUILD)/$*/synth_count.txt
	@cat $(BUILD)/$*/synth_count.txt

# LAYOUT
# Each stage reads the database of the one before and writes its own, with
# a DEF beside it.
layout = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=flow STAGE_INPUT=$(3) SDC_FILE=$(call sdc,$(1)) \
         MACROS='$(MACROS)' PARTITIONS='$(PARTITIONS_$(1))' \
         $(call place_and_route,flow/$(2).tcl,$(BUILD)/$(1)/$(2).log) || $(call failed,$(BUILD)/$(1)/$(2).log)

$(BUILD)/%/floorplan.hash: $(BUILD)/%/synth.v $$(ABSTRACTS_$$*) FORCE
	@$(call stamp,$(BUILD)/$*/synth.v $(ABSTRACTS_$*) $(FLOW_COMMON) tools/flow.mk \
	  flow/floorplan.tcl flow/macro_grid.tcl flow/pdn.tcl $(wildcard flow/$*/*.tcl),$(MACROS))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.hash
	@echo "floorplan: $*"
	@$(call layout,$*,floorplan,netlist)

$(BUILD)/%/scan.hash: $(BUILD)/%/floorplan.odb FORCE
	@$(call stamp,$< $(FLOW_COMMON) flow/scan_swap.tcl)

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.hash
	@echo "scan flop swap: $*"
	@$(call layout,$*,scan_swap,$(BUILD)/$*/floorplan.odb)

$(BUILD)/%/global_place.hash: $(BUILD)/%/scan.odb FORCE
	@$(call stamp,$< $(FLOW_COMMON) flow/global_place.tcl)

$(BUILD)/%/global_place.odb: $(BUILD)/%/global_place.hash
	@echo "global placement: $*"
	@$(call layout,$*,global_place,$(BUILD)/$*/scan.odb)

$(BUILD)/%/stitch.hash: $(BUILD)/%/global_place.odb FORCE
	@$(call stamp,$< $(FLOW_COMMON) flow/scan_stitch.tcl)

$(BUILD)/%/stitch.odb: $(BUILD)/%/stitch.hash
	@echo "scan stitch: $*"
	@$(call layout,$*,scan_stitch,$(BUILD)/$*/global_place.odb)

$(BUILD)/%/place.hash: $(BUILD)/%/stitch.odb FORCE
	@$(call stamp,$< $(FLOW_COMMON) flow/detail_place.tcl)

$(BUILD)/%/place.odb: $(BUILD)/%/place.hash
	@echo "detailed placement: $*"
	@$(call layout,$*,detail_place,$(BUILD)/$*/stitch.odb)
	@cat $(BUILD)/$*/place.rpt

$(BUILD)/%.def: $(BUILD)/%.odb ;

# ABSTRACTS
# A partition's LEF, and a Liberty view for each corner written in a
# session of its own, so that no corner's delays leak into another's view.
$(BUILD)/%/abstract.hash: $(BUILD)/%/place.odb FORCE
	@$(call stamp,$< $(FLOW_COMMON) flow/abstract.tcl)

PARTITION_LEFS := $(foreach p,$(PARTITIONS_ats_top),$(BUILD)/$(p)/$(p).lef)

$(PARTITION_LEFS): $(BUILD)/%.lef: $(BUILD)/$$(*F)/abstract.hash
	@echo "abstract: $(*F)"
	@CORNER=fast $(call layout,$(*F),abstract,$(BUILD)/$(*F)/place.odb)
	@CORNER=slow $(call layout,$(*F),abstract,$(BUILD)/$(*F)/place.odb)

$(BUILD)/%_slow.lib $(BUILD)/%_fast.lib: $(BUILD)/%.lef ;

# PICTURES
# Drawn by OpenROAD from the DEF, with the supply grid on the floorplan only.
picture_lefs = $(foreach m,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) \
               $(foreach p,$(PARTITIONS_$(1)),$(BUILD)/$(p)/$(p).lef)

$(BUILD)/%.png: $(BUILD)/%.odb
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(shell id -u) \
	  PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ PICTURE_POWER=$(if $(findstring floorplan,$*),1,0) \
	  PICTURE_LEFS='$(strip $(call picture_lefs,$(notdir $(patsubst %/,%,$(dir $*)))))' \
	  openroad -no_splash -exit flow/picture.tcl > $@.log 2>&1 || $(call failed,$@.log)
