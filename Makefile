DESIGN := vpc_slice
BLD ?= build/$(DESIGN)
THREADS ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT := $(BLD)/kit
MACRO_LIBS := $(SRAMS:%=$(KIT)/%_TT_1p8V_25C.lib)
MACRO_LEFS := $(SRAMS:%=$(KIT)/%.lef)
DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dl* \
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
LAYOUT_DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*
SDC_FILES := $(wildcard constraints/*.sdc)
STAGE_INPUTS := flow/settings.tcl flow/open.tcl flow/checks.tcl $(SDC_FILES) $(MACRO_LIBS)

include tools/*.mk

.PHONY: all synth floorplan pdn place equivalence early fpcheck clean FORCE
all: place

# content stamps: a stamp is rewritten only when what it covers has changed, so stages follow content, not dates
stamp = @mkdir -p $(@D); { cat $(filter-out FORCE,$^); echo '$(1)'; } | md5sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run-time views of the SRAMs
# the Liberty loses the 0.04 ns slew limit of the address and mask pins, which the SDC replaces
$(KIT)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@
# the LEF gets a gate area on each input pin, which the kit leaves out, so that antenna repair sees the pins
$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# synthesis
synth: $(BLD)/synth/netlist.v
$(BLD)/synth.md5: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(MACRO_LIBS) FORCE
	$(call stamp,$(RTL_FILES) $(DONT_USE) $(CELL_LIB))
$(BLD)/synth/netlist.v: $(BLD)/synth.md5
	@rm -rf $(@D); mkdir -p $(@D)
	SYNTH_DIR=$(@D) THREADS=$(THREADS) DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" FLOW_SDC=constraints/flow.sdc \
	SLOW_LIB=$(CELL_LIB) MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) DONT_USE="$(DONT_USE)" \
	$(synthesize) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

# layout stages, each from the checkpoint before it
STAGE_ENV = THREADS=$(THREADS) DESIGN=$(DESIGN) LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" FLOW_HOME=$(FLOW_HOME) SDC=constraints/flow.sdc \
  LIBS="$(CELL_LIB) $(MACRO_LIBS)" LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" REPORTS=$(BLD)/reports
run_stage = @mkdir -p $(BLD)/logs $(BLD)/reports; \
  $(STAGE_ENV) IN=$(1) OUT=$(basename $@) $(layout) flow/$(2).tcl > $(BLD)/logs/$(2).log 2>&1 \
  || { tail -30 $(BLD)/logs/$(2).log; exit 1; }; \
  if $(call unmatched,$(BLD)/logs/$(2).log); then rm -f $@; exit 1; fi; echo "$(2) done"

floorplan: $(BLD)/floorplan.odb
$(BLD)/floorplan.md5: $(BLD)/synth/netlist.v flow/floorplan.tcl $(STAGE_INPUTS) $(MACRO_LEFS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(TECH_LEF) $(CELL_LEF))
$(BLD)/floorplan.odb: $(BLD)/floorplan.md5
	$(call run_stage,$(BLD)/synth/netlist.v,floorplan)

pdn: $(BLD)/pdn.odb
$(BLD)/pdn.md5: $(BLD)/floorplan.odb flow/pdn.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(TECH_LEF) $(CELL_LEF))
$(BLD)/pdn.odb: $(BLD)/pdn.md5
	$(call run_stage,$(BLD)/floorplan.odb,pdn)

$(BLD)/scan.md5: $(BLD)/pdn.odb flow/scan_swap.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(TECH_LEF) $(CELL_LEF))
$(BLD)/scan.odb: $(BLD)/scan.md5
	$(call run_stage,$(BLD)/pdn.odb,scan_swap)

$(BLD)/global.md5: $(BLD)/scan.odb flow/global_place.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(TECH_LEF) $(CELL_LEF))
$(BLD)/global.odb: $(BLD)/global.md5
	$(call run_stage,$(BLD)/scan.odb,global_place)

$(BLD)/stitched.md5: $(BLD)/global.odb flow/scan_stitch.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(TECH_LEF) $(CELL_LEF))
$(BLD)/stitched.odb: $(BLD)/stitched.md5
	$(call run_stage,$(BLD)/global.odb,scan_stitch)

place: $(BLD)/placed.odb
$(BLD)/placed.md5: $(BLD)/stitched.odb flow/detail_place.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(TECH_LEF) $(CELL_LEF))
$(BLD)/placed.odb: $(BLD)/placed.md5
	$(call run_stage,$(BLD)/stitched.odb,detail_place)
$(BLD)/placed.def $(BLD)/placed.v: $(BLD)/placed.odb

# checks of the placed design
equivalence: $(EQUIVALENCE)

fpcheck: $(BLD)/placed.def
	THREADS=$(THREADS) IN=$(BLD)/placed.def LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	openroad -no_init -exit scripts/fpcheck.tcl

early: $(BLD)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(BLD)/placed.def

clean:
	rm -rf $(BLD)

# continuous integration: sign-off's function checks, the flow through placement and its own checks
CI_STEPS := signoff-function place equivalence fpcheck early
.PHONY: ci signoff-function
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
