SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 8
PNR_TCL = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
export PNR_HOOKS := tools/pnr_hooks.tcl

comma := ,
empty :=
space := $(empty) $(empty)
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

TOOLS_KIT := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB_SLOW := $(TOOLS_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MEMORIES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# synthesis
# clock gates on the register groups that seldom load, inferred by default since version 1.2;
# CLOCK_GATES=0 leaves them out
CLOCK_GATES ?= 1
export SYNTH_CLOCK_GATES := $(CLOCK_GATES)
SYNTH_DIR ?= build/swa/synth
SYNTH_SDC := constraints/func.sdc
SYNTH_MEMORY_LIBS := $(MEMORIES:%=$(SYNTH_DIR)/lib/%.lib)
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl $(CELL_LIB_SLOW) $(SYNTH_MEMORY_LIBS)

# the kit's typical view without the 0.04 ns pin limit, which no cell meets
$(SYNTH_DIR)/lib/%.lib: $(TOOLS_KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Synthesis reruns when the content of an input changes, not its date.
$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; echo $(RTL_FILES); echo clock gates $(CLOCK_GATES); sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/swa.v: $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(subst $(space),$(comma),$(SYNTH_MEMORY_LIBS)) \
	  $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

$(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/stages/hints.lec: $(SYNTH_DIR)/swa.v ;

.PHONY: synth
synth: $(SYNTH_DIR)/swa.v

# equivalence of a netlist with the RTL, in functional mode
EQUIV_NETLIST ?= $(SYNTH_DIR)/swa.v
EQUIV_DIR ?= build/swa/equiv
EQUIV_WALL_S ?= 3600
EQUIV_CLOCKS := clk_smp clk_ing clk_ring scan_clk

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with copies of its inputs in in/. The scan outputs
# leave both designs, and scan_en is held low.
.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/stages/hints.lec $(SYNTH_MEMORY_LIBS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	cp $(CELL_LIB_SLOW) $(SYNTH_MEMORY_LIBS) $(EQUIV_DIR)/in/lib/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(SYNTH) ref --top swa --lib $(CELL_LIB_SLOW) $(SYNTH_MEMORY_LIBS:%=--lib %) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/reference.found -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { cat $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/netlist_without_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v --top swa --port scan_out
	@if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQUIV_DIR)/in/reference.found; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'swa'"; \
	  echo "verilog_design2_top: 'swa'"; \
	  echo "liberty_files: [$(call quoted,$(addprefix in/lib/,$(notdir $(CELL_LIB_SLOW) $(SYNTH_MEMORY_LIBS))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted,$(EQUIV_CLOCKS))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && /usr/bin/time -f 'equivalence took %e s' $(EQUIV) --config job.yaml

.PHONY: FORCE
FORCE:

# own simulation checks: control outputs after reset, scan shift

SIM_CHECK_THREADS ?= 4
SIM_CHECK_LIMIT_S ?= 900
SIM_CHECK_MODELS := $(addprefix $(TOOLS_KIT)/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v) \
  $(MEMORIES:%=$(TOOLS_KIT)/sky130_sram_macros/verilog/%.v)
SIM_CHECK = timeout $(SIM_CHECK_LIMIT_S) $(SIM) sim --threads $(SIM_CHECK_THREADS) \
  --build-threads $(SIM_CHECK_THREADS) --seed 1 -DFUNCTIONAL -DUNIT_DELAY=\#0 $(SIM_CHECK_MODELS:%=-v %)

# a file of tests/cases/NAME/ given as XCHECK_CASE takes the place of the RTL file of its name
XCHECK_DIR ?= build/xcheck
XCHECK_CASE ?=
XCHECK_NAME = $(if $(XCHECK_CASE),$(notdir $(patsubst %/,%,$(dir $(XCHECK_CASE)))),rtl)
XCHECK_RTL = $(if $(XCHECK_CASE),$(patsubst rtl/$(notdir $(XCHECK_CASE)),$(XCHECK_CASE),$(RTL_FILES)),$(RTL_FILES))
XCHECK_CASES := tests/cases/ing_ready_no_reset/swa_ingress_fifo.sv

.PHONY: xcheck xcheck-cases
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@if [ -n "$(XCHECK_CASE)" ] && [ -z "$(filter $(XCHECK_CASE),$(XCHECK_RTL))" ]; then \
	  echo "xcheck: $(XCHECK_CASE) replaces no RTL file"; exit 1; fi
	@printf '%s\n' $(XCHECK_RTL) tests/xcheck/swa_xcheck_tb.sv > $(XCHECK_DIR)/$(XCHECK_NAME).f
	$(SIM_CHECK) -f $(XCHECK_DIR)/$(XCHECK_NAME).f --top swa_xcheck_tb > $(XCHECK_DIR)/$(XCHECK_NAME).log 2>&1 \
	  || { grep -v 'warning' $(XCHECK_DIR)/$(XCHECK_NAME).log | tail -25; exit 1; }
	@grep '^XCHECK PASS' $(XCHECK_DIR)/$(XCHECK_NAME).log

xcheck-cases:
	@for case in $(XCHECK_CASES); do \
	  log=$(XCHECK_DIR)/$$(basename $$(dirname $$case)).log; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck XCHECK_CASE=$$case > /dev/null 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; fi; \
	  grep -q '^XCHECK FAIL' $$log || { echo "$$case: failed without a verdict, see $$log"; exit 1; }; \
	  echo "$$case: failed as it must"; grep -m 1 'is unknown' $$log; \
	done

# the netlist must have its chains stitched; nothing here builds it
SCAN_NETLIST ?= build/swa/place/swa.v
SCAN_SIM_NAME ?= netlist
SCAN_SIM_DIR = build/scan_check/$(SCAN_SIM_NAME)
SCAN_FAULTS := cut capture

.PHONY: scan-sim scan-sim-cases
scan-sim:
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_SIM_DIR)
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --include $(SCAN_SIM_DIR)/swa_scan_chains.svh \
	  --listing $(SCAN_SIM_DIR)/chains.txt
	@printf '%s\n' $(SCAN_NETLIST) tests/scan/swa_scan_tb.sv > $(SCAN_SIM_DIR)/files.f
	$(SIM_CHECK) -nospecify +incdir+$(SCAN_SIM_DIR) -f $(SCAN_SIM_DIR)/files.f --top swa_scan_tb \
	  > $(SCAN_SIM_DIR)/scan.log 2>&1 || { grep -E '^(chain|SCAN|FATAL)' $(SCAN_SIM_DIR)/scan.log | tail -25; exit 1; }
	@grep '^SCAN PASS' $(SCAN_SIM_DIR)/scan.log

scan-sim-cases:
	@test -f $(SCAN_NETLIST) || { echo "scan-sim-cases: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p build/scan_check/cases
	@for fault in $(SCAN_FAULTS); do \
	  netlist=build/scan_check/cases/$$fault.v; log=build/scan_check/case_$$fault/scan.log; \
	  python3 tests/cases/scan_faults.py $(SCAN_NETLIST) $$netlist --fault $$fault || exit 1; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-sim SCAN_NETLIST=$$netlist \
	    SCAN_SIM_NAME=case_$$fault > /dev/null 2>&1; then echo "$$fault: passed, but must fail"; exit 1; fi; \
	  grep -q '^SCAN FAIL' $$log || { echo "$$fault: failed without a verdict, see $$log"; exit 1; }; \
	  echo "$$fault: failed as it must"; grep -E '^chain .*(wrong|not traced)|^SCAN FAIL' $$log; \
	done

# the including Makefile keeps its own first target as the default
.DEFAULT_GOAL :=
