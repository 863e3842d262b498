# Kit-update ECO

.PHONY: kit-update kit-update-bad eco-slice eco-slice-route signoff-eco-slice

KIT_UPDATE := build/kit_update
KIT_UPDATE_RUN := $(PYTHON) flow/eco/kit_update.py
KIT_UPDATE_INPUTS := flow/eco/kit_update.py scripts/withdrawn_cells.py

# Updated views of the kit
# The installed kit stays as it is, so that the frozen databases still build.
kit-update: $(KIT_UPDATE)/report.txt

# Stage hashes
# Every ECO stage rebuilds when the hash of its inputs' content changes, as the frozen
# stages do, so that a fresh checkout with new file dates rebuilds nothing. A stage's hash
# takes in the hash of the stage before it in place of that stage's checkpoint; the ECO's
# start takes in the frozen database by its content.
ECO_TOOL_TEXT = --text "$(OPENROAD_VERSION)"
KIT_UPDATE_KIT := $(sort $(wildcard $(KIT)/lib/NLDM/*)) $(sort $(wildcard $(KIT)/lef/*.lef)) $(KIT)/setRC.tcl \
	$(KIT)/rcx_patterns.rules

$(KIT_UPDATE)/inputs.sha: FORCE
	@$(HASH) $@ $(KIT_UPDATE_INPUTS) $(KIT_UPDATE_KIT) --text "$(KIT_GROUPS)"

$(KIT_UPDATE)/report.txt: $(KIT_UPDATE)/inputs.sha
	@mkdir -p $(@D)
	$(KIT_UPDATE_RUN) --kit $(KIT) --out $(KIT_UPDATE) --groups $(KIT_GROUPS) | tee $@.partial
	mv $@.partial $@

# Show the update failing on a kit without a cell and on one without a layer
# Each doctored kit links the installed files and replaces one: the SS Liberty of the
# SLVT sequential cells without ICGx1, or the layer RC without its M4 line.
KIT_UPDATE_BAD := $(KIT_UPDATE)/bad
KIT_UPDATE_BAD_LIB := asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

kit-update-bad:
	@rm -rf $(KIT_UPDATE_BAD)
	@for case in cell layer; do \
		mkdir -p $(KIT_UPDATE_BAD)/$$case/kit/lib/NLDM; \
		ln -s $(abspath $(KIT))/lef $(KIT_UPDATE_BAD)/$$case/kit/lef; \
		ln -s $(abspath $(KIT))/rcx_patterns.rules $(KIT_UPDATE_BAD)/$$case/kit/rcx_patterns.rules; \
		for lib in $(KIT)/lib/NLDM/*; do ln -s $(abspath $(KIT))/lib/NLDM/$$(basename $$lib) $(KIT_UPDATE_BAD)/$$case/kit/lib/NLDM/; done; \
	done
	rm $(KIT_UPDATE_BAD)/cell/kit/lib/NLDM/$(KIT_UPDATE_BAD_LIB)
	sed '/^  cell (ICGx1_ASAP7_75t_SL) {/,/^  }/d' $(KIT)/lib/NLDM/$(KIT_UPDATE_BAD_LIB) \
		> $(KIT_UPDATE_BAD)/cell/kit/lib/NLDM/$(KIT_UPDATE_BAD_LIB)
	ln -s $(abspath $(KIT))/setRC.tcl $(KIT_UPDATE_BAD)/cell/kit/setRC.tcl
	grep -v -- '-layer M4 ' $(KIT)/setRC.tcl > $(KIT_UPDATE_BAD)/layer/kit/setRC.tcl
	@if grep -q 'ICGx1_ASAP7_75t_SL' $(KIT_UPDATE_BAD)/cell/kit/lib/NLDM/$(KIT_UPDATE_BAD_LIB); then \
		echo "kit-update-bad: the doctored Liberty still holds ICGx1_ASAP7_75t_SL"; exit 1; fi
	@for case in cell layer; do \
		echo "kit-update-bad: kit without a $$case"; \
		if $(KIT_UPDATE_RUN) --kit $(KIT_UPDATE_BAD)/$$case/kit --out $(KIT_UPDATE_BAD)/$$case/out --groups $(KIT_GROUPS) \
			> $(KIT_UPDATE_BAD)/$$case/update.log 2>&1; then \
			tail -n 5 $(KIT_UPDATE_BAD)/$$case/update.log; echo "kit-update-bad: the update passed a kit without a $$case"; exit 1; fi; \
		grep "FAIL" $(KIT_UPDATE_BAD)/$$case/update.log; \
	done
	@grep -q "FAIL, corner SS Vt SLVT lacks withdrawn cell ICGx1_ASAP7_75t_SL" $(KIT_UPDATE_BAD)/cell/update.log
	@grep -q "FAIL, setRC.tcl sets no capacitance for M4" $(KIT_UPDATE_BAD)/layer/update.log
	@echo "kit-update-bad: the update failed on the kit without a cell and on the kit without a layer, as it must"

# lrc_slice ECO from its frozen routed database
# The stages read the updated Liberty in place of the kit's, all three corners, and
# run with four threads beside the closure runs.
ECO_SLICE := build/lrc_slice_eco
ECO_SLICE_FROZEN ?= $(SLICE)/final/lrc_slice.odb
ECO_SLICE_ENV = LEVEL=lrc_slice SETTINGS=$(SLICE_SETTINGS) STAGE_DIR=$(@D) CORNERS="SS TT FF" THREADS=4 \
	KIT_COPY=$(KIT_UPDATE) KIT_UPDATE=$(KIT_UPDATE)
ECO_SLICE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_UPDATE)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_UPDATE)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_UPDATE)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT)/lef/fakeregfile_64x64.lef

ECO_SLICE_TCL_SOURCES := $(COMMON_TCL) flow/common/figures.tcl $(SLICE_SETTINGS) $(SLICE_SDC)
ECO_SLICE_TOOL_TEXT = $(ECO_TOOL_TEXT) --text "threads 4"

eco-slice: $(ECO_SLICE)/final/lrc_slice.odb $(ECO_SLICE)/final/lrc_slice.gds
eco-slice-route: $(ECO_SLICE)/repair/lrc_slice.odb

$(ECO_SLICE)/start/inputs.sha: $(ECO_SLICE_FROZEN) FORCE
	@$(HASH) $@ $(ECO_SLICE_FROZEN)

$(ECO_SLICE)/swap/inputs.sha: $(ECO_SLICE)/start/inputs.sha $(KIT_UPDATE)/inputs.sha FORCE
	@$(HASH) $@ $(filter %.sha,$^) flow/eco/slice_swap.tcl $(ECO_SLICE_TCL_SOURCES) $(ECO_SLICE_TOOL_TEXT)

$(ECO_SLICE)/repair/inputs.sha: $(ECO_SLICE)/swap/inputs.sha FORCE
	@$(HASH) $@ $< flow/eco/slice_repair.tcl $(ECO_SLICE_TCL_SOURCES) $(ECO_SLICE_TOOL_TEXT)

$(ECO_SLICE)/final/inputs.sha: $(ECO_SLICE)/repair/inputs.sha FORCE
	@$(HASH) $@ $< flow/eco/slice_final.tcl $(ECO_SLICE_TCL_SOURCES) $(ECO_SLICE_TOOL_TEXT)

$(ECO_SLICE)/gds/inputs.sha: $(ECO_SLICE)/final/inputs.sha FORCE
	@$(HASH) $@ $< flow/common/stream_gds.py --text "$(KLAYOUT_VERSION)"

# Copy the frozen database, so that closure may rebuild it while the ECO runs
$(ECO_SLICE)/start/lrc_slice.odb: $(ECO_SLICE)/start/inputs.sha
	@mkdir -p $(@D)
	cp $(ECO_SLICE_FROZEN) $@.partial
	mv $@.partial $@
	sha256sum $@ | tee $(@D)/sha256.txt

# Swap the withdrawn cells in place and extract the frozen wires with the updated rules
$(ECO_SLICE)/swap/lrc_slice.odb: $(ECO_SLICE)/swap/inputs.sha | $(ECO_SLICE)/start/lrc_slice.odb $(KIT_UPDATE)/report.txt
	$(RUN_STAGE) $(@D) env $(ECO_SLICE_ENV) STAGE_INPUT=$(ECO_SLICE)/start/lrc_slice.odb $(OPENROAD) flow/eco/slice_swap.tcl
	@cat $(@D)/swapped.txt

# Repair every corner and mode around the frozen cells and route the changed nets
$(ECO_SLICE)/repair/lrc_slice.odb: $(ECO_SLICE)/repair/inputs.sha | $(ECO_SLICE)/swap/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(ECO_SLICE_ENV) STAGE_INPUT=$(ECO_SLICE)/swap/lrc_slice.odb ECO_SPEF=$(ECO_SLICE)/swap/lrc_slice.spef \
		ECO_SWAPPED=$(ECO_SLICE)/swap/swapped.txt $(OPENROAD) flow/eco/slice_repair.tcl
	@cat $(@D)/report.txt

# Fill, write the final views and extract them
$(ECO_SLICE)/final/lrc_slice.odb: $(ECO_SLICE)/final/inputs.sha | $(ECO_SLICE)/repair/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(ECO_SLICE_ENV) STAGE_INPUT=$(ECO_SLICE)/repair/lrc_slice.odb $(OPENROAD) flow/eco/slice_final.tcl
	@cat $(@D)/report.txt

# The final stage's report, which the top's ECO trim reads for the partition's insertion
$(ECO_SLICE)/final/report.txt: $(ECO_SLICE)/final/lrc_slice.odb ;

# Stream the ECO layout with the updated cell abstracts
$(ECO_SLICE)/final/lrc_slice.gds: $(ECO_SLICE)/gds/inputs.sha | $(ECO_SLICE)/final/lrc_slice.odb
	$(RUN_STAGE) $(ECO_SLICE)/gds env $(PYTHON_EXE) flow/common/stream_gds.py $(ECO_SLICE)/final/lrc_slice.def $@ \
		--technology $(KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_SLICE_LEFS)) $(addprefix --cells ,$(SLICE_CELL_GDS)) \
		--allow-empty fakeregfile_64x64
	@tail -n 1 $(ECO_SLICE)/gds/gds.log

# Sign-off of the ECO database
ECO_SLICE_SIGNOFF ?= signoff/lrc_slice_eco.toml

signoff-eco-slice: eco-slice
	signoff run $(ECO_SLICE_SIGNOFF) -j 3 --record

# lrc_engine ECO from its frozen routed database
# The top places the partition's ECO views and reads the updated Liberty at SS, TT and
# FF. Each session runs on four threads beside the closure runs.
.PHONY: eco-engine-views eco-engine-swap eco-engine-repair eco-engine-route eco-engine-trim eco-engine-vtswap eco-engine eco-engine-remap-case
.PHONY: signoff-eco-engine eco-engine-image

ECO_ENGINE ?= build/lrc_engine_eco
ECO_ENGINE_FROZEN ?= $(ENGINE_BUILD)/final/lrc_engine.odb
ECO_ENGINE_VIEWS ?= $(ECO_ENGINE)/views
ECO_ENGINE_LIBS ?= $(ECO_ENGINE)/lib
# The top's ECO routes the whole die in detail, as the frozen flow does, on as many threads
ECO_ENGINE_THREADS := 12
ECO_SLICE_FINAL := $(ECO_SLICE)/final/lrc_slice.odb
ECO_SLICE_REPORT := $(ECO_SLICE)/final/report.txt
ECO_ENGINE_CASE := $(ECO_ENGINE)/remap_case
# Band of the core input ports' hold repair and the trim's aim for the port registers, in ps
ECO_INPUT_HOLD_BAND := 15
ECO_TRIM_PORT_LIMIT := 48
ECO_ENGINE_VIEW_ENV = ENGINE_BUILD=$(ECO_ENGINE_VIEWS:/views=) ENGINE_LIBS=$(ECO_ENGINE_LIBS) ENGINE_PLATFORM=$(KIT_UPDATE) \
	ENGINE_THREADS=$(ECO_ENGINE_THREADS) ENGINE_SLICE_ODB=$(ECO_SLICE_FINAL)
ECO_ENGINE_ENV = $(ECO_ENGINE_VIEW_ENV) KIT_UPDATE=$(KIT_UPDATE) STAGE_DIR=$(@D) ECO_SLICE_LEF=$(ECO_ENGINE_VIEWS)/lrc_slice.lef
ECO_ENGINE_SLICE_LIBS := $(foreach corner,SS TT FF,$(ECO_ENGINE_VIEWS)/lrc_slice_$(corner).lib)
ECO_ENGINE_SESSION := flow/engine/session.tcl flow/engine/reroute.tcl flow/engine/tree.tcl flow/engine/engine_kit.tcl flow/common/figures.tcl \
	flow/common/checks.tcl constraints/lrc_engine.func.sdc constraints/lrc_engine.shift.sdc
ECO_ENGINE_TOOL_TEXT = $(ECO_TOOL_TEXT) --text "threads $(ECO_ENGINE_THREADS)"
# Keys of the stages' generated inputs: the updated kit and the partition's ECO views by their content
ECO_ENGINE_KEYS := $(KIT_UPDATE)/inputs.sha $(ECO_ENGINE_VIEWS)/lrc_slice.lef $(ECO_ENGINE_SLICE_LIBS)
ECO_ENGINE_READY := $(KIT_UPDATE)/report.txt $(ECO_ENGINE_LIBS)/.done $(ECO_ENGINE_VIEWS)/lrc_slice.lef $(ECO_ENGINE_SLICE_LIBS)
ECO_ENGINE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_UPDATE)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef $(ECO_ENGINE_VIEWS)/lrc_slice.lef

eco-engine-views: $(ECO_ENGINE_VIEWS)/lrc_slice.lef $(ECO_ENGINE_SLICE_LIBS)
eco-engine-swap: $(ECO_ENGINE)/swap/lrc_engine.odb
eco-engine-repair: $(ECO_ENGINE)/repair/lrc_engine.odb
eco-engine-route: $(ECO_ENGINE)/route/lrc_engine.odb
eco-engine-trim: $(ECO_ENGINE)/trim/lrc_engine.odb
eco-engine-vtswap: $(ECO_ENGINE)/vtswap/lrc_engine.odb
eco-engine: $(ECO_ENGINE)/final/lrc_engine.odb $(ECO_ENGINE)/final/lrc_engine.gds

# Stage hashes, as the partition's ECO stages'
$(ECO_ENGINE_LIBS)/inputs.sha: $(KIT_UPDATE)/inputs.sha FORCE
	@$(HASH) $@ $< $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(KIT)/lib/NLDM/$(macro).lib)

$(ECO_ENGINE_VIEWS)/abstract.sha: $(ECO_SLICE)/final/inputs.sha FORCE
	@$(HASH) $@ $< flow/engine/abstract.tcl $(ECO_ENGINE_TOOL_TEXT)

$(ECO_ENGINE_VIEWS)/timing.sha: $(ECO_SLICE)/final/inputs.sha $(ECO_ENGINE_LIBS)/inputs.sha FORCE
	@$(HASH) $@ $(filter %.sha,$^) flow/engine/timing_view.tcl flow/engine/engine_kit.tcl flow/engine/bus_liberty.py \
		constraints/lrc_slice.func.sdc $(ECO_ENGINE_TOOL_TEXT)

$(ECO_ENGINE)/start/inputs.sha: $(ECO_ENGINE_FROZEN) FORCE
	@$(HASH) $@ $(ECO_ENGINE_FROZEN) $(basename $(ECO_ENGINE_FROZEN)).v

$(ECO_ENGINE)/swap/inputs.sha: $(ECO_ENGINE)/start/inputs.sha $(ECO_ENGINE_KEYS) FORCE
	@$(HASH) $@ $< $(ECO_ENGINE_KEYS) flow/eco/engine_swap.tcl $(ECO_ENGINE_SESSION) $(ECO_ENGINE_TOOL_TEXT)

$(ECO_ENGINE)/repair/inputs.sha: $(ECO_ENGINE)/swap/inputs.sha $(ECO_ENGINE_KEYS) FORCE
	@$(HASH) $@ $< $(ECO_ENGINE_KEYS) flow/eco/engine_repair.tcl $(ECO_ENGINE_SESSION) --text "band $(ECO_INPUT_HOLD_BAND)" $(ECO_ENGINE_TOOL_TEXT)

$(ECO_ENGINE)/route/inputs.sha: $(ECO_ENGINE)/repair/inputs.sha $(ECO_ENGINE_KEYS) FORCE
	@$(HASH) $@ $< $(ECO_ENGINE_KEYS) flow/eco/engine_route.tcl $(ECO_ENGINE_SESSION) $(ECO_ENGINE_TOOL_TEXT)

$(ECO_ENGINE)/trim/inputs.sha: $(ECO_ENGINE)/route/inputs.sha $(ECO_ENGINE_KEYS) $(ECO_SLICE_REPORT) FORCE
	@$(HASH) $@ $< $(ECO_ENGINE_KEYS) $(ECO_SLICE_REPORT) flow/engine/trim.tcl flow/engine/trim_common.tcl \
		$(ECO_ENGINE_SESSION) --text "port limit $(ECO_TRIM_PORT_LIMIT), input hold" $(ECO_ENGINE_TOOL_TEXT)

$(ECO_ENGINE)/vtswap/inputs.sha: $(ECO_ENGINE)/trim/inputs.sha $(ECO_ENGINE_KEYS) $(ECO_SLICE_REPORT) FORCE
	@$(HASH) $@ $< $(ECO_ENGINE_KEYS) $(ECO_SLICE_REPORT) flow/engine/vtswap.tcl flow/engine/trim_common.tcl \
		$(ECO_ENGINE_SESSION) $(ECO_ENGINE_TOOL_TEXT)

$(ECO_ENGINE)/final/inputs.sha: $(ECO_ENGINE)/vtswap/inputs.sha $(ECO_ENGINE_KEYS) FORCE
	@$(HASH) $@ $< $(ECO_ENGINE_KEYS) flow/eco/engine_final.tcl $(ECO_ENGINE_SESSION) $(ECO_ENGINE_TOOL_TEXT)

$(ECO_ENGINE)/gds/inputs.sha: $(ECO_ENGINE)/final/inputs.sha $(ECO_SLICE)/gds/inputs.sha FORCE
	@$(HASH) $@ $(filter %.sha,$^) flow/common/stream_gds.py --text "$(KLAYOUT_VERSION)"

$(ECO_ENGINE)/image/inputs.sha: $(ECO_ENGINE)/final/inputs.sha FORCE
	@$(HASH) $@ $< flow/common/layout_image.py --text "$(KLAYOUT_VERSION)"

$(ECO_ENGINE_CASE)/frozen/inputs.sha: $(ECO_ENGINE)/start/inputs.sha $(ECO_ENGINE_KEYS) FORCE
	@$(HASH) $@ $< $(ECO_ENGINE_KEYS) flow/eco/engine_remap_case.tcl $(ECO_ENGINE_SESSION) $(ECO_ENGINE_TOOL_TEXT)

$(ECO_ENGINE_CASE)/swap/inputs.sha: $(ECO_ENGINE_CASE)/frozen/inputs.sha $(ECO_ENGINE_KEYS) FORCE
	@$(HASH) $@ $< $(ECO_ENGINE_KEYS) flow/eco/engine_swap.tcl $(ECO_ENGINE_SESSION) $(ECO_ENGINE_TOOL_TEXT)

# Updated Liberty of the cells beside the kit's RAM views
$(ECO_ENGINE_LIBS)/.done: $(ECO_ENGINE_LIBS)/inputs.sha | $(KIT_UPDATE)/report.txt
	@mkdir -p $(@D)
	for lib in $(KIT_UPDATE)/lib/*.lib; do ln -sf $$(realpath $$lib) $(@D)/; done
	for macro in fakeram_256x128 fakeram_256x64 fakeregfile_64x64; do cp $(KIT)/lib/NLDM/$$macro.lib $(@D)/; done
	touch $@

# Partition's ECO abstract and timing views, one session each
$(ECO_ENGINE_VIEWS)/lrc_slice.lef: $(ECO_ENGINE_VIEWS)/abstract.sha | $(ECO_SLICE_FINAL)
	@mkdir -p $(@D)
	env $(ECO_ENGINE_VIEW_ENV) $(OPENROAD) -threads $(ECO_ENGINE_THREADS) -log $(@D)/abstract.log flow/engine/abstract.tcl

$(ECO_ENGINE_SLICE_LIBS): $(ECO_ENGINE_VIEWS)/lrc_slice_%.lib: $(ECO_ENGINE_VIEWS)/timing.sha | $(ECO_SLICE_FINAL) \
		$(ECO_ENGINE_LIBS)/.done
	@mkdir -p $(@D)
	env $(ECO_ENGINE_VIEW_ENV) ENGINE_CORNER=$* $(OPENROAD) -threads $(ECO_ENGINE_THREADS) -log $(@D)/$*.log \
		flow/engine/timing_view.tcl

# Copy the frozen database and netlist, so that closure may rebuild them while the ECO runs
$(ECO_ENGINE)/start/lrc_engine.odb: $(ECO_ENGINE)/start/inputs.sha
	@mkdir -p $(@D)
	cp $(basename $(ECO_ENGINE_FROZEN)).v $(@D)/lrc_engine.v
	cp $(ECO_ENGINE_FROZEN) $@.partial
	mv $@.partial $@
	sha256sum $@ $(@D)/lrc_engine.v | tee $(@D)/sha256.txt

# Swap the withdrawn cells in place or remap them, and extract the frozen wires with the updated rules
$(ECO_ENGINE)/swap/lrc_engine.odb: $(ECO_ENGINE)/swap/inputs.sha | $(ECO_ENGINE)/start/lrc_engine.odb $(ECO_ENGINE_READY)
	$(RUN_STAGE) $(@D) env $(ECO_ENGINE_ENV) STAGE_INPUT=$(ECO_ENGINE)/start/lrc_engine.odb $(OPENROAD) -threads $(ECO_ENGINE_THREADS) flow/eco/engine_swap.tcl
	@cat $(@D)/report.txt

# Repair every corner and mode around the frozen cells, legalize and route the changed nets globally
# The core input ports' hold is repaired against a band of 15 ps (ECO_INPUT_HOLD_BAND), for
# the flat timing's earlier reference of the port budgets (engine_repair.tcl gives the figures).
$(ECO_ENGINE)/repair/lrc_engine.odb: $(ECO_ENGINE)/repair/inputs.sha | $(ECO_ENGINE)/swap/lrc_engine.odb $(ECO_ENGINE_READY)
	$(RUN_STAGE) $(@D) env $(ECO_ENGINE_ENV) STAGE_INPUT=$(ECO_ENGINE)/swap/lrc_engine.odb ECO_SPEF=$(ECO_ENGINE)/swap/lrc_engine.spef \
		ECO_SWAPPED=$(ECO_ENGINE)/swap/swapped.txt ECO_INPUT_HOLD_BAND=$(ECO_INPUT_HOLD_BAND) $(OPENROAD) -threads $(ECO_ENGINE_THREADS) flow/eco/engine_repair.tcl
	@cat $(@D)/report.txt

# Route the changed nets in detail
$(ECO_ENGINE)/route/lrc_engine.odb: $(ECO_ENGINE)/route/inputs.sha | $(ECO_ENGINE)/repair/lrc_engine.odb $(ECO_ENGINE_READY)
	$(RUN_STAGE) $(@D) env $(ECO_ENGINE_ENV) STAGE_INPUT=$(ECO_ENGINE)/repair/lrc_engine.odb ECO_REROUTED=$(ECO_ENGINE)/repair/rerouted.txt \
		$(OPENROAD) -threads $(ECO_ENGINE_THREADS) flow/eco/engine_route.tcl
	@cat $(@D)/report.txt

# Balance the core clock by the Vt of its buffers and repair setup by Vt swaps
# The frozen flow's trim stage runs on the routed ECO database, with the partition's
# ECO insertion from its final report. A swap keeps every outline, pin and wire. The
# stage aims the port registers at 48 ps from their mean (TRIM_PORT_LIMIT), 2 ps inside
# the clocks limit of 50 ps: e2's trim, without an aim, left core_rst_n_reg 50.8 ps from
# the mean at FF. Each move is kept only if hold in both modes stays at or above its
# start or 0 ps: on e2's routed database, without that guard, the moves that met the aim
# left hold at SS at -1.9 ps; with it, a probe of the stage met the aim (48.0 ps at FF,
# 35.5 ps at SS) with hold at +3.6 ps. That trim (run e3) left the input ports' hold
# 3.4 ps short in flat timing, whose reference for the port budgets is the mean over the
# partitions' flops too, so the stage also keeps the input ports' hold above that
# difference (TRIM_INPUT_HOLD; trim.tcl says how).
$(ECO_ENGINE)/trim/lrc_engine.odb: $(ECO_ENGINE)/trim/inputs.sha | $(ECO_ENGINE)/route/lrc_engine.odb $(ECO_ENGINE_READY)
	$(RUN_STAGE) $(@D) env $(ECO_ENGINE_ENV) TRIM_START=$(ECO_ENGINE)/route/lrc_engine TRIM_DIR=$(@D) TRIM_PORT_LIMIT=$(ECO_TRIM_PORT_LIMIT) TRIM_INPUT_HOLD=1 \
		ENGINE_SLICE_REPORT=$(ECO_SLICE_REPORT) $(OPENROAD) -threads $(ECO_ENGINE_THREADS) flow/engine/trim.tcl
	@cat $(@D)/report.txt

# The last setup and slew misses mended by Vt swaps, as in the frozen top's chain
# The trim's setup swaps aim at 0 ps and it repairs no slew; the frozen top's sign-off
# failed on both after its routed repair (r25), so the ECO runs the same stage on the
# trim's database, with its input ports' hold guard.
$(ECO_ENGINE)/vtswap/lrc_engine.odb: $(ECO_ENGINE)/vtswap/inputs.sha | $(ECO_ENGINE)/trim/lrc_engine.odb $(ECO_ENGINE_READY)
	$(RUN_STAGE) $(@D) env $(ECO_ENGINE_ENV) VTSWAP_START=$(ECO_ENGINE)/trim/lrc_engine VTSWAP_DIR=$(@D) \
		ENGINE_SLICE_REPORT=$(ECO_SLICE_REPORT) $(OPENROAD) -threads $(ECO_ENGINE_THREADS) flow/engine/vtswap.tcl
	@cat $(@D)/report.txt

# Fill, write the final views and extract them with the updated rules
$(ECO_ENGINE)/final/lrc_engine.odb: $(ECO_ENGINE)/final/inputs.sha | $(ECO_ENGINE)/vtswap/lrc_engine.odb $(ECO_ENGINE_READY)
	$(RUN_STAGE) $(@D) env $(ECO_ENGINE_ENV) STAGE_INPUT=$(ECO_ENGINE)/vtswap/lrc_engine.odb $(OPENROAD) -threads $(ECO_ENGINE_THREADS) flow/eco/engine_final.tcl
	@cat $(@D)/report.txt

# Stream the ECO layout with the updated cell abstracts and the partition's ECO layout
$(ECO_ENGINE)/final/lrc_engine.gds: $(ECO_ENGINE)/gds/inputs.sha | $(ECO_ENGINE)/final/lrc_engine.odb $(ECO_SLICE)/final/lrc_slice.gds
	$(RUN_STAGE) $(ECO_ENGINE)/gds env $(PYTHON_EXE) flow/common/stream_gds.py $(ECO_ENGINE)/final/lrc_engine.def $@ \
		--technology $(KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_ENGINE_LEFS)) \
		$(addprefix --cells ,$(ENGINE_CELL_GDS) $(ECO_SLICE)/final/lrc_slice.gds) --allow-empty 'fake.*'
	@tail -n 1 $(ECO_ENGINE)/gds/gds.log

# Picture of the ECO layout with the clock tree marked, as the frozen top's
eco-engine-image: $(ECO_ENGINE)/final/lrc_engine.png

$(ECO_ENGINE)/final/lrc_engine.png: $(ECO_ENGINE)/image/inputs.sha | $(ECO_ENGINE)/final/lrc_engine.odb
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/layout_image.py $(ECO_ENGINE)/final/lrc_engine.def $@ \
	  $(ECO_ENGINE_LEFS) $(ENGINE_IMAGE_MACROS) --leave-out FILLER --wires M4 M5 M6 M7 --clock --width 1000

# Remap of every withdrawn function on a doctored start
# The case replaces kept cells of the frozen database by withdrawn cells of the same
# function, then runs the swap stage on it, so that equivalence with the frozen
# netlist proves each remap.

eco-engine-remap-case: $(ECO_ENGINE_CASE)/swap/lrc_engine.odb

$(ECO_ENGINE_CASE)/frozen/lrc_engine.odb: $(ECO_ENGINE_CASE)/frozen/inputs.sha | $(ECO_ENGINE)/start/lrc_engine.odb \
		$(ECO_ENGINE_READY)
	$(RUN_STAGE) $(@D) env $(ECO_ENGINE_ENV) STAGE_INPUT=$(ECO_ENGINE)/start/lrc_engine.odb $(OPENROAD) -threads $(ECO_ENGINE_THREADS) \
		flow/eco/engine_remap_case.tcl
	cp $(ECO_ENGINE)/start/lrc_engine.v $(@D)/lrc_engine.v

$(ECO_ENGINE_CASE)/swap/lrc_engine.odb: $(ECO_ENGINE_CASE)/swap/inputs.sha | $(ECO_ENGINE_CASE)/frozen/lrc_engine.odb \
		$(ECO_ENGINE_READY)
	$(RUN_STAGE) $(@D) env $(ECO_ENGINE_ENV) STAGE_INPUT=$(ECO_ENGINE_CASE)/frozen/lrc_engine.odb $(OPENROAD) -threads $(ECO_ENGINE_THREADS) flow/eco/engine_swap.tcl
	@cat $(@D)/report.txt

# Sign-off of the ECO database
ECO_ENGINE_SIGNOFF ?= signoff/lrc_engine_eco.toml

signoff-eco-engine: eco-engine
	signoff run $(ECO_ENGINE_SIGNOFF) -j 12 --record

# Project checks on the ECO databases
# Each check reads the ECO's final files and writes under a folder of its own, beside
# the frozen results. None of them rebuilds a database.
.PHONY: eco-scan-flush-slice eco-scan-flush-engine eco-scan-flush-bad eco-flat-sta-slice eco-flat-sta-engine
.PHONY: eco-clock-report-slice eco-clock-report-engine eco-metrics-slice eco-metrics-engine
.PHONY: eco-withdrawn-slice eco-withdrawn-engine

ECO_SLICE_NETLIST := $(ECO_SLICE)/final/lrc_slice.v
ECO_ENGINE_NETLIST := $(ECO_ENGINE)/final/lrc_engine.v

# Flush the ECO netlists
# The ECO keeps every flop on its chain, so the frozen stitch's chain files serve.
SCAN_FLUSH_ECO := build/scan_flush_eco
ECO_SCAN_FLUSH_THREADS ?= 4
ECO_SCAN_FLUSH_LIBRARY = --liberty $(KIT_UPDATE)/lib --cells $(SCAN_FLUSH_ECO)/cells --threads $(ECO_SCAN_FLUSH_THREADS)

eco-scan-flush-slice:
	$(SCAN_FLUSH_RUN) slice --netlist $(ECO_SLICE_NETLIST) --chains $(SCAN_FLUSH_SLICE_CHAINS) \
		$(ECO_SCAN_FLUSH_LIBRARY) --out $(SCAN_FLUSH_ECO)/slice

eco-scan-flush-engine:
	$(SCAN_FLUSH_RUN) engine --netlist $(ECO_ENGINE_NETLIST) --chains $(SCAN_FLUSH_ENGINE_CHAINS) \
		--slice-netlist $(ECO_SLICE_NETLIST) --slice-chains $(SCAN_FLUSH_SLICE_CHAINS) \
		$(ECO_SCAN_FLUSH_LIBRARY) --out $(SCAN_FLUSH_ECO)/engine

# Show the flush failing on a withdrawn cell and on a missing Liberty folder
# The frozen partition netlist still holds ICGx1, which the updated Liberty lacks.
SCAN_FLUSH_ECO_BAD := $(SCAN_FLUSH_ECO)/bad

eco-scan-flush-bad:
	@mkdir -p $(SCAN_FLUSH_ECO_BAD)/withdrawn $(SCAN_FLUSH_ECO_BAD)/library
	@grep -q ICGx1_ASAP7_75t_R $(SCAN_FLUSH_SLICE_NETLIST) || { echo "eco-scan-flush-bad: no ICGx1 in the frozen netlist"; exit 1; }
	@echo "eco-scan-flush-bad: frozen netlist with ICGx1 against the updated Liberty"
	@if $(SCAN_FLUSH_RUN) slice --netlist $(SCAN_FLUSH_SLICE_NETLIST) --chains $(SCAN_FLUSH_SLICE_CHAINS) \
		$(ECO_SCAN_FLUSH_LIBRARY) --out $(SCAN_FLUSH_ECO_BAD)/withdrawn > $(SCAN_FLUSH_ECO_BAD)/withdrawn/check.log 2>&1; then \
		cat $(SCAN_FLUSH_ECO_BAD)/withdrawn/check.log; echo "eco-scan-flush-bad: the check passed a withdrawn cell"; exit 1; fi
	@cat $(SCAN_FLUSH_ECO_BAD)/withdrawn/check.log
	@grep -q "^scan_flush: FAIL, no model for cell ICGx1_ASAP7_75t_R" $(SCAN_FLUSH_ECO_BAD)/withdrawn/check.log
	@echo "eco-scan-flush-bad: ECO netlist against a Liberty folder that does not exist"
	@if $(SCAN_FLUSH_RUN) slice --netlist $(ECO_SLICE_NETLIST) --chains $(SCAN_FLUSH_SLICE_CHAINS) \
		--liberty $(SCAN_FLUSH_ECO_BAD)/library/lib --cells $(SCAN_FLUSH_ECO_BAD)/library/cells \
		--out $(SCAN_FLUSH_ECO_BAD)/library > $(SCAN_FLUSH_ECO_BAD)/library/check.log 2>&1; then \
		cat $(SCAN_FLUSH_ECO_BAD)/library/check.log; echo "eco-scan-flush-bad: the check passed without a Liberty"; exit 1; fi
	@cat $(SCAN_FLUSH_ECO_BAD)/library/check.log
	@grep -q "^scan_flush: FAIL, no Liberty asap7sc7p5t_.* under $(SCAN_FLUSH_ECO_BAD)/library/lib" \
		$(SCAN_FLUSH_ECO_BAD)/library/check.log
	@echo "eco-scan-flush-bad: the check failed on the withdrawn cell and without its Liberty, as it must"

# Time the ECO databases flat with the updated Liberty and their own parasitics
# The top's session reads the partition's ECO netlist and SPEF in all four copies.
FLAT_ECO := build/flat_sta_eco
ECO_FLAT_FILES := FLAT=$(FLAT_ECO) KIT_COPY=$(KIT_UPDATE) \
	FLAT_SLICE_NETLIST=$(ECO_SLICE_NETLIST) FLAT_SLICE_SPEF=$(ECO_SLICE)/final/lrc_slice.spef \
	FLAT_ENGINE_NETLIST=$(ECO_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(ECO_ENGINE)/final/lrc_engine.spef

eco-flat-sta-slice eco-flat-sta-engine eco-clock-report-slice eco-clock-report-engine:
	$(MAKE) --no-print-directory $(@:eco-%=%) $(ECO_FLAT_FILES)

# Measure the ECO databases
METRICS_ECO := build/metrics_eco

eco-metrics-slice eco-metrics-engine:
	$(MAKE) --no-print-directory $(@:eco-%=%) METRICS=$(METRICS_ECO) \
		METRICS_SLICE_ODB=$(ECO_SLICE)/final/lrc_slice.odb METRICS_ENGINE_ODB=$(ECO_ENGINE)/final/lrc_engine.odb

# Require that no withdrawn cell remains
# The withdrawn list comes from the installed kit's Liberty, which still names the cells.
WITHDRAWN_ECO := build/withdrawn_eco

eco-withdrawn-slice:
	@mkdir -p $(WITHDRAWN_ECO)
	$(WITHDRAWN_RUN) $(ECO_SLICE_NETLIST) --top lrc_slice --require-none | tee $(WITHDRAWN_ECO)/withdrawn_slice.txt

eco-withdrawn-engine:
	@mkdir -p $(WITHDRAWN_ECO)
	$(WITHDRAWN_RUN) $(ECO_ENGINE_NETLIST) --top lrc_engine --liberty $(ECO_ENGINE_VIEWS)/lrc_slice_TT.lib --require-none \
		| tee $(WITHDRAWN_ECO)/withdrawn_engine.txt
