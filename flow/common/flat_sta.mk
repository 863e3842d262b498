# Flat timing and clock report

.PHONY: flat-partition flat-sta-slice flat-sta-engine flat-sta-engine-placed flat-sta-bad
.PHONY: clock-report-slice clock-report-engine clock-report-engine-placed clock-report-bad

FLAT := build/flat_sta
FLAT_RUN := $(PYTHON) scripts/flat_timing.py
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_JOBS := 4

# Final files of each level
FLAT_SLICE_NETLIST := build/lrc_slice/final/lrc_slice.v
FLAT_SLICE_SPEF := build/lrc_slice/final/lrc_slice.spef
FLAT_ENGINE_NETLIST := build/lrc_engine/final/lrc_engine.v
FLAT_ENGINE_SPEF := build/lrc_engine/final/lrc_engine.spef
FLAT_ENGINE_PLACED := build/lrc_engine/place/lrc_engine.v

# Clock budgets of the specification, section Insertion delay
# The budgets bind at the slow corner, as every target of the specification does. TT and FF
# are printed beside it, and flat hold at both corners covers the faster corners' skew.
FLAT_BUDGETS := --tree clk_core=300 --trunk clk_core=200 --insertion clk_core=590 --skew clk_core=100 \
	--insertion clk_ctrl=350 --budget-corners SS

# Partition ports whose registers set the port budgets
FLAT_PORTS := fill_* drain_*

# Partition alone
FLAT_SLICE_ENV = FLAT_TOP=lrc_slice FLAT_NETLISTS="$(FLAT_SLICE_NETLIST)" FLAT_SPEF=$(FLAT_SLICE_SPEF) \
	FLAT_MACROS=fakeregfile_64x64 FLAT_PORTS="$(FLAT_PORTS)"
FLAT_SLICE_ARGS := --level lrc_slice --sdc 'constraints/lrc_slice.{mode}.sdc' --jobs $(FLAT_JOBS)

flat-sta-slice:
	$(FLAT_SLICE_ENV) $(FLAT_RUN) timing $(FLAT_SLICE_ARGS) --results $(FLAT)/lrc_slice \
		--modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

clock-report-slice:
	$(FLAT_SLICE_ENV) $(FLAT_RUN) clocks $(FLAT_SLICE_ARGS) --results $(FLAT)/lrc_slice \
		--modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --partition lrc_slice $(FLAT_BUDGETS)

# Partition copy with bus ports for the flat sessions
# The top connects whole buses, so every copy of the partition is read from this one.
FLAT_PARTITION := $(FLAT)/partition

flat-partition:
	@mkdir -p $(FLAT_PARTITION)
	$(FLAT_RUN) bus-ports --module lrc_slice --netlist $(FLAT_SLICE_NETLIST) --spef $(FLAT_SLICE_SPEF) \
		--netlist-copy $(FLAT_PARTITION)/lrc_slice.v --spef-copy $(FLAT_PARTITION)/lrc_slice.spef

# Top and four partitions, flat
FLAT_ENGINE_ENV = FLAT_TOP=lrc_engine FLAT_MACROS="fakeram_256x128 fakeram_256x64 fakeregfile_64x64" \
	FLAT_BLOCK=lrc_slice FLAT_BLOCK_COUNT=4 FLAT_BLOCK_SPEF=$(FLAT_PARTITION)/lrc_slice.spef FLAT_PORTS="$(FLAT_PORTS)"
FLAT_ENGINE_ARGS := --level lrc_engine --sdc 'constraints/lrc_engine.{mode}.sdc' \
	--block-sdc 'constraints/lrc_slice.{mode}.sdc' --jobs $(FLAT_JOBS)

flat-sta-engine: flat-partition
	$(FLAT_ENGINE_ENV) FLAT_NETLISTS="$(FLAT_ENGINE_NETLIST) $(FLAT_PARTITION)/lrc_slice.v" FLAT_SPEF=$(FLAT_ENGINE_SPEF) \
		$(FLAT_RUN) timing $(FLAT_ENGINE_ARGS) --results $(FLAT)/lrc_engine --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

clock-report-engine: flat-partition
	$(FLAT_ENGINE_ENV) FLAT_NETLISTS="$(FLAT_ENGINE_NETLIST) $(FLAT_PARTITION)/lrc_slice.v" FLAT_SPEF=$(FLAT_ENGINE_SPEF) \
		$(FLAT_RUN) clocks $(FLAT_ENGINE_ARGS) --results $(FLAT)/lrc_engine --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
		--partition lrc_slice $(FLAT_BUDGETS)

# Placed top, to test reading and linking
# The placed top has no parasitics and no clock tree, so its figures are printed but not judged.
flat-sta-engine-placed: flat-partition
	$(FLAT_ENGINE_ENV) FLAT_NETLISTS="$(FLAT_ENGINE_PLACED) $(FLAT_PARTITION)/lrc_slice.v" FLAT_SPEF=none \
		$(FLAT_RUN) timing $(FLAT_ENGINE_ARGS) --results $(FLAT)/lrc_engine_placed --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

clock-report-engine-placed: flat-partition
	$(FLAT_ENGINE_ENV) FLAT_NETLISTS="$(FLAT_ENGINE_PLACED) $(FLAT_PARTITION)/lrc_slice.v" FLAT_SPEF=none \
		$(FLAT_RUN) clocks $(FLAT_ENGINE_ARGS) --results $(FLAT)/lrc_engine_placed --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
		--partition lrc_slice $(FLAT_BUDGETS)

# Bad inputs for the flat timing
# Each case must fail with its own line: a 700 ps core clock, a missing SPEF, a SPEF
# that lost the section of a net with loads, an empty library folder, a result that lost
# its hold line and a result that lost a driver without parasitics.
FLAT_BAD := $(FLAT)/bad
FLAT_BAD_ARGS := --level lrc_slice --modes func --corners SS --jobs 1

# Drop the first net section that names an input pin
FLAT_DROP_LOADED_NET := '/^\*D_NET / {block = $$0 "\n"; inside = 1; loaded = 0; next} \
	inside {block = block $$0 "\n"; if ($$0 ~ /^\*I [^ ]+ I( |$$)/) loaded = 1; \
	if ($$0 == "*END") {inside = 0; if (loaded && !dropped) {dropped = 1; print block > "/dev/stderr"} else printf "%s", block} next} \
	{print}'

flat-sta-bad:
	@mkdir -p $(FLAT_BAD)/period $(FLAT_BAD)/spef $(FLAT_BAD)/loaded $(FLAT_BAD)/library $(FLAT_BAD)/section \
		$(FLAT_BAD)/driver $(FLAT_BAD)/empty
	sed 's/-period 1000 /-period 700 /' constraints/lrc_slice.func.sdc > $(FLAT_BAD)/period/lrc_slice.func.sdc
	@grep -q -- '-period 700 ' $(FLAT_BAD)/period/lrc_slice.func.sdc || { echo "flat-sta-bad: the period was not shortened"; exit 1; }
	@echo "flat-sta-bad: core clock at 700 ps"
	@if $(FLAT_SLICE_ENV) $(FLAT_RUN) timing $(FLAT_BAD_ARGS) --sdc $(FLAT_BAD)/period/lrc_slice.func.sdc \
		--results $(FLAT_BAD)/period > $(FLAT_BAD)/period/check.log 2>&1; then \
		cat $(FLAT_BAD)/period/check.log; echo "flat-sta-bad: the check passed a 700 ps clock"; exit 1; fi
	@cat $(FLAT_BAD)/period/check.log
	@grep -q "^FAIL func SS: setup WNS -" $(FLAT_BAD)/period/check.log
	@echo "flat-sta-bad: missing SPEF"
	@if $(FLAT_SLICE_ENV) FLAT_SPEF=$(FLAT_BAD)/spef/lrc_slice.spef $(FLAT_RUN) timing $(FLAT_BAD_ARGS) \
		--sdc 'constraints/lrc_slice.{mode}.sdc' --results $(FLAT_BAD)/spef > $(FLAT_BAD)/spef/check.log 2>&1; then \
		cat $(FLAT_BAD)/spef/check.log; echo "flat-sta-bad: the check passed without parasitics"; exit 1; fi
	@cat $(FLAT_BAD)/spef/check.log
	@grep -q "FAIL parasitics $(FLAT_BAD)/spef/lrc_slice.spef is missing" $(FLAT_BAD)/spef/check.log
	@echo "flat-sta-bad: a net with loads left out of the SPEF"
	awk $(FLAT_DROP_LOADED_NET) $(FLAT_SLICE_SPEF) > $(FLAT_BAD)/loaded/lrc_slice.spef 2> $(FLAT_BAD)/loaded/dropped.spef
	@grep -q '^\*D_NET ' $(FLAT_BAD)/loaded/dropped.spef || { echo "flat-sta-bad: no net section was dropped"; exit 1; }
	@echo "flat-sta-bad: dropped $$(head -1 $(FLAT_BAD)/loaded/dropped.spef)"
	@if $(FLAT_SLICE_ENV) FLAT_SPEF=$(FLAT_BAD)/loaded/lrc_slice.spef $(FLAT_RUN) timing $(FLAT_BAD_ARGS) \
		--sdc 'constraints/lrc_slice.{mode}.sdc' --results $(FLAT_BAD)/loaded > $(FLAT_BAD)/loaded/check.log 2>&1; then \
		cat $(FLAT_BAD)/loaded/check.log; echo "flat-sta-bad: the check passed a net with loads and no parasitics"; exit 1; fi
	@cat $(FLAT_BAD)/loaded/check.log
	@grep -q "^FAIL func SS: 1 drivers with loads lack parasitics: .* none extracted" $(FLAT_BAD)/loaded/check.log
	@echo "flat-sta-bad: no SS libraries"
	@if $(FLAT_SLICE_ENV) KIT_COPY=$(FLAT_BAD)/empty $(FLAT_RUN) timing $(FLAT_BAD_ARGS) \
		--sdc 'constraints/lrc_slice.{mode}.sdc' --results $(FLAT_BAD)/library > $(FLAT_BAD)/library/check.log 2>&1; then \
		cat $(FLAT_BAD)/library/check.log; echo "flat-sta-bad: the check passed without libraries"; exit 1; fi
	@cat $(FLAT_BAD)/library/check.log
	@grep -q "FAIL SS library $(FLAT_BAD)/empty/lib/.* is missing" $(FLAT_BAD)/library/check.log
	@echo "flat-sta-bad: result without its hold line"
	@test -s $(FLAT_BAD)/period/func_SS.timing.txt
	grep -v '^hold ' $(FLAT_BAD)/period/func_SS.timing.txt > $(FLAT_BAD)/section/func_SS.timing.txt
	@if $(FLAT_RUN) timing $(FLAT_BAD_ARGS) --sdc unused --no-run --results $(FLAT_BAD)/section \
		> $(FLAT_BAD)/section/check.log 2>&1; then \
		cat $(FLAT_BAD)/section/check.log; echo "flat-sta-bad: the check passed a result without hold"; exit 1; fi
	@cat $(FLAT_BAD)/section/check.log
	@grep -q "^FAIL .*func_SS.timing.txt has no hold line" $(FLAT_BAD)/section/check.log
	@echo "flat-sta-bad: result without its driver with loads and no parasitics"
	@test -s $(FLAT_BAD)/loaded/func_SS.timing.txt
	grep -v '^unextracted ' $(FLAT_BAD)/loaded/func_SS.timing.txt > $(FLAT_BAD)/driver/func_SS.timing.txt
	@if $(FLAT_RUN) timing $(FLAT_BAD_ARGS) --sdc unused --no-run --results $(FLAT_BAD)/driver \
		> $(FLAT_BAD)/driver/check.log 2>&1; then \
		cat $(FLAT_BAD)/driver/check.log; echo "flat-sta-bad: the check passed a result that lost a driver"; exit 1; fi
	@cat $(FLAT_BAD)/driver/check.log
	@grep -q "^FAIL .*func_SS.timing.txt classifies .* but lists" $(FLAT_BAD)/driver/check.log
	@echo "flat-sta-bad: the check failed on every bad input, as it must"

# Bad inputs for the clock report
# A leaf buffer of the partition's register tree becomes a delay cell, which delays
# the clock pins of its flops, and a copy of the constraints limits clock-path slew to 40 ps.
FLAT_LEAF := clkbuf_leaf_9_clk_core_regs
FLAT_DELAY_CELL := HB4xp67_ASAP7_75t_R

clock-report-bad:
	@mkdir -p $(FLAT_BAD)/delay $(FLAT_BAD)/slew
	sed -E 's/^ [A-Za-z0-9_]+ $(FLAT_LEAF) / $(FLAT_DELAY_CELL) $(FLAT_LEAF) /' $(FLAT_SLICE_NETLIST) > $(FLAT_BAD)/delay/lrc_slice.v
	@changed=$$(diff $(FLAT_SLICE_NETLIST) $(FLAT_BAD)/delay/lrc_slice.v | grep -c '^>' || true); \
	if [ "$$changed" != 1 ]; then echo "clock-report-bad: expected one cell swapped, found $$changed"; exit 1; fi
	@echo "clock-report-bad: $(FLAT_LEAF) as $(FLAT_DELAY_CELL)"
	@if $(FLAT_SLICE_ENV) FLAT_NETLISTS=$(FLAT_BAD)/delay/lrc_slice.v $(FLAT_RUN) clocks $(FLAT_BAD_ARGS) \
		--sdc 'constraints/lrc_slice.{mode}.sdc' --results $(FLAT_BAD)/delay --partition lrc_slice $(FLAT_BUDGETS) \
		> $(FLAT_BAD)/delay/check.log 2>&1; then \
		cat $(FLAT_BAD)/delay/check.log; echo "clock-report-bad: the check passed a delayed leaf"; exit 1; fi
	@cat $(FLAT_BAD)/delay/check.log
	@grep -q "^FAIL func SS: clk_core tree of lrc_slice .* over 300 ps" $(FLAT_BAD)/delay/check.log
	@echo "clock-report-bad: clock-path slew limited to 40 ps"
	cp constraints/lrc_slice.func.sdc $(FLAT_BAD)/slew/lrc_slice.func.sdc
	echo "set_max_transition -clock_path 40 [get_clocks clk_core]" >> $(FLAT_BAD)/slew/lrc_slice.func.sdc
	@if $(FLAT_SLICE_ENV) $(FLAT_RUN) clocks $(FLAT_BAD_ARGS) --sdc $(FLAT_BAD)/slew/lrc_slice.func.sdc \
		--results $(FLAT_BAD)/slew --partition lrc_slice $(FLAT_BUDGETS) > $(FLAT_BAD)/slew/check.log 2>&1; then \
		cat $(FLAT_BAD)/slew/check.log; echo "clock-report-bad: the check passed slews over 40 ps"; exit 1; fi
	@cat $(FLAT_BAD)/slew/check.log
	@grep -q "^FAIL func SS: clk_core slew over the limit at" $(FLAT_BAD)/slew/check.log
	@echo "clock-report-bad: the check failed on every bad input, as it must"
