# lrc_slice flow through placement

SLICE := build/lrc_slice
SLICE_SETTINGS := flow/slice/settings.tcl
SLICE_DESIGN := designs/lrc_slice.json
SLICE_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
ifeq ($(strip $(SLICE_RTL)),)
$(error $(SLICE_DESIGN) names no RTL files for lrc_slice)
endif
SLICE_SDC := constraints/lrc_slice.func.sdc constraints/lrc_slice.shift.sdc
COMMON_TCL := flow/common/kit.tcl flow/common/open.tcl flow/common/checks.tcl
SLICE_STAGE_ENV = LEVEL=lrc_slice SETTINGS=$(SLICE_SETTINGS) STAGE_DIR=$(@D)

# Stages from the clock tree on read the fast corner too, for hold
SLICE_TREE_CORNERS := SS FF
SLICE_TREE_ENV = $(SLICE_STAGE_ENV) CORNERS="$(SLICE_TREE_CORNERS)"
SLICE_ROUTED_TCL := $(COMMON_TCL) flow/common/figures.tcl $(SLICE_SETTINGS) $(SLICE_SDC)

# Views of the kit that the pictures and the stream read, technology first
SLICE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT)/lef/fakeregfile_64x64.lef
SLICE_CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout.db as db; print(db.__version__)' 2>/dev/null)

.PHONY: slice-synth slice-scan slice-floorplan slice-pdn slice-taps slice-place check-floorplan check-floorplan-bad
.PHONY: slice-stitch slice-cts slice-grt slice-drt slice-eco slice-route slice-final check-chains check-chains-bad

slice-synth: $(SLICE)/synth/lrc_slice.v
slice-scan: $(SLICE)/scan/lrc_slice.odb
slice-floorplan: $(SLICE)/floorplan/lrc_slice.odb
slice-pdn: $(SLICE)/pdn/lrc_slice.odb
slice-taps: $(SLICE)/taps/lrc_slice.odb
slice-place: $(SLICE)/place/lrc_slice.odb $(SLICE)/place/lrc_slice.png
slice-stitch: $(SLICE)/stitch/lrc_slice.odb
slice-cts: $(SLICE)/cts/lrc_slice.odb
slice-grt: $(SLICE)/grt/lrc_slice.odb
slice-drt: $(SLICE)/drt/lrc_slice.odb
slice-eco: $(SLICE)/eco/lrc_slice.odb
slice-route: slice-grt slice-drt slice-eco
slice-final: $(SLICE)/final/lrc_slice.odb $(SLICE)/final/lrc_slice.gds $(SLICE)/final/lrc_slice.png

clean-slice:
	rm -rf $(SLICE)

# Hash each stage's inputs, the previous stage's hash among them
$(SLICE)/synth/inputs.sha: FORCE
	@$(HASH) $@ $(SLICE_RTL) flow/slice/synth.tcl flow/slice/abc_delay.script flow/common/kit.tcl \
		flow/common/cell_count.py --text "$(YOSYS_VERSION)"

$(SLICE)/scan/inputs.sha: $(SLICE)/synth/inputs.sha FORCE
	@$(HASH) $@ $< flow/slice/scan.tcl flow/common/scan_swap.tcl $(COMMON_TCL) $(SLICE_SETTINGS) $(SLICE_SDC) \
		--text "$(OPENROAD_VERSION)"

$(SLICE)/floorplan/inputs.sha: $(SLICE)/scan/inputs.sha FORCE
	@$(HASH) $@ $< flow/slice/floorplan.tcl $(COMMON_TCL) $(SLICE_SETTINGS) $(SLICE_SDC) --text "$(OPENROAD_VERSION)"

$(SLICE)/pdn/inputs.sha: $(SLICE)/floorplan/inputs.sha FORCE
	@$(HASH) $@ $< flow/slice/pdn.tcl

$(SLICE)/taps/inputs.sha: $(SLICE)/pdn/inputs.sha FORCE
	@$(HASH) $@ $< flow/slice/taps.tcl

$(SLICE)/place/inputs.sha: $(SLICE)/taps/inputs.sha FORCE
	@$(HASH) $@ $< flow/slice/place.tcl

$(SLICE)/image/inputs.sha: $(SLICE)/place/inputs.sha FORCE
	@$(HASH) $@ $< flow/common/layout_image.py

$(SLICE)/stitch/inputs.sha: $(SLICE)/place/inputs.sha FORCE
	@$(HASH) $@ $< flow/slice/stitch.tcl $(SLICE_ROUTED_TCL) --text "$(OPENROAD_VERSION)"

$(SLICE)/cts/inputs.sha: $(SLICE)/stitch/inputs.sha FORCE
	@$(HASH) $@ $< flow/slice/cts.tcl $(SLICE_ROUTED_TCL) --text "$(OPENROAD_VERSION)" --text "$(SLICE_TREE_CORNERS)"

$(SLICE)/grt/inputs.sha: $(SLICE)/cts/inputs.sha FORCE
	@$(HASH) $@ $< flow/slice/grt.tcl $(SLICE_ROUTED_TCL) --text "$(OPENROAD_VERSION)" --text "$(SLICE_TREE_CORNERS)"

$(SLICE)/drt/inputs.sha: $(SLICE)/grt/inputs.sha FORCE
	@$(HASH) $@ $< flow/slice/drt.tcl $(SLICE_ROUTED_TCL) --text "$(OPENROAD_VERSION)" --text "$(SLICE_TREE_CORNERS)"

$(SLICE)/eco/inputs.sha: $(SLICE)/drt/inputs.sha FORCE
	@$(HASH) $@ $< flow/slice/eco.tcl $(SLICE_ROUTED_TCL) --text "$(OPENROAD_VERSION)" --text "$(SLICE_TREE_CORNERS)"

$(SLICE)/final/inputs.sha: $(SLICE)/eco/inputs.sha FORCE
	@$(HASH) $@ $< flow/slice/final.tcl $(SLICE_ROUTED_TCL) --text "$(OPENROAD_VERSION)" --text "$(SLICE_TREE_CORNERS)"

$(SLICE)/gds/inputs.sha: $(SLICE)/final/inputs.sha FORCE
	@$(HASH) $@ $< flow/common/stream_gds.py --text "$(KLAYOUT_VERSION)"

$(SLICE)/final_image/inputs.sha: $(SLICE)/final/inputs.sha FORCE
	@$(HASH) $@ $< flow/common/layout_image.py --text "$(KLAYOUT_VERSION)"

# Synthesis
$(SLICE)/synth/lrc_slice.v: $(SLICE)/synth/inputs.sha | $(KIT_LIBS)
	$(RUN_STAGE) $(@D) env $(SLICE_STAGE_ENV) RTL="$(SLICE_RTL)" MACROS=fakeregfile_64x64 CLOCK_PERIOD_PS=1000 \
		yosys -c flow/slice/synth.tcl
	$(PYTHON) flow/common/cell_count.py $(@D)/stat.txt --estimate 25000 --output $(@D)/cells.txt

# Scan flops, floorplan, power grid, taps and placement, each from the previous checkpoint
$(SLICE)/scan/lrc_slice.odb: $(SLICE)/scan/inputs.sha | $(SLICE)/synth/lrc_slice.v
	$(RUN_STAGE) $(@D) env $(SLICE_STAGE_ENV) STAGE_INPUT=$(SLICE)/synth/lrc_slice.v $(OPENROAD) flow/slice/scan.tcl
	@cat $(@D)/report.txt

$(SLICE)/floorplan/lrc_slice.odb: $(SLICE)/floorplan/inputs.sha | $(SLICE)/scan/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(SLICE_STAGE_ENV) STAGE_INPUT=$(SLICE)/scan/lrc_slice.odb $(OPENROAD) flow/slice/floorplan.tcl
	@cat $(@D)/report.txt

$(SLICE)/pdn/lrc_slice.odb: $(SLICE)/pdn/inputs.sha | $(SLICE)/floorplan/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(SLICE_STAGE_ENV) STAGE_INPUT=$(SLICE)/floorplan/lrc_slice.odb $(OPENROAD) flow/slice/pdn.tcl
	@cat $(@D)/report.txt

$(SLICE)/taps/lrc_slice.odb: $(SLICE)/taps/inputs.sha | $(SLICE)/pdn/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(SLICE_STAGE_ENV) STAGE_INPUT=$(SLICE)/pdn/lrc_slice.odb $(OPENROAD) flow/slice/taps.tcl
	@cat $(@D)/report.txt

$(SLICE)/place/lrc_slice.odb: $(SLICE)/place/inputs.sha | $(SLICE)/taps/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(SLICE_STAGE_ENV) STAGE_INPUT=$(SLICE)/taps/lrc_slice.odb $(OPENROAD) flow/slice/place.tcl
	@cat $(@D)/report.txt

# Picture of the placed layout
$(SLICE)/place/lrc_slice.png: $(SLICE)/image/inputs.sha | $(SLICE)/place/lrc_slice.odb
	$(RUN_STAGE) $(SLICE)/image env $(PYTHON_EXE) flow/common/layout_image.py $(SLICE)/place/lrc_slice.def $@ \
		$(SLICE_LEFS) --macro fakeregfile_64x64

# Scan chains, clock tree, global and detailed route, repair on the routed wires and the final database
$(SLICE)/stitch/lrc_slice.odb: $(SLICE)/stitch/inputs.sha | $(SLICE)/place/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(SLICE_STAGE_ENV) STAGE_INPUT=$(SLICE)/place/lrc_slice.odb $(OPENROAD) flow/slice/stitch.tcl
	@cat $(@D)/report.txt

$(SLICE)/cts/lrc_slice.odb: $(SLICE)/cts/inputs.sha | $(SLICE)/stitch/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(SLICE_TREE_ENV) STAGE_INPUT=$(SLICE)/stitch/lrc_slice.odb $(OPENROAD) flow/slice/cts.tcl
	@cat $(@D)/report.txt

$(SLICE)/grt/lrc_slice.odb: $(SLICE)/grt/inputs.sha | $(SLICE)/cts/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(SLICE_TREE_ENV) STAGE_INPUT=$(SLICE)/cts/lrc_slice.odb $(OPENROAD) flow/slice/grt.tcl
	@cat $(@D)/report.txt

$(SLICE)/drt/lrc_slice.odb: $(SLICE)/drt/inputs.sha | $(SLICE)/grt/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(SLICE_TREE_ENV) STAGE_INPUT=$(SLICE)/grt/lrc_slice.odb $(OPENROAD) flow/slice/drt.tcl
	@cat $(@D)/report.txt

$(SLICE)/eco/lrc_slice.odb: $(SLICE)/eco/inputs.sha | $(SLICE)/drt/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(SLICE_TREE_ENV) STAGE_INPUT=$(SLICE)/drt/lrc_slice.odb $(OPENROAD) flow/slice/eco.tcl
	@cat $(@D)/report.txt

$(SLICE)/final/lrc_slice.odb: $(SLICE)/final/inputs.sha | $(SLICE)/eco/lrc_slice.odb
	$(RUN_STAGE) $(@D) env $(SLICE_TREE_ENV) STAGE_INPUT=$(SLICE)/eco/lrc_slice.odb $(OPENROAD) flow/slice/final.tcl
	@cat $(@D)/report.txt

# Stream the final layout with the kit's layer map
# The fakeregfile ships no layout, so its cell stays empty in the stream.
$(SLICE)/final/lrc_slice.gds: $(SLICE)/gds/inputs.sha | $(SLICE)/final/lrc_slice.odb
	$(RUN_STAGE) $(SLICE)/gds env $(PYTHON_EXE) flow/common/stream_gds.py $(SLICE)/final/lrc_slice.def $@ \
		--technology $(KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(SLICE_LEFS)) $(addprefix --cells ,$(SLICE_CELL_GDS)) \
		--allow-empty fakeregfile_64x64
	@tail -n 1 $(SLICE)/gds/gds.log

# Picture of the routed layout
$(SLICE)/final/lrc_slice.png: $(SLICE)/final_image/inputs.sha | $(SLICE)/final/lrc_slice.odb
	$(RUN_STAGE) $(SLICE)/final_image env $(PYTHON_EXE) flow/common/layout_image.py $(SLICE)/final/lrc_slice.def $@ \
		$(SLICE_LEFS) --macro fakeregfile_64x64 --wires --leave-out 'FILLER'

# Floorplan and scan targets on the placed database
check-floorplan: $(SLICE)/place/lrc_slice.odb
	openroad -python -no_splash scripts/check_floorplan.py $< $(SLICE_SETTINGS)

# Show that the check fails on a database with one macro turned
check-floorplan-bad: $(SLICE)/place/lrc_slice.odb
	@mkdir -p build/flow/bad_floorplan
	env STAGE_INPUT=$< STAGE_OUTPUT=build/flow/bad_floorplan/lrc_slice.odb $(OPENROAD) flow/slice/turn_macro.tcl \
		> build/flow/bad_floorplan/turn_macro.log 2>&1
	@if openroad -python -no_splash scripts/check_floorplan.py build/flow/bad_floorplan/lrc_slice.odb $(SLICE_SETTINGS) \
		> build/flow/bad_floorplan/check.log 2>&1; then \
		cat build/flow/bad_floorplan/check.log; echo "check-floorplan-bad: the check passed a turned macro"; exit 1; fi
	@grep "FAIL macro orientation" build/flow/bad_floorplan/check.log
	@echo "check-floorplan-bad: the check failed on the turned macro, as it must"

# Scan chains on the stitched database, against the order that the stitch wrote
check-chains: $(SLICE)/stitch/lrc_slice.odb
	openroad -python -no_splash scripts/check_floorplan.py $< $(SLICE_SETTINGS) --chains $(SLICE)/stitch/chains.txt

# Show that the check fails on a database with one chain cut
check-chains-bad: $(SLICE)/stitch/lrc_slice.odb
	@mkdir -p build/flow/bad_chain
	env STAGE_INPUT=$< STAGE_OUTPUT=build/flow/bad_chain/lrc_slice.odb $(OPENROAD) flow/slice/cut_chain.tcl \
		> build/flow/bad_chain/cut_chain.log 2>&1
	@if openroad -python -no_splash scripts/check_floorplan.py build/flow/bad_chain/lrc_slice.odb $(SLICE_SETTINGS) \
		--chains $(SLICE)/stitch/chains.txt > build/flow/bad_chain/check.log 2>&1; then \
		cat build/flow/bad_chain/check.log; echo "check-chains-bad: the check passed a cut chain"; exit 1; fi
	@grep "FAIL scan chains" build/flow/bad_chain/check.log
	@echo "check-chains-bad: the check failed on the cut chain, as it must"
