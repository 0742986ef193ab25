SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

DESIGN_NAME ?= swa
BUILD_DIR ?= build/$(DESIGN_NAME)
NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN_NAME).v
SDC_FILE ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc
FLOW_SETTINGS ?= flow/settings.tcl
KIT := $(PDK_ROOT)/sky130A/libs.ref

# run-time views of the memories
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CORNERS := ss tt ff
MACRO_DIR := $(BUILD_DIR)/macros
MACRO_LEFS := $(MACROS:%=$(MACRO_DIR)/%.lef)
MACRO_LIBS := $(foreach corner,$(CORNERS),$(MACROS:%=$(MACRO_DIR)/%_$(corner).lib))

CELL_LEF := $(BUILD_DIR)/cells/sky130_fd_sc_hd.lef

export DESIGN_NAME SDC_FILE SHIFT_SDC_FILE FLOW_SETTINGS MACRO_LEFS MACRO_LIBS CELL_LEF

# The kit's cell view gives the antenna diode its diffusion as gate area too, so the router would
# count every diode as a gate and pass nets over the ratio. The run-time copy leaves that out.
$(CELL_LEF): $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	@mkdir -p $(@D)
	awk '/^MACRO sky130_fd_sc_hd__diode_2$$/ { diode = 1 } /^END sky130_fd_sc_hd__diode_2$$/ { diode = 0 } \
	  !(diode && /ANTENNAGATEAREA/)' $< > $@
	@! awk '/^MACRO sky130_fd_sc_hd__diode_2$$/,/^END sky130_fd_sc_hd__diode_2$$/' $@ | grep -q ANTENNAGATEAREA

# the kit gives no antenna area for the memories' inputs, so the router could not protect them
$(MACRO_DIR)/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# one typical view for every corner, renamed per corner and without the 0.04 ns pin limit that no cell meets
define macro_lib
$(MACRO_DIR)/$(1)_$(2).lib: $(KIT)/sky130_sram_macros/lib/$(1)_TT_1p8V_25C.lib
	@mkdir -p $$(@D)
	sed -e 's/^library *(\([^)]*\))/library (\1_$(2))/' -e '/max_transition *: *0\.04 *;/d' $$< > $$@
endef
$(foreach macro,$(MACROS),$(foreach corner,$(CORNERS),$(eval $(call macro_lib,$(macro),$(corner)))))

# layout stages, each rerun when the content of its inputs changes
FLOW_INPUTS := $(FLOW_SETTINGS) $(PNR_HOOKS) $(CELL_LEF) flow/load.tcl flow/report.tcl $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS)
STAGES := floorplan pdn scan_swap global_place scan_stitch place cts spares repair route eco slew

floorplan_INPUT := $(NETLIST)
pdn_INPUT := $(BUILD_DIR)/floorplan/$(DESIGN_NAME).odb
scan_swap_INPUT := $(BUILD_DIR)/pdn/$(DESIGN_NAME).odb
global_place_INPUT := $(BUILD_DIR)/scan_swap/$(DESIGN_NAME).odb
scan_stitch_INPUT := $(BUILD_DIR)/global_place/$(DESIGN_NAME).odb
place_INPUT := $(BUILD_DIR)/scan_stitch/$(DESIGN_NAME).odb
cts_INPUT := $(BUILD_DIR)/place/$(DESIGN_NAME).odb
spares_INPUT := $(BUILD_DIR)/cts/$(DESIGN_NAME).odb
repair_INPUT := $(BUILD_DIR)/spares/$(DESIGN_NAME).odb
route_INPUT := $(BUILD_DIR)/repair/$(DESIGN_NAME).odb
eco_INPUT := $(BUILD_DIR)/route/$(DESIGN_NAME).odb
slew_INPUT := $(BUILD_DIR)/eco/$(DESIGN_NAME).odb

# from the clock trees on, the shift mode is timed beside the functional one
$(foreach name,cts repair route eco slew,$(eval $(name)_FILES := $(SHIFT_SDC_FILE)))
slew_FILES += $(BUILD_DIR)/slew/ss_open.spef $(BUILD_DIR)/slew/slew_pins.tsv
route_FILES += flow/recover.tcl
cts_FILES += flow/scan_balance.tcl
spares_FILES := $(BUILD_DIR)/spares/plan.tsv

# islands of spare cells over the rows, by the settings, for the spare stage to create; redone when
# the content of an input changes
PLAN_INPUTS := $(BUILD_DIR)/cts/$(DESIGN_NAME).def flow/spare_plan.py $(FLOW_SETTINGS) $(CELL_LEF)

$(BUILD_DIR)/spares/plan.sha256: $(PLAN_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(PLAN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/spares/plan.tsv: $(BUILD_DIR)/spares/plan.sha256
	@mkdir -p $(@D)
	python3 flow/spare_plan.py --def $(BUILD_DIR)/cts/$(DESIGN_NAME).def --lef $(CELL_LEF) --settings $(FLOW_SETTINGS) \
	  --out $@.new > $(@D)/plan.log 2>&1 \
	  || { cat $(@D)/plan.log; exit 1; }
	@cat $(@D)/plan.log
	mv $@.new $@

define stage
$(BUILD_DIR)/$(1)/inputs.sha256: $$($(1)_INPUT) flow/$(1).tcl $(FLOW_INPUTS) $$($(1)_FILES) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_INPUT) flow/$(1).tcl $(FLOW_INPUTS) $$($(1)_FILES) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD_DIR)/$(1)/$(DESIGN_NAME).odb: $(BUILD_DIR)/$(1)/inputs.sha256
	STAGE_INPUT=$$($(1)_INPUT) RESULTS_DIR=$(BUILD_DIR)/$(1) $(PNR_TCL) flow/$(1).tcl 2>&1 | tee $(BUILD_DIR)/$(1)/$(1).log

$(BUILD_DIR)/$(1)/$(DESIGN_NAME).def: $(BUILD_DIR)/$(1)/$(DESIGN_NAME).odb ;

.PHONY: $(1)
$(1): $(BUILD_DIR)/$(1)/$(DESIGN_NAME).def
endef
$(foreach name,$(STAGES),$(eval $(call stage,$(name))))

# The slew ECO chooses its nets on the open extractor's parasitics at the slow corner, because the
# place-and-route tool's own extraction read up to 18% less slew than the sign-off's on nets of 900 um and more.
RC_EXTRACT = timeout 1800 openroad -no_splash -exit -threads $(THREADS)
$(BUILD_DIR)/slew/ss_open.spef: $(BUILD_DIR)/eco/$(DESIGN_NAME).def flow/extract.tcl $(CELL_LEF) $(MACRO_LEFS)
	@mkdir -p $(@D)
	DEF_FILE=$< SPEF_FILE=$@ $(RC_EXTRACT) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }

# OpenROAD's timer on those parasitics lists the pins near the slew limit, since the place-and-route
# tool's timer read under 0.425 ns where OpenROAD's and the sign-off's read 0.524 ns
$(BUILD_DIR)/slew/slew_pins.tsv: $(BUILD_DIR)/slew/ss_open.spef $(BUILD_DIR)/eco/$(DESIGN_NAME).def flow/slew_select.tcl $(SDC_FILE) $(CELL_LEF) $(MACRO_LEFS) $(MACRO_LIBS)
	DEF_FILE=$(BUILD_DIR)/eco/$(DESIGN_NAME).def SPEF_FILE=$< PINS_FILE=$@ SLEW_SHARE=0.85 \
	  $(RC_EXTRACT) flow/slew_select.tcl > $(@D)/slew_select.log 2>&1 || { tail -20 $(@D)/slew_select.log; exit 1; }

# antenna rounds on the routed layout
# The router's own antenna check passes nets that the full check fails, so OpenROAD's check
# lists the gate pins, and the router adds diodes beside them and routes again.
ANTENNA_CHECK = timeout 1800 openroad -no_splash -exit -threads $(THREADS)
ANTENNA_DIR := $(BUILD_DIR)/antenna
ANTENNA_ROUNDS := $(shell sed -n 's/^set antenna_rounds //p' $(FLOW_SETTINGS))

$(ANTENNA_DIR)/inputs.sha256: $(BUILD_DIR)/slew/$(DESIGN_NAME).odb flow/antenna.tcl flow/antenna_check.tcl $(FLOW_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(BUILD_DIR)/slew/$(DESIGN_NAME).odb flow/antenna.tcl flow/antenna_check.tcl $(FLOW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ANTENNA_DIR)/$(DESIGN_NAME).odb: $(ANTENNA_DIR)/inputs.sha256
	@test -n "$(ANTENNA_ROUNDS)" || { echo "no antenna_rounds in $(FLOW_SETTINGS)"; exit 1; }
	rm -rf $(ANTENNA_DIR)/round_*
	mkdir -p $(ANTENNA_DIR)/round_0
	cp $(BUILD_DIR)/slew/$(DESIGN_NAME).{odb,def,v} $(CORNERS:%=$(BUILD_DIR)/slew/%.spef) $(ANTENNA_DIR)/round_0/
	@round=0; while :; do \
	  last=$(ANTENNA_DIR)/round_$$round; \
	  DEF_FILE=$$last/$(DESIGN_NAME).def ANTENNA_REPORT=$$last/antenna.rpt ANTENNA_PINS=$$last/antenna_pins.tsv \
	    $(ANTENNA_CHECK) flow/antenna_check.tcl > $$last/antenna_check.log 2>&1 \
	    || { tail -5 $$last/antenna_check.log; exit 1; }; \
	  grep '^antenna check:' $$last/antenna_check.log; \
	  if [ ! -s $$last/antenna_pins.tsv ] || [ $$round -ge $(ANTENNA_ROUNDS) ]; then break; fi; \
	  round=$$((round + 1)); mkdir -p $(ANTENNA_DIR)/round_$$round; \
	  STAGE_INPUT=$$last/$(DESIGN_NAME).odb RESULTS_DIR=$(ANTENNA_DIR)/round_$$round ANTENNA_PINS=$$last/antenna_pins.tsv \
	    $(PNR_TCL) flow/antenna.tcl > $(ANTENNA_DIR)/round_$$round/antenna.log 2>&1 \
	    || { tail -20 $(ANTENNA_DIR)/round_$$round/antenna.log; exit 1; }; \
	  grep '^antenna repair:' $(ANTENNA_DIR)/round_$$round/antenna.log; \
	done; \
	cp $$last/$(DESIGN_NAME).{def,v} $$last/*.spef $$last/antenna.rpt $$last/antenna_pins.tsv $(ANTENNA_DIR)/; \
	cp $$last/$(DESIGN_NAME).odb $@

$(ANTENNA_DIR)/$(DESIGN_NAME).def: $(ANTENNA_DIR)/$(DESIGN_NAME).odb ;

.PHONY: antenna
antenna: $(ANTENNA_DIR)/$(DESIGN_NAME).def

# the layout that the reports, hand-off views and sign-off take
LAYOUT_DIR := $(ANTENNA_DIR)
FINAL_DIR := $(BUILD_DIR)/final
HANDOFF_DIR := $(BUILD_DIR)/handoff
REPORT_DIR ?= $(BUILD_DIR)/reports
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SPARES_USED ?=
LAYOUT_DB := $(LAYOUT_DIR)/$(DESIGN_NAME).odb
SIGNOFF_DIR := build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

# the placed netlist, for the scan simulation
$(BUILD_DIR)/place/$(DESIGN_NAME).v: $(BUILD_DIR)/place/$(DESIGN_NAME).odb ;

# picture of the placed design
# the viewer can wait for input after an error, hence the time limit
LAYOUT_VIEWER ?= QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -exit

$(BUILD_DIR)/place/$(DESIGN_NAME).png: $(BUILD_DIR)/place/$(DESIGN_NAME).def flow/picture.tcl $(MACRO_LEFS)
	DEF_FILE=$< IMAGE_FILE=$@ $(LAYOUT_VIEWER) flow/picture.tcl 2>&1 | tee $(@D)/picture.log

.PHONY: picture
picture: $(BUILD_DIR)/place/$(DESIGN_NAME).png

# floorplan and scan targets on the placed design, and on inputs that must fail
CHECK_FLOORPLAN := scripts/check_floorplan --settings flow/settings.tcl --limits signoff/swa.limits.toml \
  --start-def $(BUILD_DIR)/floorplan/$(DESIGN_NAME).def --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(MACRO_LEFS:%=--lef %)
BAD_CASES := turned_macro unparsed_line

.PHONY: check-floorplan check-floorplan-cases
check-floorplan: $(BUILD_DIR)/place/$(DESIGN_NAME).def
	$(CHECK_FLOORPLAN) --def $<

check-floorplan-cases: $(BUILD_DIR)/place/$(DESIGN_NAME).def
	@mkdir -p $(BUILD_DIR)/cases
	@for case in $(BAD_CASES); do \
	  tests/cases/$$case.py $< $(BUILD_DIR)/cases/$$case.def || exit 1; \
	  if $(CHECK_FLOORPLAN) --def $(BUILD_DIR)/cases/$$case.def; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else \
	    echo "$$case: failed as it must"; \
	  fi; \
	done

# the flow must stop on these inputs, each with its own error
FLOW_CASES := unmatched_constraint unclocked_registers narrow_read_channel open_supply
unmatched_constraint_RUN := floorplan SDC_FILE=tests/cases/unmatched_constraint.sdc
unmatched_constraint_ERROR := FLW-0001
unclocked_registers_RUN := floorplan SDC_FILE=tests/cases/unclocked_registers.sdc
unclocked_registers_ERROR := FLW-0002
narrow_read_channel_RUN := floorplan FLOW_SETTINGS=tests/cases/narrow_read_channel.tcl
narrow_read_channel_ERROR := FLW-0025
open_supply_RUN := pdn FLOW_SETTINGS=tests/cases/open_supply.tcl
open_supply_ERROR := FLW-0003

.PHONY: check-flow-cases
check-flow-cases: $(NETLIST)
	@mkdir -p $(BUILD_DIR)/cases
	@$(foreach case,$(FLOW_CASES), \
	  log=$(BUILD_DIR)/cases/$(case).log; \
	  if $(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR)/cases/$(case) NETLIST=$(NETLIST) $($(case)_RUN) \
	    > $$log 2>&1; then \
	    echo "$(case): passed, but must fail"; exit 1; \
	  elif grep -q '$($(case)_ERROR)' $$log; then \
	    echo "$(case): failed as it must: $$(grep -m 1 '$($(case)_ERROR)' $$log)"; \
	  else \
	    echo "$(case): failed without $($(case)_ERROR), see $$log"; exit 1; \
	  fi;)

# spare cells of the routed layout against their plan, and a layout without one island, which must fail
SPARE_CHECK = python3 scripts/spare_check.py --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --settings $(FLOW_SETTINGS)
SPARE_REPORT ?= $(REPORT_DIR)/spare_check.txt

.PHONY: spare-check spare-check-cases
spare-check: $(FINAL_DIR)/$(DESIGN_NAME).def
	@mkdir -p $(dir $(SPARE_REPORT))
	$(SPARE_CHECK) --def $< --report $(SPARE_REPORT) $(SPARES_USED:%=--used %)

spare-check-cases: $(FINAL_DIR)/$(DESIGN_NAME).def
	@mkdir -p $(BUILD_DIR)/cases
	@tests/cases/spare_island_removed.py $< $(BUILD_DIR)/cases/spare_island_removed.def
	@if $(SPARE_CHECK) --def $(BUILD_DIR)/cases/spare_island_removed.def $(SPARES_USED:%=--used %) \
	  > $(BUILD_DIR)/cases/spare_island_removed.log 2>&1; then \
	  echo "spare_island_removed: passed, but must fail"; exit 1; \
	elif grep -q "^spare check: FAIL .* cells in the regions lie beyond" $(BUILD_DIR)/cases/spare_island_removed.log; then \
	  echo "spare_island_removed: failed as it must: $$(grep -m 1 '^spare check: FAIL' $(BUILD_DIR)/cases/spare_island_removed.log)"; \
	else \
	  echo "spare_island_removed: failed without its message, see $(BUILD_DIR)/cases/spare_island_removed.log"; exit 1; \
	fi
	@tests/cases/spare_reach_island_removed.py $< $(BUILD_DIR)/cases/spare_reach_island_removed.def
	@if $(SPARE_CHECK) --def $(BUILD_DIR)/cases/spare_reach_island_removed.def $(SPARES_USED:%=--used %) \
	  > $(BUILD_DIR)/cases/spare_reach_island_removed.log 2>&1; then \
	  echo "spare_reach_island_removed: passed, but must fail"; exit 1; \
	elif grep -q "^spare check: FAIL .* registers of register_unit lie beyond" $(BUILD_DIR)/cases/spare_reach_island_removed.log; then \
	  echo "spare_reach_island_removed: failed as it must: $$(grep -m 1 '^spare check: FAIL .* registers of register_unit' $(BUILD_DIR)/cases/spare_reach_island_removed.log)"; \
	else \
	  echo "spare_reach_island_removed: failed without its message, see $(BUILD_DIR)/cases/spare_reach_island_removed.log"; exit 1; \
	fi
	@if $(SPARE_CHECK) --def $< --used tests/cases/spare_used_tied.tsv > $(BUILD_DIR)/cases/spare_used_tied.log 2>&1; then \
	  echo "spare_used_tied: passed, but must fail"; exit 1; \
	elif grep -q "^spare check: FAIL 1 spares listed as used are still on their ties" $(BUILD_DIR)/cases/spare_used_tied.log; then \
	  echo "spare_used_tied: failed as it must: $$(grep -m 1 '^spare check: FAIL' $(BUILD_DIR)/cases/spare_used_tied.log)"; \
	else \
	  echo "spare_used_tied: failed without its message, see $(BUILD_DIR)/cases/spare_used_tied.log"; exit 1; \
	fi

# reach of the spares' drivers and of a new load on the registers' nets at ss, on the sign-off's
# extraction of the final layout
SPARE_REACH_REPORT ?= $(REPORT_DIR)/spare_reach.txt

.PHONY: spare-reach
spare-reach: $(FINAL_DIR)/$(DESIGN_NAME).def $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(dir $(SPARE_REACH_REPORT))
	python3 scripts/spare_reach.py --def $< --spef $(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef --settings $(FLOW_SETTINGS) \
	  --lib $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(addprefix --lib ,$(filter %_ss.lib,$(MACRO_LIBS))) \
	  --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(MACRO_LEFS:%=--lef %) --report $(SPARE_REACH_REPORT)

# A dry run of the choice on the final layout, with metal revision 1.4.1's change list and the reach
# measured on that revision's first layout, every connection held to it. The list's names of version
# 1.4's netlist are taken by role to this layout's. Twelve orders of the list and an annealing of
# single moves let chains of gates travel. No layout is built.
DRY_RUN_DIR := $(BUILD_DIR)/eco_dry_run
DRY_RUN_CHANGES := eco/status_bits/changes.tsv
DRY_RUN_NAMES := eco/status_bits/names_1.5.tsv
DRY_RUN_REACH := 1:60,2:250,4:450,clock:40,net:55
# 12 starts and 4,000 moves left two connections 2 um beyond reach on a layout where 48 and 16,000
# found a choice within reach at a lower cost
DRY_RUN_SEARCH := --starts 48 --anneal 16000

.PHONY: eco-dry-run
eco-dry-run: $(FINAL_DIR)/$(DESIGN_NAME).def $(DRY_RUN_CHANGES) $(DRY_RUN_NAMES) flow/eco_choose.py
	@mkdir -p $(DRY_RUN_DIR)
	python3 flow/eco_choose.py --def $< --changes $(DRY_RUN_CHANGES) --rename $(DRY_RUN_NAMES) \
	  --reach-um $(DRY_RUN_REACH) --strict-reach $(DRY_RUN_SEARCH) --out $(DRY_RUN_DIR)/spare_choice.tsv \
	  > $(DRY_RUN_DIR)/choose.log 2>&1 || { grep -E 'beyond|eco choose: [^r]' $(DRY_RUN_DIR)/choose.log | tail -20; exit 1; }
	@grep -E '^eco choose: .*(names taken|spares chosen)' $(DRY_RUN_DIR)/choose.log
	@mkdir -p $(REPORT_DIR) && cp $(DRY_RUN_DIR)/choose.log $(REPORT_DIR)/eco_dry_run.txt

# a change list that names a net of neither the layout nor the list must stop the choice of spares
.PHONY: eco-choose-cases
eco-choose-cases: $(BUILD_DIR)/final/$(DESIGN_NAME).def
	@mkdir -p $(BUILD_DIR)/cases
	@if python3 flow/eco_choose.py --def $< --changes tests/cases/eco_unknown_net.tsv --out $(BUILD_DIR)/cases/eco_unknown_net.tsv \
	  > $(BUILD_DIR)/cases/eco_unknown_net.log 2>&1; then \
	  echo "eco_unknown_net: passed, but must fail"; exit 1; \
	elif grep -q "names net no_such_net, which is neither in the layout nor made" $(BUILD_DIR)/cases/eco_unknown_net.log; then \
	  echo "eco_unknown_net: failed as it must: $$(tail -1 $(BUILD_DIR)/cases/eco_unknown_net.log)"; \
	else \
	  echo "eco_unknown_net: failed without its message, see $(BUILD_DIR)/cases/eco_unknown_net.log"; exit 1; \
	fi

# the workload's figures on the RTL and both netlists, and the activity that power used
WORKLOAD_FIGURES := python3 scripts/workload_figures.py
WORKLOAD_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
WORKLOAD_CSV ?= runs/workload.csv

.PHONY: workload-figures workload-figures-cases
workload-figures:
	$(WORKLOAD_FIGURES) $(WORKLOAD_SIGNOFF_DIR) --csv $(WORKLOAD_CSV)

# small sign-off folders, the first whole and each other with one fault and its own message
WORKLOAD_CASES := no_figure unparsed_figure missing_log failed_run model_errors short_window slow_output \
  underflow no_annotated other_power_run
workload_no_figure_ERROR := final/run.test=workload.seed2.log has no FIGURE cycles
workload_unparsed_figure_ERROR := bench/run.test=workload.log:2 cannot be read
workload_missing_log_ERROR := no log .*final/run.test=workload.seed3.log
workload_failed_run_ERROR := synth from ones: the run failed
workload_model_errors_ERROR := final from ones: 3 errors against the reference model
workload_short_window_ERROR := final from seed1: cycles 40000, at least 50000
workload_slow_output_ERROR := rtl: output_msps 74.99, at least 75.0
workload_underflow_ERROR := final from activity: underflows 2, at most 0
workload_no_annotated_ERROR := report.json has no power item annotated
workload_other_power_run_ERROR := power used the run test=ring, not test=workload

workload-figures-cases:
	@mkdir -p $(BUILD_DIR)/cases/workload
	@rm -rf $(BUILD_DIR)/cases/workload/none
	@python3 tests/cases/workload_folder.py $(BUILD_DIR)/cases/workload/none --fault none
	@$(WORKLOAD_FIGURES) $(BUILD_DIR)/cases/workload/none --csv $(BUILD_DIR)/cases/workload/none.csv \
	  > $(BUILD_DIR)/cases/workload/none.log 2>&1 \
	  || { echo "none: failed, but must pass (see $(BUILD_DIR)/cases/workload/none.log)"; exit 1; }
	@echo "none: passed as it must"
	@$(foreach case,$(WORKLOAD_CASES), \
	  folder=$(BUILD_DIR)/cases/workload/$(case); log=$$folder.log; rm -rf $$folder; \
	  python3 tests/cases/workload_folder.py $$folder --fault $(case) || exit 1; \
	  if $(WORKLOAD_FIGURES) $$folder --csv $$folder.csv > $$log 2>&1; then \
	    echo "$(case): passed, but must fail"; exit 1; \
	  elif grep -q -- '$(workload_$(case)_ERROR)' $$log; then \
	    echo "$(case): failed as it must: $$(grep -m 1 -- '$(workload_$(case)_ERROR)' $$log)"; \
	  else \
	    echo "$(case): failed without its message, see $$log"; exit 1; \
	  fi;)

.PHONY: FORCE
FORCE:

.DEFAULT_GOAL := place

# clock and hold reports on a database with its clock trees
REPORT_DB ?= $(BUILD_DIR)/route/$(DESIGN_NAME).odb
HOLD_BUFFERS ?= $(wildcard $(BUILD_DIR)/*/hold_buffers.tsv)
CLOCK_PARASITICS ?= auto
CLOCK_SETTINGS ?=
HOLD_PARASITICS ?= $(dir $(REPORT_DB)){tag}.spef
HOLD_RESULT ?= $(REPORT_DIR)/hold_report.tsv
HOLD_SETTINGS ?=
HOLD_SESSIONS ?= $(REPORT_DIR)/hold
HOLD_CONSTRAINTS ?= constraints
CLOCK_MODES := func shift
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

clock-report hold-report clock-report-cases hold-report-cases: THREADS = 4

.PHONY: clock-report hold-report hold-summary clock-report-cases hold-report-cases
clock-report: $(MACRO_LEFS) $(MACRO_LIBS)
	@test -f $(REPORT_DB) || { echo "clock-report: no database $(REPORT_DB)"; exit 1; }
	@rm -rf $(REPORT_DIR)/clock
	@mkdir -p $(REPORT_DIR)/clock
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  name=$(REPORT_DIR)/clock/$${mode}_$$corner; \
	  REPORT_DB=$(REPORT_DB) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_RESULT=$$name.tsv \
	    CLOCK_PARASITICS='$(CLOCK_PARASITICS)' $(PNR_TCL) scripts/clock_report.tcl > $$name.log 2>&1 \
	    || echo "clock report: $$mode at $$corner stopped, see $$name.log"; \
	  grep '^clock report:' $$name.log || true; \
	done; done
	tclsh scripts/clock_report_summary.tcl $(REPORT_DIR)/clock $(CLOCK_SETTINGS) | tee $(REPORT_DIR)/clock_report.txt

# The hold report times in OpenROAD, as sign-off does, from a DEF of the database. The place-and-route
# tool's timer takes the late clock at an output's reference pin for hold, sign-off's the early one.
HOLD_TIMER = timeout 1800 openroad -no_splash -exit -threads $(THREADS)

hold-report: $(MACRO_LEFS) $(MACRO_LIBS)
	@test -f $(REPORT_DB) || { echo "hold-report: no database $(REPORT_DB)"; exit 1; }
	@rm -rf $(REPORT_DIR)/hold
	@mkdir -p $(REPORT_DIR)/hold
	@echo 'read_db $$::env(REPORT_DB); write_def $$::env(HOLD_LAYOUT)' > $(REPORT_DIR)/hold/layout.tcl
	@REPORT_DB=$(REPORT_DB) HOLD_LAYOUT=$(REPORT_DIR)/hold/layout.def $(PNR_TCL) $(REPORT_DIR)/hold/layout.tcl \
	  > $(REPORT_DIR)/hold/layout.log 2>&1 \
	  || { echo "hold report: no DEF written of $(REPORT_DB), see $(REPORT_DIR)/hold/layout.log"; exit 1; }
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  name=$(REPORT_DIR)/hold/$${mode}_$$corner; \
	  REPORT_DB=$(REPORT_DB) HOLD_LAYOUT=$(REPORT_DIR)/hold/layout.def HOLD_BUFFERS='$(HOLD_BUFFERS)' \
	    HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_PARASITICS='$(HOLD_PARASITICS)' \
	    HOLD_CONSTRAINTS=$(HOLD_CONSTRAINTS) HOLD_PATHS=$$name.tsv \
	    $(HOLD_TIMER) scripts/hold_report.tcl > $$name.log 2>&1 \
	    || echo "hold report: $$mode at $$corner stopped, see $$name.log"; \
	  grep '^hold report:' $$name.log || true; \
	done; done
	@$(MAKE) --no-print-directory hold-summary HOLD_SESSIONS=$(REPORT_DIR)/hold

hold-summary:
	@mkdir -p $(REPORT_DIR)
	tclsh scripts/hold_report_summary.tcl $(HOLD_SESSIONS) $(HOLD_RESULT) $(HOLD_SETTINGS) | tee $(REPORT_DIR)/hold_report.txt

# inputs on which each report must fail with its own message, some made from a good database
clock_tight_target_RUN := clock-report CLOCK_SETTINGS=tests/cases/clock_tight_target.tcl
clock_tight_target_ERROR := ^FAIL clk_ring skew at all, func .*target <= 0.001 ns
unknown_clock_mux_RUN := clock-report FLOW_SETTINGS=tests/cases/unknown_clock_mux.tcl CLOCK_MODES=shift CLOCK_CORNERS=ss_100C_1v60
unknown_clock_mux_ERROR := ^clock report: no clock mux u_clk_mux_missing.u_mux with one output
open_memory_clock_INPUT := odb
open_memory_clock_RUN := clock-report REPORT_DB=$(REPORT_DIR)/cases/open_memory_clock.odb
open_memory_clock_ERROR := ^clock report: 1 register clock pins get no clock: u_sched_mem.u_sram/clk1
hold_over_budget_RUN := hold-report HOLD_SETTINGS=tests/cases/hold_over_budget.tcl
hold_over_budget_ERROR := ^FAIL hold buffers at tt_025C_1v80, all pairs
hold_unparsed_RUN := hold-report HOLD_BUFFERS=tests/cases/hold_unparsed.tsv
hold_unparsed_ERROR := ^hold report: tests/cases/hold_unparsed.tsv:3 cannot be read
hold_no_header_RUN := hold-report HOLD_BUFFERS=tests/cases/hold_no_header.tsv
hold_no_header_ERROR := ^hold report: tests/cases/hold_no_header.tsv:1 cannot be read
hold_repeated_buffer_RUN := hold-report HOLD_BUFFERS=tests/cases/hold_repeated_buffer.tsv
hold_repeated_buffer_ERROR := ^hold report: tests/cases/hold_repeated_buffer.tsv:3 lists hold1 again
hold_unknown_buffer_RUN := hold-report HOLD_BUFFERS=tests/cases/hold_unknown_buffer.tsv
hold_unknown_buffer_ERROR := ^hold report: tests/cases/hold_unknown_buffer.tsv:2 names hold0, which the timer does not find
hold_untimed_buffer_RUN := hold-report HOLD_BUFFERS=tests/cases/hold_untimed_buffer.tsv
hold_untimed_buffer_ERROR := ^hold report: no hold path at ss_100C_1v60 passes 1 hold buffers: u_clk_mux_smp.u_mux
hold_no_records_RUN := hold-report HOLD_BUFFERS=
hold_no_records_ERROR := ^hold report: no hold buffer records given
hold_no_parasitics_RUN := hold-report HOLD_PARASITICS=$(REPORT_DIR)/cases/hold_no_parasitics/{tag}.spef
hold_no_parasitics_ERROR := ^hold report: cannot read .*/hold_no_parasitics/ss.spef
hold_bare_parasitics_RUN := hold-report HOLD_PARASITICS=tests/cases/hold_bare_parasitics.spef
hold_bare_parasitics_ERROR := ^hold report: tests/cases/hold_bare_parasitics.spef leaves the nets of
hold_no_memory_view_RUN := hold-report MACRO_LIBS='$(filter %_ss.lib,$(MACRO_LIBS))'
hold_no_memory_view_ERROR := ^hold report: no tt_025C_1v80 library for sky130_sram
hold_open_flop_clock_INPUT := odb
hold_open_flop_clock_RUN := hold-report REPORT_DB=$(REPORT_DIR)/cases/hold_open_flop_clock.odb HOLD_PARASITICS='$(HOLD_PARASITICS)'
hold_open_flop_clock_ERROR := ^hold report: .* has 0 clocked inputs, not one
hold_no_tree_roots_RUN := hold-report FLOW_SETTINGS=tests/cases/hold_no_tree_roots.tcl
hold_no_tree_roots_ERROR := ^hold report: the clock of .* reaches no tree root
hold_no_clocks_RUN := hold-report HOLD_CONSTRAINTS=tests/cases/hold_no_clocks
hold_no_clocks_ERROR := ^hold report: func at ss_100C_1v60 gives no hold paths
hold_unparsed_result_RUN := hold-summary HOLD_SESSIONS=tests/cases/hold_unparsed_result
hold_unparsed_result_ERROR := ^hold report: tests/cases/hold_unparsed_result/func_ss_100C_1v60.tsv:3 cannot be read
hold_no_result_RUN := hold-summary HOLD_SESSIONS=$(REPORT_DIR)/cases/hold_no_result/hold
hold_no_result_ERROR := ^hold report: no result for func at ss_100C_1v60
hold_negative_slack_RUN := hold-summary HOLD_SESSIONS=tests/cases/hold_negative_slack
hold_negative_slack_ERROR := ^FAIL hold slack at ff_n40C_1v95, shift clk_smp -> port:scan_clk: -0.012 ns
hold_linked_trees_RUN := hold-summary HOLD_SESSIONS=tests/cases/hold_linked_trees
hold_linked_trees_ERROR := ^FAIL scan links across trees at tt_025C_1v80: 1 endpoints
hold_split_tree_RUN := hold-report FLOW_SETTINGS=tests/cases/hold_split_tree.tcl
hold_split_tree_ERROR := ^FAIL scan links across trees at ss_100C_1v60: [1-9][0-9]* endpoints

define report_cases
	@mkdir -p $(REPORT_DIR)/cases
	@$(foreach case,$(1), \
	  log=$(REPORT_DIR)/cases/$(case).log; \
	  $(if $($(case)_INPUT),REPORT_DB=$(REPORT_DB) CASE_OUTPUT=$(REPORT_DIR)/cases/$(case).$($(case)_INPUT) \
	    $(PNR_TCL) tests/cases/$(case).tcl > $$log 2>&1 || { echo "$(case): no input made (see $$log)"; exit 1; };) \
	  if $(MAKE) --no-print-directory REPORT_DIR=$(REPORT_DIR)/cases/$(case) REPORT_DB=$(REPORT_DB) \
	    $($(case)_RUN) >> $$log 2>&1; then \
	    echo "$(case): passed, but must fail"; exit 1; \
	  elif grep -q -- '$($(case)_ERROR)' $$log; then \
	    echo "$(case): failed as it must: $$(grep -m 1 -- '$($(case)_ERROR)' $$log)"; \
	  else \
	    echo "$(case): failed without its message, see $$log"; exit 1; \
	  fi;)
endef

clock-report-cases:
	$(call report_cases,clock_tight_target open_memory_clock unknown_clock_mux)

HOLD_CASES := hold_over_budget hold_unparsed hold_no_header hold_repeated_buffer hold_unknown_buffer \
  hold_untimed_buffer hold_no_records hold_no_parasitics hold_bare_parasitics hold_no_memory_view \
  hold_open_flop_clock hold_no_tree_roots hold_no_clocks hold_unparsed_result hold_no_result \
  hold_negative_slack hold_linked_trees hold_split_tree

# the case logs are appended to, so old ones go first
hold-report-cases:
	@rm -f $(HOLD_CASES:%=$(REPORT_DIR)/cases/%.log)
	$(call report_cases,$(HOLD_CASES))

# the functional outputs' shift hold against the mean clock arrival at the tester's reference register,
# which the port budgets count from, at tt and ff on the sign-off's parasitics
OUTPUT_HOLD_CORNERS := tt_025C_1v80 ff_n40C_1v95
OUTPUT_HOLD_PORTS := chn_*
OUTPUT_HOLD_PARASITICS ?= $(SIGNOFF_DIR)/parasitics

# a SPEF of another layout would still read, so the sign-off's must be newer than the layout
.PHONY: output-hold
output-hold: $(FINAL_DIR)/$(DESIGN_NAME).def $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(REPORT_DIR)/output_hold
	@for corner in $(OUTPUT_HOLD_CORNERS); do \
	  test $(OUTPUT_HOLD_PARASITICS)/$$corner.spef -nt $< \
	    || { echo "output hold: $(OUTPUT_HOLD_PARASITICS)/$$corner.spef is missing or older than $<"; exit 1; }; \
	  HOLD_CORNER=$$corner HOLD_LAYOUT=$< HOLD_SPEF=$(OUTPUT_HOLD_PARASITICS)/$$corner.spef \
	    HOLD_SDC=$(SHIFT_SDC_FILE) HOLD_PORTS='$(OUTPUT_HOLD_PORTS)' \
	    $(HOLD_TIMER) scripts/output_hold_mean.tcl > $(REPORT_DIR)/output_hold/$$corner.log 2>&1 \
	    || { grep '^output hold:' $(REPORT_DIR)/output_hold/$$corner.log || tail -5 $(REPORT_DIR)/output_hold/$$corner.log; exit 1; }; \
	  sed -n '/^output hold: shift/,/^output hold: worst/p' $(REPORT_DIR)/output_hold/$$corner.log; \
	done | tee $(REPORT_DIR)/output_hold.txt

# slews at the slow corner on the sign-off's parasitics, the pins within 15% of the limit by kind
SLEW_PARASITICS ?= $(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef
slew-report slew-report-cases: THREADS = 4

.PHONY: slew-report slew-report-cases
slew-report: $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(REPORT_DIR)
	@REPORT_DB=$(REPORT_DB) SLEW_PARASITICS=$(SLEW_PARASITICS) $(PNR_TCL) scripts/slew_report.tcl \
	  > $(REPORT_DIR)/slew_report.log 2>&1 \
	  || { grep '^slew report:' $(REPORT_DIR)/slew_report.log || tail -5 $(REPORT_DIR)/slew_report.log; exit 1; }
	@grep -q '^slew report: done' $(REPORT_DIR)/slew_report.log
	@{ echo "slews at ss_100C_1v60 on $(SLEW_PARASITICS)"; \
	  sed -n '/^pins near the slew limit/,/^slew report: done/p' $(REPORT_DIR)/slew_report.log | sed '$$d'; } \
	  | tee $(REPORT_DIR)/slew_report.txt

slew_no_parasitics_RUN := slew-report SLEW_PARASITICS=$(REPORT_DIR)/cases/slew_no_parasitics/ss.spef
slew_no_parasitics_ERROR := ^slew report: cannot read .*/slew_no_parasitics/ss.spef
slew_bare_parasitics_RUN := slew-report SLEW_PARASITICS=tests/cases/hold_bare_parasitics.spef
slew_bare_parasitics_ERROR := ^slew report: tests/cases/hold_bare_parasitics.spef holds .* nets, the layout

slew-report-cases:
	$(call report_cases,slew_no_parasitics slew_bare_parasitics)

# the routed layout and its GDS, the files that sign-off reads
STREAM_LEFS := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(abspath $(MACRO_LEFS))
STREAM_LAYOUTS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(MACROS:%=$(KIT)/sky130_sram_macros/gds/%.gds)
STREAM_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

$(BUILD_DIR)/final/$(DESIGN_NAME).def: $(ANTENNA_DIR)/$(DESIGN_NAME).def
	@mkdir -p $(@D)
	cp $< $@
	cp $(ANTENNA_DIR)/$(DESIGN_NAME).v $(@D)/$(DESIGN_NAME).v

$(BUILD_DIR)/final/$(DESIGN_NAME).gds: $(BUILD_DIR)/final/$(DESIGN_NAME).def flow/stream.py $(MACRO_LEFS)
	klayout -b -r flow/stream.py -rd design=$(DESIGN_NAME) -rd def_file=$< -rd gds_file=$@ \
	  -rd layer_map=$(STREAM_MAP) -rd lef_files="$(STREAM_LEFS)" -rd cell_layouts="$(STREAM_LAYOUTS)" 2>&1 | tee $(@D)/stream.log

.PHONY: final
final: $(BUILD_DIR)/final/$(DESIGN_NAME).gds

# picture of the routed design
$(FINAL_DIR)/$(DESIGN_NAME).png: $(FINAL_DIR)/$(DESIGN_NAME).def flow/picture.tcl $(MACRO_LEFS)
	DEF_FILE=$< IMAGE_FILE=$@ $(LAYOUT_VIEWER) flow/picture.tcl 2>&1 | tee $(@D)/picture.log

# picture of the spare islands over the memories and cells of the routed design
SPARES_ROUTED := $(SPARES_USED:%/spare_choice.tsv=%/touched_nets.tsv)
$(FINAL_DIR)/spares.png: $(FINAL_DIR)/$(DESIGN_NAME).def flow/spare_picture.py $(CELL_LEF) $(MACRO_LEFS) $(SPARES_USED)
	python3 flow/spare_picture.py --def $< --lef $(CELL_LEF) $(MACRO_LEFS:%=--lef %) $(SPARES_USED:%=--used %) \
	  $(SPARES_ROUTED:%=--nets %) --out $@

# hand-off views for the top level, from the antenna stage's database and the final layout
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SPEFS := $(CORNERS:%=$(LAYOUT_DIR)/%.spef)
HANDOFF_INPUTS := $(LAYOUT_DB) $(HANDOFF_SPEFS) flow/handoff.tcl flow/handoff_model.tcl \
  flow/handoff_constraints.tcl $(FLOW_INPUTS) $(SHIFT_SDC_FILE)
HANDOFF_HOLD_REPORT := hold_report.txt hold_report.tsv
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.gds .v .lef $(HANDOFF_CORNERS:%=_func_%.sdc) \
  $(HANDOFF_CORNERS:%=_shift_%.sdc) $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef)) \
  $(HANDOFF_HOLD_REPORT:%=$(HANDOFF_DIR)/%)

$(HANDOFF_SPEFS): $(LAYOUT_DB) ;
$(BUILD_DIR)/final/$(DESIGN_NAME).v: $(BUILD_DIR)/final/$(DESIGN_NAME).def ;

$(HANDOFF_DIR)/work/inputs.sha256: $(HANDOFF_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# abstract
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_DIR)/work/inputs.sha256
	STAGE_INPUT=$(LAYOUT_DB) RESULTS_DIR=$(HANDOFF_DIR) $(PNR_TCL) flow/handoff.tcl \
	  > $(HANDOFF_DIR)/work/handoff.log 2>&1 || { tail -20 $(HANDOFF_DIR)/work/handoff.log; exit 1; }

# constraints of each mode as timed on the built trees, one session a corner
define handoff_constraints
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_%.sdc: $(HANDOFF_DIR)/work/inputs.sha256
	CONSTRAINTS_MODE=$(1) CONSTRAINTS_CORNER=$$* SDC_FILE=$(2) STAGE_INPUT=$(LAYOUT_DB) \
	  RESULTS_DIR=$(HANDOFF_DIR) $(PNR_TCL) flow/handoff_constraints.tcl > $(HANDOFF_DIR)/work/sdc_$(1)_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/sdc_$(1)_$$*.log; exit 1; }
endef
$(eval $(call handoff_constraints,func,$(SDC_FILE)))
$(eval $(call handoff_constraints,shift,$(SHIFT_SDC_FILE)))

# one timing model a corner, each in a session of its own, from constraints without driving cells
$(HANDOFF_DIR)/work/func_model.sdc: $(HANDOFF_DIR)/work/inputs.sha256
	sed '/^ *set_driving_cell/d' $(SDC_FILE) > $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/work/func_model.sdc
	MODEL_CORNER=$* SDC_FILE=$< STAGE_INPUT=$(LAYOUT_DB) RESULTS_DIR=$(HANDOFF_DIR) \
	  $(PNR_TCL) flow/handoff_model.tcl > $(HANDOFF_DIR)/work/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/model_$*.log; exit 1; }

# layout, netlist and parasitics as built
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(FINAL_DIR)/$(DESIGN_NAME).v
	@mkdir -p $(@D)
	cp $< $@

define handoff_spef
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).spef: $(LAYOUT_DIR)/$(firstword $(subst _, ,$(1))).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))

# the hold report as make hold-report wrote it, which must be newer than the layout
$(HANDOFF_HOLD_REPORT:%=$(HANDOFF_DIR)/%): $(HANDOFF_DIR)/%: $(REPORT_DIR)/% $(LAYOUT_DB)
	@test $< -nt $(LAYOUT_DB) \
	  || { echo "handoff: $< is older than $(LAYOUT_DB), run make hold-report on it"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# checks on the views: the abstract against the netlist and the die, each mode's constraints of every
# corner on the flat block, and the timing models against flat timing at ss and ff
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/work/check
HANDOFF_CHECK_REPORT ?= $(HANDOFF_DIR)/work/handoff_check.txt
HANDOFF_CHECK_MODES := func shift
HANDOFF_MODEL_CORNERS := ss_100C_1v60 ff_n40C_1v95

# one session: its log in the check folder, its verdict lines on the report
handoff_session = $(2) > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1 \
  || { grep -q ': FAIL' $(HANDOFF_CHECK_DIR)/$(1).log \
  || echo "handoff check: FAIL $(1) stopped without a verdict, see $(HANDOFF_CHECK_DIR)/$(1).log" >> $(HANDOFF_CHECK_DIR)/$(1).log; \
  touch $(HANDOFF_CHECK_DIR)/failed; }; \
  grep -E '^(lef check|sdc check|port timing|model check|handoff check): ' $(HANDOFF_CHECK_DIR)/$(1).log || true;

handoff-check handoff-check-cases: THREADS = 4

.PHONY: handoff-check handoff-check-cases
handoff-check: $(MACRO_LEFS) $(MACRO_LIBS)
	@rm -rf $(HANDOFF_CHECK_DIR)
	@mkdir -p $(HANDOFF_CHECK_DIR) $(dir $(HANDOFF_CHECK_REPORT))
	@{ export HANDOFF_VIEWS=$(HANDOFF_CHECK_VIEWS) CHECK_WORK=$(HANDOFF_CHECK_DIR); \
	echo "hand-off checks on $(HANDOFF_CHECK_VIEWS)"; \
	$(call handoff_session,lef,DIE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def $(PNR_TCL) scripts/handoff_lef_check.tcl) \
	$(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,sdc_$(mode)_$(corner), \
	  CHECK_MODE=$(mode) CHECK_CORNER=$(corner) $(PNR_TCL) scripts/handoff_sdc_check.tcl))) \
	$(foreach view,flat model,$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(call handoff_session,$(view)_$(corner), \
	  PORT_VIEW=$(view) CHECK_CORNER=$(corner) $(PNR_TCL) scripts/handoff_port_timing.tcl))) \
	$(call handoff_session,model,tclsh scripts/handoff_model_compare.tcl $(HANDOFF_CHECK_DIR) $(HANDOFF_MODEL_CORNERS)) \
	} | tee $(HANDOFF_CHECK_REPORT)
	@if [ -e $(HANDOFF_CHECK_DIR)/failed ]; then echo "handoff-check: failed, see $(HANDOFF_CHECK_REPORT)"; exit 1; fi

# views on which the checks must fail, each with its own message, made from the good ones
handoff_pin_off_edge_ERROR := ^lef check: chn_beam\[0\] at .* is not on one die edge
handoff_unmatched_port_ERROR := ^sdc check: .*port .chn_valid_q. not found
handoff_changed_arc_ERROR := ^model check: ss_100C_1v60 chn_sample\[0\] setup: model slack
handoff_wrong_corner_reference_ERROR := ^sdc check: shift at ff_n40C_1v95: scan_clk refers to .*, where the mean-arrival rule picks
HANDOFF_CASES := handoff_pin_off_edge handoff_unmatched_port handoff_changed_arc handoff_wrong_corner_reference

handoff-check-cases:
	@mkdir -p $(HANDOFF_DIR)/work/cases
	@$(foreach case,$(HANDOFF_CASES), \
	  views=$(HANDOFF_DIR)/work/cases/$(case); log=$$views.log; rm -rf $$views; mkdir -p $$views; \
	  ln -s $(abspath $(HANDOFF_DIR))/$(DESIGN_NAME).* $(abspath $(HANDOFF_DIR))/$(DESIGN_NAME)_* $$views/; \
	  CASE_VIEWS=$$views tclsh tests/cases/$(case).tcl > $$log 2>&1 || { echo "$(case): no input made (see $$log)"; exit 1; }; \
	  if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_VIEWS=$$views HANDOFF_CHECK_DIR=$$views/check \
	    HANDOFF_CHECK_REPORT=$$views/check.txt >> $$log 2>&1; then \
	    echo "$(case): passed, but must fail"; exit 1; \
	  elif grep -q -- '$($(case)_ERROR)' $$log; then \
	    echo "$(case): failed as it must: $$(grep -m 1 -- '$($(case)_ERROR)' $$log)"; \
	  else \
	    echo "$(case): failed without its message, see $$log"; exit 1; \
	  fi;)

# metal-only ECO with spare cells on the final layout, by the change list in eco/$(ECO_NAME)/
# The edit rewires spares by the change list. The router then works in a scratch session where every
# other net is held as special wiring, since it moves neighbours and clock trunks whatever their wire
# type, and only the touched nets' routing is spliced into the patched layout.
ECO_NAME ?=
ECO_CHANGES ?= eco/$(ECO_NAME)/changes.tsv
ECO_START ?= $(BUILD_DIR)/final/$(DESIGN_NAME).def
ECO_DIR := $(BUILD_DIR)/eco_$(ECO_NAME)
ECO_WORK := $(ECO_DIR)/work
ECO_FINAL := $(ECO_DIR)/final
ECO_CHOICE = $(if $(wildcard $(ECO_CHANGES)),$(if $(filter connections,$(shell head -1 $(ECO_CHANGES) | cut -f4)),$(ECO_WORK)/spare_choice.tsv))
ECO_BASE := $(wildcard $(dir $(ECO_CHANGES))base.sha256)
ECO_CHOOSE_ARGS ?=
ECO_EDIT_INPUTS = $(ECO_START) $(ECO_CHANGES) $(ECO_CHOICE) $(ECO_BASE:%=$(ECO_WORK)/base.ok) flow/eco_edit.tcl \
  $(FLOW_SETTINGS) $(CELL_LEF) $(MACRO_LEFS)
ECO_ROUTE_INPUTS := $(ECO_WORK)/patched.def $(ECO_WORK)/touched_nets.tsv flow/eco_route.tcl $(FLOW_SETTINGS) \
  $(CELL_LEF) $(MACRO_LEFS)

ECO_TARGETS := eco-layout eco-timing eco-splice-cases
ifneq ($(filter $(ECO_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
$(error an ECO needs ECO_NAME, the folder of its change list in eco/)
endif
endif

eco-timing eco-splice-cases eco-dry-run: THREADS = 4

# The masks of a metal revision come from the base layers as taped out, so the start layout, rebuilt
# from this tree's flow, must have the checksum of the released final DEF.
$(ECO_WORK)/base.ok: $(ECO_START) $(ECO_BASE)
	@mkdir -p $(@D)
	@echo "$$(cat $(ECO_BASE))  $(ECO_START)" | sha256sum --check --strict \
	  || { echo "eco: $(ECO_START) is not the start layout whose checksum $(ECO_BASE) gives"; exit 1; }
	@touch $@

# a change list written as a netlist names cell types, and each spare is chosen by the length and
# crowding of its routes on the start layout
$(ECO_WORK)/choose.args: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO_CHOOSE_ARGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_WORK)/spare_choice.tsv: $(ECO_START) $(ECO_CHANGES) flow/eco_choose.py $(ECO_WORK)/choose.args
	@mkdir -p $(@D)
	python3 flow/eco_choose.py --def $(ECO_START) --changes $(ECO_CHANGES) $(ECO_CHOOSE_ARGS) --out $@.new > $(@D)/choose.log 2>&1 \
	  || { tail -5 $(@D)/choose.log; exit 1; }
	@tail -1 $(@D)/choose.log
	mv $@.new $@

$(ECO_WORK)/edit.sha256: $(ECO_EDIT_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_EDIT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_WORK)/patched.def: $(ECO_WORK)/edit.sha256
	START_DEF=$(ECO_START) CHANGES_FILE=$(ECO_CHANGES) SPARE_CHOICE=$(ECO_CHOICE) ECO_WORK=$(ECO_WORK) $(PNR_TCL) flow/eco_edit.tcl \
	  > $(ECO_WORK)/edit.log 2>&1 || { tail -20 $(ECO_WORK)/edit.log; exit 1; }
	@grep '^eco edit:' $(ECO_WORK)/edit.log

$(ECO_WORK)/touched_nets.tsv $(ECO_WORK)/spares_used.tsv $(ECO_WORK)/$(DESIGN_NAME).v: $(ECO_WORK)/patched.def ;

$(ECO_WORK)/route.sha256: $(ECO_ROUTE_INPUTS) FORCE
	@sha256sum $(ECO_ROUTE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_WORK)/routed.def: $(ECO_WORK)/route.sha256
	PATCHED_DEF=$(ECO_WORK)/patched.def TOUCHED_NETS=$(ECO_WORK)/touched_nets.tsv ECO_WORK=$(ECO_WORK) \
	  $(PNR_TCL) flow/eco_route.tcl > $(ECO_WORK)/route.log 2>&1 || { tail -20 $(ECO_WORK)/route.log; exit 1; }
	@grep '^eco route:' $(ECO_WORK)/route.log

ECO_SPLICE = python3 flow/eco_splice.py --start $(ECO_START) --touched $(ECO_WORK)/touched_nets.tsv

$(ECO_FINAL)/$(DESIGN_NAME).def: $(ECO_WORK)/routed.def $(ECO_WORK)/patched.def $(ECO_WORK)/touched_nets.tsv \
  $(ECO_START) flow/eco_splice.py
	@mkdir -p $(@D)
	$(ECO_SPLICE) --patched $(ECO_WORK)/patched.def --routed $(ECO_WORK)/routed.def --out $@

$(ECO_FINAL)/$(DESIGN_NAME).v: $(ECO_FINAL)/$(DESIGN_NAME).def $(ECO_WORK)/$(DESIGN_NAME).v
	cp $(ECO_WORK)/$(DESIGN_NAME).v $@

$(ECO_FINAL)/$(DESIGN_NAME).gds: $(ECO_FINAL)/$(DESIGN_NAME).def flow/stream.py $(MACRO_LEFS)
	klayout -b -r flow/stream.py -rd design=$(DESIGN_NAME) -rd def_file=$< -rd gds_file=$@ \
	  -rd layer_map=$(STREAM_MAP) -rd lef_files="$(STREAM_LEFS)" -rd cell_layouts="$(STREAM_LAYOUTS)" 2>&1 | tee $(@D)/stream.log

# the ECO's layout as a database, with the flow's extraction for each corner, for the reports and views
$(ECO_DIR)/layout/$(DESIGN_NAME).odb: $(ECO_FINAL)/$(DESIGN_NAME).def flow/eco_database.tcl $(FLOW_INPUTS) $(SHIFT_SDC_FILE)
	@mkdir -p $(@D)
	LAYOUT_DEF=$< RESULTS_DIR=$(@D) $(PNR_TCL) flow/eco_database.tcl > $(@D)/database.log 2>&1 \
	  || { tail -20 $(@D)/database.log; exit 1; }
	@grep -A4 '^clock  *setup WNS' $(@D)/database.log | head -20

.PHONY: eco-layout eco-timing eco-splice-cases
eco-layout: $(addprefix $(ECO_FINAL)/$(DESIGN_NAME),.def .v .gds) $(ECO_DIR)/layout/$(DESIGN_NAME).odb

# setup at ss and hold at ff and tt through each touched signal net, and the arrivals at the clock leaf
# that took the spare flop, on both layouts extracted alike
ECO_TIMING_DIR := $(ECO_DIR)/timing
ECO_TIMING_before := $(ECO_START)
ECO_TIMING_after := $(ECO_FINAL)/$(DESIGN_NAME).def

eco-timing: $(ECO_FINAL)/$(DESIGN_NAME).def $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(ECO_TIMING_DIR)
	@$(foreach layout,before after, \
	  LAYOUT_DEF=$(ECO_TIMING_$(layout)) TOUCHED_NETS=$(ECO_WORK)/touched_nets.tsv TIMING_WORK=$(ECO_TIMING_DIR)/$(layout) \
	  TIMING_RESULT=$(ECO_TIMING_DIR)/$(layout).tsv $(PNR_TCL) scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/$(layout).log 2>&1 \
	  || { grep '^eco timing:' $(ECO_TIMING_DIR)/$(layout).log || tail -5 $(ECO_TIMING_DIR)/$(layout).log; exit 1; };)
	python3 scripts/eco_timing_table.py $(ECO_TIMING_DIR)/before.tsv $(ECO_TIMING_DIR)/after.tsv \
	  | tee $(ECO_TIMING_DIR)/timing.txt

# the splice must refuse a patched layout where an untouched net moved, and a touched net left unrouted
eco_moved_wire_FILE := patched
eco_moved_wire_ERROR := untouched net .* differs from the start
eco_unrouted_FILE := routed
eco_unrouted_ERROR := touched net .* has no routing

eco-splice-cases: $(ECO_FINAL)/$(DESIGN_NAME).def
	@mkdir -p $(ECO_DIR)/cases
	@$(foreach case,eco_moved_wire eco_unrouted, \
	  layout=$(ECO_DIR)/cases/$(case).def; log=$(ECO_DIR)/cases/$(case).log; \
	  python3 tests/cases/eco_splice_faults.py $(ECO_WORK)/$($(case)_FILE).def $$layout \
	    --touched $(ECO_WORK)/touched_nets.tsv --fault $(case:eco_%=%) > $$log 2>&1 || { cat $$log; exit 1; }; \
	  if $(ECO_SPLICE) --patched $(if $(filter patched,$($(case)_FILE)),$$layout,$(ECO_WORK)/patched.def) \
	    --routed $(if $(filter routed,$($(case)_FILE)),$$layout,$(ECO_WORK)/routed.def) \
	    --out $(ECO_DIR)/cases/$(case).out.def >> $$log 2>&1; then \
	    echo "$(case): passed, but must fail"; exit 1; \
	  elif grep -q -- '$($(case)_ERROR)' $$log; then \
	    echo "$(case): failed as it must: $$(grep -m 1 -- '$($(case)_ERROR)' $$log)"; \
	  else \
	    echo "$(case): failed without its message, see $$log"; exit 1; \
	  fi;)

# power, area and setup slack by class of cell, from the sign-off's power table at tt and the slow
# corner's parasitics of the same layout
POWER_CLASSES_DIR ?= $(BUILD_DIR)/reports/power_classes
POWER_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
POWER_LAYOUT ?= $(FINAL_DIR)/$(DESIGN_NAME).def
POWER_STAGES := floorplan scan_swap global_place scan_stitch place cts spares repair route eco slew antenna
POWER_CLASSES = python3 scripts/power_classes.py --power $(1) --slack $(POWER_CLASSES_DIR)/cell_slack.tsv \
  --synth $(NETLIST) --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(foreach stage,$(POWER_STAGES),--stage $(stage)=$(BUILD_DIR)/$(stage)/$(DESIGN_NAME).def) \
  $(foreach stage,repair route eco,--hold $(BUILD_DIR)/$(stage)/hold_buffers.tsv)

.PHONY: power-classes power-classes-cases
power-classes: $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(POWER_CLASSES_DIR)
	SLACK_CORNER=ss_100C_1v60 SLACK_LAYOUT=$(POWER_LAYOUT) SLACK_PARASITICS=$(POWER_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	  SLACK_RESULT=$(POWER_CLASSES_DIR)/cell_slack.tsv timeout 1800 openroad -no_splash -exit -threads $(THREADS) \
	  scripts/cell_slack.tcl > $(POWER_CLASSES_DIR)/cell_slack.log 2>&1 \
	  || { tail -5 $(POWER_CLASSES_DIR)/cell_slack.log; exit 1; }
	$(call POWER_CLASSES,$(POWER_SIGNOFF_DIR)/power/instances.tsv) | tee $(POWER_CLASSES_DIR)/power_classes.txt

# a power table with a line that does not parse must stop the script
power-classes-cases:
	@mkdir -p $(POWER_CLASSES_DIR)
	@sed '3s/\t[^\t]*$$/\tnone/' $(POWER_SIGNOFF_DIR)/power/instances.tsv > $(POWER_CLASSES_DIR)/bad_number.tsv
	@if $(call POWER_CLASSES,$(POWER_CLASSES_DIR)/bad_number.tsv) > $(POWER_CLASSES_DIR)/bad_number.log 2>&1; then \
	  echo "bad_number: passed, but must fail"; exit 1; \
	elif grep -q "is not a number" $(POWER_CLASSES_DIR)/bad_number.log; then \
	  echo "bad_number: failed as it must: $$(tail -1 $(POWER_CLASSES_DIR)/bad_number.log)"; \
	else \
	  echo "bad_number: failed without its message, see $(POWER_CLASSES_DIR)/bad_number.log"; exit 1; \
	fi

# landing checks, and the whole sign-off from the RTL to GDS
.PHONY: ci signoff
ci:
	THREADS=$(THREADS) scripts/ci

# every own check runs even after a failure, and the target fails at the end if any did;
# SIGNOFF_ARGS=--record renews the sign-off's record of figures in runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_LOG := $(SIGNOFF_DIR).log
SIGNOFF_INPUTS := $(addprefix $(FINAL_DIR)/$(DESIGN_NAME),.gds .v) $(LAYOUT_DB)

signoff: $(SIGNOFF_INPUTS)
	@mkdir -p $(dir $(SIGNOFF_LOG))
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG) || true
	@failed=""; \
	$(MAKE) xcheck || failed="$$failed xcheck"; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v || failed="$$failed scan-sim"; \
	$(MAKE) clock-report REPORT_DB=$(LAYOUT_DB) CLOCK_PARASITICS='$(SIGNOFF_DIR)/parasitics/{corner}.spef' \
	  || failed="$$failed clock-report"; \
	$(MAKE) hold-report REPORT_DB=$(LAYOUT_DB) \
	  HOLD_BUFFERS="$(BUILD_DIR)/repair/hold_buffers.tsv $(BUILD_DIR)/route/hold_buffers.tsv $(BUILD_DIR)/eco/hold_buffers.tsv" \
	  HOLD_PARASITICS='$(SIGNOFF_DIR)/parasitics/{corner}.spef' \
	  || failed="$$failed hold-report"; \
	$(MAKE) slew-report REPORT_DB=$(LAYOUT_DB) || failed="$$failed slew-report"; \
	$(MAKE) output-hold || failed="$$failed output-hold"; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) spare-check spare-check-cases eco-choose-cases || failed="$$failed spare-check"; \
	$(MAKE) spare-reach eco-dry-run || failed="$$failed eco-dry-run"; \
	$(MAKE) handoff handoff-check $(FINAL_DIR)/$(DESIGN_NAME).png $(FINAL_DIR)/spares.png || failed="$$failed handoff"; \
	$(MAKE) handoff-lef-compare || failed="$$failed handoff-lef-compare"; \
	$(MAKE) workload-figures || failed="$$failed workload-figures"; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# the top level placed version 1.4's abstract, so every later version leaves it as it was, pin by pin
# in whatever order, and a copy with one pin moved must fail
ABSTRACT_REFERENCE := tests/fixtures/swa_1.4.lef

.PHONY: handoff-lef-compare
handoff-lef-compare: $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	python3 scripts/lef_compare.py $(ABSTRACT_REFERENCE) $<
	@mkdir -p $(HANDOFF_DIR)/work/cases
	@# the first shape of the first pin moved east, far outside the outline
	@sed '0,/^ *RECT /s/RECT  *\([0-9.]*\)/RECT  1\1/' $< > $(HANDOFF_DIR)/work/cases/moved_pin.lef
	@cmp -s $< $(HANDOFF_DIR)/work/cases/moved_pin.lef && { echo "moved_pin: no shape was moved"; exit 1; } || true
	@if python3 scripts/lef_compare.py $(ABSTRACT_REFERENCE) $(HANDOFF_DIR)/work/cases/moved_pin.lef \
	  > $(HANDOFF_DIR)/work/cases/moved_pin.log 2>&1; then \
	  echo "moved_pin: passed, but must fail"; exit 1; \
	elif grep -q "^lef compare: FAIL pin .* differs" $(HANDOFF_DIR)/work/cases/moved_pin.log; then \
	  echo "moved_pin: failed as it must: $$(head -1 $(HANDOFF_DIR)/work/cases/moved_pin.log)"; \
	else \
	  echo "moved_pin: failed without its message, see $(HANDOFF_DIR)/work/cases/moved_pin.log"; exit 1; \
	fi
