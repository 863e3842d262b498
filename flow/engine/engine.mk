# lrc_engine flow

# Leave the including Makefile's default goal alone
ENGINE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ENGINE_BUILD ?= build/lrc_engine
ENGINE_SCRATCH ?= build/engine_flow
ENGINE_LIBS := $(ENGINE_BUILD)/lib
ENGINE_PLATFORM := $(FLOW_HOME)/platforms/asap7
ENGINE_SLICE ?= build/lrc_slice
ENGINE_THREADS := 12

export ENGINE_BUILD ENGINE_LIBS ENGINE_PLATFORM ENGINE_SLICE ENGINE_THREADS

ENGINE_RTL := $(sort $(wildcard rtl/*.sv))
ENGINE_NETLIST := $(ENGINE_BUILD)/synth/lrc_engine.v

# Partition checkpoint, final if it exists, else placed
# An empty value inherited from a parent make, which looked before the partition was placed, is looked up again.
ENGINE_SLICE_ODB := $(or $(ENGINE_SLICE_ODB),$(firstword $(wildcard $(ENGINE_SLICE)/final/lrc_slice.odb $(ENGINE_SLICE)/eco/lrc_slice.odb $(ENGINE_SLICE)/place/lrc_slice.odb $(ENGINE_SLICE)/taps/lrc_slice.odb \
	$(ENGINE_SLICE)/pdn/lrc_slice.odb $(ENGINE_SLICE)/floorplan/lrc_slice.odb)))
export ENGINE_SLICE_ODB

.PHONY: engine-libs engine-synth engine-views engine-scan engine-floorplan engine-place engine-stitch engine-ir engine-early engine-clean
.PHONY: engine-cts engine-grt engine-drt engine-repair engine-vtswap engine-final

# Stage hashes
# Each stage rebuilds when the hash of its inputs' content changes, as the partition's
# stages do. A stage's hash takes in the hash of the stage before it, in place of that
# stage's checkpoint, and the partition's views by their content.
ENGINE_TOOL_TEXT = --text "$(OPENROAD_VERSION)" --text "threads $(ENGINE_THREADS)"

# Unpacked slow, typical and fast libraries
ENGINE_KIT_LIBS := $(sort $(wildcard $(ENGINE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2[12]*.lib*)) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(ENGINE_PLATFORM)/lib/NLDM/$(macro).lib)

engine-libs: $(ENGINE_LIBS)/.done

$(ENGINE_LIBS)/inputs.sha: FORCE
	@$(HASH) $@ $(ENGINE_KIT_LIBS)

$(ENGINE_LIBS)/.done: $(ENGINE_LIBS)/inputs.sha
	mkdir -p $(ENGINE_LIBS)
	for lib in $(ENGINE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2[12]*.lib*; do \
	  case $$lib in *.gz) zcat $$lib > $(ENGINE_LIBS)/$$(basename $$lib .gz) ;; *) cp $$lib $(ENGINE_LIBS)/ ;; esac ; \
	done
	for macro in fakeram_256x128 fakeram_256x64 fakeregfile_64x64; do cp $(ENGINE_PLATFORM)/lib/NLDM/$$macro.lib $(ENGINE_LIBS)/ ; done
	touch $@

# Synthesis
engine-synth: $(ENGINE_NETLIST)

$(ENGINE_BUILD)/synth/inputs.sha: $(ENGINE_LIBS)/inputs.sha FORCE
	@$(HASH) $@ $< $(ENGINE_RTL) flow/engine/synth.tcl flow/engine/enable_mux.v flow/engine/abc_delay.script \
		flow/common/cell_count.py --text "$(YOSYS_VERSION)"

$(ENGINE_NETLIST): $(ENGINE_BUILD)/synth/inputs.sha | $(ENGINE_LIBS)/.done
	mkdir -p $(ENGINE_BUILD)/synth
	TMPDIR=/tmp yosys -c flow/engine/synth.tcl -l $(ENGINE_BUILD)/synth/synth.log > /dev/null
	$(PYTHON) flow/common/cell_count.py $(ENGINE_BUILD)/synth/stat.txt --estimate 18000 --block lrc_slice \
		--output $(ENGINE_BUILD)/synth/cells.txt

# Partition abstract and timing views, one session each
# The partition's checkpoint is hashed once, with its wires when it is routed.
ENGINE_VIEWS := $(ENGINE_BUILD)/views
ENGINE_SLICE_LIBS := $(foreach corner,SS TT FF,$(ENGINE_VIEWS)/lrc_slice_$(corner).lib)
ENGINE_TIMING_HASHES := $(foreach corner,SS TT FF,$(ENGINE_VIEWS)/timing_$(corner).sha)

engine-views: $(ENGINE_VIEWS)/lrc_slice.lef $(ENGINE_SLICE_LIBS)

$(ENGINE_VIEWS)/partition.sha: $(ENGINE_SLICE_ODB) FORCE
	@if [ -z "$(ENGINE_SLICE_ODB)" ]; then echo "engine: no partition checkpoint under $(ENGINE_SLICE)"; exit 1; fi
	@$(HASH) $@ $(ENGINE_SLICE_ODB) $(wildcard $(basename $(ENGINE_SLICE_ODB)).spef)

$(ENGINE_VIEWS)/abstract.sha: $(ENGINE_VIEWS)/partition.sha FORCE
	@$(HASH) $@ $< flow/engine/abstract.tcl $(ENGINE_TOOL_TEXT)

$(ENGINE_TIMING_HASHES): $(ENGINE_VIEWS)/timing_%.sha: $(ENGINE_VIEWS)/partition.sha $(ENGINE_LIBS)/inputs.sha FORCE
	@$(HASH) $@ $(filter %.sha,$^) flow/engine/timing_view.tcl flow/engine/engine_kit.tcl flow/engine/bus_liberty.py \
		constraints/lrc_slice.func.sdc $(ENGINE_TOOL_TEXT)

$(ENGINE_VIEWS)/lrc_slice.lef: $(ENGINE_VIEWS)/abstract.sha
	mkdir -p $(ENGINE_VIEWS)
	openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(ENGINE_VIEWS)/abstract.log flow/engine/abstract.tcl

$(ENGINE_SLICE_LIBS): $(ENGINE_VIEWS)/lrc_slice_%.lib: $(ENGINE_VIEWS)/timing_%.sha | $(ENGINE_LIBS)/.done
	mkdir -p $(ENGINE_VIEWS)
	ENGINE_CORNER=$* openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(ENGINE_VIEWS)/$*.log flow/engine/timing_view.tcl

# Scan flops
ENGINE_SCAN := $(ENGINE_BUILD)/scan/lrc_engine.odb
ENGINE_SLOW_VIEWS := $(ENGINE_VIEWS)/lrc_slice.lef $(ENGINE_VIEWS)/lrc_slice_SS.lib

engine-scan: $(ENGINE_SCAN)

$(ENGINE_BUILD)/scan/inputs.sha: $(ENGINE_BUILD)/synth/inputs.sha $(ENGINE_SLOW_VIEWS) FORCE
	@$(HASH) $@ $< $(ENGINE_SLOW_VIEWS) flow/engine/scan.tcl flow/common/scan_swap.tcl flow/engine/engine_kit.tcl \
		$(ENGINE_TOOL_TEXT)

$(ENGINE_SCAN): $(ENGINE_BUILD)/scan/inputs.sha | $(ENGINE_NETLIST)
	mkdir -p $(ENGINE_BUILD)/scan
	openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(ENGINE_BUILD)/scan/scan.log flow/engine/scan.tcl
	cat $(ENGINE_BUILD)/scan/report.txt

# Floorplan and power grid
ENGINE_FLOORPLAN := $(ENGINE_BUILD)/floorplan/lrc_engine.odb
ENGINE_POWER := $(ENGINE_BUILD)/floorplan/lrc_engine_power.odb

engine-floorplan: $(ENGINE_POWER)

$(ENGINE_BUILD)/floorplan/inputs.sha: $(ENGINE_BUILD)/scan/inputs.sha $(ENGINE_SLOW_VIEWS) FORCE
	@$(HASH) $@ $< $(ENGINE_SLOW_VIEWS) flow/engine/floorplan.tcl flow/engine/pins.tcl flow/engine/engine_kit.tcl \
		constraints/lrc_engine.func.sdc $(ENGINE_TOOL_TEXT)

$(ENGINE_BUILD)/floorplan/power.sha: $(ENGINE_BUILD)/floorplan/inputs.sha FORCE
	@$(HASH) $@ $< flow/engine/power.tcl flow/engine/engine_kit.tcl $(ENGINE_TOOL_TEXT)

$(ENGINE_FLOORPLAN): $(ENGINE_BUILD)/floorplan/inputs.sha | $(ENGINE_SCAN)
	mkdir -p $(ENGINE_BUILD)/floorplan
	openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(ENGINE_BUILD)/floorplan/floorplan.log flow/engine/floorplan.tcl

$(ENGINE_POWER): $(ENGINE_BUILD)/floorplan/power.sha | $(ENGINE_FLOORPLAN)
	openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(ENGINE_BUILD)/floorplan/power.log flow/engine/power.tcl

# Placement
ENGINE_PLACED := $(ENGINE_BUILD)/place/lrc_engine.odb
ENGINE_LEFS := $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ENGINE_PLATFORM)/lef/fakeram_256x128.lef $(ENGINE_PLATFORM)/lef/fakeram_256x64.lef \
	$(ENGINE_VIEWS)/lrc_slice.lef
ENGINE_IMAGE_MACROS := --macro lrc_slice --macro fakeram_256x128 --macro fakeram_256x64 --straps M9 \
	--pins M4.PIN M5.PIN M6.PIN M7.PIN

engine-place: $(ENGINE_PLACED) $(ENGINE_BUILD)/place/lrc_engine.png

$(ENGINE_BUILD)/place/inputs.sha: $(ENGINE_BUILD)/floorplan/power.sha $(ENGINE_VIEWS)/lrc_slice_SS.lib FORCE
	@$(HASH) $@ $< $(ENGINE_VIEWS)/lrc_slice_SS.lib flow/engine/place.tcl flow/engine/pins.tcl flow/engine/engine_kit.tcl \
		constraints/lrc_engine.func.sdc $(ENGINE_TOOL_TEXT)

$(ENGINE_BUILD)/place/image.sha: $(ENGINE_BUILD)/place/inputs.sha FORCE
	@$(HASH) $@ $< flow/common/layout_image.py $(ENGINE_LEFS) --text "$(KLAYOUT_VERSION)"

$(ENGINE_PLACED): $(ENGINE_BUILD)/place/inputs.sha | $(ENGINE_POWER)
	mkdir -p $(ENGINE_BUILD)/place
	openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(ENGINE_BUILD)/place/place.log flow/engine/place.tcl

$(ENGINE_BUILD)/place/lrc_engine.png: $(ENGINE_BUILD)/place/image.sha | $(ENGINE_PLACED)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/layout_image.py $(ENGINE_BUILD)/place/lrc_engine.def $@ \
	  $(ENGINE_LEFS) $(ENGINE_IMAGE_MACROS)

# Scan chains with lockup latches
ENGINE_STITCHED := $(ENGINE_BUILD)/stitch/lrc_engine.odb

engine-stitch: $(ENGINE_STITCHED)

$(ENGINE_BUILD)/stitch/inputs.sha: $(ENGINE_BUILD)/place/inputs.sha $(ENGINE_VIEWS)/lrc_slice_SS.lib FORCE
	@$(HASH) $@ $< $(ENGINE_VIEWS)/lrc_slice_SS.lib flow/engine/stitch.tcl flow/engine/engine_kit.tcl \
		constraints/lrc_engine.func.sdc $(ENGINE_TOOL_TEXT)

$(ENGINE_STITCHED): $(ENGINE_BUILD)/stitch/inputs.sha | $(ENGINE_PLACED)
	mkdir -p $(ENGINE_BUILD)/stitch
	openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(ENGINE_BUILD)/stitch/stitch.log flow/engine/stitch.tcl
	cat $(ENGINE_BUILD)/stitch/report.txt

# Clock tree, global and detailed route, repair on the routed wires and the final database
# The final database is filled from the Vt swap stage's checkpoint, so engine-final runs
# drt, repair, vtswap and final in turn. The tree and repair stages read the partition's report for its insertion.
ENGINE_SESSION := flow/engine/session.tcl flow/engine/tree.tcl flow/engine/engine_kit.tcl flow/common/figures.tcl \
	flow/common/checks.tcl constraints/lrc_engine.func.sdc constraints/lrc_engine.shift.sdc $(ENGINE_SLICE_LIBS)
ENGINE_SLICE_REPORT = $(if $(ENGINE_SLICE_ODB),$(dir $(ENGINE_SLICE_ODB))report.txt)
ENGINE_FINAL := $(ENGINE_BUILD)/final/lrc_engine.odb

engine-cts: $(ENGINE_BUILD)/cts/lrc_engine.odb
engine-grt: $(ENGINE_BUILD)/grt/lrc_engine.odb
engine-drt: $(ENGINE_BUILD)/drt/lrc_engine.odb
engine-repair: $(ENGINE_BUILD)/repair/lrc_engine.odb
engine-vtswap: $(ENGINE_BUILD)/vtswap/lrc_engine.odb
engine-final: $(ENGINE_FINAL) $(ENGINE_BUILD)/final/lrc_engine.gds $(ENGINE_BUILD)/final/lrc_engine.png

$(ENGINE_BUILD)/cts/inputs.sha: $(ENGINE_BUILD)/stitch/inputs.sha $(ENGINE_SESSION) $(ENGINE_SLICE_REPORT) FORCE
	@$(HASH) $@ $< flow/engine/cts.tcl $(ENGINE_SESSION) $(ENGINE_SLICE_REPORT) $(ENGINE_TOOL_TEXT)

$(ENGINE_BUILD)/grt/inputs.sha: $(ENGINE_BUILD)/cts/inputs.sha $(ENGINE_SESSION) FORCE
	@$(HASH) $@ $< flow/engine/grt.tcl $(ENGINE_SESSION) $(ENGINE_TOOL_TEXT)

$(ENGINE_BUILD)/drt/inputs.sha: $(ENGINE_BUILD)/grt/inputs.sha $(ENGINE_SESSION) FORCE
	@$(HASH) $@ $< flow/engine/drt.tcl $(ENGINE_SESSION) $(ENGINE_TOOL_TEXT)

$(ENGINE_BUILD)/repair/inputs.sha: $(ENGINE_BUILD)/drt/inputs.sha $(ENGINE_SESSION) $(ENGINE_SLICE_REPORT) FORCE
	@$(HASH) $@ $< flow/engine/repair.tcl flow/engine/trunk.tcl flow/engine/reroute.tcl flow/engine/trim_common.tcl $(ENGINE_SESSION) \
		$(ENGINE_SLICE_REPORT) $(ENGINE_TOOL_TEXT)

$(ENGINE_BUILD)/vtswap/inputs.sha: $(ENGINE_BUILD)/repair/inputs.sha $(ENGINE_SESSION) $(ENGINE_SLICE_REPORT) FORCE
	@$(HASH) $@ $< flow/engine/vtswap.tcl flow/engine/trim_common.tcl $(ENGINE_SESSION) $(ENGINE_SLICE_REPORT) $(ENGINE_TOOL_TEXT)

$(ENGINE_BUILD)/final/inputs.sha: $(ENGINE_BUILD)/vtswap/inputs.sha $(ENGINE_SESSION) FORCE
	@$(HASH) $@ $< flow/engine/final.tcl $(ENGINE_SESSION) $(ENGINE_TOOL_TEXT)

$(ENGINE_BUILD)/cts/lrc_engine.odb: $(ENGINE_BUILD)/cts/inputs.sha | $(ENGINE_STITCHED)
	mkdir -p $(@D)
	openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(@D)/cts.log flow/engine/cts.tcl
	cat $(@D)/report.txt

$(ENGINE_BUILD)/grt/lrc_engine.odb: $(ENGINE_BUILD)/grt/inputs.sha | $(ENGINE_BUILD)/cts/lrc_engine.odb
	mkdir -p $(@D)
	openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(@D)/grt.log flow/engine/grt.tcl
	cat $(@D)/report.txt

$(ENGINE_BUILD)/drt/lrc_engine.odb: $(ENGINE_BUILD)/drt/inputs.sha | $(ENGINE_BUILD)/grt/lrc_engine.odb
	mkdir -p $(@D)
	openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(@D)/drt.log flow/engine/drt.tcl
	cat $(@D)/report.txt

# Repair on the routed wires, routed in the same session
# The clock is balanced on the detailed route's extraction (delay buffers of late regions,
# a buffer at each partition pin, Vt of the clock buffers), then slew, setup and hold are
# repaired, the changed nets routed in detail and the route's last violations routed again.
# Every detailed route in a new session first counts the markers that the route before it
# left, over the whole die, so the chain has one route after the detailed route.
$(ENGINE_BUILD)/repair/lrc_engine.odb: $(ENGINE_BUILD)/repair/inputs.sha | $(ENGINE_BUILD)/drt/lrc_engine.odb
	mkdir -p $(@D)
	ENGINE_SLICE_REPORT=$(ENGINE_SLICE_REPORT) \
	  openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(@D)/repair.log flow/engine/repair.tcl
	cat $(@D)/report.txt

# The last setup and slew misses of the routed database mended by Vt swaps, which change
# no wire (r25: the repair stage's route ended at setup -3.3 ps at SS with 7 pins up to
# 3.8 ps over the slew limit, and sign-off failed slack and electrical on them)
$(ENGINE_BUILD)/vtswap/lrc_engine.odb: $(ENGINE_BUILD)/vtswap/inputs.sha | $(ENGINE_BUILD)/repair/lrc_engine.odb
	mkdir -p $(@D)
	ENGINE_SLICE_REPORT=$(ENGINE_SLICE_REPORT) \
	  openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(@D)/vtswap.log flow/engine/vtswap.tcl
	cat $(@D)/report.txt

$(ENGINE_FINAL): $(ENGINE_BUILD)/final/inputs.sha | $(ENGINE_BUILD)/vtswap/lrc_engine.odb
	mkdir -p $(@D)
	openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(@D)/final.log flow/engine/final.tcl
	cat $(@D)/report.txt

# Stream the top with the partition's layout
# The RAMs ship no layout, so their cells stay empty in the stream, as the partition's register files do.
ENGINE_CELL_GDS := $(foreach vt,L R SL,$(ENGINE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ENGINE_BUILD)/final/gds.sha: $(ENGINE_BUILD)/final/inputs.sha $(ENGINE_SLICE)/final/lrc_slice.gds FORCE
	@$(HASH) $@ $< $(ENGINE_SLICE)/final/lrc_slice.gds flow/common/stream_gds.py $(ENGINE_LEFS) $(ENGINE_CELL_GDS) \
		--text "$(KLAYOUT_VERSION)"

$(ENGINE_BUILD)/final/image.sha: $(ENGINE_BUILD)/final/inputs.sha FORCE
	@$(HASH) $@ $< flow/common/layout_image.py $(ENGINE_LEFS) --text "$(KLAYOUT_VERSION)"

$(ENGINE_BUILD)/final/lrc_engine.gds: $(ENGINE_BUILD)/final/gds.sha | $(ENGINE_FINAL)
	$(PYTHON_EXE) flow/common/stream_gds.py $(ENGINE_BUILD)/final/lrc_engine.def $@ \
		--technology $(ENGINE_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(ENGINE_LEFS)) \
		$(addprefix --cells ,$(ENGINE_CELL_GDS) $(ENGINE_SLICE)/final/lrc_slice.gds) --allow-empty 'fake.*' \
		> $(ENGINE_BUILD)/final/gds.log 2>&1 || { tail -n 20 $(ENGINE_BUILD)/final/gds.log; exit 1; }
	tail -n 1 $(ENGINE_BUILD)/final/gds.log

$(ENGINE_BUILD)/final/lrc_engine.png: $(ENGINE_BUILD)/final/image.sha | $(ENGINE_FINAL)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/layout_image.py $(ENGINE_BUILD)/final/lrc_engine.def $@ \
	  $(ENGINE_LEFS) $(ENGINE_IMAGE_MACROS) --leave-out FILLER --wires M4 M5 M6 M7 --clock --width 1000

# Clock tree figures of a stage at SS, TT and FF, on estimated wires
# The partition's sinks come from its flat clock report (make clock-report-slice).
.PHONY: tree-estimate-engine
ESTIMATE_STAGE ?= grt
tree-estimate-engine:
	@test -s build/flat_sta/lrc_slice/func_FF.clocks.txt || { echo "tree-estimate-engine: run make clock-report-slice first"; exit 1; }
	ESTIMATE_ODB=$(ENGINE_BUILD)/$(ESTIMATE_STAGE)/lrc_engine.odb ESTIMATE_OUTPUT=$(ENGINE_BUILD)/$(ESTIMATE_STAGE)/estimate.txt \
	  ESTIMATE_PARTITION=build/flat_sta/lrc_slice openroad -exit -no_init -threads 4 \
	  -log $(ENGINE_BUILD)/$(ESTIMATE_STAGE)/estimate.log flow/engine/tree_estimate.tcl
	cat $(ENGINE_BUILD)/$(ESTIMATE_STAGE)/estimate.txt

# Probe of the repair stage's trunk balance when no buffer size fits (a run, not a check)
.PHONY: trunk-probe-engine
PROBE_STAGE ?= grt
trunk-probe-engine:
	mkdir -p $(ENGINE_BUILD)/trunk_probe
	ENGINE_THREADS=4 PROBE_ODB=$(ENGINE_BUILD)/$(PROBE_STAGE)/lrc_engine.odb openroad -exit -no_init -threads 4 \
	  -log $(ENGINE_BUILD)/trunk_probe/probe.log flow/engine/trunk_probe.tcl
	cat $(ENGINE_BUILD)/trunk_probe/report.txt

# Static drop estimate from the bumps, with the specification's block power
engine-ir: $(ENGINE_BUILD)/place/ir_VDD.csv

$(ENGINE_BUILD)/place/ir.sha: $(ENGINE_BUILD)/place/inputs.sha $(ENGINE_VIEWS)/lrc_slice_TT.lib FORCE
	@$(HASH) $@ $< $(ENGINE_VIEWS)/lrc_slice_TT.lib flow/engine/ir.tcl flow/engine/engine_kit.tcl \
		constraints/lrc_engine.func.sdc $(ENGINE_TOOL_TEXT)

$(ENGINE_BUILD)/place/ir_VDD.csv: $(ENGINE_BUILD)/place/ir.sha | $(ENGINE_PLACED)
	openroad -exit -no_init -threads $(ENGINE_THREADS) -log $(ENGINE_BUILD)/place/ir.log flow/engine/ir.tcl

# Early sign-off of the constraints on the synthesized netlist, or on ENGINE_EARLY_INPUT
ENGINE_SIGNOFF ?= $(firstword $(wildcard signoff/lrc_engine.toml) $(ENGINE_SCRATCH)/lrc_engine.toml)
ENGINE_EARLY_INPUT ?= $(ENGINE_NETLIST)

engine-early: $(ENGINE_EARLY_INPUT) $(ENGINE_VIEWS)/lrc_slice.lef $(ENGINE_SLICE_LIBS)
	signoff run $(ENGINE_SIGNOFF) --early $(ENGINE_EARLY_INPUT)

engine-clean:
	rm -rf $(ENGINE_BUILD)

.DEFAULT_GOAL := $(ENGINE_DEFAULT_GOAL)
