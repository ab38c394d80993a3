DESIGN := vpc_slice
# configuration: empty for the 82.5 MHz grade of release 1.0, 100mhz for the 100 MHz grade, l8 for the eight-lane
# derivative, which runs at the 82.5 MHz grade's clock and takes its constraints
GRADE ?=
GRADE_SUFFIX := $(GRADE:%=_%)
CLOCK_SUFFIX := $(filter-out _l8,$(GRADE_SUFFIX))
NAME := $(DESIGN)$(GRADE_SUFFIX)
BLD ?= build/$(NAME)
DESIGN_FILE := $(if $(GRADE),designs/$(NAME).json,design.json)
THREADS ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# macros of the design file, such as the lane count, for synthesis, proofs and the simulator
DEFINES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(DESIGN_FILE))

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT := $(BLD)/kit
MACRO_LIBS := $(SRAMS:%=$(KIT)/%_TT_1p8V_25C.lib)
MACRO_LEFS := $(SRAMS:%=$(KIT)/%.lef)
# and2_0 beside a decap cell breaks the kit's npc.2 spacing, which the router's checker does not see
DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dl* \
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__and2_0
LAYOUT_DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0
# constraints by mode; each grade sets its core period and uncertainty in its own core_clock file
MODES := func shift
SDC_FILES := constraints/vpc_slice.sdc constraints/core_clock$(CLOCK_SUFFIX).sdc \
  $(MODES:%=constraints/%$(CLOCK_SUFFIX).sdc) constraints/flow$(CLOCK_SUFFIX).sdc $(wildcard constraints/synth$(CLOCK_SUFFIX).sdc)
FLOW_SDC := constraints/flow$(CLOCK_SUFFIX).sdc
# a grade may give synthesis constraints of its own
SYNTH_SDC := $(or $(wildcard constraints/synth$(CLOCK_SUFFIX).sdc),$(FLOW_SDC))
FUNC_SDC := constraints/func$(CLOCK_SUFFIX).sdc
# a grade's own flow settings, read after flow/settings.tcl
GRADE_SETTINGS := $(if $(GRADE),flow/$(NAME).tcl)
STAGE_INPUTS := flow/settings.tcl $(GRADE_SETTINGS) flow/open.tcl flow/checks.tcl $(SDC_FILES) $(MACRO_LIBS)

include tools/*.mk

.PHONY: all synth floorplan pdn place cts groute route final equivalence early fpcheck clean FORCE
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
	$(call stamp,$(RTL_FILES) $(DONT_USE) $(CELL_LIB) $(SYNTH_OPTIONS) $(DEFINES))
$(BLD)/synth/netlist.v: $(BLD)/synth.md5
	@rm -rf $(@D); mkdir -p $(@D)
	SYNTH_DIR=$(@D) THREADS=$(THREADS) DESIGN=$(DESIGN) DEFINES="$(DEFINES)" RTL_FILES="$(RTL_FILES)" FLOW_SDC=$(SYNTH_SDC) SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	SLOW_LIB=$(CELL_LIB) MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) DONT_USE="$(DONT_USE)" \
	$(synthesize) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

# layout stages, each from the checkpoint before it
STAGE_ENV = THREADS=$(THREADS) DESIGN=$(DESIGN) LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" FLOW_HOME=$(FLOW_HOME) SDC=$(FLOW_SDC) \
  GRADE_SETTINGS=$(GRADE_SETTINGS) \
  LIBS="$(CELL_LIB) $(MACRO_LIBS)" LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" REPORTS=$(BLD)/reports
# from the clock tree on, a stage loads the fast corner too
CORNER_ENV = FAST_LIBS="$(FAST_LIB) $(MACRO_LIBS)"
# extraction rules of the kit, max for the slow corner and min for the fast one
RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RULES_MAX := $(RULES).max.calibre
RULES_MIN := $(RULES).min.calibre
RULES_NOM := $(RULES).nom.calibre
RULES_ENV = RULES_MAX=$(RULES_MAX) RULES_MIN=$(RULES_MIN)
run_stage = @mkdir -p $(BLD)/logs $(BLD)/reports; \
  $(STAGE_ENV) $(3) IN=$(1) OUT=$(basename $@) $(layout) flow/$(2).tcl > $(BLD)/logs/$(2).log 2>&1 \
  || { tail -30 $(BLD)/logs/$(2).log; rm -f $@; exit 1; }; \
  if $(call unmatched,$(BLD)/logs/$(2).log); then rm -f $@; exit 1; fi; \
  if $(call overflow,$(BLD)/logs/$(2).log); then rm -f $@; exit 1; fi; echo "$(2) done"

# both grades take their pin positions from release 1.1's layout, so that each release drops into the same place on
# the chip; flow/vpc_slice_pins.def is written by scripts/pin_def.py from release 1.1's final DEF (make pin-def
# RELEASED_DEF=build/vpc_slice/final/final.def of a build of commit b393c98)
PIN_DEF := flow/vpc_slice_pins.def
RELEASED_DEF ?= build/release-1.1/final.def
.PHONY: pin-def
pin-def:
	python3 scripts/pin_def.py $(RELEASED_DEF) $(PIN_DEF) "the final DEF of release 1.1 at 82.5 MHz (commit b393c98, MD5 f143c7ad)"

floorplan: $(BLD)/floorplan.odb
$(BLD)/floorplan.md5: $(BLD)/synth/netlist.v flow/floorplan.tcl $(STAGE_INPUTS) $(MACRO_LEFS) $(PIN_DEF) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(TECH_LEF) $(CELL_LEF))
$(BLD)/floorplan.odb: $(BLD)/floorplan.md5
	$(call run_stage,$(BLD)/synth/netlist.v,floorplan,PIN_DEF=$(PIN_DEF))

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

# spare modules go in after global placement, so that scan stitching and the clock tree take their flops
$(BLD)/spares.md5: $(BLD)/global.odb flow/spares.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(TECH_LEF) $(CELL_LEF))
$(BLD)/spares.odb: $(BLD)/spares.md5
	$(call run_stage,$(BLD)/global.odb,spares)

$(BLD)/stitched.md5: $(BLD)/spares.odb flow/scan_stitch.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(TECH_LEF) $(CELL_LEF))
$(BLD)/stitched.odb: $(BLD)/stitched.md5
	$(call run_stage,$(BLD)/spares.odb,scan_stitch)

place: $(BLD)/placed.odb
$(BLD)/placed.md5: $(BLD)/stitched.odb flow/detail_place.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(TECH_LEF) $(CELL_LEF))
$(BLD)/placed.odb: $(BLD)/placed.md5
	$(call run_stage,$(BLD)/stitched.odb,detail_place)
$(BLD)/placed.def $(BLD)/placed.v: $(BLD)/placed.odb

# the wire model of the kit's nominal extraction rules as per-layer values, for a grade that builds its tree on them
NOMINAL_RC := $(KIT)/nominal_rc.tcl
$(NOMINAL_RC): $(RULES_NOM) $(TECH_LEF) scripts/nominal_rc.py
	@mkdir -p $(@D)
	python3 scripts/nominal_rc.py $(RULES_NOM) $(TECH_LEF) $@
# the wire model that a grade with clock_tree_wires nominal builds its tree on; tools/tools.mk may name another
TREE_WIRES ?= $(NOMINAL_RC)

cts: $(BLD)/cts.odb
$(BLD)/cts.md5: $(BLD)/placed.odb flow/cts.tcl flow/report.tcl $(STAGE_INPUTS) $(TREE_WIRES) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(FAST_LIB) $(TECH_LEF) $(CELL_LEF) $(RULES_NOM))
$(BLD)/cts.odb: $(BLD)/cts.md5
	$(call run_stage,$(BLD)/placed.odb,cts,$(CORNER_ENV) TREE_WIRES=$(TREE_WIRES) RULES_NOM=$(RULES_NOM))

groute: $(BLD)/groute.odb
$(BLD)/groute.md5: $(BLD)/cts.odb flow/groute.tcl flow/report.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(FAST_LIB) $(TECH_LEF) $(CELL_LEF))
$(BLD)/groute.odb: $(BLD)/groute.md5
	$(call run_stage,$(BLD)/cts.odb,groute,$(CORNER_ENV))

route: $(BLD)/route.odb
$(BLD)/route.md5: $(BLD)/groute.odb flow/route.tcl flow/report.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(FAST_LIB) $(TECH_LEF) $(CELL_LEF) $(RULES_MAX) $(RULES_MIN))
$(BLD)/route.odb: $(BLD)/route.md5
	$(call run_stage,$(BLD)/groute.odb,route,$(CORNER_ENV) $(RULES_ENV))
$(BLD)/route.def: $(BLD)/route.odb

final: $(BLD)/final/final.gds
$(BLD)/final.md5: $(BLD)/route.odb flow/final.tcl flow/report.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(FAST_LIB) $(TECH_LEF) $(CELL_LEF) $(RULES_MAX) $(RULES_MIN))
$(BLD)/final/final.odb: $(BLD)/final.md5
	@mkdir -p $(@D)
	$(call run_stage,$(BLD)/route.odb,final,$(CORNER_ENV) $(RULES_ENV))
$(BLD)/final/final.def $(BLD)/final/final.v: $(BLD)/final/final.odb

# the GDS: the routed DEF with the cells' and SRAMs' own layouts, pins also on the drawing layers
# the stage writes its DEF and netlist beside the database, so later targets depend on the database
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
$(BLD)/final/final.gds: $(BLD)/final/final.odb flow/gds.py $(MACRO_LEFS)
	DEF=$(BLD)/final/final.def GDS=$@ LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS) $(SRAM_GDS)" \
	LAYER_MAP=$(LAYER_MAP) klayout -b -r flow/gds.py > $(BLD)/logs/gds.log 2>&1 || { tail -20 $(BLD)/logs/gds.log; rm -f $@; exit 1; }
	@tail -3 $(BLD)/logs/gds.log

# layout picture for the documents
# the eight-lane derivative's picture is doc/layout_l8.png
PICTURE := doc/layout$(filter _l8,$(GRADE_SUFFIX)).png
picture: $(PICTURE)
$(PICTURE): $(BLD)/final/final.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" DEF=$(BLD)/final/final.def IMAGE=$@ WIDTH=800 \
	openroad -no_init -threads $(THREADS) -exit scripts/layout_image.tcl > $(BLD)/logs/picture.log 2>&1 || { tail -20 $(BLD)/logs/picture.log; exit 1; }

# the metal revision's spares and changed nets over its routed layout; the script stops when the revision is not built
.PHONY: metal-picture
metal-picture:
	@mkdir -p $(METAL_BLD)/logs
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" DEF=$(METAL_BLD)/final/final.def \
	NETS=$(METAL_BLD)/patched.nets CHANGE=$(METAL_BLD)/reports/metal_change.txt IMAGE=doc/metal_layout.png WIDTH=1000 \
	openroad -no_init -threads $(THREADS) -exit scripts/metal_image.tcl > $(METAL_BLD)/logs/picture.log 2>&1 \
	  || { tail -20 $(METAL_BLD)/logs/picture.log; exit 1; }

# hand-off views: abstract, timing views and parasitics by corner, netlist, GDS and the constraints of each mode
# each revision gets its own set, built from its final database into its build folder's handoff/
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RULES_ss_100C_1v60 := $(RULES_MAX)
RULES_tt_025C_1v80 := $(RULES_NOM)
RULES_ff_n40C_1v95 := $(RULES_MIN)
handoff_views = $(1)/handoff/$(DESIGN).lef $(1)/handoff/$(DESIGN).v $(1)/handoff/$(DESIGN).gds \
  $(VIEW_CORNERS:%=$(1)/handoff/$(DESIGN)_%.lib) $(VIEW_CORNERS:%=$(1)/handoff/$(DESIGN)_%.spef) \
  $(MODES:%=$(1)/handoff/$(DESIGN)_%.sdc)
HANDOFF_VIEWS := $(call handoff_views,$(BLD))
.PHONY: handoff picture
handoff: $(HANDOFF_VIEWS)

# $(1) is the revision's build folder
define handoff_rules
$(1)/handoff/$(DESIGN).lef: $(1)/final/final.odb flow/abstract.tcl
	@mkdir -p $$(@D) $(1)/logs
	$$(STAGE_ENV) HANDOFF=$(1)/handoff IN=$$< $$(layout) flow/abstract.tcl > $(1)/logs/abstract.log 2>&1 \
	  || { tail -20 $(1)/logs/abstract.log; rm -f $$@; exit 1; }
$(1)/handoff/$(DESIGN).v: $(1)/final/final.odb
	@mkdir -p $$(@D)
	cp $(1)/final/final.v $$@
$(1)/handoff/$(DESIGN).gds: $(1)/final/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# the timing views read the functional constraints without their driving cells
$(1)/handoff/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@
$(1)/handoff/$(DESIGN)_%.lib: $(1)/final/final.odb flow/handoff.tcl $(SDC_FILES:constraints/%=$(1)/handoff/constraints/%)
	$$(STAGE_ENV) LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$*.lib $(MACRO_LIBS)" SDC=$(1)/handoff/$(FUNC_SDC) \
	CORNER=$$* RULES=$$(RULES_$$*) HANDOFF=$(1)/handoff IN=$$< $$(layout) flow/handoff.tcl > $(1)/logs/handoff_$$*.log 2>&1 \
	  || { tail -20 $(1)/logs/handoff_$$*.log; rm -f $$@; exit 1; }
# the timing view's session writes the parasitics first
$(1)/handoff/$(DESIGN)_%.spef: $(1)/handoff/$(DESIGN)_%.lib
	@test -s $$@
$(1)/handoff/$(DESIGN)_%.sdc: $(1)/final/final.odb flow/constraints_out.tcl $(SDC_FILES)
	@mkdir -p $$(@D)
	$$(STAGE_ENV) SDC=constraints/$$*$(CLOCK_SUFFIX).sdc MODE=$$* HANDOFF=$(1)/handoff IN=$$< $$(layout) flow/constraints_out.tcl \
	  > $(1)/logs/constraints_$$*.log 2>&1 || { tail -20 $(1)/logs/constraints_$$*.log; rm -f $$@; exit 1; }
endef
$(eval $(call handoff_rules,$(BLD)))

# checks of the placed design
equivalence: $(EQUIVALENCE)

fpcheck: $(BLD)/placed.def
	THREADS=$(THREADS) GRADE_SETTINGS=$(GRADE_SETTINGS) IN=$(BLD)/placed.def LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	openroad -no_init -exit scripts/fpcheck.tcl

early: $(BLD)/placed.def
	signoff run signoff/$(NAME).toml --early $(BLD)/placed.def --out build/signoff_early/$(NAME)

clean:
	rm -rf $(BLD)

# continuous integration: sign-off's function checks, the cycle check, the proof against the released RTL, the port
# gates' mutants, the flow through placement and its own checks; the directed cases run with the cycle check
# the 100 MHz grade adds its bench and its flow through placement, and the eight-lane derivative its function checks,
# its cycle check, its port gates' mutants and its flow through placement
CI_STEPS := command-check signoff-function cycle-check directed repair-mutants release-equivalence power-mutants place equivalence \
  fpcheck early
CI_GRADE_STEPS := signoff-bench place equivalence fpcheck early
CI_L8_STEPS := signoff-function cycle-check directed repair-mutants power-mutants place equivalence fpcheck early
.PHONY: ci signoff-function signoff-bench
signoff-function:
	signoff run signoff/$(NAME).toml --only lock,design,bench,mutants,coverage --out build/signoff_function/$(NAME)
signoff-bench:
	signoff run signoff/$(NAME).toml --only lock,design,bench --out build/signoff_bench/$(NAME)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS) $(CI_GRADE_STEPS:%=%@100mhz) $(CI_L8_STEPS:%=%@l8); do \
	  echo "== $$step"; \
	  grade=$$(echo $$step | sed -n 's/.*@//p'); \
	  if $(MAKE) --no-print-directory GRADE=$$grade $${step%@*}; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# own checks of the netlist, the RTL and the layout
# each takes the latest design that exists, or the one given (CHECK_NETLIST, CHECK_DB, XCHECK_RTL)
CHECK_THREADS ?= 4
CHECK_NETLIST ?= $(lastword $(wildcard $(BLD)/placed.v $(BLD)/final/final.v))
CHECK_DB ?= $(lastword $(wildcard $(BLD)/placed.def $(BLD)/cts.odb $(BLD)/final/final.def))
# the routed design is timed with the router's own slow-corner extraction, the others with placement estimates
CHECK_SPEF ?= $(if $(filter %/final/final.def,$(CHECK_DB)),$(wildcard $(BLD)/reports/route_slow.spef))
SCAN_REPORT ?= $(BLD)/reports/scan_chains.txt
RESET_REFERENCE ?= $(BLD)/synth/netlist.v
XCHECK_RTL ?= $(RTL_FILES)
BENCH_LOGS ?= build/signoff/$(NAME)/bench
TREE ?= 0
MEASURE_REPORT ?= $(BLD)/reports/measure.txt
OWN := build/own$(GRADE_SUFFIX)
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(SRAMS:%=$(SRAM_DIR)/verilog/%.v)
.PHONY: scan-sim xcheck measure

# scan shift through every chain, with the chains traced in the netlist against the stitch report
scan-sim: $(MACRO_LIBS)
	@test -f "$(CHECK_NETLIST)" || { echo "FAIL scan-sim: no netlist '$(CHECK_NETLIST)'"; exit 1; }
	@rm -rf $(OWN)/scan; mkdir -p $(OWN)/scan; echo "scan-sim on $(CHECK_NETLIST)"
	@DESIGN=$(DESIGN) GRADE_SETTINGS=$(GRADE_SETTINGS) NETLIST=$(CHECK_NETLIST) LIBS="$(CELL_LIB) $(MACRO_LIBS)" STITCH_REPORT=$(SCAN_REPORT) RESET_REFERENCE=$(RESET_REFERENCE) OUT_DIR=$(OWN)/scan \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_chains.tcl > $(OWN)/scan/trace.log 2>&1; trace=$$?; \
	grep -E '^(PASS|FAIL|  |[0-9]+ scan flops|reset values)' $(OWN)/scan/trace.log; \
	test -f $(OWN)/scan/chains.f || { echo "FAIL scan-sim: no chain lengths, see $(OWN)/scan/trace.log"; exit 1; }; \
	$(call simulate,scan_shift_tb,-f $(OWN)/scan/chains.f tests/scan/scan_shift_tb.sv $(CHECK_NETLIST) $(KIT_MODELS),900) \
	  > $(OWN)/scan/shift.log 2>&1; shift=$$?; \
	grep -E '^(phase|reset|chain|ERROR|SCAN|FATAL)' $(OWN)/scan/shift.log; \
	if [ $$trace -ne 0 ] || [ $$shift -ne 0 ] || ! grep -q "^SCAN PASS" $(OWN)/scan/shift.log; then \
	  echo "FAIL scan-sim (trace $$trace, shift $$shift), see $(OWN)/scan"; exit 1; fi

# four-state runs of the RTL, with undefined inputs at X and the coefficient banks unwritten: one with the resets
# asserted from time 0, one with both reset pins high from time 0 until they are asserted
XCHECK_STARTS := reset powerup_high
xcheck:
	@rm -rf $(OWN)/xcheck; mkdir -p $(OWN)/xcheck
	@for file in $(XCHECK_RTL); do test -f $$file || { echo "FAIL xcheck: no RTL file $$file"; exit 1; }; done
	@failed=0; for start in $(XCHECK_STARTS); do \
	  log=$(OWN)/xcheck/$$start.log; \
	  $(call simulate,xcheck_tb,tests/xcheck/xcheck_tb.sv $(XCHECK_RTL) $(KIT_MODELS) +$$start,300) > $$log 2>&1; status=$$?; \
	  echo "start $$start:"; grep -E '^(ERROR|FATAL|%Error|.*[Aa]ssert)' $$log | head -20; \
	  grep -E '^(XCHECK|[0-9]+ (core|beats))' $$log; \
	  if [ $$status -ne 0 ] || ! grep -qx "XCHECK PASS" $$log; then echo "FAIL xcheck $$start (status $$status), see $$log"; failed=1; fi; \
	done; test $$failed -eq 0

# the cycle model against the slice in the core domain, cycle for cycle, in every bench run of both revisions
# sign-off's bench stays at the ports, so this check binds the probe of tb/cycle_probe.sv into the same bench
.PHONY: cycle-check
core_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))
bench_runs = $(shell python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) | tr ' ' ',')
BENCH_FILES := model/vpc_model.sv tb/vpc_slice_tb.sv tb/cycle_probe.sv
# $(4), where given, is the bench of a revision that changes it
define cycle_check_revision
@mkdir -p $(OWN)/cycle/$(1)
@for file in $(2) $(or $(4),$(BENCH_FILES)); do test -f $$file || { echo "FAIL cycle-check: no file $$file"; exit 1; }; done
@failed=0; for run in $(call bench_runs,$(3)); do \
  log=$(OWN)/cycle/$(1)/$$(echo $$run | tr '=+,' '-_.').log; \
  $(call bench_sim,vpc_slice_tb,$(KIT_MODELS) $(2) $(or $(4),$(BENCH_FILES)) $$(echo $$run | tr ',' ' ') +period_ns=$(call core_period,$(3))) > $$log 2>&1; \
  status=$$?; compared=$$(sed -n 's/^CYCLE MODEL compared \([0-9]*\) core cycles$$/\1/p' $$log); \
  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log && [ "$${compared:-0}" -gt 0 ]; then \
    echo "pass $(1) $$run: $$compared core cycles compared"; \
  else \
    echo "FAIL $(1) $$run (status $$status, $${compared:-no} cycles compared), see $$log"; grep -m 3 -E "MISMATCH|FAIL" $$log; failed=1; \
  fi; \
done; test $$failed -eq 0

endef
# targets that sign-off does not judge, on the latest layout and the last sign-off's bench logs
measure: $(MACRO_LIBS) $(MACRO_LEFS)
	@test -f "$(CHECK_DB)" || { echo "FAIL measure: no layout '$(CHECK_DB)'"; exit 1; }
	@mkdir -p $(dir $(MEASURE_REPORT)) $(OWN)/measure
	@THREADS=$(CHECK_THREADS) IN=$(CHECK_DB) TREE=$(TREE) SPEF=$(CHECK_SPEF) LIBS="$(CELL_LIB) $(MACRO_LIBS)" \
	  LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
	  LIMITS=signoff/$(NAME).limits.toml GRADE_SETTINGS=$(GRADE_SETTINGS) BENCH_LOGS=$(BENCH_LOGS) REPORT=$(MEASURE_REPORT) \
	  $(layout) scripts/measure.tcl > $(OWN)/measure/measure.log 2>&1; status=$$?; \
	sed -n '/^measured on/,$$p; /^FAIL measure could not run/p' $(OWN)/measure/measure.log; \
	if [ $$status -ne 0 ]; then echo "see $(OWN)/measure/measure.log"; exit 1; fi

# commands of the router's own in the layout scripts outside tools/, which call OpenROAD's commands only
# (tools/README.rst); COMMAND_FILES may name other files
COMMAND_FILES ?= $(wildcard flow/*.tcl scripts/*.tcl eco/*.tcl constraints/*.sdc)
.PHONY: command-check
command-check:
	@mkdir -p $(OWN)/commands
	@$(layout) scripts/commands.tcl > $(OWN)/commands/router.log 2>&1 \
	  || { tail -3 $(OWN)/commands/router.log; echo "FAIL command-check: the router did not list its commands"; exit 1; }
	@openroad -no_init -exit scripts/commands.tcl > $(OWN)/commands/openroad.log 2>&1 \
	  || { tail -3 $(OWN)/commands/openroad.log; echo "FAIL command-check: OpenROAD did not list its commands"; exit 1; }
	@python3 scripts/command_check.py $(OWN)/commands/router.log $(OWN)/commands/openroad.log $(COMMAND_FILES)

# every clock sink and tree cell with its place and slow-corner arrival, and the tree's tables by sink class, place and
# clock gate, on the latest layout; a database before routing is timed on the estimate that TREE_ESTIMATE names
# (placement or global_routing), on the wire model of the Tcl file TREE_ESTIMATE_WIRES if given (such as
# $(NOMINAL_RC), or $(TREE_WIRES), the one that the tree is built on); TREE_AGAINST names the folder of another analysis
# of the same tree, such as a copy of the routed one's, whose register arrivals the report correlates with these
TREE_ESTIMATE ?= placement
TREE_ESTIMATE_WIRES ?=
.PHONY: tree-analysis
tree-analysis: $(MACRO_LIBS) $(MACRO_LEFS) $(TREE_ESTIMATE_WIRES)
	@test -f "$(CHECK_DB)" || { echo "FAIL tree-analysis: no layout '$(CHECK_DB)'"; exit 1; }
	@rm -rf $(OWN)/tree_analysis; mkdir -p $(OWN)/tree_analysis
	@THREADS=$(CHECK_THREADS) IN=$(CHECK_DB) SPEF=$(CHECK_SPEF) ESTIMATE=$(TREE_ESTIMATE) ESTIMATE_WIRES=$(TREE_ESTIMATE_WIRES) RULES_NOM=$(RULES_NOM) \
	  LIBS="$(CELL_LIB) $(MACRO_LIBS)" LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
	  OUT_DIR=$(OWN)/tree_analysis \
	  $(layout) scripts/clock_sinks.tcl > $(OWN)/tree_analysis/sinks.log 2>&1 \
	  || { tail -5 $(OWN)/tree_analysis/sinks.log; echo "FAIL tree-analysis: see $(OWN)/tree_analysis/sinks.log"; exit 1; }
	@python3 scripts/tree_report.py --layout $(CHECK_DB) $(if $(TREE_AGAINST),--against $(TREE_AGAINST)) $(OWN)/tree_analysis \
	  > $(OWN)/tree_analysis/report.txt; \
	  status=$$?; cat $(OWN)/tree_analysis/report.txt; test $$status -eq 0

# power of the clock buffers after the tree and before routing, at the typical corner on the placement estimate
TREE_POWER_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
.PHONY: tree-power
tree-power: CHECK_DB = $(BLD)/cts.odb
tree-power: $(MACRO_LIBS)
	@test -f "$(CHECK_DB)" || { echo "FAIL tree-power: no database '$(CHECK_DB)'"; exit 1; }
	@mkdir -p $(OWN)/tree_power
	@THREADS=$(CHECK_THREADS) IN=$(CHECK_DB) LIBS="$(TREE_POWER_LIB) $(MACRO_LIBS)" SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(layout) scripts/tree_power.tcl > $(OWN)/tree_power/tree_power.log 2>&1; status=$$?; \
	sed -n '/^tree power on/,$$p; /^FAIL tree-power/p' $(OWN)/tree_power/tree_power.log; \
	if [ $$status -ne 0 ]; then echo "see $(OWN)/tree_power/tree_power.log"; exit 1; fi

# readings of a routed layout: the grade's final layout with its last sign-off's parasitics, or any revision's given
# by CHECK_DB, CHECK_SPEF (slow corner) and CHECK_SPEF_FAST; each prints its table and keeps it under $(OWN)/<target>
SIGNOFF_PARASITICS ?= build/signoff/$(NAME)/parasitics
READING_ENV = THREADS=$(CHECK_THREADS) DESIGN=$(DESIGN) LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" FLOW_HOME=$(FLOW_HOME) \
  GRADE_SETTINGS=$(GRADE_SETTINGS) LIBS="$(CELL_LIB) $(MACRO_LIBS)" LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)"
# $(1) target, $(2) script, $(3) first line of its table, $(4) settings
define reading_run
@test -f "$(CHECK_DB)" || { echo "FAIL $(1): no layout '$(CHECK_DB)'"; exit 1; }
@mkdir -p $(OWN)/$(subst -,_,$(1))
@$(READING_ENV) $(4) IN=$(CHECK_DB) REPORT=$(OWN)/$(subst -,_,$(1))/$(subst -,_,$(1)).txt $(layout) scripts/$(2) \
  > $(OWN)/$(subst -,_,$(1))/$(subst -,_,$(1)).log 2>&1; status=$$?; \
log=$(OWN)/$(subst -,_,$(1))/$(subst -,_,$(1)).log; sed -n '/^$(3)/,$$p; /^FAIL $(1)/p' $$log; \
if [ $$status -ne 0 ] || ! grep -q "^$(3)" $$log; then grep -q "^FAIL $(1)" $$log || tail -3 $$log; echo "FAIL $(1): see $$log"; exit 1; fi
endef
.PHONY: read-registers worst-paths stage-paths clock-spacing-nets
read-registers worst-paths clock-spacing-nets: CHECK_DB = $(BLD)/final/final.def
read-registers worst-paths: CHECK_SPEF = $(SIGNOFF_PARASITICS)/ss_100C_1v60.spef
CHECK_SPEF_FAST ?= $(SIGNOFF_PARASITICS)/ff_n40C_1v95.spef

# each SRAM's read data register: distance from the read pins, worst path into it at the slow corner; and the corner
# turn's staging, the register file, the selects and the sequencer against the corner-turn SRAM
read-registers: | $(MACRO_LIBS) $(MACRO_LEFS)
	@test -f "$(CHECK_SPEF)" || { echo "FAIL read-registers: no parasitics '$(CHECK_SPEF)'"; exit 1; }
	$(call reading_run,read-registers,read_registers.tcl,read registers on,SDC=$(FUNC_SDC) SPEF=$(CHECK_SPEF))

# the worst setup paths at the slow corner and hold paths at the fast corner, with their delay by cells, wires and
# skew; WORST_PARASITICS=placement or global_routing times a database before routing on the flow's estimate
WORST_PARASITICS ?= extracted
WORST_SDC ?= $(FUNC_SDC)
WORST_GROUP ?=
worst-paths: | $(MACRO_LIBS) $(MACRO_LEFS)
	$(call reading_run,worst-paths,worst_paths.tcl,worst paths on,$(CORNER_ENV) SDC=$(WORST_SDC) \
	  PARASITICS=$(WORST_PARASITICS) SPEF=$(CHECK_SPEF) SPEF_FAST=$(CHECK_SPEF_FAST) PATH_GROUP=$(WORST_GROUP))

# core_clk's worst setup paths after the tree, global route and detailed route, each on its own stage's estimate or
# extraction and the flow's constraints as the stage timed them, and then every stage's worst endpoints at each stage
STAGE_PATHS := cts:placement groute:global_routing route:extracted
stage-paths: | $(MACRO_LIBS) $(MACRO_LEFS)
	@rm -rf $(OWN)/stage_paths; mkdir -p $(OWN)/stage_paths; touch $(OWN)/stage_paths/endpoints.txt
	@for pass in first second; do \
	  for entry in $(STAGE_PATHS); do \
	    stage=$${entry%%:*}; log=$(OWN)/stage_paths/$$stage.log; \
	    test -f $(BLD)/$$stage.odb || { echo "FAIL stage-paths: no database '$(BLD)/$$stage.odb'"; exit 1; }; \
	    $(READING_ENV) $(CORNER_ENV) SDC=$(FLOW_SDC) IN=$(BLD)/$$stage.odb PARASITICS=$${entry#*:} PATH_GROUP=core_clk \
	      SPEF=$(BLD)/reports/route_slow.spef SPEF_FAST=$(BLD)/reports/route_fast.spef \
	      ENDPOINTS=$$([ $$pass = second ] && echo $(OWN)/stage_paths/endpoints.txt) \
	      ENDPOINTS_OUT=$(OWN)/stage_paths/$$stage.ends REPORT=$(OWN)/stage_paths/$$stage.txt \
	      $(layout) scripts/worst_paths.tcl > $$log 2>&1 || { tail -3 $$log; echo "FAIL stage-paths: see $$log"; exit 1; }; \
	  done; \
	  sort -u $(OWN)/stage_paths/*.ends > $(OWN)/stage_paths/endpoints.txt; \
	done
	@for entry in $(STAGE_PATHS); do cat $(OWN)/stage_paths/$${entry%%:*}.txt; echo; done

# every signal net of a routed DEF within the clock rule's spacing of a clock wire, as design review M15 counts it
# with scripts/metal_clock_spacing.py, split into those at the pins of clock buffers and gates and the rest
CLOCK_PIN_REACH ?= 1.0
clock-spacing-nets:
	@test -f "$(CHECK_DB)" || { echo "FAIL clock-spacing-nets: no layout '$(CHECK_DB)'"; exit 1; }
	@mkdir -p $(OWN)/clock_spacing_nets
	@LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" python3 scripts/clock_spacing_nets.py $(CHECK_DB) $(OWN)/clock_spacing_nets \
	  --pin-reach $(CLOCK_PIN_REACH) > $(OWN)/clock_spacing_nets/clock_spacing_nets.txt; status=$$?; \
	cat $(OWN)/clock_spacing_nets/clock_spacing_nets.txt; test $$status -eq 0

# the kit's density deck, whose rules sign-off's DRC leaves out: at most 60% of the die covered on li1 to met4, 76% on
# met5; minimum density, which fill gives, is left to the chip
DENSITY_DECK := $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc
CHECK_GDS ?= $(BLD)/final/final.gds
.PHONY: density
density:
	@test -f "$(CHECK_GDS)" || { echo "FAIL density: no GDS '$(CHECK_GDS)'"; exit 1; }
	@test -f "$(DENSITY_DECK)" || { echo "FAIL density: no deck '$(DENSITY_DECK)'"; exit 1; }
	@rm -rf $(OWN)/density; mkdir -p $(OWN)/density; echo "density on $(CHECK_GDS)"
	@klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(CHECK_GDS)) -rd top_cell=$(DESIGN) \
	  -rd report=$(abspath $(OWN))/density/density.lyrdb > $(OWN)/density/density.log 2>&1 \
	  || { tail -20 $(OWN)/density/density.log; echo "FAIL density: the deck stopped"; exit 1; }
	@python3 scripts/density.py $(OWN)/density/density.log $(OWN)/density/density.lyrdb

# the issue loop's input path, fanout tree and worst load: setup at placement and on the routed design at the slow
# corner, and hold on the routed design in a session of the fast corner alone
.PHONY: issue-loop
ISSUE_LOOP_ENV = THREADS=$(CHECK_THREADS) DESIGN=$(DESIGN) SDC=$(FUNC_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS) LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" \
  FLOW_HOME=$(FLOW_HOME)
# $(1) database, $(2) parasitics or empty, $(3) report name, $(4) cell library, $(5) max or min, $(6) build folder
define issue_loop_run
@$(ISSUE_LOOP_ENV) LIBS="$(4) $(MACRO_LIBS)" CHECK=$(5) IN=$(1) SPEF=$(2) REPORT=$(6)/reports/issue_loop_$(3).txt \
  $(layout) scripts/issue_loop.tcl > $(6)/logs/issue_loop_$(3).log 2>&1 || { tail -20 $(6)/logs/issue_loop_$(3).log; exit 1; }
@grep -h -E "^(stage|decision|worst)|slack" $(6)/reports/issue_loop_$(3).txt

endef
issue-loop: $(BLD)/placed.odb $(BLD)/final/final.gds
	$(call issue_loop_run,$(BLD)/placed.odb,,placed,$(CELL_LIB),max,$(BLD))
	$(call issue_loop_run,$(BLD)/final/final.odb,$(BLD)/reports/final_slow.spef,final,$(CELL_LIB),max,$(BLD))
	$(call issue_loop_run,$(BLD)/final/final.odb,$(BLD)/reports/final_fast.spef,final_hold,$(FAST_LIB),min,$(BLD))

# functional ECO, with the patched RTL in a copy, synthesized alone, and its changes made by script on the routed base
ECO_BLD ?= build/$(NAME)_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_BLD)/%)
.PHONY: eco eco-rtl eco-synth eco-equivalence
eco: $(ECO_BLD)/final/final.gds $(ECO_BLD)/except.ok
eco-rtl: $(ECO_BLD)/rtl/.patched
eco-synth: $(ECO_BLD)/synth/netlist.v

# the copy is made anew whenever the RTL or a patch changes, and a patch that does not apply stops the build; the
# marker holds the checksum of the patched files, so that the stamps behind it follow their content
$(ECO_BLD)/rtl.md5: $(RTL_FILES) $(ECO_PATCHES) FORCE
	$(call stamp,$(RTL_FILES) $(ECO_PATCHES))
$(ECO_BLD)/rtl/.patched: $(ECO_BLD)/rtl.md5
	rm -rf $(ECO_BLD)/rtl; mkdir -p $(ECO_BLD); cp -r rtl $(ECO_BLD)/rtl
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_BLD) --forward --batch --no-backup-if-mismatch < $$patch || exit 1; done
	cat $(ECO_RTL_FILES) | md5sum > $@
$(ECO_RTL_FILES): $(ECO_BLD)/rtl/.patched

$(ECO_BLD)/synth.md5: $(ECO_BLD)/rtl/.patched tools/synth.tcl $(SDC_FILES) $(MACRO_LIBS) FORCE
	$(call stamp,$(ECO_RTL_FILES) $(DONT_USE) $(CELL_LIB) $(SYNTH_OPTIONS) $(DEFINES))
$(ECO_BLD)/synth/netlist.v: $(ECO_BLD)/synth.md5
	@rm -rf $(@D); mkdir -p $(@D)
	SYNTH_DIR=$(@D) THREADS=$(THREADS) DESIGN=$(DESIGN) DEFINES="$(DEFINES)" RTL_FILES="$(ECO_RTL_FILES)" FLOW_SDC=$(SYNTH_SDC) SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	SLOW_LIB=$(CELL_LIB) MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) DONT_USE="$(DONT_USE)" \
	$(synthesize) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

# the ECO edits the base's final database: new cones, new scan flops, sweep, then an incremental route and fill
ECO_ENV = $(STAGE_ENV) $(CORNER_ENV) $(RULES_ENV) REPORTS=$(ECO_BLD)/reports NETLIST=$(ECO_BLD)/synth/netlist.v \
  SCAN_REPORT=$(BLD)/reports/scan_chains.txt
$(ECO_BLD)/final.md5: $(BLD)/final/final.odb $(ECO_BLD)/synth/netlist.v eco/eco.tcl flow/report.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(FAST_LIB) $(TECH_LEF) $(CELL_LEF) $(RULES_MAX) $(RULES_MIN))
$(ECO_BLD)/final/final.odb: $(ECO_BLD)/final.md5
	@mkdir -p $(@D) $(ECO_BLD)/logs $(ECO_BLD)/reports
	@$(ECO_ENV) IN=$(BLD)/final/final.odb OUT=$(basename $@) $(layout) eco/eco.tcl > $(ECO_BLD)/logs/eco.log 2>&1 \
	  || { tail -30 $(ECO_BLD)/logs/eco.log; rm -f $@; exit 1; }; \
	if $(call unmatched,$(ECO_BLD)/logs/eco.log); then rm -f $@; exit 1; fi; \
	if $(call overflow,$(ECO_BLD)/logs/eco.log); then rm -f $@; exit 1; fi
	@sed -n '/^ECO of/,+1p; /^ECO, extracted/,+5p' $(ECO_BLD)/logs/eco.log
$(ECO_BLD)/final/final.def $(ECO_BLD)/final/final.v $(ECO_BLD)/reports/eco_except.txt: $(ECO_BLD)/final/final.odb

# the frozen check's except list in the ECO configuration has to name exactly the new flops and swept cells
.PHONY: eco-except
ECO_CONFIG := signoff/$(NAME)_eco.toml
$(ECO_BLD)/except.ok: $(ECO_BLD)/reports/eco_except.txt $(ECO_CONFIG) scripts/eco_except.py
	python3 scripts/eco_except.py check $< $(ECO_CONFIG)
	touch $@
eco-except: $(ECO_BLD)/reports/eco_except.txt
	python3 scripts/eco_except.py update $< $(ECO_CONFIG)

$(ECO_BLD)/final/final.gds: $(ECO_BLD)/final/final.odb flow/gds.py $(MACRO_LEFS)
	DEF=$(ECO_BLD)/final/final.def GDS=$@ LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS) $(SRAM_GDS)" \
	LAYER_MAP=$(LAYER_MAP) klayout -b -r flow/gds.py > $(ECO_BLD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BLD)/logs/gds.log; rm -f $@; exit 1; }
	@tail -3 $(ECO_BLD)/logs/gds.log

# the ECO revision's hand-off views, in its own build folder
.PHONY: eco-handoff
$(eval $(call handoff_rules,$(ECO_BLD)))
eco-handoff: $(call handoff_views,$(ECO_BLD))
# the derivative hands both revisions over at once
ifeq ($(GRADE),l8)
handoff: eco-handoff
endif

# equivalence of the ECO's final netlist with the patched RTL, in the real folder, since the checker refuses the link
ECO_EQUIVALENCE := $(ECO_BLD)/equivalence/pass
eco-equivalence: $(ECO_EQUIVALENCE)
$(ECO_BLD)/equivalence.md5: $(ECO_BLD)/final/final.v $(ECO_BLD)/synth/netlist.v $(BLD)/synth/netlist.v $(ECO_BLD)/rtl/.patched \
  $(MACRO_LIBS) $(ECO_EQUIVALENCE_JOB) tools/eq_points.py FORCE
	$(call stamp,$(ECO_RTL_FILES) $(CELL_LIB))
$(ECO_EQUIVALENCE): $(ECO_BLD)/equivalence.md5
	$(call eco_equivalence,$(shell realpath -m $(ECO_BLD))/equivalence,$(ECO_BLD)/final/final.v,$(ECO_RTL_FILES),$(ECO_BLD)/synth/stages,$(BLD)/synth/stages)
	touch $@

# the cycle check of both revisions, with the ECO's patched copy of the RTL
cycle-check: $(ECO_BLD)/rtl/.patched
	@rm -rf $(OWN)/cycle
	$(call cycle_check_revision,base,$(RTL_FILES),$(DESIGN_FILE))
	$(call cycle_check_revision,eco,$(ECO_RTL_FILES),designs/$(NAME)_eco.json)

# bench logs against those of a release, line for line with run times left out: sign-off's bench folder or a folder
# of the cycle check, e.g. REFERENCE=/path/to/release/build/own/cycle/base LOGS=build/own/cycle/base
.PHONY: bench-compare
bench-compare:
	@test -n "$(REFERENCE)" && test -n "$(LOGS)" || { echo "FAIL bench-compare: give REFERENCE and LOGS folders"; exit 1; }
	python3 scripts/bench_compare.py $(REFERENCE) $(LOGS)

# metal-only change: the patched RTL, model and bench in a copy, so that the base keeps its released files
METAL_BLD ?= build/$(NAME)_metal
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_RTL_FILES := $(RTL_FILES:%=$(METAL_BLD)/%)
METAL_BENCH_FILES := $(BENCH_FILES:%=$(METAL_BLD)/%)
.PHONY: metal-rtl metal-cycle-check
metal-rtl: $(METAL_BLD)/src.patched
$(METAL_BLD)/src.md5: $(RTL_FILES) $(BENCH_FILES) $(METAL_PATCHES) FORCE
	$(call stamp,$(RTL_FILES) $(BENCH_FILES) $(METAL_PATCHES))
$(METAL_BLD)/src.patched: $(METAL_BLD)/src.md5
	rm -rf $(METAL_BLD)/rtl $(METAL_BLD)/model $(METAL_BLD)/tb; cp -r rtl model tb $(METAL_BLD)/
	for patch in $(METAL_PATCHES); do patch -p1 -d $(METAL_BLD) --forward --batch --no-backup-if-mismatch < $$patch || exit 1; done
	cat $(METAL_RTL_FILES) $(METAL_BENCH_FILES) | md5sum > $@
$(METAL_RTL_FILES) $(METAL_BENCH_FILES): $(METAL_BLD)/src.patched

# the patched RTL synthesized alone, which sign-off's equivalence takes as the revision's reference
.PHONY: metal metal-synth metal-handoff metal-equivalence
metal: $(METAL_BLD)/final/final.gds
metal-synth: $(METAL_BLD)/synth/netlist.v
$(METAL_BLD)/synth.md5: $(METAL_BLD)/src.patched tools/synth.tcl $(SDC_FILES) $(MACRO_LIBS) FORCE
	$(call stamp,$(METAL_RTL_FILES) $(DONT_USE) $(CELL_LIB) $(SYNTH_OPTIONS) $(DEFINES))
$(METAL_BLD)/synth/netlist.v: $(METAL_BLD)/synth.md5
	@rm -rf $(@D); mkdir -p $(@D)
	SYNTH_DIR=$(@D) THREADS=$(THREADS) DESIGN=$(DESIGN) DEFINES="$(DEFINES)" RTL_FILES="$(METAL_RTL_FILES)" FLOW_SDC=$(SYNTH_SDC) SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	SLOW_LIB=$(CELL_LIB) MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) DONT_USE="$(DONT_USE)" \
	$(synthesize) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

# the change on the routed base: free spares rewired by script, the touched nets routed on met1 to met3 in a session
# where every other net is held as special wiring, and that routing spliced into the edited layout
METAL_ENV = $(STAGE_ENV) $(CORNER_ENV) $(RULES_ENV) REPORTS=$(METAL_BLD)/reports
$(METAL_BLD)/edit.md5: $(BLD)/final/final.odb eco/metal.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_DONT_USE) $(CELL_LIB) $(FAST_LIB) $(TECH_LEF) $(CELL_LEF))
# a spare whose pins the router can't reach among the held wiring is passed over in the next of up to three attempts
$(METAL_BLD)/routed.def $(METAL_BLD)/patched.def &: $(METAL_BLD)/edit.md5 scripts/metal_route.py flow/metal_route.tcl scripts/metal_avoid.py
	@mkdir -p $(METAL_BLD)/logs $(METAL_BLD)/reports; rm -f $(METAL_BLD)/logs/metal_attempts.log
	@avoid=""; for attempt in 1 2 3; do \
	  echo "metal change, attempt $$attempt, passing over: $${avoid:-none}" | tee -a $(METAL_BLD)/logs/metal_attempts.log; \
	  AVOID="$$avoid" $(METAL_ENV) IN=$(BLD)/final/final.odb OUT=$(METAL_BLD)/patched $(layout) eco/metal.tcl \
	    > $(METAL_BLD)/logs/metal.log 2>&1 || { tail -30 $(METAL_BLD)/logs/metal.log; exit 1; }; \
	  if $(call unmatched,$(METAL_BLD)/logs/metal.log); then exit 1; fi; \
	  head -4 $(METAL_BLD)/reports/metal_change.txt; \
	  LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" python3 scripts/metal_route.py split $(METAL_BLD)/patched.def \
	    $(METAL_BLD)/patched.nets $(METAL_BLD)/scratch.def || exit 1; \
	  if $(STAGE_ENV) REPORTS=$(METAL_BLD)/reports IN=$(METAL_BLD)/scratch.def OUT=$(METAL_BLD)/routed.def $(layout) \
	    flow/metal_route.tcl > $(METAL_BLD)/logs/metal_route.log 2>&1; then \
	    grep -E "^metal route" $(METAL_BLD)/logs/metal_route.log; exit 0; fi; \
	  tail -3 $(METAL_BLD)/logs/metal_route.log; rm -f $(METAL_BLD)/routed.def; \
	  avoid="$$avoid $$(python3 scripts/metal_avoid.py $(METAL_BLD)/reports/metal_route_drc.rpt \
	    $(METAL_BLD)/logs/metal_route.log $(METAL_BLD)/patched.def)" || exit 1; \
	done; echo "FAIL metal change: no attempt routed"; exit 1
$(METAL_BLD)/spliced.def: $(METAL_BLD)/routed.def $(METAL_BLD)/patched.def scripts/metal_route.py
	LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" python3 scripts/metal_route.py splice $(METAL_BLD)/patched.def $< \
	  $(METAL_BLD)/patched.nets $@
$(METAL_BLD)/final/final.odb: $(METAL_BLD)/spliced.def eco/metal_final.tcl flow/report.tcl
	@mkdir -p $(@D)
	@$(METAL_ENV) NETS=$(METAL_BLD)/patched.nets IN=$< OUT=$(basename $@) $(layout) eco/metal_final.tcl > $(METAL_BLD)/logs/metal_final.log 2>&1 \
	  || { tail -30 $(METAL_BLD)/logs/metal_final.log; rm -f $@; exit 1; }
	@sed -n '/^metal revision, extracted/,+5p; /^metal revision: /p' $(METAL_BLD)/logs/metal_final.log
	@{ cat $(METAL_BLD)/reports/metal_change.txt; grep -h "^metal change, attempt" $(METAL_BLD)/logs/metal_attempts.log; \
	  LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" python3 scripts/metal_route.py record $(BLD)/final/final.def \
	  $(METAL_BLD)/final/final.def $(METAL_BLD)/patched.nets; } > $(METAL_BLD)/reports/metal_record.txt \
	  || { rm -f $@; exit 1; }
	@tail -3 $(METAL_BLD)/reports/metal_record.txt
$(METAL_BLD)/final/final.def $(METAL_BLD)/final/final.v: $(METAL_BLD)/final/final.odb

# the changed nets' wiring against the clock wiring, which fails under the clock rule's spacing; metal-clock-spacing
# reads the layout as it stands, also one given by METAL_BLD, and builds nothing
METAL_CLOCK_SPACING := $(METAL_BLD)/reports/metal_clock_spacing.txt
metal_clock_spacing = LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" python3 scripts/metal_clock_spacing.py \
  $(METAL_BLD)/final/final.def $(METAL_BLD)/patched.nets
.PHONY: metal-clock-spacing
metal: $(METAL_CLOCK_SPACING)
$(METAL_CLOCK_SPACING): $(METAL_BLD)/final/final.odb scripts/metal_clock_spacing.py scripts/metal_route.py
	@$(metal_clock_spacing) > $@.new; status=$$?; grep -v "^under the rule" $@.new; test $$status -eq 0 && mv $@.new $@
metal-clock-spacing:
	$(metal_clock_spacing)

$(METAL_BLD)/final/final.gds: $(METAL_BLD)/final/final.odb flow/gds.py $(MACRO_LEFS)
	DEF=$(METAL_BLD)/final/final.def GDS=$@ LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS) $(SRAM_GDS)" \
	LAYER_MAP=$(LAYER_MAP) klayout -b -r flow/gds.py > $(METAL_BLD)/logs/gds.log 2>&1 || { tail -20 $(METAL_BLD)/logs/gds.log; rm -f $@; exit 1; }
	@tail -3 $(METAL_BLD)/logs/gds.log

$(eval $(call handoff_rules,$(METAL_BLD)))
metal-handoff: $(call handoff_views,$(METAL_BLD))

# equivalence of the revision's final netlist with the patched RTL
# the flag's flop keeps its spare's name in the layout; the proof's copy of the netlist names it as synthesis names the
# RTL's register, so that the pair is stated in the proof
METAL_EQUIVALENCE := $(METAL_BLD)/equivalence/pass
metal-equivalence: $(METAL_EQUIVALENCE)
$(METAL_BLD)/equivalence.md5: $(METAL_BLD)/final/final.v $(METAL_BLD)/synth/netlist.v $(BLD)/synth/netlist.v \
  $(METAL_BLD)/src.patched $(MACRO_LIBS) $(ECO_EQUIVALENCE_JOB) tools/eq_points.py FORCE
	$(call stamp,$(METAL_RTL_FILES) $(CELL_LIB))
$(METAL_EQUIVALENCE): $(METAL_BLD)/equivalence.md5
	@spare=$$(sed -n 's/^register \(\S*\) is spare flop \(\S*\) .*/\2/p' $(METAL_BLD)/reports/metal_change.txt); \
	register=$$(sed -n 's/^register \(\S*\) is spare flop .*/\1/p' $(METAL_BLD)/reports/metal_change.txt); \
	cell=$$(grep -o "\\\\$$register\$$[A-Z0-9_]*" $(METAL_BLD)/synth/netlist.v | head -1); \
	test -n "$$spare" -a -n "$$cell" || { echo "FAIL metal-equivalence: no pair for the flag's flop"; exit 1; }; \
	echo "pair: $$spare in the layout is $$cell of the patched RTL's synthesis"; \
	escaped=$$(printf '%s' "$$cell" | sed 's/\\/\\\\/g'); \
	sed "s/ $$spare (/ $$escaped  (/" $(METAL_BLD)/final/final.v > $(METAL_BLD)/proof_netlist.v; \
	grep -q -F " $$cell  (" $(METAL_BLD)/proof_netlist.v && ! grep -q " $$spare (" $(METAL_BLD)/proof_netlist.v
	$(call eco_equivalence,$(shell realpath -m $(METAL_BLD))/equivalence,$(METAL_BLD)/proof_netlist.v,$(METAL_RTL_FILES),$(METAL_BLD)/synth/stages,$(BLD)/synth/stages)
	touch $@

# the masks that the metal revision changes against its base, by layer on the two GDS files; only mcon, met1, via,
# met2, via2 and met3 may differ
METAL_MASKS := mcon,met1,via,met2,via2,met3
.PHONY: metal-masks
metal-masks: $(BLD)/final/final.gds $(METAL_BLD)/final/final.gds scripts/mask_diff.py
	python3 scripts/mask_diff.py $(BLD)/final/final.gds $(METAL_BLD)/final/final.gds $(LAYER_MAP) $(METAL_MASKS)

metal-cycle-check: $(METAL_BLD)/src.patched
	@rm -rf $(OWN)/cycle/metal
	$(call cycle_check_revision,metal,$(METAL_RTL_FILES),designs/$(NAME)_metal.json,$(METAL_BENCH_FILES))

# the written mutants of the metal change, each patched into a copy of the patched sources and run through the
# revision's cycle check, which has to fail with a bench failure or an assertion of the mutant's RTL
METAL_MUTANTS := tests/mutants/metal/clear_ignored.patch tests/mutants/metal/set_late.patch
METAL_MUTANT_BLD = build/mutants$(GRADE_SUFFIX)/metal_$(basename $(notdir $(MUTANT)))
.PHONY: metal-mutants metal-mutant-runs
metal-mutants: $(METAL_BLD)/src.patched
	@for mutant in $(METAL_MUTANTS); do \
	  dir=build/mutants$(GRADE_SUFFIX)/metal_$$(basename $$mutant .patch); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(METAL_BLD)/rtl $(METAL_BLD)/model $(METAL_BLD)/tb $$dir/; \
	  patch -p1 -d $$dir --batch --no-backup-if-mismatch < $$mutant || exit 1; \
	  $(MAKE) --no-print-directory metal-mutant-runs MUTANT=$$mutant OWN=$$dir; status=$$?; \
	  caught=$$(grep -l -E -x "BENCH FAIL|ERROR: $$dir/rtl/.*" $$dir/cycle/metal/*.log 2>/dev/null | wc -l); \
	  if [ $$status -eq 0 ] || [ $$caught -eq 0 ]; then echo "FAIL metal-mutants: $$mutant not caught"; exit 1; fi; \
	  echo "caught $$mutant: $$caught runs failed"; \
	done

metal-mutant-runs:
	$(call cycle_check_revision,metal,$(RTL_FILES:%=$(METAL_MUTANT_BLD)/%),designs/$(NAME)_metal.json,$(BENCH_FILES:%=$(METAL_MUTANT_BLD)/%))

# the whole sign-off of both revisions of the grade, each with its hand-off views and followed by the project's own checks
# whole sign-off runs wait for each other, so that however many grades run side by side, one runs at a time
SIGNOFF_LOCK := build/release/signoff.lock
whole_signoff = @mkdir -p $(dir $(SIGNOFF_LOCK)); flock $(SIGNOFF_LOCK) signoff run $(1)
.PHONY: signoff signoff-grade
signoff-grade: final handoff
	$(call whole_signoff,signoff/$(NAME).toml)
	$(MAKE) --no-print-directory cycle-check directed scan-sim xcheck measure density issue-loop release-equivalence \
	  $(if $(GRADE),,power-mutants repair-mutants)
	$(MAKE) --no-print-directory eco eco-handoff eco-equivalence
	$(call whole_signoff,signoff/$(NAME)_eco.toml)
	$(MAKE) --no-print-directory eco-own
	$(MAKE) --no-print-directory eco-mutants
	$(MAKE) --no-print-directory metal metal-handoff metal-equivalence
	$(call whole_signoff,signoff/$(NAME)_metal.toml)
	$(MAKE) --no-print-directory metal-cycle-check metal-mutants
	$(MAKE) --no-print-directory scan-sim OWN=$(METAL_BLD)/own CHECK_NETLIST=$(METAL_BLD)/final/final.v \
	  SCAN_REPORT=$(BLD)/reports/scan_chains.txt RESET_REFERENCE=$(METAL_BLD)/synth/netlist.v
	$(MAKE) --no-print-directory xcheck OWN=$(METAL_BLD)/own XCHECK_RTL="$(METAL_RTL_FILES)"
	$(MAKE) --no-print-directory measure OWN=$(METAL_BLD)/own CHECK_DB=$(METAL_BLD)/final/final.def \
	  CHECK_SPEF=$(METAL_BLD)/reports/metal_slow.spef MEASURE_REPORT=$(METAL_BLD)/reports/measure.txt \
	  BENCH_LOGS=build/signoff/$(NAME)_metal/bench
	$(MAKE) --no-print-directory density OWN=$(METAL_BLD)/own CHECK_GDS=$(METAL_BLD)/final/final.gds
	$(MAKE) --no-print-directory pin-release

# every configuration: the three grades side by side, each building at RELEASE_THREADS, with its log and exit status in
# build/release; a grade that fails does not stop the others, and the pins of the two four-lane grades are compared
# once both are built
RELEASE_GRADES := 100mhz 82p5mhz l8
RELEASE_THREADS := 4
signoff:
	@rm -rf build/release; mkdir -p build/release; date +%s > build/release/start
	@for grade in $(RELEASE_GRADES); do \
	  value=$$([ $$grade = 82p5mhz ] || echo $$grade); \
	  target=$$([ $$grade = l8 ] && echo signoff-l8 || echo signoff-grade); \
	  ( echo "grade $$grade started $$(date -u +%FT%TZ)"; \
	    $(MAKE) --no-print-directory $$target GRADE=$$value THREADS=$(RELEASE_THREADS) CHECK_THREADS=$(RELEASE_THREADS) \
	      > build/release/$$grade.log 2>&1; \
	    status=$$?; echo $$status > build/release/$$grade.status; \
	    echo "grade $$grade ended $$(date -u +%FT%TZ) with status $$status" ) & \
	done; wait
	@failed=""; for grade in $(RELEASE_GRADES); do \
	  test "$$(cat build/release/$$grade.status 2>/dev/null)" = 0 || failed="$$failed $$grade"; \
	  grep -h "^SIGNOFF " build/release/$$grade.log; \
	done; \
	$(MAKE) --no-print-directory pin-compare GRADE=100mhz THREADS=$(RELEASE_THREADS) || failed="$$failed pin-compare"; \
	echo "release run: $$(( $$(date +%s) - $$(cat build/release/start) )) s"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# the own checks of the ECO revision
.PHONY: eco-own
eco-own:
	$(MAKE) --no-print-directory scan-sim OWN=$(ECO_BLD)/own CHECK_NETLIST=$(ECO_BLD)/final/final.v \
	  SCAN_REPORT=$(ECO_BLD)/reports/scan_chains.txt RESET_REFERENCE=$(ECO_BLD)/synth/netlist.v
	$(MAKE) --no-print-directory xcheck OWN=$(ECO_BLD)/own XCHECK_RTL="$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory measure OWN=$(ECO_BLD)/own CHECK_DB=$(ECO_BLD)/final/final.def \
	  CHECK_SPEF=$(ECO_BLD)/reports/eco_slow.spef MEASURE_REPORT=$(ECO_BLD)/reports/measure.txt \
	  BENCH_LOGS=build/signoff/$(NAME)_eco/bench
	$(MAKE) --no-print-directory density OWN=$(ECO_BLD)/own CHECK_GDS=$(ECO_BLD)/final/final.gds
	$(MAKE) --no-print-directory eco-issue-loop

# the eight-lane derivative: the whole sign-off of its base and of the issue loop's ECO, each with its hand-off views and
# followed by the own checks; every step runs, and the target fails at the end when any step failed
.PHONY: signoff-l8 signoff-run signoff-run-eco
signoff-run:
	$(call whole_signoff,signoff/$(NAME).toml)
signoff-run-eco:
	$(call whole_signoff,signoff/$(NAME)_eco.toml)
L8_STEPS := final handoff signoff-run cycle-check directed scan-sim xcheck measure density issue-loop fpcheck equivalence \
  power-mutants repair-mutants eco eco-handoff eco-equivalence signoff-run-eco eco-own eco-mutants
signoff-l8:
	@failed=""; for step in $(L8_STEPS); do \
	  echo "== l8 $$step"; \
	  $(MAKE) --no-print-directory GRADE=l8 $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed steps of the eight-lane derivative:$$failed"; exit 1; fi

# the issue loop of the ECO revision, on its routed design
.PHONY: eco-issue-loop
eco-issue-loop: $(ECO_BLD)/final/final.gds
	$(call issue_loop_run,$(ECO_BLD)/final/final.odb,$(ECO_BLD)/reports/eco_slow.spef,final,$(CELL_LIB),max,$(ECO_BLD))
	$(call issue_loop_run,$(ECO_BLD)/final/final.odb,$(ECO_BLD)/reports/eco_fast.spef,final_hold,$(FAST_LIB),min,$(ECO_BLD))

# the outline and pins of a grade's abstract against those of the 82.5 MHz grade, so that it takes the same place
# the pins of the routed layout, and of the ECO's and the metal revision's where they exist, against release 1.1's
.PHONY: pin-release
pin-release: $(BLD)/final/final.def scripts/pin_def.py
	python3 scripts/pin_def.py compare $(PIN_DEF) $(BLD)/final/final.def
	@if [ -f $(ECO_BLD)/final/final.def ]; then python3 scripts/pin_def.py compare $(PIN_DEF) $(ECO_BLD)/final/final.def; fi
	@if [ -f $(METAL_BLD)/final/final.def ]; then python3 scripts/pin_def.py compare $(PIN_DEF) $(METAL_BLD)/final/final.def; fi

.PHONY: pin-compare
pin-compare: $(BLD)/handoff/$(DESIGN).lef scripts/lef_pins.py
	@test -n "$(GRADE)" || { echo "FAIL pin-compare: give the GRADE to compare with the 82.5 MHz grade"; exit 1; }
	@$(MAKE) --no-print-directory GRADE= THREADS=$(THREADS) build/$(DESIGN)/handoff/$(DESIGN).lef
	python3 scripts/lef_pins.py build/$(DESIGN)/handoff/$(DESIGN).lef $<

# one mutant of tests/mutants, patched into a copy of the RTL, under the cycle check of the base revision
# the target fails when every run passes, and also when no run reached a bench failure or an assertion of the mutant's
# RTL, so that a patch that breaks the build does not count as caught
MUTANT ?=
MUTANT_BLD = build/mutants$(GRADE_SUFFIX)/$(basename $(notdir $(MUTANT)))
.PHONY: mutant-cycle-check mutant-cycle-runs
mutant-cycle-check:
	@test -f "$(MUTANT)" || { echo "FAIL mutant-cycle-check: no patch '$(MUTANT)'"; exit 1; }
	@rm -rf $(MUTANT_BLD); mkdir -p $(MUTANT_BLD); cp -r rtl $(MUTANT_BLD)/rtl
	@patch -p1 -d $(MUTANT_BLD) --batch --no-backup-if-mismatch < $(MUTANT)
	@$(MAKE) --no-print-directory mutant-cycle-runs MUTANT=$(MUTANT) OWN=$(MUTANT_BLD); status=$$?; \
	caught=$$(grep -l -E -x "BENCH FAIL|ERROR: $(MUTANT_BLD)/rtl/.*" $(MUTANT_BLD)/cycle/mutant/*.log 2>/dev/null | wc -l); \
	if [ $$status -eq 0 ] || [ $$caught -eq 0 ]; then echo "FAIL mutant-cycle-check: $(MUTANT) not caught"; exit 1; fi; \
	echo "caught $(MUTANT): $$caught runs failed"

mutant-cycle-runs:
	$(call cycle_check_revision,mutant,$(RTL_FILES:%=$(MUTANT_BLD)/%),$(DESIGN_FILE))

# directed bench cases that no design file lists, since sign-off takes at most 12 runs, run as the cycle check runs
# the bench: the probe bound in, the design file's macros and core period; a run passes with BENCH PASS and core
# cycles compared. write_other_direction judges the ECO revision alone, and sets both clocks to 10.0 ns
DIRECTED_RUNS := +test=exp_queue +test=exp_queue,+seed=2,+link_phase_ns=8.3 +test=status_room +test=strobe_flush \
  +test=write_other_direction,+period_ns=10.0 +test=write_hazard_direction +test=strobe_storm,+seed=1 \
  +test=strobe_storm,+seed=2
# $(1) folder, $(2) RTL files, $(3) plusargs of the revision
define directed_revision
@mkdir -p $(OWN)/directed/$(1)
@for file in $(2) $(BENCH_FILES); do test -f $$file || { echo "FAIL directed: no file $$file"; exit 1; }; done
@failed=0; for run in $(DIRECTED_RUNS); do \
  log=$(OWN)/directed/$(1)/$$(echo $$run | tr '=+,' '-_.').log; \
  $(call bench_sim,vpc_slice_tb,$(KIT_MODELS) $(2) $(BENCH_FILES) $$(echo $$run | tr ',' ' ') $(3) +period_ns=$(call core_period,$(DESIGN_FILE))) > $$log 2>&1; \
  status=$$?; compared=$$(sed -n 's/^CYCLE MODEL compared \([0-9]*\) core cycles$$/\1/p' $$log); \
  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log && [ "$${compared:-0}" -gt 0 ]; then \
    echo "pass $(1) $$run: $$compared core cycles compared"; \
  else \
    echo "FAIL $(1) $$run (status $$status, $${compared:-no} cycles compared), see $$log"; grep -m 3 -E "MISMATCH|FAIL" $$log; failed=1; \
  fi; \
done; test $$failed -eq 0

endef
.PHONY: directed mutant-directed mutant-directed-runs
directed: $(ECO_BLD)/rtl/.patched
	@rm -rf $(OWN)/directed
	$(call directed_revision,base,$(RTL_FILES))
	$(call directed_revision,eco,$(ECO_RTL_FILES),+revision=eco)

# the directed cases on a mutant's patched copy of the RTL, which has to fail them as mutant-cycle-check requires
mutant-directed:
	@test -f "$(MUTANT)" || { echo "FAIL mutant-directed: no patch '$(MUTANT)'"; exit 1; }
	@rm -rf $(MUTANT_BLD)_directed; mkdir -p $(MUTANT_BLD)_directed; cp -r rtl $(MUTANT_BLD)_directed/rtl
	@patch -p1 -d $(MUTANT_BLD)_directed --batch --no-backup-if-mismatch < $(MUTANT)
	@$(MAKE) --no-print-directory mutant-directed-runs MUTANT=$(MUTANT) OWN=$(MUTANT_BLD)_directed; status=$$?; \
	caught=$$(grep -l -E -x "BENCH FAIL|ERROR: $(MUTANT_BLD)_directed/rtl/.*" $(MUTANT_BLD)_directed/directed/mutant/*.log 2>/dev/null | wc -l); \
	if [ $$status -eq 0 ] || [ $$caught -eq 0 ]; then echo "FAIL mutant-directed: $(MUTANT) not caught"; exit 1; fi; \
	echo "caught $(MUTANT): $$caught directed runs failed"

mutant-directed-runs:
	$(call directed_revision,mutant,$(RTL_FILES:%=$(MUTANT_BLD)_directed/%))

# the port repairs undone one at a time, each of which the directed cases have to catch
REPAIR_MUTANTS := tests/mutants/egress_status_without_issue.patch tests/mutants/flush_mask_replaced.patch
.PHONY: repair-mutants
repair-mutants:
	@for mutant in $(REPAIR_MUTANTS); do $(MAKE) --no-print-directory mutant-directed MUTANT=$$mutant || exit 1; done

# the written mutants of the SRAM port gates, each of which has to be caught
# every bank of the eight-lane derivative takes the 512-word wrapper, so its mutants are those of sram_ct
POWER_MUTANTS := $(if $(filter l8,$(GRADE)),tests/mutants/sram_ct_write_gate_late.patch tests/mutants/sram_ct_read_gate_no_after.patch,\
  tests/mutants/sram_write_gate_late.patch tests/mutants/sram_read_gate_no_after.patch)
.PHONY: power-mutants
power-mutants:
	@for mutant in $(POWER_MUTANTS); do $(MAKE) --no-print-directory mutant-cycle-check MUTANT=$$mutant || exit 1; done

# the written mutants of the ECO revision, each patched into its own copy of the ECO's RTL, the base RTL unchanged
# a mutant is caught when an ECO run of its check (ECO_CHECK) ends with a bench failure or an assertion of the mutant's
# RTL; the base runs come first and stop the check when one fails, and a mutant whose ECO runs never started fails
ECO_CYCLE_MUTANTS :=
# hazard_any_direction survived the design files' runs at 100 MHz once the write rule took the direction, and the
# directed case write_hazard_direction catches it at every grade
ECO_DIRECTED_MUTANTS := tests/mutants/eco/hazard_any_direction.patch tests/mutants/eco/tail_exp_stuck_low.patch \
  tests/mutants/eco/commit_any_direction.patch
ECO_CHECK ?= cycle-check
ECO_MUTANT_BLD = build/mutants$(GRADE_SUFFIX)/eco_$(basename $(notdir $(MUTANT)))
.PHONY: eco-mutants eco-mutant
eco-mutants:
	@for mutant in $(ECO_CYCLE_MUTANTS); do $(MAKE) --no-print-directory eco-mutant MUTANT=$$mutant ECO_CHECK=cycle-check || exit 1; done
	@for mutant in $(ECO_DIRECTED_MUTANTS); do $(MAKE) --no-print-directory eco-mutant MUTANT=$$mutant ECO_CHECK=directed || exit 1; done

eco-mutant:
	@test -f "$(MUTANT)" || { echo "FAIL eco-mutant: no patch '$(MUTANT)'"; exit 1; }
	@case "$(ECO_CHECK)" in cycle-check|directed) ;; *) echo "FAIL eco-mutant: ECO_CHECK is cycle-check or directed"; exit 1;; esac
	@rm -rf $(ECO_MUTANT_BLD)
	@$(MAKE) --no-print-directory eco-rtl ECO_BLD=$(ECO_MUTANT_BLD)
	@patch -p1 -d $(ECO_MUTANT_BLD) --batch --no-backup-if-mismatch < $(MUTANT)
	@$(MAKE) --no-print-directory $(ECO_CHECK) ECO_BLD=$(ECO_MUTANT_BLD) OWN=$(ECO_MUTANT_BLD); status=$$?; \
	logs=$$(ls $(ECO_MUTANT_BLD)/cycle/eco/*.log $(ECO_MUTANT_BLD)/directed/eco/*.log 2>/dev/null); \
	test -n "$$logs" || { echo "FAIL eco-mutant: $(ECO_CHECK) did not reach the ECO runs of $(MUTANT)"; exit 1; }; \
	caught=$$(grep -l -E -x "BENCH FAIL|ERROR: $(ECO_MUTANT_BLD)/rtl/.*" $$logs | wc -l); \
	if [ $$status -eq 0 ] || [ $$caught -eq 0 ]; then echo "FAIL eco-mutant: $(MUTANT) not caught"; exit 1; fi; \
	echo "caught $(MUTANT): $$caught runs failed"

# one mutant of tests/mutants, laid out through placement and scan stitching, under scan-sim with the reset values of
# the unchanged RTL's synthesis; the target fails when scan-sim passes, and also when its bench did not run to a verdict
.PHONY: mutant-scan-sim
mutant-scan-sim: $(BLD)/synth/netlist.v
	@test -f "$(MUTANT)" || { echo "FAIL mutant-scan-sim: no patch '$(MUTANT)'"; exit 1; }
	@rm -rf $(MUTANT_BLD)_scan; mkdir -p $(MUTANT_BLD)_scan; cp -r rtl $(MUTANT_BLD)_scan/rtl
	@patch -p1 -d $(MUTANT_BLD)_scan --batch --no-backup-if-mismatch < $(MUTANT)
	@$(MAKE) --no-print-directory place BLD=$(MUTANT_BLD)_scan/build THREADS=$(CHECK_THREADS) \
	  RTL_FILES="$(RTL_FILES:%=$(MUTANT_BLD)_scan/%)" > $(MUTANT_BLD)_scan/place.log 2>&1 \
	  || { tail -20 $(MUTANT_BLD)_scan/place.log; echo "FAIL mutant-scan-sim: the mutant did not reach placement"; exit 1; }
	@$(MAKE) --no-print-directory scan-sim OWN=$(MUTANT_BLD)_scan CHECK_NETLIST=$(MUTANT_BLD)_scan/build/placed.v \
	  SCAN_REPORT=$(MUTANT_BLD)_scan/build/reports/scan_chains.txt RESET_REFERENCE=$(BLD)/synth/netlist.v; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "^SCAN FAIL" $(MUTANT_BLD)_scan/scan/shift.log; then \
	  echo "FAIL mutant-scan-sim: $(MUTANT) not caught"; exit 1; fi; \
	echo "caught $(MUTANT): $$(grep -c '^ERROR' $(MUTANT_BLD)_scan/scan/shift.log) mismatches shown"
