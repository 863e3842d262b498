# Hand-off views of the frozen and the ECO database of each level

.PHONY: views views-slice views-engine views-files-slice views-files-engine views-check-slice views-check-engine
.PHONY: views-check-bad

VIEWS := build/views
VIEWS_WORK := build/views_work
VIEW_THREADS := 2
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_TOOL_TEXT = --text "$(OPENROAD_VERSION)" --text "threads $(VIEW_THREADS)"
VIEW_FILL := $(shell sed -n 's/^set fill_cells {\(.*\)}/\1/p' $(SLICE_SETTINGS))
VIEW_SPACE := $(subst ,, )
VIEW_FILL_PATTERN := $(subst $(VIEW_SPACE),|,$(strip $(VIEW_FILL)))
ECO_SLICE ?= build/lrc_slice_eco
ECO_ENGINE ?= build/lrc_engine_eco
KIT_UPDATE ?= build/kit_update

# Final databases and what builds them
VIEW_SOURCE.lrc_slice.frozen := $(SLICE)/final
VIEW_SOURCE.lrc_slice.eco := $(ECO_SLICE)/final
VIEW_SOURCE.lrc_engine.frozen := build/lrc_engine/final
VIEW_SOURCE.lrc_engine.eco := $(ECO_ENGINE)/final
VIEW_BUILDER.lrc_slice.frozen := make slice-final
VIEW_BUILDER.lrc_slice.eco := make eco-slice
VIEW_BUILDER.lrc_engine.frozen := make engine-final
VIEW_BUILDER.lrc_engine.eco := make eco-engine

# Extraction rules and cell libraries of the kit and of the updated kit
# Each rules file holds one extraction corner, which sign-off applies at SS, TT and FF alike.
VIEW_RULES.frozen := $(KIT)/rcx_patterns.rules
VIEW_RULES.eco := $(KIT_UPDATE)/rcx_patterns.rules
VIEW_LIBDIR.frozen := $(KIT_COPY)/lib
VIEW_LIBDIR.eco := $(KIT_UPDATE)/lib
view_cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,$(KIT_GROUPS),\
	$(VIEW_LIBDIR.$(1))/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(2)_nldm_$(word 2,$(subst :, ,$(group))).lib))

# Macro views, the partition's own views under the top, and layers blocked whole
# The kit's macro views are typical only and serve every corner.
view_macro_libs.lrc_slice = $(KIT)/lib/NLDM/fakeregfile_64x64.lib
view_macro_libs.lrc_engine = $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram_256x64.lib \
	$(VIEWS)/lrc_slice/$(1)/lrc_slice_$(2).lib
VIEW_BLOCK.lrc_slice := M1 M2 M3 M4 M5
VIEW_BLOCK.lrc_engine :=

# Rules of one level and database
# Each stage is keyed to the content of its inputs by a hash file, as the layout stages
# are. The final database and its wires are hashed once, into source.sha.
define view_rules
VIEW_OUT.$(1).$(2) := $(VIEWS)/$(1)/$(2)
VIEW_WORK.$(1).$(2) := $(VIEWS_WORK)/$(1)_$(2)
VIEW_FILES.$(1).$(2) := $(addprefix $(VIEWS)/$(1)/$(2)/,$(1).gds $(1).lef $(1).v \
	$(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(1).$(mode).sdc))

$(VIEWS_WORK)/$(1)_$(2)/source.sha: FORCE
	@for file in $(addprefix $(VIEW_SOURCE.$(1).$(2))/$(1).,odb spef v gds); do \
		if [ ! -s $$$$file ]; then echo "views: missing $$$$file, which $(VIEW_BUILDER.$(1).$(2)) builds"; exit 1; fi; \
	done
	@$(HASH) $$@ $(VIEW_SOURCE.$(1).$(2))/$(1).odb $(VIEW_SOURCE.$(1).$(2))/$(1).spef

$(VIEWS_WORK)/$(1)_$(2)/gds.sha: $(VIEWS_WORK)/$(1)_$(2)/source.sha FORCE
	@$(HASH) $$@ $(VIEW_SOURCE.$(1).$(2))/$(1).gds

$(VIEWS_WORK)/$(1)_$(2)/netlist.sha: $(VIEWS_WORK)/$(1)_$(2)/source.sha FORCE
	@$(HASH) $$@ $(VIEW_SOURCE.$(1).$(2))/$(1).v

$(VIEWS_WORK)/$(1)_$(2)/abstract.sha: $(VIEWS_WORK)/$(1)_$(2)/source.sha FORCE
	@$(HASH) $$@ $$< flow/common/view_abstract.tcl $(VIEW_TOOL_TEXT) --text "$(VIEW_BLOCK.$(1))"

$(VIEWS_WORK)/$(1)_$(2)/parasitics.sha: $(VIEWS_WORK)/$(1)_$(2)/source.sha FORCE
	@$(HASH) $$@ $$< flow/common/view_parasitics.tcl $(VIEW_RULES.$(2)) $(VIEW_TOOL_TEXT)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(1)_$(2)/timing_$(corner).sha): \
		$(VIEWS_WORK)/$(1)_$(2)/timing_%.sha: $(VIEWS_WORK)/$(1)_$(2)/source.sha \
		$(if $(filter lrc_engine,$(1)),$(VIEWS)/lrc_slice/$(2)/lrc_slice_%.lib) FORCE | $(if $(filter frozen,$(2)),$(KIT_LIBS))
	@$(HASH) $$@ $$< $$(call view_cell_libs,$(2),$$*) $$(call view_macro_libs.$(1),$(2),$$*) \
		flow/common/view_timing.tcl flow/engine/bus_liberty.py constraints/$(1).func.sdc $(VIEW_TOOL_TEXT)

# Copy the layout and the netlist without fill
$(VIEWS)/$(1)/$(2)/$(1).gds: $(VIEWS_WORK)/$(1)_$(2)/gds.sha
	@mkdir -p $$(@D)
	cp $(VIEW_SOURCE.$(1).$(2))/$(1).gds $$@.partial
	mv $$@.partial $$@

$(VIEWS)/$(1)/$(2)/$(1).v: $(VIEWS_WORK)/$(1)_$(2)/netlist.sha
	@mkdir -p $$(@D)
	cp $(VIEW_SOURCE.$(1).$(2))/$(1).v $$@.partial
	@if grep -q -E '^\s*($(VIEW_FILL_PATTERN))\s' $$@.partial; then \
		echo "views: $(VIEW_SOURCE.$(1).$(2))/$(1).v holds fill cells"; rm $$@.partial; exit 1; fi
	mv $$@.partial $$@

# Copy each mode's constraints
$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(2)/$(1).$(mode).sdc): $(VIEWS)/$(1)/$(2)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Write the abstract
$(VIEWS)/$(1)/$(2)/$(1).lef: $(VIEWS_WORK)/$(1)_$(2)/abstract.sha
	@mkdir -p $$(@D)
	$(RUN_STAGE) $(VIEWS_WORK)/$(1)_$(2)/abstract env VIEW_LEVEL=$(1) VIEW_ODB=$(VIEW_SOURCE.$(1).$(2))/$(1).odb \
		VIEW_BLOCK_LAYERS="$(VIEW_BLOCK.$(1))" VIEW_WORK=$(VIEWS_WORK)/$(1)_$(2)/abstract VIEW_OUTPUT=$$@ \
		VIEW_THREADS=$(VIEW_THREADS) $(OPENROAD) flow/common/view_abstract.tcl

# Extract the wires once and write them under each corner's name
# The rules hold one extraction corner, and sign-off reads that one extraction at SS, TT and FF.
$(VIEWS_WORK)/$(1)_$(2)/parasitics/$(1).spef: $(VIEWS_WORK)/$(1)_$(2)/parasitics.sha
	$(RUN_STAGE) $$(@D) env VIEW_ODB=$(VIEW_SOURCE.$(1).$(2))/$(1).odb VIEW_RULES=$(VIEW_RULES.$(2)) \
		VIEW_OUTPUT=$$@ VIEW_THREADS=$(VIEW_THREADS) $(OPENROAD) flow/common/view_parasitics.tcl

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(2)/$(1)_$(corner).spef): $(VIEWS_WORK)/$(1)_$(2)/parasitics/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Write each corner's timing model in a session of its own, from the final wires
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(2)/$(1)_$(corner).lib): \
		$(VIEWS)/$(1)/$(2)/$(1)_%.lib: $(VIEWS_WORK)/$(1)_$(2)/timing_%.sha
	@mkdir -p $$(@D)
	$(RUN_STAGE) $(VIEWS_WORK)/$(1)_$(2)/timing_$$* env VIEW_LEVEL=$(1) VIEW_CORNER=$$* \
		VIEW_ODB=$(VIEW_SOURCE.$(1).$(2))/$(1).odb VIEW_SPEF=$(VIEW_SOURCE.$(1).$(2))/$(1).spef \
		VIEW_SDC=constraints/$(1).func.sdc VIEW_LIBERTY="$$(call view_cell_libs,$(2),$$*) $$(call view_macro_libs.$(1),$(2),$$*)" \
		VIEW_WORK=$(VIEWS_WORK)/$(1)_$(2)/timing_$$* VIEW_OUTPUT=$$@ VIEW_THREADS=$(VIEW_THREADS) \
		$(OPENROAD) flow/common/view_timing.tcl
endef

$(foreach level,lrc_slice lrc_engine,$(foreach database,frozen eco,$(eval $(call view_rules,$(level),$(database)))))

# Build and check each level's views, one session at a time
# The partition's ECO views need build/kit_update, and the top's take the partition's
# views of the same database.
views:
	$(MAKE) --no-print-directory views-slice
	$(MAKE) --no-print-directory views-engine

views-slice views-engine: views-%:
	$(MAKE) --no-print-directory -j1 views-files-$*
	$(MAKE) --no-print-directory -j1 views-check-$*

views-files-slice: $(VIEW_FILES.lrc_slice.frozen) $(VIEW_FILES.lrc_slice.eco)
views-files-engine: $(VIEW_FILES.lrc_engine.frozen) $(VIEW_FILES.lrc_engine.eco)

VIEW_CHECK = $(PYTHON_EXE) flow/common/check_views.py --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --fill $(VIEW_FILL)

views-check-slice views-check-engine: views-check-%:
	@level=lrc_$*; for database in frozen eco; do \
		echo "views: checking $(VIEWS)/$$level/$$database"; \
		$(VIEW_CHECK) --level $$level $(VIEWS)/$$level/$$database; \
	done

# Show the check failing on views with a pin left out of one Liberty
# The doctored folder links every view of the partition's frozen set and replaces the SS model.
VIEWS_BAD := $(VIEWS_WORK)/bad

views-check-bad: $(VIEW_FILES.lrc_slice.frozen)
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)
	for file in $(VIEW_FILES.lrc_slice.frozen); do ln -s $(abspath $$file) $(VIEWS_BAD)/; done
	rm $(VIEWS_BAD)/lrc_slice_SS.lib
	sed '/^    pin("scan_en") {/,/^    }/d' $(VIEWS)/lrc_slice/frozen/lrc_slice_SS.lib > $(VIEWS_BAD)/lrc_slice_SS.lib
	@if cmp -s $(VIEWS_BAD)/lrc_slice_SS.lib $(VIEWS)/lrc_slice/frozen/lrc_slice_SS.lib; then \
		echo "views-check-bad: the doctored model still holds scan_en"; exit 1; fi
	@if $(VIEW_CHECK) --level lrc_slice $(VIEWS_BAD) > $(VIEWS_BAD)/check.log 2>&1; then \
		cat $(VIEWS_BAD)/check.log; echo "views-check-bad: the check passed a model without scan_en"; exit 1; fi
	@grep "FAIL lib SS: pins differ from the abstract" $(VIEWS_BAD)/check.log
	@echo "views-check-bad: the check failed on the model without scan_en, as it must"
