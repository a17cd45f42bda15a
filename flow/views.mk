VIEWS_DIR     ?= build/views
VIEWS_ODB     ?= $(FINAL_ODB)
VIEWS_GDS     ?= $(FINAL_GDS)
VIEWS_THREADS ?= 4
VIEWS_SHIFT_CORNERS ?=

views_corners := SS TT FF
views_modes   := func shift
views_work    := $(VIEWS_DIR)/work

ifneq ($(filter-out $(views_corners),$(VIEWS_SHIFT_CORNERS)),)
$(error VIEWS_SHIFT_CORNERS holds $(filter-out $(views_corners),$(VIEWS_SHIFT_CORNERS)), not a corner of $(views_corners))
endif

# kit libraries of a corner, as the platform lists them for this configuration. A threshold list
# given on make's command line (ASAP7_USE_VT="LVT SLVT RVT" for a layout with RVT cells) is
# passed on, since flow/config.mk sets its own.
views_vt = $(if $(filter command line,$(origin ASAP7_USE_VT)),ASAP7_USE_VT='$(ASAP7_USE_VT)')
views_platform_list = $(shell make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_work) $(views_vt) print-$(1) | sed -n 's/^$(1): //p')
views_library_list_SS = WC_NLDM_LIB_FILES
views_library_list_TT = TC_NLDM_LIB_FILES
views_library_list_FF = BC_NLDM_LIB_FILES
views_libs = $(call views_platform_list,$(views_library_list_$(1))) $(call views_platform_list,ADDITIONAL_LIBS)

# the flow's GDS rule writes the final database too, so a missing database is made through it
views_database = $(VIEWS_GDS) $(wildcard $(VIEWS_ODB))

views_openroad = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
views_env = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(views_work)

views_small := $(VIEWS_DIR)/loach_pfe.lef \
	$(foreach corner,$(views_corners),$(VIEWS_DIR)/loach_pfe_$(corner).lib) \
	$(foreach corner,$(views_corners),$(foreach mode,$(views_modes),$(VIEWS_DIR)/loach_pfe_$(mode)_$(corner).sdc))

views_shift := $(foreach corner,$(VIEWS_SHIFT_CORNERS),$(VIEWS_DIR)/loach_pfe_shift_$(corner).lib)

.PHONY: views views-update check-views liberty-check-bad liberty-check-bad-shift
.SECONDARY: $(foreach corner,$(views_corners),$(views_work)/model_$(corner).sdc)

views: $(VIEWS_DIR)/loach_pfe.gds $(VIEWS_DIR)/loach_pfe.v $(views_small) \
	$(foreach corner,$(views_corners),$(VIEWS_DIR)/loach_pfe_$(corner).spef) $(views_shift)

# the library and structure dates are fixed, so that the same layout gives the same checksum
$(VIEWS_DIR)/loach_pfe.gds: $(VIEWS_GDS) scripts/gds_fixed_dates.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/gds_fixed_dates.py $< $@

$(VIEWS_DIR)/loach_pfe.lef $(VIEWS_DIR)/loach_pfe.v &: $(views_database) flow/views_abstract.tcl
	mkdir -p $(views_work)
	$(views_env) $(views_openroad) flow/views_abstract.tcl > $(views_work)/abstract.log 2>&1 \
		|| { tail -20 $(views_work)/abstract.log; exit 1; }

# parasitics and the boundary constraints of one corner
$(VIEWS_DIR)/loach_pfe_%.spef $(VIEWS_DIR)/loach_pfe_func_%.sdc $(VIEWS_DIR)/loach_pfe_shift_%.sdc $(views_work)/model_%.sdc &: \
		$(views_database) flow/views_corner.tcl flow/views_sdc.tcl constraints/loach_pfe_func.sdc constraints/loach_pfe_shift.sdc
	mkdir -p $(views_work)
	$(views_env) VIEWS_CORNER=$* VIEWS_LIBS='$(call views_libs,$*)' \
		VIEWS_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		VIEWS_FUNC_SDC=constraints/loach_pfe_func.sdc VIEWS_SHIFT_SDC=constraints/loach_pfe_shift.sdc \
		$(views_openroad) flow/views_corner.tcl > $(views_work)/corner_$*.log 2>&1 \
		|| { tail -20 $(views_work)/corner_$*.log; exit 1; }

# the scan ports' arcs in the func view serve shift mode too, since the chains are the same paths
$(VIEWS_DIR)/loach_pfe_%.lib: $(VIEWS_DIR)/loach_pfe_%.spef $(views_work)/model_%.sdc flow/views_model.tcl
	$(views_env) VIEWS_CORNER=$* VIEWS_LIBS='$(call views_libs,$*)' \
		$(views_openroad) flow/views_model.tcl > $(views_work)/model_$*.log 2>&1 \
		|| { tail -20 $(views_work)/model_$*.log; exit 1; }

# shift views, only for the corners in VIEWS_SHIFT_CORNERS. OpenSTA passes no rising clock edge
# through a clock gate whose test enable is held at 1, so the model moves the scan enable to the
# scan flops' SE pins (flow/views_shift_enable.tcl) and the flops behind the gates stay clocked.
views_shift_models := $(foreach corner,$(views_corners),$(views_work)/model_shift_$(corner).sdc)
$(views_shift_models): $(views_work)/model_shift_%.sdc: $(VIEWS_DIR)/loach_pfe_%.spef $(VIEWS_DIR)/loach_pfe_shift_%.sdc \
		flow/views_shift_sdc.tcl
	$(views_env) VIEWS_CORNER=$* VIEWS_LIBS='$(call views_libs,$*)' \
		$(views_openroad) flow/views_shift_sdc.tcl > $(views_work)/shift_sdc_$*.log 2>&1 \
		|| { tail -20 $(views_work)/shift_sdc_$*.log; exit 1; }

$(foreach corner,$(views_corners),$(VIEWS_DIR)/loach_pfe_shift_$(corner).lib): $(VIEWS_DIR)/loach_pfe_shift_%.lib: \
		$(VIEWS_DIR)/loach_pfe_%.spef $(views_work)/model_shift_%.sdc flow/views_model.tcl flow/views_shift_enable.tcl
	$(views_env) VIEWS_CORNER=$* VIEWS_MODE=shift VIEWS_LIBS='$(call views_libs,$*)' \
		$(views_openroad) flow/views_model.tcl > $(views_work)/model_shift_$*.log 2>&1 \
		|| { tail -20 $(views_work)/model_shift_$*.log; exit 1; }

# copies of the small views for the repository
views-update: $(views_small) $(views_shift)
	cp $^ views/

# each Liberty view against the block's own timing at its corner
liberty_check = scripts/check_liberty.sh
check-views: views
	status=0; \
	for corner in $(views_corners); do \
		$(liberty_check) $$corner $(VIEWS_DIR)/loach_pfe_$$corner.lib $(VIEWS_DIR) $(VIEWS_DIR)/check_$$corner || status=1; \
	done; \
	for corner in $(VIEWS_SHIFT_CORNERS); do \
		$(liberty_check) $$corner $(VIEWS_DIR)/loach_pfe_shift_$$corner.lib $(VIEWS_DIR) $(VIEWS_DIR)/check_shift_$$corner shift \
			|| status=1; \
	done; \
	exit $$status

# a view with one setup arc moved by 20 ps must fail the check, and the check must name that arc
liberty-check-bad: $(VIEWS_DIR)/loach_pfe_SS.lib $(VIEWS_DIR)/loach_pfe.v
	mkdir -p $(VIEWS_DIR)/check_bad
	awk '/pin\("fold0_valid"\)/ { port = 1 } \
		port && /timing_type : setup_rising;/ { arc = 1 } \
		arc && /values\("/ { match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
			sub(/"[^"]*"/, "\"" sprintf("%.5f", value + 20) "\""); port = 0; arc = 0 } \
		{ print }' $(VIEWS_DIR)/loach_pfe_SS.lib > $(VIEWS_DIR)/check_bad/loach_pfe_SS.lib
	diff $(VIEWS_DIR)/loach_pfe_SS.lib $(VIEWS_DIR)/check_bad/loach_pfe_SS.lib || true
	! $(liberty_check) SS $(VIEWS_DIR)/check_bad/loach_pfe_SS.lib $(VIEWS_DIR) $(VIEWS_DIR)/check_bad \
		| tee $(VIEWS_DIR)/check_bad/result.log | grep -q '^LIBERTY CHECK PASS'
	grep -q 'fold0_valid rise core_clk: view' $(VIEWS_DIR)/check_bad/result.log

# likewise for the SS shift view, on a scan chain input
liberty-check-bad-shift: $(VIEWS_DIR)/loach_pfe_shift_SS.lib $(VIEWS_DIR)/loach_pfe.v
	mkdir -p $(VIEWS_DIR)/check_bad_shift
	awk '/pin\("scan_in\[0\]"\)/ { port = 1 } \
		port && /timing_type : setup_rising;/ { arc = 1 } \
		arc && /values\("/ { match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
			sub(/"[^"]*"/, "\"" sprintf("%.5f", value + 20) "\""); port = 0; arc = 0 } \
		{ print }' $(VIEWS_DIR)/loach_pfe_shift_SS.lib > $(VIEWS_DIR)/check_bad_shift/loach_pfe_shift_SS.lib
	diff $(VIEWS_DIR)/loach_pfe_shift_SS.lib $(VIEWS_DIR)/check_bad_shift/loach_pfe_shift_SS.lib || true
	! $(liberty_check) SS $(VIEWS_DIR)/check_bad_shift/loach_pfe_shift_SS.lib $(VIEWS_DIR) $(VIEWS_DIR)/check_bad_shift shift \
		| tee $(VIEWS_DIR)/check_bad_shift/result.log | grep -q '^LIBERTY CHECK PASS'
	grep -q 'scan_in\[0\] rise scan_clk: view' $(VIEWS_DIR)/check_bad_shift/result.log
