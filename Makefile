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
                        $(BUILD)/$(p)/$(p)_slow.lib $(BUILD)/$(p)/$(p)_typ.lib $(BUILD)/$(p)/$(p)_fast.lib)
LAYOUTS_ats_top    := $(foreach p,$(PARTITIONS_ats_top),$(BUILD)/$(p)/final.gds)

# The functional constraints time synthesis and layout. The cost predictor
# and the multiplier array that it shares with the inverse transform are
# also synthesized alone, under the template's constraints, so that their
# cells are counted apart.
COUNTED_ALONE := ats_template_cost ats_template_products
CONSTRAINTS_OF_ats_template_cost     := ats_template
CONSTRAINTS_OF_ats_template_products := ats_template
sdc = constraints/$(or $(CONSTRAINTS_OF_$(1)),$(1)).func.sdc
CONSTRAINTS := $(wildcard constraints/*)
constraints_of = $(wildcard constraints/$(1).*) constraints/registers.tcl

# Every layout stage reads the level's settings, its own constraints and,
# at the top, the partitions' LEF and timing views, which every stage that
# repairs or reports timing reads.
FLOW_COMMON = flow/setup.tcl flow/$*/settings.tcl $(call constraints_of,$*) $(ABSTRACTS_$*)

# TARGETS
.PHONY: synth-all place-all route-all gds-all views pictures-all
synth-all: $(foreach l,$(LEVELS) $(COUNTED_ALONE),$(BUILD)/$(l)/synth.v)
place-all: $(foreach l,$(LEVELS),$(BUILD)/$(l)/place.odb)
route-all: $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.def)
gds-all: $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.gds)
pictures-all: $(foreach l,$(LEVELS),$(BUILD)/$(l)/floorplan.png $(BUILD)/$(l)/place.png $(BUILD)/$(l)/final.png)

define short_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-global-place $(1)-stitch $(1)-place $(1)-clock-tree \
        $(1)-global-route $(1)-route $(1)-gds $(1)-abstract $(1)-views $(1)-pictures
$(1)-synth:        $(BUILD)/$(2)/synth.v
$(1)-floorplan:    $(BUILD)/$(2)/floorplan.odb
$(1)-scan:         $(BUILD)/$(2)/scan.odb
$(1)-global-place: $(BUILD)/$(2)/global_place.odb
$(1)-stitch:       $(BUILD)/$(2)/stitch.odb
$(1)-place:        $(BUILD)/$(2)/place.odb
$(1)-clock-tree:   $(BUILD)/$(2)/clock_tree.odb
$(1)-global-route: $(BUILD)/$(2)/global_route.odb
$(1)-route:        $(BUILD)/$(2)/final.def
$(1)-gds:          $(BUILD)/$(2)/final.gds
$(1)-abstract:     $(BUILD)/$(2)/$(2).lef
$(1)-views:        $(BUILD)/views/$(2)/$(2).gds
$(1)-pictures:     $(BUILD)/$(2)/floorplan.png $(BUILD)/$(2)/place.png $(BUILD)/$(2)/final.png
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
	@$(call stamp,$(RTL) $(call constraints_of,$(or $(CONSTRAINTS_OF_$*),$*)) tools/synth.tcl tools/flow.mk,$(MACROS) $(BLACKBOXES_$*))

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
         $(call place_and_route,flow/$(2).tcl,$(BUILD)/$(1)/$(2)$(4).log) || $(call failed,$(BUILD)/$(1)/$(2)$(4).log)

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

# Behind the clock tree the constraints are read with the tree built. The
# lane's tree is delayed at its root to the template's mean latency.
CLOCK_REFERENCE_ats_lane := $(BUILD)/ats_template/clock_tree.rpt

$(BUILD)/%/clock_tree.hash: $(BUILD)/%/place.odb $$(CLOCK_REFERENCE_$$*) FORCE
	@$(call stamp,$< $(CLOCK_REFERENCE_$*) $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/report.tcl flow/clock_tree.tcl)

$(BUILD)/%/clock_tree.rpt: $(BUILD)/%/clock_tree.odb ;

$(BUILD)/%/clock_tree.odb: $(BUILD)/%/clock_tree.hash
	@echo "clock tree: $*"
	@$(call layout,$*,clock_tree,$(BUILD)/$*/place.odb)
	@cat $(BUILD)/$*/clock_tree.rpt

$(BUILD)/%/global_route.hash: $(BUILD)/%/clock_tree.odb FORCE
	@$(call stamp,$< $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/report.tcl flow/global_route.tcl)

$(BUILD)/%/global_route.odb: $(BUILD)/%/global_route.hash
	@echo "global route: $*"
	@CLOCK_TREE_BUILT=1 $(call layout,$*,global_route,$(BUILD)/$*/clock_tree.odb)
	@cat $(BUILD)/$*/global_route.rpt

$(BUILD)/%/route.hash: $(BUILD)/%/global_route.odb FORCE
	@$(call stamp,$< $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/report.tcl flow/detail_route.tcl)

$(BUILD)/%/route.odb: $(BUILD)/%/route.hash
	@echo "detailed route: $*"
	@CLOCK_TREE_BUILT=1 $(call layout,$*,detail_route,$(BUILD)/$*/global_route.odb)
	@cat $(BUILD)/$*/detail_route.rpt

# TIMING ECO
# The top is repaired once more on its routed database against a setup
# margin, since sign-off reads the partitions' views at the top a few ps
# slower than the layout does.
$(BUILD)/%/eco.hash: $(BUILD)/%/route.odb FORCE
	@$(call stamp,$< $(FLOW_COMMON) $(LAYOUT_HOOKS) tools/eco_hooks.tcl flow/report.tcl flow/eco.tcl)

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.hash
	@echo "timing eco: $*"
	@CLOCK_TREE_BUILT=1 $(call layout,$*,eco,$(BUILD)/$*/route.odb)
	@cat $(BUILD)/$*/eco.rpt

# HOLD ECO
# The top's entropy coder inputs and the template partition's data inputs
# are mended for hold at the pins of their paths that have setup slack to
# spare, with delay cells, on the routed database after the timing ECO.
$(BUILD)/%/hold.hash: $(BUILD)/%/eco.odb FORCE
	@$(call stamp,$< $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/report.tcl flow/hold.tcl flow/extract.tcl flow/extract_vias.tcl)

$(BUILD)/%/hold.odb: $(BUILD)/%/hold.hash
	@echo "hold eco: $*"
	@CLOCK_TREE_BUILT=1 $(call layout,$*,hold,$(BUILD)/$*/eco.odb)
	@cat $(BUILD)/$*/hold.rpt

# THRESHOLD ECO
# The last repair of the top and of the template partition: RVT cells on
# paths under a setup margin at SS go to LVT where hold allows, on wires
# extracted as sign-off extracts them. The top takes it after its hold
# ECO; so does the template partition, whose hold ECO mends its data inputs.
VT_FROM_ats_template := hold
VT_FROM_ats_top      := hold

$(BUILD)/%/vt.hash: $(BUILD)/%/$$(VT_FROM_$$*).odb FORCE
	@$(call stamp,$< $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/report.tcl flow/vt_swap.tcl flow/port_reference.tcl flow/extract.tcl flow/extract_vias.tcl)
$(BUILD)/%/vt.odb: $(BUILD)/%/vt.hash
	@echo "threshold eco: $*"
	@CLOCK_TREE_BUILT=1 $(call layout,$*,vt_swap,$(BUILD)/$*/$(VT_FROM_$*).odb)
	@cat $(BUILD)/$*/vt.rpt

ROUTED_ats_lane     := route
ROUTED_ats_template := vt
ROUTED_ats_top      := vt

# The routed design with its extracted wires, netlist and constraints.
$(BUILD)/%/final.hash: $(BUILD)/%/$$(ROUTED_$$*).odb FORCE
	@$(call stamp,$< $(FLOW_COMMON) flow/report.tcl flow/final.tcl flow/port_reference.tcl flow/extract.tcl flow/extract_vias.tcl)

$(BUILD)/%/final.odb: $(BUILD)/%/final.hash
	@echo "final: $*"
	@CLOCK_TREE_BUILT=1 $(call layout,$*,final,$(BUILD)/$*/$(ROUTED_$*).odb)
	@cat $(BUILD)/$*/final.rpt

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.sdc $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

$(BUILD)/%.def: $(BUILD)/%.odb ;

# GDS
# The standard cells' layouts and the partitions' own GDS are merged into
# the DEF. The memories have no layout and stay empty cells.
PLATFORM   := $(FLOW_HOME)/platforms/asap7
CELL_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/%/gds.hash: $(BUILD)/%/final.def $$(LAYOUTS_$$*) FORCE
	@$(call stamp,$< $(LAYOUTS_$*) $(ABSTRACTS_$*) flow/gds_merge.py,$(MACROS))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.hash
	@echo "gds: $*"
	@klayout -zz -r flow/gds_merge.py -rd design=$* -rd def_file=$(BUILD)/$*/final.def \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(CELL_LEFS) $(filter %.lef,$(ABSTRACTS_$*)))" \
	  -rd gds_files="$(abspath $(CELL_GDS) $(LAYOUTS_$*))" \
	  -rd allow_empty='fake.*' -rd out_file=$@ > $(BUILD)/$*/gds.log 2>&1 || $(call failed,$(BUILD)/$*/gds.log)

# ABSTRACTS
# A level's LEF, and a Liberty view for each corner written in a session of
# its own from the routed design, so that no corner's delays leak into
# another's view.
$(BUILD)/%/abstract.hash: $(BUILD)/%/final.odb FORCE
	@$(call stamp,$< $(BUILD)/$*/final.spef $(FLOW_COMMON) flow/report.tcl flow/abstract.tcl)

LEVEL_LEFS := $(foreach l,$(LEVELS),$(BUILD)/$(l)/$(l).lef)

$(LEVEL_LEFS): $(BUILD)/%.lef: $(BUILD)/$$(*F)/abstract.hash
	@echo "abstract: $(*F)"
	@for corner in fast typ slow; do \
	  CORNER=$$corner CLOCK_TREE_BUILT=1 $(call layout,$(*F),abstract,$(BUILD)/$(*F)/final.odb,_$$corner); \
	done

$(BUILD)/%_slow.lib $(BUILD)/%_typ.lib $(BUILD)/%_fast.lib: $(BUILD)/%.lef ;

# HAND-OFF VIEWS
# GDS, LEF, Liberty of each corner, netlist and parasitics of every level,
# under the level's name, and the constraints of each mode written out
# whole from the routed design, so that they need none of the project's
# procs or the sign-off's helper.
VIEW_MODES := func bist select shift

define level_views
$(BUILD)/views/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)/final.gds $$@
	@cp $(BUILD)/$(1)/$(1).lef $(foreach c,slow typ fast,$(BUILD)/$(1)/$(1)_$(c).lib) $$(@D)/
	@cp $(BUILD)/$(1)/final.v $$(@D)/$(1).v
	@cp $(BUILD)/$(1)/final.spef $$(@D)/$(1).spef
	@echo "views: $$(@D)"

$(BUILD)/views/$(1)/$(1).%.sdc: $(BUILD)/$(1)/final.odb $(ABSTRACTS_$(1)) $(CONSTRAINTS) \
                                $(BUILD)/$(1)/final.spef flow/setup.tcl flow/$(1)/settings.tcl flow/view_constraints.tcl
	@echo "view constraints: $(1) $$*"
	@MODES=$$* VIEW_SDC=$$@ CLOCK_TREE_BUILT=1 $(call layout,$(1),view_constraints,$(BUILD)/$(1)/final.odb,_$$*)
endef
$(foreach l,$(LEVELS),$(eval $(call level_views,$(l))))

views: $(foreach l,$(LEVELS),$(BUILD)/views/$(l)/$(l).gds $(foreach m,$(VIEW_MODES),$(BUILD)/views/$(l)/$(l).$(m).sdc))

# SIGN-OFF
# Every level built to GDS from what is committed, then the sign-off of each
# level in turn (a partition's run must exist before the top's) and the
# project's own checks on the built design. Not part of CI. The sign-off
# runs come after every build step, one at a time, and its checks (the DRC
# windows above all) share SIGNOFF_JOBS cores.
SIGNOFF_JOBS ?= 12
.PHONY: signoff
signoff: gds-all views
	@for level in $(LEVELS); do \
	  signoff run -j $(SIGNOFF_JOBS) signoff/$$level.toml || exit 1; \
	  python3 scripts/check_route.py $$level || exit 1; \
	done
	@python3 scripts/check_views.py
	@python3 scripts/scan_shift.py --stage final --measured $(BUILD)/signoff/scan_measured.csv
	@python3 scripts/scan_map.py --rst $(BUILD)/signoff/scan_map.rst --csv $(BUILD)/signoff/scan_map.csv
	@python3 scripts/scan_map.py --check --csv $(BUILD)/signoff/scan_map.csv --measured $(BUILD)/signoff/scan_measured.csv
	@python3 scripts/bist_faults.py --results $(BUILD)/signoff/bist_results.csv
	@python3 scripts/bist_map.py --check --rst doc/bist_map.rst --results $(BUILD)/signoff/bist_results.csv
	@python3 scripts/bist_faults.py --netlist final --results $(BUILD)/signoff/bist_results_final.csv
	@python3 scripts/bist_map.py --check --rst doc/bist_map.rst --results $(BUILD)/signoff/bist_results_final.csv
	@bash scripts/fourstate.sh
	@$(MAKE) --no-print-directory flat-timing

# PICTURES
# Drawn by OpenROAD from the DEF, with the supply grid on the floorplan only.
picture_lefs = $(foreach m,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) \
               $(foreach p,$(PARTITIONS_$(1)),$(BUILD)/$(p)/$(p).lef)

$(BUILD)/%.png: $(BUILD)/%.odb
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(shell id -u) \
	  PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ PICTURE_POWER=$(if $(findstring floorplan,$*),1,0) \
	  PICTURE_LEFS='$(strip $(call picture_lefs,$(notdir $(patsubst %/,%,$(dir $*)))))' \
	  openroad -no_splash -exit flow/picture.tcl > $@.log 2>&1 || $(call failed,$@.log)

# FLAT TIMING
# The whole design timed flat from the routed levels as they stand, with
# each partition's netlist and parasitics under every copy of it. One
# session for each mode and corner. The levels are read, never rebuilt
# here, so a level that is not routed yet fails the run. Negative setup or
# hold slack in any session fails it too, unless FLAT_PENDING lists the
# miss with its figure.
FLAT_CONSTRAINTS := constraints/ats_top
FLAT_MODES       := func bist select shift
FLAT_CORNERS     := slow fast
FLAT_SESSIONS    := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)_$(c)))
FLAT_COPIES      := u_lane0 u_lane1 u_lane2 u_lane3 u_template
FLAT_LEVELS      := top $(FLAT_COPIES)
FLAT_INSIDE      := $(FLAT_LEVELS)
FLAT_PENDING     := signoff/pending

# Figures of every session, of every level (@) in it, of every partition
# copy and of the paths inside each level.
FLAT_FIGURES        := period_%_ps setup_wns_%_ps setup_tns_%_ps setup_failing_% hold_wns_%_ps hold_tns_%_ps \
                       hold_failing_% crossing_setup_wns_%_ps crossing_hold_wns_%_ps
FLAT_LEVEL_FIGURES  := clock_registers_@_% clock_min_@_%_ps clock_max_@_%_ps clock_mean_@_%_ps
FLAT_COPY_FIGURES   := crossing_in_setup_@_%_ps crossing_in_hold_@_%_ps crossing_out_setup_@_%_ps \
                       crossing_out_hold_@_%_ps
FLAT_INSIDE_FIGURES := inside_setup_@_%_ps inside_hold_@_%_ps
flat_each = $(foreach n,$(2),$(subst @,$(n),$(1)))
FLAT_NAMES := $(foreach s,$(FLAT_SESSIONS),$(subst %,$(s),$(FLAT_FIGURES) \
                $(call flat_each,$(FLAT_LEVEL_FIGURES),$(FLAT_LEVELS)) \
                $(call flat_each,$(FLAT_COPY_FIGURES),$(FLAT_COPIES)) \
                $(call flat_each,$(FLAT_INSIDE_FIGURES),$(FLAT_INSIDE))))

.PHONY: flat-timing $(addprefix flat-,$(FLAT_SESSIONS))

# Each session holds the whole design, so they run one at a time.
.NOTPARALLEL: flat-timing

flat-timing: $(addprefix flat-,$(FLAT_SESSIONS))
	@rm -f $(BUILD)/flat/flat_timing.rpt
	@cat $(foreach s,$(FLAT_SESSIONS),$(BUILD)/flat/$(s).rpt) > $(BUILD)/flat/flat_timing.new
	@missing=0; for name in $(FLAT_NAMES); do \
	  grep -Eq "^$$name -?[0-9]+(\.[0-9]+)?$$" $(BUILD)/flat/flat_timing.new || { echo "no figure: $$name"; missing=1; }; \
	done; [ $$missing -eq 0 ]
	@mv $(BUILD)/flat/flat_timing.new $(BUILD)/flat/flat_timing.rpt
	@cat $(BUILD)/flat/flat_timing.rpt
	@python3 scripts/flat_summary.py --check --flat $(BUILD)/flat --sessions $(FLAT_SESSIONS) --pending $(FLAT_PENDING)

# The hand-off excerpt and the partition budgets are generated from the
# flat reports, the levels' own reports and the partitions' constraints.
# FLAT_LAYOUTS names the commit at which the layouts were built.
.PHONY: flat-summary
flat-summary:
	@[ -n "$(FLAT_LAYOUTS)" ] || { echo "flat-summary: FLAT_LAYOUTS must name the commit of the layouts"; exit 1; }
	@python3 scripts/flat_summary.py --flat $(BUILD)/flat --levels $(BUILD) --modes $(FLAT_MODES) \
	  --layouts $(FLAT_LAYOUTS) --excerpt runs/flat_timing.rst --budgets doc/budgets.rst

$(addprefix flat-,$(FLAT_SESSIONS)): flat-%:
	@echo "flat timing: $*"
	@mkdir -p $(BUILD)/flat
	@rm -f $(BUILD)/flat/$*.rpt $(BUILD)/flat/$*_paths.rpt $(BUILD)/flat/$*_levels.rpt
	@LEVEL=ats_top BUILD_DIR=$(BUILD)/flat FLOW_DIR=flow MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC_FILE=$(FLAT_CONSTRAINTS).$(word 1,$(subst _, ,$*)).sdc MACROS='$(MACROS)' PARTITIONS='$(PARTITIONS_ats_top)' \
	  $(call place_and_route,flow/flat_timing.tcl,$(BUILD)/flat/$*.log) || $(call failed,$(BUILD)/flat/$*.log)
