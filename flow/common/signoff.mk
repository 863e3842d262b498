# Full sign-off schedule

.PHONY: signoff signoff-steps

SIGNOFF_STEPS_DIR := build/signoff_steps
SIGNOFF_STEP_RUN := bash flow/common/signoff_step.sh
SIGNOFF_STEP := $(SIGNOFF_STEP_RUN) $(SIGNOFF_STEPS_DIR)
SIGNOFF_MAKE := $(MAKE) --no-print-directory
SIGNOFF_SLICE_ODB := $(SLICE)/final/lrc_slice.odb
SIGNOFF_SLICE_FILES := $(SIGNOFF_SLICE_ODB) $(SLICE)/final/lrc_slice.gds $(SLICE)/final/lrc_slice.png

# The partition's final report, which the top's tree and repair stages read
$(SLICE)/final/report.txt: $(SIGNOFF_SLICE_ODB) ;

# Lanes and thread counts
# Every stage pins its threads: the partition's flow 8 (THREADS), its ECO 4, the top's
# flow and its ECO 12. The top lane runs one top-level chain, sign-off or check at a
# time, so that two top routes, or a top route and a top sign-off, never meet: a top
# route peaks at 26 to 29 GB, and r18's polish route was killed for memory beside the
# ECO's sign-off. The side lane runs one partition run or small check at a time on 3
# threads. The partition's ECO holds 4, so it waits for the top's chain and runs beside
# the top's sign-off on 11. A lane is a lock (flock) rather than an order in make,
# because which step reaches it first depends on run times.
SIGNOFF_JOBS := 16
SIGNOFF_SIDE_CORES := 3
SIGNOFF_ENGINE_CORES := 11
SIGNOFF_ECO_ENGINE_CORES := 12
SIGNOFF_CHECK_VARS := FLAT_JOBS=$(SIGNOFF_SIDE_CORES) ECO_SCAN_FLUSH_THREADS=$(SIGNOFF_SIDE_CORES)

# One step: name, lane, files read, steps needed, steps to wait for, kind, command
# A step that needs another runs only if that one passed; a step that waits for
# another runs after it whatever its result.
define signoff_step
SIGNOFF_STEP_NAMES += $(1)

$(SIGNOFF_STEPS_DIR)/$(1): $(3) $(addprefix $(SIGNOFF_STEPS_DIR)/,$(4)) | $(addprefix $(SIGNOFF_STEPS_DIR)/,$(5))
	@$(SIGNOFF_STEP) $(1) $(2) "$(strip $(4))" $(6) '$(strip $(7))'
endef

# Partition, then the top's chain on its final database
# The top's chain runs as a make of its own, so that it reads the partition's final
# database (ENGINE_SLICE_ODB) and keeps to one lane.
$(eval $(call signoff_step,slice-final,none,$(SIGNOFF_SLICE_FILES),,,build,true))
$(eval $(call signoff_step,engine-final,top,$(SIGNOFF_SLICE_FILES) $(ENGINE_NETLIST),,,build,\
	$(SIGNOFF_MAKE) -j1 engine-final ENGINE_SLICE_ODB=$(SIGNOFF_SLICE_ODB) && test -s $(ENGINE_BUILD)/final/lrc_engine.odb \
	&& test -s $(ENGINE_BUILD)/final/lrc_engine.gds))

# Frozen sign-offs
# The top's levels check reads the partition's run under build/signoff.
$(eval $(call signoff_step,xcheck,side,,,,check,$(SIGNOFF_MAKE) xcheck))
$(eval $(call signoff_step,signoff-slice,side,$(SIGNOFF_SLICE_FILES),,,signoff,\
	signoff run $(SLICE_SIGNOFF) -j $(SIGNOFF_SIDE_CORES) --record))
$(eval $(call signoff_step,signoff-engine,top,,engine-final,signoff-slice,signoff,\
	signoff run $(ENGINE_SIGNOFF) -j $(SIGNOFF_ENGINE_CORES) --record))

# Own checks of the frozen levels
# The scan flushes build their benches on four threads, so they run in the top lane.
# The top's flat timing and clock report share the partition copy under build/flat_sta,
# so one waits for the other.
SIGNOFF_SIDE_CHECKS := $(filter-out scan-flush-% %-engine xcheck,$(SIGNOFF_OWN_CHECKS))
SIGNOFF_TOP_CHECKS := $(filter scan-flush-% %-engine,$(SIGNOFF_OWN_CHECKS))
SIGNOFF_CHECK_VARS.metrics-slice := METRICS_SLICE_ODB=$(SIGNOFF_SLICE_ODB)
SIGNOFF_CHECK_VARS.metrics-engine := METRICS_ENGINE_ODB=$(ENGINE_BUILD)/final/lrc_engine.odb
SIGNOFF_AFTER.clock-report-engine := flat-sta-engine
SIGNOFF_AFTER.eco-clock-report-engine := eco-flat-sta-engine

$(foreach check,$(SIGNOFF_SIDE_CHECKS),$(eval $(call signoff_step,$(check),side,$(SIGNOFF_SLICE_FILES),,,check,\
	$(SIGNOFF_MAKE) $(check) $(SIGNOFF_CHECK_VARS) $(SIGNOFF_CHECK_VARS.$(check)))))
$(foreach check,$(SIGNOFF_TOP_CHECKS),$(eval $(call signoff_step,$(check),top,$(SIGNOFF_SLICE_FILES),\
	$(if $(filter %-engine,$(check)),engine-final),\
	signoff-engine $(SIGNOFF_AFTER.$(check)),check,$(SIGNOFF_MAKE) $(check) $(SIGNOFF_CHECK_VARS) $(SIGNOFF_CHECK_VARS.$(check)))))

# ECOs
# The top's ECO builds the partition's ECO views first, and starts after the frozen
# top's checks so that they keep the top lane's order.
$(eval $(call signoff_step,eco-slice,side,$(SIGNOFF_SLICE_FILES) $(KIT_UPDATE)/report.txt,,engine-final,build,\
	$(SIGNOFF_MAKE) -j1 eco-slice))
$(eval $(call signoff_step,eco-engine,top,$(KIT_UPDATE)/report.txt,engine-final eco-slice,\
	signoff-engine $(SIGNOFF_TOP_CHECKS),build,\
	$(SIGNOFF_MAKE) -j1 eco-engine ENGINE_SLICE_ODB=$(SIGNOFF_SLICE_ODB)))

# ECO sign-offs
# The top's ECO levels check reads the partition ECO's run under build/signoff, and the
# partition ECO's run waits for the frozen top's, which searches the same folder.
$(eval $(call signoff_step,signoff-eco-slice,side,,eco-slice,signoff-engine,signoff,\
	signoff run $(ECO_SLICE_SIGNOFF) -j $(SIGNOFF_SIDE_CORES) --record))
$(eval $(call signoff_step,signoff-eco-engine,top,,eco-engine,signoff-eco-slice,signoff,\
	signoff run $(ECO_ENGINE_SIGNOFF) -j $(SIGNOFF_ECO_ENGINE_CORES) --record))

# Own checks of the ECOs
$(foreach check,$(SIGNOFF_OWN_ECO_CHECKS),$(eval $(call signoff_step,$(check),side,,\
	$(if $(filter %-engine,$(check)),eco-engine,eco-slice),$(SIGNOFF_AFTER.$(check)),check,\
	$(SIGNOFF_MAKE) $(check) $(SIGNOFF_CHECK_VARS))))

signoff-steps: $(addprefix $(SIGNOFF_STEPS_DIR)/,$(SIGNOFF_STEP_NAMES))

# Run every step, so that one failure still shows the others
# Make's job slots count the steps that wait for a lane, so they outnumber the lanes'
# threads. A step records pass or fail and lets make go on; the summary fails the
# command on any step that did not pass.
signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR)
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps ENGINE_SLICE_ODB=$(SIGNOFF_SLICE_ODB) || true
	@$(SIGNOFF_STEP_RUN) --summary $(SIGNOFF_STEPS_DIR) $(SIGNOFF_STEP_NAMES)
