# ---------------------------------------------------------------------------
# Makefile : synthesis and layout stages of tgen
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

PYTHON_EXE    ?= python3
THREADS       ?= 6
PENDING_EDGES ?= 2

BUILD    := build/tgen
CONFIG   := flow/config.mk
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TIMER    := /usr/bin/time -f '%e s, %M kB'
ORFS     := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(abspath $(CONFIG)) \
            WORK_HOME=$(abspath $(BUILD)/synth/orfs) \
            NUM_CORES=$(THREADS) \
            PENDING_EDGES=$(PENDING_EDGES)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth floorplan place check-floorplan check-floorplan-selftest check-vt check-vt-selftest fourstate ci clean \
        check-route-memory-selftest FORCE

# ===========================================================================
# Content stamps
# ===========================================================================

# A stamp is rewritten only when the content of its inputs, or the settings
# given as its argument, change. Stages depend on stamps, never on the dates
# of their sources.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@D): inputs changed"; fi
endef

# One OpenROAD step: name, script, input database, output, and any settings
define step
	@mkdir -p $(dir $(4))logs
	@echo "$(1): openroad $(2)"
	@$(5) PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl NETLIST=$(BUILD)/synth/1_synth.v \
	  INPUT_DB=$(3) OUTPUT_DB=$(4) STAGE_DIR=$(dir $(4)) \
	  $(TIMER) -o $(dir $(4))logs/$(1).time $(OPENROAD) $(2) > $(dir $(4))logs/$(1).log 2>&1 \
	  || { tail -n 40 $(dir $(4))logs/$(1).log; echo "$(1): failed, see $(dir $(4))logs/$(1).log"; exit 1; }
	@grep -h '^$(1):' $(dir $(4))logs/$(1).log || true
	@echo "$(1): $$(cat $(dir $(4))logs/$(1).time)"
endef

# ===========================================================================
# Synthesis
# ===========================================================================

synth: $(BUILD)/synth/1_synth.v $(BUILD)/synth/platform.tcl

$(BUILD)/synth/inputs.sha: $(RTL) $(CONFIG) flow/synth_canonicalize.tcl constraints/tgen_func.sdc FORCE
	$(call stamp,PENDING_EDGES=$(PENDING_EDGES))

$(BUILD)/synth/1_synth.v: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/orfs
	$(TIMER) -o $(BUILD)/synth/synth.time $(ORFS) synth > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -n 40 $(BUILD)/synth/synth.log; exit 1; }
	cp $(BUILD)/synth/orfs/reports/asap7/tgen/base/synth_stat.txt $(BUILD)/synth/synth_stat.txt
	cp $(BUILD)/synth/orfs/results/asap7/tgen/base/1_2_yosys.v $@
	@grep -m1 -i 'cells' $(BUILD)/synth/synth_stat.txt | sed 's/^ */synth: /'
	@echo "synth: $$(cat $(BUILD)/synth/synth.time)"

# Kit files and cells as the synthesis configuration resolves them
PLATFORM_VARIABLES := PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
                      PLACE_SITE MAKE_TRACKS SET_RC_TCL TAP_CELL_NAME HOLD_BUF_CELL DONT_USE_CELLS

$(BUILD)/synth/config.sha: $(CONFIG) FORCE
	$(call stamp)

$(BUILD)/synth/platform.tcl: $(BUILD)/synth/config.sha
	$(ORFS) -s $(addprefix print-,$(PLATFORM_VARIABLES)) \
	  | sed -E 's/^([A-Z_0-9]+): *(.*)$$/set platform(\1) {\2}/' > $@

# One stage step with its own stamp: name, script, input, output, other
# inputs, and any settings
define openroad_step
$(4).sha: $(3) $(2) flow/settings.tcl $(BUILD)/synth/platform.tcl $(5) FORCE
	$$(call stamp,$(6))

$(4): $(4).sha
	$$(call step,$(1),$(2),$(3),$(4),$(6))
endef

# ===========================================================================
# Floorplan
# ===========================================================================

FLOORPLAN := $(BUILD)/floorplan

floorplan: $(FLOORPLAN)/2_floorplan.odb

$(eval $(call openroad_step,floorplan,flow/floorplan.tcl,$(BUILD)/synth/1_synth.v,$(FLOORPLAN)/2_1_outline.odb))
$(eval $(call openroad_step,macros,flow/macros.tcl,$(FLOORPLAN)/2_1_outline.odb,$(FLOORPLAN)/2_2_macros.odb))
$(eval $(call openroad_step,pins,flow/pins.tcl,$(FLOORPLAN)/2_2_macros.odb,$(FLOORPLAN)/2_3_pins.odb))
$(eval $(call openroad_step,taps,flow/taps.tcl,$(FLOORPLAN)/2_3_pins.odb,$(FLOORPLAN)/2_4_taps.odb))
$(eval $(call openroad_step,power,flow/power.tcl,$(FLOORPLAN)/2_4_taps.odb,$(FLOORPLAN)/2_5_power.odb))

$(FLOORPLAN)/2_floorplan.odb: $(FLOORPLAN)/2_5_power.odb
	cp $< $@

# ===========================================================================
# Placement
# ===========================================================================

PLACE := $(BUILD)/place
SDC   := constraints/tgen_func.sdc constraints/tgen_shift.sdc

place: $(PLACE)/3_placed.odb

$(eval $(call openroad_step,scan,flow/scan.tcl,$(FLOORPLAN)/2_floorplan.odb,$(PLACE)/3_1_scan.odb))
$(eval $(call openroad_step,global_place,flow/global_place.tcl,$(PLACE)/3_1_scan.odb,$(PLACE)/3_2_global.odb,$(SDC)))
$(eval $(call openroad_step,scan_stitch,flow/scan_stitch.tcl,$(PLACE)/3_2_global.odb,$(PLACE)/3_3_stitched.odb,$(SDC)))
$(eval $(call openroad_step,detail_place,flow/detail_place.tcl,$(PLACE)/3_3_stitched.odb,$(PLACE)/3_4_detail.odb,$(SDC)))
$(eval $(call openroad_step,report_func,flow/report_place.tcl,$(PLACE)/3_4_detail.odb,$(PLACE)/reports/func.rpt,$(SDC),MODE=func))
$(eval $(call openroad_step,report_shift,flow/report_place.tcl,$(PLACE)/3_4_detail.odb,$(PLACE)/reports/shift.rpt,$(SDC),MODE=shift))


# The placed database stands only once both modes pass their checks.
$(PLACE)/3_placed.odb: $(PLACE)/3_4_detail.odb $(PLACE)/reports/func.rpt $(PLACE)/reports/shift.rpt \
                       $(PLACE)/tgen_placed.png
	cp $< $@

# ===========================================================================
# Checks
# ===========================================================================

check-floorplan: $(PLACE)/3_placed.odb
	PART=floorplan PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl FLOORPLAN_DB=$(FLOORPLAN)/2_floorplan.odb \
	  PLACED_DB=$(PLACE)/3_placed.odb $(OPENROAD) scripts/check_floorplan.tcl
	PART=placed PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl FLOORPLAN_DB=$(FLOORPLAN)/2_floorplan.odb \
	  PLACED_DB=$(PLACE)/3_placed.odb $(OPENROAD) scripts/check_floorplan.tcl

# The case has two serializer pins swapped and breaks no other rule.
SELFTEST_CASE := tests/cases/swapped_ser_data.def

check-floorplan-selftest: $(BUILD)/synth/platform.tcl
	@mkdir -p $(BUILD)/check
	@status=0; PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl FLOORPLAN_DB=$(SELFTEST_CASE) \
	  PLACED_DB=$(SELFTEST_CASE) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/check/selftest.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|     |check_floorplan)' $(BUILD)/check/selftest.log; \
	if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL' $(BUILD)/check/selftest.log)" -eq 1 ] \
	   && grep -q '^FAIL serializer pin order' $(BUILD)/check/selftest.log; then \
	  echo "check-floorplan-selftest: $(SELFTEST_CASE) fails the pin order rule alone, as it must"; \
	else \
	  echo "check-floorplan-selftest: $(SELFTEST_CASE) was not caught as expected"; exit 1; \
	fi

# SLVT share of the placed instances
check-vt: $(PLACE)/3_placed.odb
	PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl PLACED_DB=$(PLACE)/3_placed.odb \
	  $(OPENROAD) scripts/vt_share.tcl

# The floorplan case with every cell turned SLVT must fail the share, and
# so must the case with 40 of its 133 registers SLVT (30.1%) and 200
# fillers, decaps, taps and tie cells, which would pass if those counted.
check-vt-selftest: $(BUILD)/synth/platform.tcl
	@mkdir -p $(BUILD)/check
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(SELFTEST_CASE) > $(BUILD)/check/all_slvt.def
	@status=0; PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl PLACED_DB=$(BUILD)/check/all_slvt.def \
	  $(OPENROAD) scripts/vt_share.tcl > $(BUILD)/check/vt_selftest.log 2>&1 || status=$$?; \
	grep '^vt_share\|^FAIL\|^PASS' $(BUILD)/check/vt_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL vt_share: SLVT 100.0%' $(BUILD)/check/vt_selftest.log; then \
	  echo "check-vt-selftest: an all-SLVT placement fails the share, as it must"; \
	else \
	  echo "check-vt-selftest: the all-SLVT placement was not caught"; exit 1; \
	fi
	awk 'BEGIN { kinds[0] = "FILLERxp5"; kinds[1] = "DECAPx1"; kinds[2] = "TAPCELL"; kinds[3] = "TIEHIx1" } \
	  /^COMPONENTS/ { print "COMPONENTS 333 ;"; next } \
	  /^ *- u_register_([0-9]|[1-3][0-9]) / { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } \
	  /^END COMPONENTS/ { for (i = 0; i < 200; i++) \
	    printf "    - u_physical_%d %s_ASAP7_75t_R + PLACED ( %d 5940 ) N ;\n", i, kinds[i % 4], 2160 + 54 * i } \
	  { print }' $(SELFTEST_CASE) > $(BUILD)/check/slvt_with_fillers.def
	@status=0; PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl PLACED_DB=$(BUILD)/check/slvt_with_fillers.def \
	  $(OPENROAD) scripts/vt_share.tcl > $(BUILD)/check/vt_selftest_fillers.log 2>&1 || status=$$?; \
	grep '^vt_share\|^FAIL\|^PASS' $(BUILD)/check/vt_selftest_fillers.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL vt_share: SLVT 30.1% of 133 logic cells' $(BUILD)/check/vt_selftest_fillers.log; then \
	  echo "check-vt-selftest: 30.1% SLVT logic among 200 physical cells fails the share, as it must"; \
	else \
	  echo "check-vt-selftest: fillers, decaps, taps or tie cells were counted in the base"; exit 1; \
	fi

# Four-state reset check in Icarus, and its self-test on a broken reset
fourstate:
	scripts/fourstate.sh
	scripts/fourstate.sh --selftest

# ===========================================================================
# Scan
# ===========================================================================

.PHONY: scan-shift scan-shift-selftest check-chains-selftest

FINAL_NETLIST ?= $(BUILD)/final/6_final.v
SCAN_CASES    := tests/cases/scan

# Shift through every chain of the final netlist, and through a copy with
# one chain broken, which must fail on that chain alone
scan-shift: $(BUILD)/synth/platform.tcl
	PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl SCAN_WORK=$(BUILD)/scan_shift \
	  scripts/scan_shift.sh $(FINAL_NETLIST)

scan-shift-selftest: $(BUILD)/synth/platform.tcl
	PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl SCAN_WORK=$(BUILD)/scan_shift_selftest \
	  scripts/scan_shift.sh --selftest $(FINAL_NETLIST)

# The intact case passes every placed rule; the cut and the misplaced case
# fail the chain rule alone.
check-chains-selftest: $(BUILD)/synth/platform.tcl
	@mkdir -p $(BUILD)/check
	@for case in intact_chains cut_chain misplaced_flops; do \
	  status=0; PART=placed PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl FLOORPLAN_DB=$(SCAN_CASES)/$$case.def \
	    PLACED_DB=$(SCAN_CASES)/$$case.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/check/$$case.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|     |check_floorplan)' $(BUILD)/check/$$case.log || true; \
	  failures=$$(grep -c '^FAIL' $(BUILD)/check/$$case.log || true); \
	  if [ $$case = intact_chains ]; then \
	    [ $$status -eq 0 ] && [ $$failures -eq 0 ] && grep -q '^PASS scan chains' $(BUILD)/check/$$case.log \
	      || { echo "check-chains-selftest: $$case did not pass"; exit 1; }; \
	  else \
	    [ $$status -ne 0 ] && [ $$failures -eq 1 ] && grep -q '^FAIL scan chains' $(BUILD)/check/$$case.log \
	      || { echo "check-chains-selftest: $$case was not caught by the chain rule alone"; exit 1; }; \
	  fi; \
	  echo "check-chains-selftest: $$case as expected"; \
	done

# A 16 GB machine without swap, which the route must refuse
ROUTE_MEMORY_CASE        := tests/cases/meminfo_16g.txt
GLOBAL_ROUTE_MEMORY_CASE := tests/cases/meminfo_4g.txt

check-route-memory-selftest: $(BUILD)/synth/platform.tcl
	@mkdir -p $(BUILD)/check
	@status=0; ROUTE_MEMINFO=$(ROUTE_MEMORY_CASE) PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl \
	  INPUT_DB=none OUTPUT_DB=none STAGE_DIR=$(BUILD)/check/ \
	  $(OPENROAD) flow/detail_route.tcl > $(BUILD)/check/route_memory_selftest.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'detail_route: the stage needs .* GB of available memory' $(BUILD)/check/route_memory_selftest.log; then \
	  echo "check-route-memory-selftest: $(ROUTE_MEMORY_CASE) is refused by the detailed route, as it must be"; \
	else \
	  echo "check-route-memory-selftest: $(ROUTE_MEMORY_CASE) was not refused by the detailed route"; exit 1; \
	fi
	@status=0; ROUTE_MEMINFO=$(ROUTE_MEMORY_CASE) PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl \
	  INPUT_DB=none OUTPUT_DB=none STAGE_DIR=$(BUILD)/check/ ROUTE_THREADS=1 ROUTE_LOCK=$(BUILD)/check/route.lock \
	  $(OPENROAD) flow/eco_route.tcl > $(BUILD)/check/eco_route_memory_selftest.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'eco_route: the stage needs .* GB of available memory' $(BUILD)/check/eco_route_memory_selftest.log; then \
	  echo "check-route-memory-selftest: $(ROUTE_MEMORY_CASE) is refused by the incremental route, as it must be"; \
	else \
	  echo "check-route-memory-selftest: $(ROUTE_MEMORY_CASE) was not refused by the incremental route"; exit 1; \
	fi
	@status=0; ROUTE_MEMINFO=$(GLOBAL_ROUTE_MEMORY_CASE) PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl \
	  INPUT_DB=none OUTPUT_DB=none STAGE_DIR=$(BUILD)/check/ \
	  $(OPENROAD) flow/global_route.tcl > $(BUILD)/check/global_route_memory_selftest.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'global_route: the stage needs .* GB of available memory' $(BUILD)/check/global_route_memory_selftest.log; then \
	  echo "check-route-memory-selftest: $(GLOBAL_ROUTE_MEMORY_CASE) is refused by the global route, as it must be"; \
	else \
	  echo "check-route-memory-selftest: $(GLOBAL_ROUTE_MEMORY_CASE) was not refused by the global route"; exit 1; \
	fi

# ===========================================================================
# Mutant equivalence
# ===========================================================================

MUTANT_CASES := tests/cases/mutants

.PHONY: mutant-equiv mutant-equiv-selftest

# Proofs of the surviving sign-off mutants, 2 to 5 minutes
mutant-equiv:
	python3 scripts/mutant_equiv.py --jobs 3 --work $(BUILD)/mutant_equiv \
	  $(MUTANT_CASES)/config_path_read_issued_*.toml $(MUTANT_CASES)/channel_ignores_idle_data.toml \
	  $(MUTANT_CASES)/desc_bank_cfg_wait_*.toml

# Every self-test case must be found not equivalent, about 10 s
mutant-equiv-selftest:
	@mkdir -p $(BUILD)/mutant_equiv
	@status=0; \
	python3 scripts/mutant_equiv.py --jobs 3 --work $(BUILD)/mutant_equiv/selftest $(MUTANT_CASES)/selftest_*.toml \
	  > $(BUILD)/mutant_equiv/selftest.log || status=$$?; \
	cat $(BUILD)/mutant_equiv/selftest.log; \
	missed=0; \
	for case in $(MUTANT_CASES)/selftest_*.toml; do \
	  grep -q "^$$(basename $$case .toml): not equivalent " $(BUILD)/mutant_equiv/selftest.log || missed=1; \
	done; \
	if [ $$status -eq 1 ] && [ $$missed -eq 0 ]; then \
	  echo "mutant-equiv-selftest: every case was found not equivalent, as it must"; \
	else \
	  echo "mutant-equiv-selftest: a case was not found not equivalent (exit $$status)"; exit 1; \
	fi

# ===========================================================================
# Continuous integration
# ===========================================================================

SIGNOFF_CONFIG := signoff/tgen.toml
SIGNOFF_CORES  ?= 4

CI          := $(BUILD)/ci
CI_CHECKS   := function place size check-floorplan check-floorplan-selftest check-chains-selftest \
               check-vt check-vt-selftest fourstate mutant-equiv mutant-equiv-selftest \
               check-route-memory-selftest estimate-compare-selftest stage-md5-selftest early eco1-function \
               eco-cones-selftest eco-except-selftest eco-registers-selftest eco-edit-selftest eco-active-case
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_ECO1_FUNCTION := lock,design,bench

.PHONY: ci-settings ci-synth $(addprefix ci-,$(CI_CHECKS))

# The steps run side by side in a make of their own with -k, so that every
# step that can run does, and each failure is counted once the last step has
# ended. A step whose prerequisite failed did not run, and counts as failed.
# Their logs are printed in order at the end.
ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_CHECKS) settings synth) $(addprefix ci-,$(CI_CHECKS)) || status=1; \
	for step in settings synth $(CI_CHECKS); do \
	  if [ -s $(CI)/$$step.log ]; then printf '\n%s\n' "---- $$step"; cat $(CI)/$$step.log; fi; \
	done; \
	echo; \
	grep -h -E '^(setup|hold) ' $(PLACE)/reports/func.rpt $(PLACE)/reports/shift.rpt || status=1; \
	passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  if [ -f $(CI)/$$check.pass ]; then \
	    passed=$$((passed + 1)); \
	  elif [ -f $(CI)/$$check.log ]; then \
	    failed=$$((failed + 1)); echo "ci: $$check failed, see $(CI)/$$check.log"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$check did not run"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || status=1; \
	[ $$status -ne 0 ] || echo "ci: function checks, placement, floorplan, chain, SLVT, four-state, mutant equivalence, route memory, estimate comparison and stage checksum checks with their self-tests, size, early sign-off, the function checks of ECO eco1, its ACTIVE case and the self-tests of its register proof and edit passed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$status

# One step: name and command. The command's output goes to the step's own
# log, whose last lines are printed with the step's name if it fails.
define ci_step
ci-$(1):
	@echo "ci: $(1) started"
	@start=$$$$(date +%s); status=0; \
	{ $(2); } > $(CI)/$(1).log 2>&1 || status=$$$$?; \
	seconds=$$$$(($$$$(date +%s) - start)); \
	if [ $$$$status -ne 0 ]; then \
	  tail -n 30 $(CI)/$(1).log | sed 's/^/$(1): /'; \
	  echo "ci: $(1) failed with exit $$$$status after $$$$seconds s"; \
	  exit 1; \
	fi; \
	echo $$$$seconds > $(CI)/$(1).pass; \
	echo "ci: $(1) passed in $$$$seconds s"
endef

# Sub-makes take what an earlier step built as it stands (-o), so that no
# two of them rewrite the same stamp at once. Within a step, make stops at
# the first error (-S), as it does outside CI.
CI_PLATFORM := $(BUILD)/synth/platform.tcl
CI_NETLIST  := $(BUILD)/synth/1_synth.v
CI_PLACED   := $(PLACE)/3_placed.odb
CI_MAKE     := $$(MAKE) --no-print-directory -S

# Flow
# ORFS's synthesis rule names two outputs without grouping them, so with
# jobs to spare it runs Yosys twice at once in the same folder, where one
# session can read the mem.json that the other is still writing. Both ORFS
# steps therefore run with one job.
$(eval $(call ci_step,settings,$(CI_MAKE) -j1 $(CI_PLATFORM)))
$(eval $(call ci_step,synth,$(CI_MAKE) -j1 -o $(CI_PLATFORM) $(CI_NETLIST)))
$(eval $(call ci_step,place,$(CI_MAKE) -o $(CI_PLATFORM) -o $(CI_NETLIST) place))
ci-synth: ci-settings
ci-place: ci-synth

# Sign-off
$(eval $(call ci_step,function,signoff run $(SIGNOFF_CONFIG) --only $$(CI_FUNCTION) -j $$(SIGNOFF_CORES) --out $(CI)/function))
$(eval $(call ci_step,size,signoff run $(SIGNOFF_CONFIG) --only size -j $$(SIGNOFF_CORES) --out $(CI)/size))
$(eval $(call ci_step,early,signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) -j $$(SIGNOFF_CORES) --out $(CI)/early))
$(eval $(call ci_step,eco1-function,$(CI_MAKE) eco1-source && signoff run signoff/tgen_eco1.toml --only $$(CI_ECO1_FUNCTION) -j $$(SIGNOFF_CORES) --out $(CI)/eco1_function))
ci-size: ci-synth
ci-early: ci-place

# Placed design
$(eval $(call ci_step,check-floorplan,$(CI_MAKE) -o $(CI_PLACED) check-floorplan))
$(eval $(call ci_step,check-vt,$(CI_MAKE) -o $(CI_PLACED) check-vt))
ci-check-floorplan ci-check-vt: ci-place

# Self-tests and RTL checks
$(foreach check,check-floorplan-selftest check-chains-selftest check-vt-selftest check-route-memory-selftest eco-cones-selftest,\
  $(eval $(call ci_step,$(check),$(CI_MAKE) -o $(CI_PLATFORM) $(check))))
$(foreach check,fourstate mutant-equiv mutant-equiv-selftest estimate-compare-selftest stage-md5-selftest eco-except-selftest eco-active-case,$(eval $(call ci_step,$(check),$(CI_MAKE) $(check))))
ci-check-floorplan-selftest ci-check-chains-selftest ci-check-vt-selftest ci-check-route-memory-selftest ci-eco-cones-selftest: ci-settings

# ECO scripts
# The register self-test's two proofs of the whole block wait for synthesis,
# since beside it they would slow the critical path.
$(eval $(call ci_step,eco-registers-selftest,$(CI_MAKE) eco-registers-selftest))
$(eval $(call ci_step,eco-edit-selftest,$(CI_MAKE) -o $(CI_PLACED) eco-edit-selftest))
ci-eco-registers-selftest: ci-synth
ci-eco-edit-selftest: ci-place

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place

# ===========================================================================
# Clock tree
# ===========================================================================

.PHONY: cts global-route clean-backend

CTS     := $(BUILD)/cts
ROUTE   := $(BUILD)/route
BACKEND := flow/corners.tcl $(SDC)

cts: $(CTS)/4_cts.odb

$(eval $(call openroad_step,cts,flow/cts.tcl,$(PLACE)/3_placed.odb,$(CTS)/4_1_tree.odb,$(BACKEND)))
$(eval $(call openroad_step,cts_repair,flow/cts_repair.tcl,$(CTS)/4_1_tree.odb,$(CTS)/4_2_repair.odb,$(BACKEND)))
$(eval $(call openroad_step,shift_repair,flow/shift_repair.tcl,$(CTS)/4_2_repair.odb,$(CTS)/4_cts.odb,$(BACKEND)))

# ===========================================================================
# Routing
# ===========================================================================

.PHONY: route eco final

FINAL := $(BUILD)/final

global-route: $(ROUTE)/5_1_global.odb
route: $(ROUTE)/5_2_route.odb
eco: $(ROUTE)/5_3_eco.odb

$(eval $(call openroad_step,global_route,flow/global_route.tcl,$(CTS)/4_cts.odb,$(ROUTE)/5_1_global.odb,$(BACKEND) flow/route_memory.tcl))
$(eval $(call openroad_step,detail_route,flow/detail_route.tcl,$(ROUTE)/5_1_global.odb,$(ROUTE)/5_2_route.odb,$(BACKEND) flow/route_memory.tcl))
# The ECO round makes Vt swaps and delay buffers in place, and hold buffers
# where those cannot slow a path enough; with ECO_NEW_CELLS = 1 it also
# repairs slew and hold by the resizer. New cells are routed incrementally,
# and a round without them passes the database on. The forwarded clocks are
# matched last.
ECO_NEW_CELLS ?= 0
ROUTE_LOCK    ?= $(ROUTE)/route.lock
$(eval $(call openroad_step,eco,flow/eco.tcl,$(ROUTE)/5_2_route.odb,$(ROUTE)/5_3_1_repair.odb,$(BACKEND) flow/extraction.tcl flow/extract_spef.tcl flow/signoff_session.tcl,ECO_NEW_CELLS=$(ECO_NEW_CELLS)))
$(eval $(call openroad_step,eco_route,flow/eco_route.tcl,$(ROUTE)/5_3_1_repair.odb,$(ROUTE)/5_3_2_routed.odb,flow/route_memory.tcl,ROUTE_LOCK=$(ROUTE_LOCK) ROUTE_THREADS=$(THREADS)))
$(eval $(call openroad_step,fwd_match,flow/fwd_match.tcl,$(ROUTE)/5_3_2_routed.odb,$(ROUTE)/5_3_eco.odb,$(BACKEND) flow/extraction.tcl flow/extract_spef.tcl))

# ===========================================================================
# Final layout
# ===========================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS     := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYOUT_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

FINAL_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(FINAL)/reports/$(mode)_$(corner).rpt))

final: $(FINAL)/6_final.gds $(FINAL_REPORTS) pictures

$(eval $(call openroad_step,final,flow/final.tcl,$(ROUTE)/5_3_eco.odb,$(FINAL)/6_final.odb,$(BACKEND) flow/extraction.tcl))
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call openroad_step,report_$(mode)_$(corner),flow/report_final.tcl,$(FINAL)/6_final.odb,$(FINAL)/reports/$(mode)_$(corner).rpt,$(BACKEND) flow/extraction.tcl flow/signoff_session.tcl,MODE=$(mode) CORNER=$(corner)))))

# The technology file names its LEFs relative to the DEF's folder, so it is
# written beside the DEF that it streams.
$(FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/synth/platform.tcl
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --reference-dir $(abspath $(@D)) --lef-files $(LAYOUT_LEFS)

# The memories have no layout of their own, so their cells stay empty.
$(FINAL)/6_final.gds.sha: $(FINAL)/6_final.odb $(FINAL)/klayout.lyt FORCE
	$(call stamp)

$(FINAL)/6_final.gds: $(FINAL)/6_final.gds.sha
	@mkdir -p $(FINAL)/logs
	GDS_ALLOW_EMPTY='fake.*' $(TIMER) -o $(FINAL)/logs/stream.time \
	  klayout -zz -rd design_name=tgen -rd in_def=$(FINAL)/6_final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(FINAL)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FINAL)/logs/stream.log 2>&1 \
	  || { tail -n 20 $(FINAL)/logs/stream.log; exit 1; }
	@echo "stream: $$(cat $(FINAL)/logs/stream.time), $$(du -h $@ | cut -f1)"


# ===========================================================================
# Hand-off views
# ===========================================================================

.PHONY: views views-commit liberty-compare liberty-compare-selftest pin-map output-timing

VIEWS      := $(BUILD)/views
VIEW_FILES := tgen.lef tgen_slow.lib tgen_slow_early.lib tgen_fast.lib tgen_fast_early.lib tgen_func.sdc tgen_shift.sdc

views: $(VIEWS)/tgen.gds $(VIEWS)/tgen.lef $(VIEWS)/tgen.v $(VIEWS)/tgen_pg.v $(VIEWS)/tgen.spef \
       $(VIEWS)/tgen_slow.lib $(VIEWS)/tgen_slow_early.lib $(VIEWS)/tgen_fast.lib $(VIEWS)/tgen_fast_early.lib \
       $(VIEWS)/tgen_func.sdc $(VIEWS)/tgen_shift.sdc

# Abstract, netlists and parasitics come from one session, the constraints
# of each mode and the timing model of each corner from sessions of their
# own. The models are written from the functional view.
$(eval $(call openroad_step,views_layout,flow/views.tcl,$(FINAL)/6_final.odb,$(VIEWS)/tgen.spef,flow/extraction.tcl,VIEW=layout))
$(foreach mode,func shift,$(eval $(call openroad_step,views_$(mode),flow/views.tcl,$(FINAL)/6_final.odb,$(VIEWS)/tgen_$(mode).sdc,$(VIEWS)/tgen.spef flow/corners.tcl flow/extraction.tcl constraints/tgen_$(mode).sdc,VIEW=constraints MODE=$(mode))))
$(foreach corner,slow fast,$(eval $(call openroad_step,views_$(corner),flow/views.tcl,$(FINAL)/6_final.odb,$(VIEWS)/tgen_$(corner).lib,$(VIEWS)/tgen.spef $(VIEWS)/tgen_func.sdc flow/extraction.tcl,VIEW=timing CORNER=$(corner))))

$(VIEWS)/tgen.lef $(VIEWS)/tgen.v $(VIEWS)/tgen_pg.v: $(VIEWS)/tgen.spef ;
$(VIEWS)/tgen_slow_early.lib: $(VIEWS)/tgen_slow.lib ;
$(VIEWS)/tgen_fast_early.lib: $(VIEWS)/tgen_fast.lib ;

$(VIEWS)/tgen.gds: $(FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Sign-off compares the committed views with the ones just built. The views
# in views/release_1.1/ were written by make views-commit of release 1.1.
# views/ holds those of the current release, which ECO eco1 commits.
RELEASE_VIEWS := views/release_1.1

views-commit: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@mkdir -p $(RELEASE_VIEWS)
	cp $^ $(RELEASE_VIEWS)/

# Each timing model against flat timing of the block at its corner
COMPARE := PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl COMPARE_DB=$(FINAL)/6_final.odb \
           COMPARE_SPEF=$(VIEWS)/tgen.spef COMPARE_LEF=$(VIEWS)/tgen.lef COMPARE_DIR=$(VIEWS)/compare

define compare_corner
	$(COMPARE) CORNER=$(1) COMPARE_PART=flat COMPARE_MODEL=$(VIEWS)/tgen_$(1).lib COMPARE_EARLY_MODEL=$(VIEWS)/tgen_$(1)_early.lib \
	  $(OPENROAD) scripts/liberty_compare.tcl > $(VIEWS)/compare/flat_$(1).log 2>&1 \
	  || { tail -n 20 $(VIEWS)/compare/flat_$(1).log; exit 1; }
	status=0; $(COMPARE) CORNER=$(1) COMPARE_PART=model COMPARE_MODEL=$(VIEWS)/tgen_$(1).lib COMPARE_EARLY_MODEL=$(VIEWS)/tgen_$(1)_early.lib \
	  $(OPENROAD) scripts/liberty_compare.tcl > $(VIEWS)/compare/model_$(1).log 2>&1 || status=$$?; \
	  grep -v '^\[INFO' $(VIEWS)/compare/model_$(1).log; [ $$status -le 1 ]
endef

liberty-compare: views
	@mkdir -p $(VIEWS)/compare
	$(call compare_corner,slow)
	$(call compare_corner,fast)
	@for corner in slow fast; do \
	  grep -q "^liberty_compare: $$corner, [0-9]* paths, 0 missing, 0 beyond the tolerance$$" \
	    $(VIEWS)/compare/model_$$corner.log || { echo "liberty-compare: $$corner model differs from flat timing"; exit 1; }; \
	done

# A copy of each model with one setup arc removed and one clock-to-output
# arc 20 ps late must add exactly those failures to the model's own.
liberty-compare-selftest: views
	@mkdir -p $(VIEWS)/compare
	$(call compare_corner,slow)
	$(call compare_corner,fast)
	@for corner in slow fast; do \
	  $(COMPARE) CORNER=$$corner COMPARE_PART=selftest COMPARE_MODEL=$(VIEWS)/tgen_$$corner.lib COMPARE_EARLY_MODEL=$(VIEWS)/tgen_$${corner}_early.lib \
	    $(OPENROAD) scripts/liberty_compare.tcl > $(VIEWS)/compare/selftest_$$corner.log 2>&1 \
	    || { grep '^liberty_compare_selftest\|^  FAIL\|^FAIL.*liberty_compare' $(VIEWS)/compare/selftest_$$corner.log; exit 1; }; \
	  grep '^liberty_compare_selftest\|^  FAIL' $(VIEWS)/compare/selftest_$$corner.log; \
	done

# Global-route estimates against extracted timing on the same netlist:
# the flow's repair view and sign-off's view on the global routes, and
# sign-off's view on the extracted detailed route, every endpoint of each
# mode and corner, then the worst 200 of each check side by side
ESTIMATE     := $(BUILD)/estimate
COMPARE_JOBS ?= 4

.PHONY: estimate-compare estimate-compare-selftest
estimate-compare: $(ROUTE)/5_1_global.odb $(ROUTE)/5_2_route.odb
	$(if $(RUN),,$(error name the run that made the databases, for example RUN=P11))
	@mkdir -p $(ESTIMATE)/logs
	PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl INPUT_DB=$(ROUTE)/5_2_route.odb SPEF_OUTPUT=$(ESTIMATE)/5_2_route.spef \
	  $(OPENROAD) flow/extract_spef.tcl > $(ESTIMATE)/logs/extract.log 2>&1 || { tail -n 20 $(ESTIMATE)/logs/extract.log; exit 1; }
	@{ for mode in func shift; do \
	    echo "flow global $$mode - $(ROUTE)/5_1_global.odb $(ROUTE)/reports/global_estimate.spef flow_global_$$mode"; \
	    for corner in slow fast; do \
	      echo "signoff global $$mode $$corner $(ROUTE)/5_1_global.odb $(ROUTE)/reports/global_estimate.spef signoff_global_$${mode}_$$corner"; \
	      echo "signoff extracted $$mode $$corner $(ROUTE)/5_2_route.odb $(ESTIMATE)/5_2_route.spef signoff_extracted_$${mode}_$$corner"; \
	    done; \
	  done; } > $(ESTIMATE)/sessions.txt
	@status=0; xargs -P $(COMPARE_JOBS) -L 1 sh -c 'PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl COMPARE_VIEW=$$0 \
	  COMPARE_PARASITICS=$$1 COMPARE_MODE=$$2 COMPARE_CORNER=$$3 COMPARE_DB=$$4 COMPARE_SPEF=$$5 \
	  COMPARE_OUTPUT=$(ESTIMATE)/$$6.txt openroad -no_init -no_splash -threads 2 -exit scripts/estimate_compare.tcl \
	  > $(ESTIMATE)/logs/$$6.log 2>&1' < $(ESTIMATE)/sessions.txt || status=1; \
	grep -h '^estimate_compare' $(ESTIMATE)/logs/*.log; \
	[ $$status -eq 0 ] || { echo "estimate-compare: a session failed, see $(ESTIMATE)/logs"; exit 1; }
	$(PYTHON_EXE) scripts/estimate_compare.py $(ESTIMATE) --run $(RUN) > $(ESTIMATE)/estimate_compare.txt
	@head -n 12 $(ESTIMATE)/estimate_compare.txt; tail -n 1 $(ESTIMATE)/estimate_compare.txt

# A session file with an unparsed slack must stop the table.
estimate-compare-selftest:
	@mkdir -p $(BUILD)/check/estimate
	@for name in flow_global_func flow_global_shift; do echo "a/D 1.0 2.0" > $(BUILD)/check/estimate/$$name.txt; done
	@for name in signoff_global signoff_extracted; do for mode in func shift; do for corner in slow fast; do \
	  echo "a/D 1.0 2.0" > $(BUILD)/check/estimate/$${name}_$${mode}_$$corner.txt; done; done; done
	@echo "a/D 1.0 none" > $(BUILD)/check/estimate/signoff_extracted_func_slow.txt
	@status=0; $(PYTHON_EXE) scripts/estimate_compare.py $(BUILD)/check/estimate --run selftest --count 1 \
	  > $(BUILD)/check/estimate_selftest.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'unparsed slack none' $(BUILD)/check/estimate_selftest.log; then \
	  echo "estimate-compare-selftest: an unparsed slack stops the table, as it must"; \
	else \
	  echo "estimate-compare-selftest: an unparsed slack was not caught"; exit 1; \
	fi

# The final layout timed with each constraint view alone, for comparison
# with sign-off's slack, which reads the block's own constraints
.PHONY: views-alone
views-alone: $(FINAL)/6_final.odb $(VIEWS)/tgen.spef $(VIEWS)/tgen_func.sdc $(VIEWS)/tgen_shift.sdc
	@mkdir -p $(VIEWS)/alone
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl VIEW_DB=$(FINAL)/6_final.odb VIEW_SPEF=$(VIEWS)/tgen.spef \
	    VIEW_SDC=$(VIEWS)/tgen_$$mode.sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_FOLDER=$(VIEWS)/alone \
	    $(OPENROAD) scripts/views_alone.tcl > $(VIEWS)/alone/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h '^views_alone' $(VIEWS)/alone/$${mode}_$$corner.log || { echo "views-alone: no figure in $(VIEWS)/alone/$${mode}_$$corner.log"; status=1; }; \
	done; done; exit $$status

# Wall time and peak memory of every stage of the build, from the time
# files that the steps leave
.PHONY: stage-times
stage-times:
	$(PYTHON_EXE) scripts/stage_times.py $(patsubst %/tgen,%,$(BUILD))

# MD5 of every stage database and view file of a build folder, in flow
# order, for a line-by-line comparison of two builds; MD5_BUILD names the
# folder that holds tgen/
MD5_BUILD ?= $(patsubst %/tgen,%,$(BUILD))

.PHONY: stage-md5 stage-md5-selftest
stage-md5:
	$(PYTHON_EXE) scripts/stage_md5.py $(MD5_BUILD)

# A copy of a build folder's list with one file changed must differ from the
# first list in that file's line alone, and a folder with one file missing
# must fail.
MD5_SELFTEST := $(BUILD)/check/stage_md5

# A GDS stream of one empty structure whose time stamps hold the given year
export MD5_SELFTEST_GDS := import struct, sys; year = int(sys.argv[1]); \
  record = lambda kind, data: struct.pack(">HH", 4 + len(data), kind) + data; \
  stamps = struct.pack(">12h", year, 12, 28, 4, 10, 0, year, 12, 28, 4, 10, 0); \
  open(sys.argv[2], "wb").write(record(0x0002, struct.pack(">h", 600)) + record(0x0102, stamps) \
  + record(0x0206, b"tgen") + record(0x0502, stamps) + record(0x0606, b"tgen") + record(0x0700, b"") \
  + record(0x0400, b""))

stage-md5-selftest:
	@rm -rf $(MD5_SELFTEST) && mkdir -p $(MD5_SELFTEST)
	@$(PYTHON_EXE) -c 'import sys; sys.path.insert(0, "scripts"); import stage_md5 as m; \
	  print("\n".join(m.STAGES + ["views/" + v for v in m.VIEWS]))' > $(MD5_SELFTEST)/files.txt
	@while read -r name; do mkdir -p $(MD5_SELFTEST)/tgen/$$(dirname $$name); \
	  echo "$$name" > $(MD5_SELFTEST)/tgen/$$name; done < $(MD5_SELFTEST)/files.txt
	@printf '(* src = "../../../first/rtl/tgen.sv:5.8" *)\nmodule tgen;\n' > $(MD5_SELFTEST)/tgen/synth/1_synth.v
	@for spef in final/6_final.spef views/tgen.spef; do \
	  printf '*SPEF "ieee 1481-1999"\n*DATE "20:30:00 Sunday December 27, 2026"\n*DESIGN "tgen"\n' > $(MD5_SELFTEST)/tgen/$$spef; done
	@for gds in final/6_final.gds views/tgen.gds; do $(PYTHON_EXE) -c "$$MD5_SELFTEST_GDS" 2026 $(MD5_SELFTEST)/tgen/$$gds; done
	$(PYTHON_EXE) scripts/stage_md5.py $(MD5_SELFTEST) > $(MD5_SELFTEST)/first.txt
	@printf '(* src = "../../../second/rtl/tgen.sv:5.8" *)\nmodule tgen;\n' > $(MD5_SELFTEST)/tgen/synth/1_synth.v
	@for spef in final/6_final.spef views/tgen.spef; do \
	  printf '*SPEF "ieee 1481-1999"\n*DATE "04:10:00 Monday December 28, 2026"\n*DESIGN "tgen"\n' > $(MD5_SELFTEST)/tgen/$$spef; done
	@for gds in final/6_final.gds views/tgen.gds; do $(PYTHON_EXE) -c "$$MD5_SELFTEST_GDS" 2027 $(MD5_SELFTEST)/tgen/$$gds; done
	@echo changed >> $(MD5_SELFTEST)/tgen/route/5_2_route.odb
	$(PYTHON_EXE) scripts/stage_md5.py $(MD5_SELFTEST) > $(MD5_SELFTEST)/second.txt
	@diff $(MD5_SELFTEST)/first.txt $(MD5_SELFTEST)/second.txt | grep '^[<>]' | sed 's/^[<>] [0-9a-f]*  //' | LC_ALL=C sort -u \
	  > $(MD5_SELFTEST)/changed.txt || true
	@cat $(MD5_SELFTEST)/changed.txt
	@printf '%s\n' route/5_2_route.odb synth/1_synth.v final/6_final.spef views/tgen.spef final/6_final.gds views/tgen.gds \
	  | LC_ALL=C sort | cmp -s - $(MD5_SELFTEST)/changed.txt \
	  || { echo "stage-md5-selftest: the lists differ in other lines than the changed database, the netlist's source path and the SPEF and GDS dates"; exit 1; }
	@head -c 40 $(MD5_SELFTEST)/tgen/views/tgen.gds > $(MD5_SELFTEST)/cut.gds && mv $(MD5_SELFTEST)/cut.gds $(MD5_SELFTEST)/tgen/views/tgen.gds
	@status=0; $(PYTHON_EXE) scripts/stage_md5.py $(MD5_SELFTEST) > $(MD5_SELFTEST)/cut.txt 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^stage_md5: .*tgen.gds: ' $(MD5_SELFTEST)/cut.txt; then \
	  echo "stage-md5-selftest: a cut GDS stops the list"; \
	else \
	  echo "stage-md5-selftest: the cut GDS was not caught"; exit 1; \
	fi
	@$(PYTHON_EXE) -c "$$MD5_SELFTEST_GDS" 2027 $(MD5_SELFTEST)/tgen/views/tgen.gds
	@rm $(MD5_SELFTEST)/tgen/views/tgen.lef
	@status=0; $(PYTHON_EXE) scripts/stage_md5.py $(MD5_SELFTEST) > $(MD5_SELFTEST)/missing.txt 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^missing  *views/tgen.lef$$' $(MD5_SELFTEST)/missing.txt; then \
	  echo "stage-md5-selftest: a changed database and a netlist from another folder are told apart as they must be, and a missing view fails"; \
	else \
	  echo "stage-md5-selftest: the missing view was not caught"; exit 1; \
	fi

# Document includes from a run, named by RUN
pin-map: $(FINAL)/6_final.odb
	$(if $(RUN),,$(error name the run that made the database, for example RUN=P05))
	$(PYTHON_EXE) scripts/pin_map.py $(FINAL)/6_final.def doc/integration_pins.inc --run $(RUN) \
	  --memories doc/integration_memories.inc --macro fakeram_256x64 --macro fakeregfile_128x64

output-timing:
	$(if $(RUN),,$(error name the run that made the skew report, for example RUN=P05))
	$(PYTHON_EXE) scripts/output_timing.py $(BUILD)/report/skew_report.rpt constraints/tgen_func.sdc \
	  $(FINAL)/6_final.v doc/integration_output.inc --run $(RUN)

# ===========================================================================
# Pictures
# ===========================================================================

.PHONY: pictures pictures-selftest

pictures: $(PLACE)/tgen_placed.png $(CTS)/tgen_clock.png $(ROUTE)/tgen_congestion.png \
          $(FINAL)/tgen_final.png $(FINAL)/tgen_clock.png $(FINAL)/tgen_lane.png

$(eval $(call openroad_step,pictures,flow/pictures.tcl,$(PLACE)/3_4_detail.odb,$(PLACE)/pictures.txt))
$(eval $(call openroad_step,pictures,flow/pictures.tcl,$(CTS)/4_cts.odb,$(CTS)/pictures.txt))
$(eval $(call openroad_step,pictures,flow/pictures.tcl,$(ROUTE)/5_1_global.odb,$(ROUTE)/pictures.txt))
$(eval $(call openroad_step,pictures,flow/pictures.tcl,$(FINAL)/6_final.odb,$(FINAL)/pictures.txt))

# One picture: target, kind, dump and the lane group where one is needed
define picture
$(1).sha: $(3) flow/picture.py FORCE
	$$(call stamp,$(2) $(4))

$(1): $(1).sha
	$(PYTHON_EXE) flow/picture.py $(2) $(3) $$@ $(4)
endef

$(eval $(call picture,$(PLACE)/tgen_placed.png,placement,$(PLACE)/pictures.txt))
$(eval $(call picture,$(CTS)/tgen_clock.png,clock,$(CTS)/pictures.txt))
$(eval $(call picture,$(ROUTE)/tgen_congestion.png,congestion,$(ROUTE)/pictures.txt))
$(eval $(call picture,$(FINAL)/tgen_final.png,placement,$(FINAL)/pictures.txt))
$(eval $(call picture,$(FINAL)/tgen_clock.png,clock,$(FINAL)/pictures.txt))
$(eval $(call picture,$(FINAL)/tgen_lane.png,lane,$(FINAL)/pictures.txt,3))

# The unit check must fail on a dump whose cell names carry no unit, and on
# one whose signal nets are gone.
SELFTEST := $(BUILD)/pictures_selftest

pictures-selftest: $(PLACE)/pictures.txt
	@mkdir -p $(SELFTEST)
	sed -E 's/^(cell [0-9]+) [^ ]+/\1 _anonymous_/' $< > $(SELFTEST)/no_names.txt
	grep -v '^net [^ ]* SIGNAL' $< > $(SELFTEST)/no_nets.txt
	@for case in no_names no_nets; do \
	  if $(PYTHON_EXE) flow/picture.py placement $(SELFTEST)/$$case.txt $(SELFTEST)/$$case.png; then \
	    echo "pictures-selftest: $$case passed, a failure was expected"; exit 1; \
	  fi; \
	done
	@echo "pictures-selftest: both cases failed as expected"

# ===========================================================================
# Skew and clock reports
# ===========================================================================

.PHONY: skew-report skew-report-selftest clock-report clock-report-selftest

REPORTS := PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl REPORT_DB=$(FINAL)/6_final.odb \
           REPORT_SPEF=$(FINAL)/6_final.spef REPORT_DIR=$(BUILD)/report THREADS=4

skew-report: $(FINAL)/6_final.odb
	$(REPORTS) scripts/corner_report.sh skew

skew-report-selftest: $(FINAL)/6_final.odb
	$(REPORTS) scripts/corner_report.sh skew --selftest

clock-report: $(FINAL)/6_final.odb
	$(REPORTS) scripts/corner_report.sh clock

clock-report-selftest: $(FINAL)/6_final.odb
	$(REPORTS) scripts/corner_report.sh clock --selftest

# ===========================================================================
# Sign-off
# ===========================================================================

.PHONY: signoff signoff-scripts

SIGNOFF_OUT := $(BUILD)/signoff/tgen
# Options of the sign-off command, such as --record or --release
SIGNOFF_FLAGS ?=

# Every stage of the base is rebuilt as its inputs require, and then every
# stage of ECO eco1 on the base's final database, which the sub-make holds
# (-o). The base's sign-off then runs beside its own scripts, and the
# ECO's sign-off and scripts follow once it has ended: the two sign-offs
# side by side, each with its own tools, ran the machine out of memory in
# the release run of P14, and the ECO's route needs 24 GB free. Every
# result is printed, and the target fails if either sign-off or any
# script of either fails. make -n runs this recipe, since it calls
# $(MAKE).
signoff: final views
	@mkdir -p $(BUILD)/signoff $(ECO1)/signoff
	@stages=0; \
	$(TIMER) -o $(ECO1)/signoff/stages.time $(MAKE) --no-print-directory -o $(FINAL)/6_final.odb \
	  -o $(BUILD)/synth/platform.tcl eco1 > $(ECO1)/signoff/stages.log 2>&1 || stages=1; \
	grep -E '^[a-z_0-9]+: ' $(ECO1)/signoff/stages.log || true; \
	$(TIMER) -o $(BUILD)/signoff/signoff.time signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT) > $(BUILD)/signoff/signoff.log 2>&1 & signoff_job=$$!; \
	status=0; \
	$(TIMER) -o $(BUILD)/signoff/scripts.time $(MAKE) --no-print-directory -k signoff-scripts > $(BUILD)/signoff/scripts.log 2>&1 || status=1; \
	wait $$signoff_job || status=1; \
	cat $(BUILD)/signoff/scripts.log; \
	tail -n 60 $(BUILD)/signoff/signoff.log; \
	echo "signoff: tgen $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	if [ $$stages -eq 0 ]; then \
	  if $(MAKE) --no-print-directory signoff-eco1; then \
	    echo "signoff: tgen_eco1 passed"; \
	  else \
	    status=1; echo "signoff: tgen_eco1 failed"; \
	  fi; \
	else \
	  tail -n 40 $(ECO1)/signoff/stages.log; \
	  echo "signoff: the stages of ECO eco1 failed, see $(ECO1)/signoff/stages.log; its sign-off and scripts did not run"; \
	  status=1; \
	fi; \
	exit $$status

signoff-scripts: skew-report skew-report-selftest clock-report clock-report-selftest \
                 check-vt-final fourstate scan-shift scan-shift-selftest pictures-selftest \
                 liberty-compare liberty-compare-selftest

check-vt-final: $(FINAL)/6_final.odb
	PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl PLACED_DB=$(FINAL)/6_final.odb \
	  $(OPENROAD) scripts/vt_share.tcl

# ===========================================================================
# Functional ECO eco1
# ===========================================================================

.PHONY: eco1-source

ECO1     := build/tgen_eco1
ECO1_SRC := $(ECO1)/src

# The patched copy of rtl/, tb/ and design.json, remade when a patch or a
# base file changes
$(ECO1_SRC)/inputs.sha: $(wildcard eco/eco1/*.patch) $(RTL) $(wildcard tb/*.sv) design.json scripts/eco_source.py FORCE
	$(call stamp)

# The patched RTL's checksums, which synthesis and the register proof
# depend on, so that a change of the bench alone redoes neither
$(ECO1_SRC)/design.json: $(ECO1_SRC)/inputs.sha
	mv $< $(ECO1)/src.sha
	$(PYTHON_EXE) scripts/eco_source.py eco/eco1 $(ECO1_SRC)
	mv $(ECO1)/src.sha $<

$(ECO1_SRC)/rtl.sha: $(ECO1_SRC)/design.json
	cd $(ECO1_SRC) && sha256sum rtl/* > rtl.sha.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

eco1-source: $(ECO1_SRC)/design.json

# The patched copy synthesized by the base configuration, which reads the
# sources from the copy's design.json
ECO1_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
ECO1_SYNTH := $(ECO1)/synth

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/1_synth.v

$(ECO1_SYNTH)/inputs.sha: $(ECO1_SRC)/design.json $(ECO1_SRC)/rtl.sha $(CONFIG) flow/synth_canonicalize.tcl constraints/tgen_func.sdc FORCE
	$(call stamp,PENDING_EDGES=$(PENDING_EDGES) $(ECO1_RTL))

$(ECO1_SYNTH)/1_synth.v: $(ECO1_SYNTH)/inputs.sha
	rm -rf $(ECO1_SYNTH)/orfs
	$(TIMER) -o $(ECO1_SYNTH)/synth.time $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(ECO1_SYNTH)/orfs) NUM_CORES=$(THREADS) \
	  PENDING_EDGES=$(PENDING_EDGES) VERILOG_FILES="$(abspath $(ECO1_RTL))" synth > $(ECO1_SYNTH)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO1_SYNTH)/synth.log; exit 1; }
	cp $(ECO1_SYNTH)/orfs/reports/asap7/tgen/base/synth_stat.txt $(ECO1_SYNTH)/synth_stat.txt
	cp $(ECO1_SYNTH)/orfs/results/asap7/tgen/base/1_2_yosys.v $@
	@grep -m1 -i 'cells' $(ECO1_SYNTH)/synth_stat.txt | sed 's/^ */eco1 synth: /'
	@echo "eco1 synth: $$(cat $(ECO1_SYNTH)/synth.time)"

# Registers whose next state the patch changes, by proof against the base RTL
$(ECO1)/registers/inputs.sha: $(ECO1_SRC)/design.json $(ECO1_SRC)/rtl.sha $(RTL) design.json eco/eco_registers.py FORCE
	$(call stamp,$(ECO1_RTL))

$(ECO1)/registers/registers.txt: $(ECO1)/registers/inputs.sha
	$(PYTHON_EXE) eco/eco_registers.py design.json $(ECO1_SRC)/design.json $(ECO1)/registers

# The gates of the patched netlist that the final database lacks, cut at
# the nets whose function it already drives, as Tcl lists for the edit
ECO1_LEFS = $(shell sed -n 's/^set platform(\(SC_LEF\|ADDITIONAL_LEFS\)) {\(.*\)}$$/\2/p' $(BUILD)/synth/platform.tcl)
ECO1_LIBS = $(shell sed -n 's/^set platform(SLOW_LIB_FILES) {\(.*\)}$$/\1/p' $(BUILD)/synth/platform.tcl)

$(ECO1)/cones/inputs.sha: $(ECO1_SYNTH)/1_synth.v $(BUILD)/synth/1_synth.v $(FINAL)/6_final.v $(ECO1)/registers/registers.txt \
                          $(BUILD)/synth/platform.tcl eco/eco_cones.py FORCE
	$(call stamp)

$(ECO1)/cones/cones.tcl: $(ECO1)/cones/inputs.sha
	$(PYTHON_EXE) eco/eco_cones.py --tcl --report $(ECO1)/cones/cones.txt $(ECO1_SYNTH)/1_synth.v $(BUILD)/synth/1_synth.v \
	  $(FINAL)/6_final.v $(ECO1)/registers/registers.txt $(ECO1_LEFS) $(ECO1_LIBS) > $@.next
	mv $@.next $@
	@tail -n 1 $(ECO1)/cones/cones.txt

# The matcher must copy a gate whose base twin has the same inputs and a
# different function, and cut the unchanged cone. A copy of it that ignores
# the cell function must be stopped by the proof of its cut.
.PHONY: eco-cones-selftest
ECO1_SELFTEST := $(BUILD)/eco_selftest
ECO1_CASE     := eco/selftest/cones_patched.v eco/selftest/cones_base.v eco/selftest/cones_base.v eco/selftest/cones_registers.txt

eco-cones-selftest: $(BUILD)/synth/platform.tcl
	@mkdir -p $(ECO1_SELFTEST)
	$(PYTHON_EXE) eco/eco_cones.py --report $(ECO1_SELFTEST)/cones.txt $(ECO1_CASE) $(ECO1_LEFS) $(ECO1_LIBS) > $(ECO1_SELFTEST)/cones.json
	grep -qx 'eco_cones: gate g_and AND2x2_ASAP7_75t_R A=a B=b Y=n_and' $(ECO1_SELFTEST)/cones.txt
	grep -qx 'eco_cones: entering net n_mix, cut, from g_mix/Y (AND2x2_ASAP7_75t_R)' $(ECO1_SELFTEST)/cones.txt
	grep -qx 'eco_cones: 2 registers, 1 gates, 3 entering nets of which 1 cut at matched nets' $(ECO1_SELFTEST)/cones.txt
	sed '/^def function(master):/a\    return ""' eco/eco_cones.py > $(ECO1_SELFTEST)/eco_cones_no_function.py
	! cmp -s eco/eco_cones.py $(ECO1_SELFTEST)/eco_cones_no_function.py
	@if $(PYTHON_EXE) $(ECO1_SELFTEST)/eco_cones_no_function.py $(ECO1_CASE) $(ECO1_LEFS) $(ECO1_LIBS) \
	    > $(ECO1_SELFTEST)/no_function.json 2> $(ECO1_SELFTEST)/no_function.log; then \
	  echo "eco-cones-selftest: the matcher without cell functions passed, a failure was expected"; exit 1; \
	fi
	grep 'whose function differs' $(ECO1_SELFTEST)/no_function.log
	$(PYTHON_EXE) eco/eco_cones.py $(subst cones_registers,cones_aliases,$(ECO1_CASE)) $(ECO1_LEFS) $(ECO1_LIBS) \
	  > $(ECO1_SELFTEST)/aliases.json 2> $(ECO1_SELFTEST)/aliases.log
	grep -qx 'eco_cones: core_changed is another name of changed' $(ECO1_SELFTEST)/aliases.log
	grep -qx 'eco_cones: u_block.kept is another name of kept' $(ECO1_SELFTEST)/aliases.log
	@if $(PYTHON_EXE) eco/eco_cones.py $(subst cones_registers,cones_unknown,$(ECO1_CASE)) $(ECO1_LEFS) $(ECO1_LIBS) \
	    > $(ECO1_SELFTEST)/unknown.json 2> $(ECO1_SELFTEST)/unknown.log; then \
	  echo "eco-cones-selftest: a listed name with no register passed, a failure was expected"; exit 1; \
	fi
	grep 'no register other' $(ECO1_SELFTEST)/unknown.log
	@echo "eco-cones-selftest: the changed gate was copied, the matcher without cell functions was stopped, aliases were taken and an unknown name was stopped"

# The cones copied into release 1.1's final database, dead gates removed and
# the new cells placed with every other cell locked
.PHONY: eco1-edit
eco1-edit: $(ECO1)/edit/1_edit.odb

$(ECO1)/edit/1_edit.odb.sha: $(FINAL)/6_final.odb $(ECO1)/cones/cones.tcl eco/eco_edit.tcl eco/eco_paths.tcl flow/settings.tcl $(BACKEND) $(BUILD)/synth/platform.tcl FORCE
	$(call stamp,ECO_NAME=eco1)

$(ECO1)/edit/1_edit.odb: $(ECO1)/edit/1_edit.odb.sha
	$(call step,eco_edit,eco/eco_edit.tcl,$(FINAL)/6_final.odb,$@,ECO_NAME=eco1 ECO_CONES=$(ECO1)/cones/cones.tcl)

# The frozen check's exceptions in the ECO's configuration, from the cells
# that the edit removed, and the check that they are current
.PHONY: eco1-except eco1-except-check eco-except-selftest
eco1-except: $(ECO1)/edit/1_edit.odb
	$(PYTHON_EXE) eco/eco_except.py $(ECO1)/edit/reports/removed.txt signoff/tgen_eco1.toml

eco1-except-check: $(ECO1)/edit/1_edit.odb
	$(PYTHON_EXE) eco/eco_except.py --check $(ECO1)/edit/reports/removed.txt signoff/tgen_eco1.toml

# The check must fail once the edit removes a cell that the list lacks.
eco-except-selftest:
	@mkdir -p $(ECO1_SELFTEST)
	printf 'dead _000001_ INVx1_ASAP7_75t_R\nfill FILLER_1\n' > $(ECO1_SELFTEST)/removed.txt
	cp signoff/tgen_eco1.toml $(ECO1_SELFTEST)/config.toml
	$(PYTHON_EXE) eco/eco_except.py $(ECO1_SELFTEST)/removed.txt $(ECO1_SELFTEST)/config.toml
	$(PYTHON_EXE) eco/eco_except.py --check $(ECO1_SELFTEST)/removed.txt $(ECO1_SELFTEST)/config.toml
	signoff validate $(ECO1_SELFTEST)/config.toml
	echo 'fill FILLER_2' >> $(ECO1_SELFTEST)/removed.txt
	@if $(PYTHON_EXE) eco/eco_except.py --check $(ECO1_SELFTEST)/removed.txt $(ECO1_SELFTEST)/config.toml; then \
	  echo "eco-except-selftest: a stale list passed, a failure was expected"; exit 1; \
	fi
	@echo "eco-except-selftest: the current list passed and the stale one failed"

# The touched nets routed by the flow's incremental route and its marker
# check, which route every signal net left without wires
.PHONY: eco1-route
eco1-route: $(ECO1)/route/2_route.odb

$(eval $(call openroad_step,eco_route,flow/eco_route.tcl,$(ECO1)/edit/1_edit.odb,$(ECO1)/route/2_route.odb,flow/route_memory.tcl,ROUTE_LOCK=$(ECO1)/route/route.lock ROUTE_THREADS=$(THREADS)))

# Threshold-voltage swaps, and sizes where a swap is not enough, that mend
# on the routed ECO and its own extraction the slews and the changed
# registers' paths that the edit's estimates read as met; the final layout
# starts from its database after the route of the sized cells' nets
.PHONY: eco1-fix
eco1-fix: $(ECO1)/fix/4_route.odb

$(eval $(call openroad_step,eco_fix,eco/eco_fix.tcl,$(ECO1)/route/2_route.odb,$(ECO1)/fix/3_fix.odb,eco/eco_resize.tcl flow/corners.tcl flow/extraction.tcl flow/signoff_session.tcl eco/eco_paths.tcl $(ECO1)/cones/cones.tcl constraints/tgen_func.sdc,ECO_NAME=eco1 ECO_CONES=$(ECO1)/cones/cones.tcl))

# The nets of the cells that the fix sized, routed as the ECO's own were
$(eval $(call openroad_step,eco_fix_route,flow/eco_route.tcl,$(ECO1)/fix/3_fix.odb,$(ECO1)/fix/4_route.odb,flow/route_memory.tcl,ROUTE_LOCK=$(ECO1)/fix/route.lock ROUTE_THREADS=$(THREADS)))

# The fix must stop, and write no database, when the aims cannot be met:
# the ECO's cones with a setup aim of 400 ps, on the routed ECO and the
# fix's own extraction
.PHONY: eco-fix-selftest
ECO_FIX_SELFTEST := $(BUILD)/check/eco_fix

eco-fix-selftest: $(ECO1)/fix/3_fix.odb
	@rm -rf $(ECO_FIX_SELFTEST) && mkdir -p $(ECO_FIX_SELFTEST)
	{ cat $(ECO1)/cones/cones.tcl; echo 'set eco_setup_aim 400.0'; } > $(ECO_FIX_SELFTEST)/cones.tcl
	@status=0; PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl INPUT_DB=$(ECO1)/route/2_route.odb \
	  OUTPUT_DB=$(ECO_FIX_SELFTEST)/3_fix.odb STAGE_DIR=$(ECO_FIX_SELFTEST)/ ECO_FIX_SPEF=$(ECO1)/fix/route.spef \
	  ECO_NAME=eco1 ECO_CONES=$(ECO_FIX_SELFTEST)/cones.tcl \
	  $(OPENROAD) eco/eco_fix.tcl > $(ECO_FIX_SELFTEST)/fix.log 2>&1 || status=$$?; \
	grep '^eco_fix: [0-9]* cells swapped' $(ECO_FIX_SELFTEST)/fix.log; \
	if [ $$status -eq 0 ] || ! grep -q 'eco_fix: the routed ECO still misses' $(ECO_FIX_SELFTEST)/fix.log \
	   || [ -e $(ECO_FIX_SELFTEST)/3_fix.odb ]; then \
	  echo "eco-fix-selftest: a setup aim of 400 ps did not stop the fix (exit $$status)"; exit 1; \
	fi
	@echo "eco-fix-selftest: a setup aim of 400 ps stops the fix with no database written, as it must"

# Self-tests of the ECO scripts
.PHONY: eco-registers-selftest eco-edit-selftest

ECO_CASES              := tests/cases/eco
ECO_REGISTERS_SELFTEST := $(BUILD)/check/eco_registers

# The proof of eco1's patch must list exactly its changed registers, and with a
# patch on top that also changes u_intake.credit_drop_q, that register
# beside them. Each register is also listed under the names of the ports
# and block inputs that it feeds. The two proofs of the whole block run side
# by side, 4 to 7 minutes.
eco-registers-selftest:
	@rm -rf $(ECO_REGISTERS_SELFTEST) && mkdir -p $(ECO_REGISTERS_SELFTEST)
	$(PYTHON_EXE) scripts/eco_source.py eco/eco1 $(ECO_REGISTERS_SELFTEST)/eco1 > $(ECO_REGISTERS_SELFTEST)/eco1_source.log
	$(PYTHON_EXE) scripts/eco_source.py eco/eco1 $(ECO_REGISTERS_SELFTEST)/credit_drop_full > $(ECO_REGISTERS_SELFTEST)/credit_drop_full_source.log
	patch -p1 --fuzz=0 --no-backup-if-mismatch --batch --forward -d $(ECO_REGISTERS_SELFTEST)/credit_drop_full \
	  -i $(abspath $(ECO_CASES)/credit_drop_full.patch)
	@status=0; \
	$(PYTHON_EXE) eco/eco_registers.py design.json $(ECO_REGISTERS_SELFTEST)/eco1/design.json $(ECO_REGISTERS_SELFTEST)/eco1/registers \
	  > $(ECO_REGISTERS_SELFTEST)/eco1.log 2>&1 & eco1_job=$$!; \
	$(PYTHON_EXE) eco/eco_registers.py design.json $(ECO_REGISTERS_SELFTEST)/credit_drop_full/design.json \
	  $(ECO_REGISTERS_SELFTEST)/credit_drop_full/registers > $(ECO_REGISTERS_SELFTEST)/credit_drop_full.log 2>&1 || status=1; \
	wait $$eco1_job || status=1; \
	for case in eco1 credit_drop_full; do sed "s/^/$$case: /" $(ECO_REGISTERS_SELFTEST)/$$case.log; done; \
	[ $$status -eq 0 ] || { echo "eco-registers-selftest: a proof did not end, see $(ECO_REGISTERS_SELFTEST)"; exit 1; }
	@for case in eco1 credit_drop_full; do \
	  diff $(ECO_CASES)/$${case}_registers.txt $(ECO_REGISTERS_SELFTEST)/$$case/registers/registers.txt \
	    || { echo "eco-registers-selftest: $$case does not list exactly the registers of $(ECO_CASES)/$${case}_registers.txt"; exit 1; }; \
	done
	@echo "eco-registers-selftest: eco1 lists its changed registers and the patch on top adds u_intake.credit_drop_q beside them, as it must"

ECO_EDIT_SELFTEST := $(BUILD)/check/eco_edit

# The edit runs on the placed database with a cones file of one buffer
# from ev_valid to the data input of LINK_ERR bit 0, named as synthesis
# names it, and must find the register and move that input. What follows
# needs a routed database and is not judged here. With bit 16, which no
# register has, it must stop at the register's name.
eco-edit-selftest: $(PLACE)/3_placed.odb
	@rm -rf $(ECO_EDIT_SELFTEST) && mkdir -p $(ECO_EDIT_SELFTEST)
	@present=$$(awk '$$2 ~ /^\\u_intake\.link_err_count\[0\]\$$/ { print substr($$2, 2) }' $(BUILD)/synth/1_synth.v); \
	[ -n "$$present" ] || { echo "eco-edit-selftest: no register of LINK_ERR bit 0 in $(BUILD)/synth/1_synth.v"; exit 1; }; \
	absent=$${present/\[0\]/[16]}; \
	for case in present absent; do \
	  register=$${!case}; \
	  printf '%s\n' 'set eco_registers {' "    {{$$register} {eco_data}}" '}' \
	    'set eco_entries {' '    {{eco_valid} port {ev_valid} {} {}}' '}' \
	    'set eco_gates {' '    {{eco_buffer} BUFx2_ASAP7_75t_R {A {eco_valid} Y {eco_data}}}' '}' \
	    > $(ECO_EDIT_SELFTEST)/$$case.tcl; \
	  status=0; PLATFORM_SETTINGS=$(BUILD)/synth/platform.tcl INPUT_DB=$(PLACE)/3_placed.odb \
	    OUTPUT_DB=$(ECO_EDIT_SELFTEST)/$$case.odb STAGE_DIR=$(ECO_EDIT_SELFTEST)/$$case ECO_NAME=selftest \
	    ECO_CONES=$(ECO_EDIT_SELFTEST)/$$case.tcl \
	    $(OPENROAD) eco/eco_edit.tcl > $(ECO_EDIT_SELFTEST)/$$case.log 2>&1 || status=$$?; \
	  grep 'eco_edit' $(ECO_EDIT_SELFTEST)/$$case.log | sed "s/^/$$case: /"; \
	  if [ $$case = present ]; then \
	    grep -qxF "eco_edit: $$register/D now on the patched cone" $(ECO_EDIT_SELFTEST)/$$case.log \
	      || { echo "eco-edit-selftest: the edit of $$register did not pass the register lookup (exit $$status)"; exit 1; }; \
	    echo "eco-edit-selftest: $$register is found and its data input moved (the edit of a placed database then exits $$status)"; \
	  else \
	    [ $$status -ne 0 ] && grep -qF "eco_edit: no register $$register in the database" $(ECO_EDIT_SELFTEST)/$$case.log \
	      || { echo "eco-edit-selftest: the missing register $$register did not stop the edit"; exit 1; }; \
	    echo "eco-edit-selftest: the missing register $$register stops the edit, as it must"; \
	  fi; \
	done

# Release 1.2's registers run, whose ACTIVE contention case must stop it
# with its own message on a copy without eco/eco1/rtl_active.patch, and
# which must pass on a copy with every patch. The sign-off bench check
# judges each copy under the ECO's configuration, pointed at a design.json
# that keeps only this run. The two checks run side by side, 2 jobs each.
.PHONY: eco-active-case
ECO_ACTIVE      := $(BUILD)/check/eco_active
ECO_ACTIVE_RUN  := +test=registers +seed=7
ECO_ACTIVE_LOG  := bench/run.test=registers,seed=7.log
ECO_ACTIVE_SAYS := ^BENCH FAIL [0-9]+ errors, first: ACTIVE read [0-9a-f]{8} has bit [0-9]+ low, handshaken in clock [0-9]+, [0-9]+ clocks after the channel.s record was accepted, with the other 15 channels of its FIFO half reading$$

eco-active-case:
	@rm -rf $(ECO_ACTIVE) && mkdir -p $(ECO_ACTIVE)
	$(PYTHON_EXE) scripts/eco_source.py --leave-out rtl_active.patch eco/eco1 $(ECO_ACTIVE)/unmended > $(ECO_ACTIVE)/unmended_source.log
	$(PYTHON_EXE) scripts/eco_source.py eco/eco1 $(ECO_ACTIVE)/mended > $(ECO_ACTIVE)/mended_source.log
	@for copy in unmended mended; do \
	  $(PYTHON_EXE) -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = [sys.argv[2]]; json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO_ACTIVE)/$$copy/design.json '$(ECO_ACTIVE_RUN)' $(ECO_ACTIVE)/$$copy/design_run.json; \
	  sed 's|^design *=.*|design   = "$(ECO_ACTIVE)/'$$copy'/design_run.json"|' signoff/tgen_eco1.toml > $(ECO_ACTIVE)/$$copy.toml; \
	  grep -qx "design   = \"$(ECO_ACTIVE)/$$copy/design_run.json\"" $(ECO_ACTIVE)/$$copy.toml \
	    || { echo "eco-active-case: $(ECO_ACTIVE)/$$copy.toml does not name the copy's design"; exit 1; }; \
	done
	@status=0; \
	$(TIMER) -o $(ECO_ACTIVE)/unmended.time signoff run $(ECO_ACTIVE)/unmended.toml --only bench -j 2 \
	  --out $(ECO_ACTIVE)/unmended_bench > $(ECO_ACTIVE)/unmended_bench.log 2>&1 & unmended_job=$$!; \
	$(TIMER) -o $(ECO_ACTIVE)/mended.time signoff run $(ECO_ACTIVE)/mended.toml --only bench -j 2 \
	  --out $(ECO_ACTIVE)/mended_bench > $(ECO_ACTIVE)/mended_bench.log 2>&1 || status=1; \
	if wait $$unmended_job; then \
	  echo "eco-active-case: the run passed without the ACTIVE mend, a failure was expected"; status=1; \
	fi; \
	grep -h '^\(PASS\|FAIL\) *bench' $(ECO_ACTIVE)/unmended_bench.log $(ECO_ACTIVE)/mended_bench.log || true; \
	unmended_says=$$(grep '^BENCH ' $(ECO_ACTIVE)/unmended_bench/$(ECO_ACTIVE_LOG) | tail -n 1 || true); \
	mended_says=$$(grep '^BENCH ' $(ECO_ACTIVE)/mended_bench/$(ECO_ACTIVE_LOG) | tail -n 1 || true); \
	echo "eco-active-case: without the mend, $$unmended_says"; \
	echo "eco-active-case: with every patch, $$mended_says"; \
	grep -q '^FAIL *bench' $(ECO_ACTIVE)/unmended_bench.log && echo "$$unmended_says" | grep -qE '$(ECO_ACTIVE_SAYS)' \
	  || { echo "eco-active-case: the copy without the mend did not fail in the ACTIVE contention case"; status=1; }; \
	grep -q '^PASS *bench' $(ECO_ACTIVE)/mended_bench.log && [ "$$mended_says" = "BENCH PASS" ] \
	  || { echo "eco-active-case: the copy with every patch did not pass, see $(ECO_ACTIVE)/mended_bench.log"; status=1; }; \
	echo "eco-active-case: bench checks took $$(tail -n 1 $(ECO_ACTIVE)/unmended.time) and $$(tail -n 1 $(ECO_ACTIVE)/mended.time) side by side"; \
	exit $$status

clean-backend:
	rm -rf $(CTS) $(ROUTE) $(FINAL) $(VIEWS)

include eco/eco1.mk
