# Kit-update ECO

.PHONY: kit-update kit-update-bad eco-slice eco-slice-route eco-withdrawn-slice eco-clock-report-slice
.PHONY: eco-flat-sta-slice signoff-eco-slice

KIT_UPDATE := build/kit_update
KIT_UPDATE_RUN := $(PYTHON) flow/eco/kit_update.py
KIT_UPDATE_INPUTS := flow/eco/kit_update.py scripts/withdrawn_cells.py

# Updated views of the kit
# The installed kit stays as it is, so that the frozen databases still build.
kit-update: $(KIT_UPDATE)/report.txt

$(KIT_UPDATE)/report.txt: $(KIT_UPDATE_INPUTS)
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
ECO_SLICE_TCL := $(COMMON_TCL) flow/common/figures.tcl $(SLICE_SETTINGS) $(SLICE_SDC) $(KIT_UPDATE)/report.txt
ECO_SLICE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_UPDATE)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_UPDATE)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_UPDATE)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT)/lef/fakeregfile_64x64.lef

eco-slice: $(ECO_SLICE)/final/lrc_slice.odb $(ECO_SLICE)/final/lrc_slice.gds
eco-slice-route: $(ECO_SLICE)/repair/lrc_slice.odb

# Copy the frozen database, so that closure may rebuild it while the ECO runs
$(ECO_SLICE)/start/lrc_slice.odb: $(ECO_SLICE_FROZEN)
	@mkdir -p $(@D)
	cp $< $@.partial
	mv $@.partial $@
	sha256sum $@ | tee $(@D)/sha256.txt

# Swap the withdrawn cells in place and extract the frozen wires with the updated rules
$(ECO_SLICE)/swap/lrc_slice.odb: $(ECO_SLICE)/start/lrc_slice.odb flow/eco/slice_swap.tcl $(KIT_UPDATE)/report.txt
	$(RUN_STAGE) $(@D) env $(ECO_SLICE_ENV) STAGE_INPUT=$< $(OPENROAD) flow/eco/slice_swap.tcl
	@cat $(@D)/swapped.txt

# Repair every corner and mode around the frozen cells and route the changed nets
$(ECO_SLICE)/repair/lrc_slice.odb: $(ECO_SLICE)/swap/lrc_slice.odb flow/eco/slice_repair.tcl $(ECO_SLICE_TCL)
	$(RUN_STAGE) $(@D) env $(ECO_SLICE_ENV) STAGE_INPUT=$< ECO_SPEF=$(ECO_SLICE)/swap/lrc_slice.spef \
		ECO_SWAPPED=$(ECO_SLICE)/swap/swapped.txt $(OPENROAD) flow/eco/slice_repair.tcl
	@cat $(@D)/report.txt

# Fill, write the final views and extract them
$(ECO_SLICE)/final/lrc_slice.odb: $(ECO_SLICE)/repair/lrc_slice.odb flow/eco/slice_final.tcl $(ECO_SLICE_TCL)
	$(RUN_STAGE) $(@D) env $(ECO_SLICE_ENV) STAGE_INPUT=$< $(OPENROAD) flow/eco/slice_final.tcl
	@cat $(@D)/report.txt

# Stream the ECO layout with the updated cell abstracts
$(ECO_SLICE)/final/lrc_slice.gds: $(ECO_SLICE)/final/lrc_slice.odb flow/common/stream_gds.py
	$(RUN_STAGE) $(ECO_SLICE)/gds env $(PYTHON_EXE) flow/common/stream_gds.py $(ECO_SLICE)/final/lrc_slice.def $@ \
		--technology $(KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_SLICE_LEFS)) $(addprefix --cells ,$(SLICE_CELL_GDS)) \
		--allow-empty fakeregfile_64x64
	@tail -n 1 $(ECO_SLICE)/gds/gds.log

# Project checks on the ECO database
eco-withdrawn-slice:
	@mkdir -p $(ECO_SLICE)/withdrawn
	$(PYTHON) scripts/withdrawn_cells.py $(ECO_SLICE)/final/lrc_slice.v --top lrc_slice --require-none \
		| tee $(ECO_SLICE)/withdrawn/withdrawn_slice.txt

eco-clock-report-slice:
	$(MAKE) --no-print-directory clock-report-slice FLAT=$(ECO_SLICE)/flat_sta KIT_COPY=$(KIT_UPDATE) \
		FLAT_SLICE_NETLIST=$(ECO_SLICE)/final/lrc_slice.v FLAT_SLICE_SPEF=$(ECO_SLICE)/final/lrc_slice.spef

eco-flat-sta-slice:
	$(MAKE) --no-print-directory flat-sta-slice FLAT=$(ECO_SLICE)/flat_sta KIT_COPY=$(KIT_UPDATE) \
		FLAT_SLICE_NETLIST=$(ECO_SLICE)/final/lrc_slice.v FLAT_SLICE_SPEF=$(ECO_SLICE)/final/lrc_slice.spef

# Sign-off of the ECO database
ECO_SLICE_SIGNOFF ?= signoff/lrc_slice_eco.toml

signoff-eco-slice: eco-slice
	signoff run $(ECO_SLICE_SIGNOFF) -j 3 --record
