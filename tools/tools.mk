SYNTH := gatesyn
PNR := laypnr -exit
EQCHECK := eqcheck
SIM := poppy

# synthesis
synthesize = $(SYNTH) tools/synth.tcl
# options of synthesis by grade
SYNTH_OPTIONS_vpc_slice :=
SYNTH_OPTIONS_vpc_slice_100mhz :=
SYNTH_OPTIONS = $(SYNTH_OPTIONS_$(NAME))
reference = $(SYNTH) ref --top $(DESIGN) $(DEFINES:%=-D %) --threads $(THREADS) --remove-port scan_out \
  --lib $(CELL_LIB) $(MACRO_LIBS:%=--lib %) -o $(1) $(RTL_FILES)
synthesis_summary = grep -E 'FLOW-040' $(1)

# place and route
layout = $(PNR)
# the wire model that a grade with clock_tree_wires nominal builds its tree on (tools/tree_wires.tcl says why)
TREE_WIRES := tools/tree_wires.tcl
# a constraint that matches nothing is only a warning of the timer, so a stage log that holds one fails the stage
unmatched = grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)
# global routing reports gcell edges over their adjusted capacity as information only; the last route of a stage counts
overflow = awk '/\[INFO GRT-9010\]/ { over = 1 } /\[INFO LPN-0001\] global_route:/ { last = over; over = 0 } END { exit !last }' $(1)

# equivalence of the placed netlist with the RTL, which passes only with every compare point proved
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder, inputs one below;
# scan outputs leave both sides and scan_en is held low, so the function is compared with the chains in place
EQUIVALENCE := $(BLD)/equivalence/pass
EQ_DIR = $(shell realpath -m $(BLD))/equivalence
$(BLD)/equivalence.md5: $(BLD)/placed.v $(BLD)/synth/netlist.v $(RTL_FILES) $(MACRO_LIBS) tools/eqcheck.yaml tools/eq_points.py FORCE
	$(call stamp,$(RTL_FILES) $(CELL_LIB))
$(EQUIVALENCE): $(BLD)/equivalence.md5
	rm -rf $(EQ_DIR); mkdir -p $(EQ_DIR)/in
	$(call reference,$(EQ_DIR)/in/ref.v) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	sed -e 's/^    scan_in,$$/    scan_in);/' -e '/^    scan_out);$$/d' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' \
	  $(BLD)/placed.v > $(EQ_DIR)/in/placed.v
	! grep -q "output \[15:0\] scan_out" $(EQ_DIR)/in/placed.v
	cp -r $(BLD)/synth/stages $(EQ_DIR)/in/stages
	cp $(CELL_LIB) $(MACRO_LIBS) $(EQ_DIR)/in/
	cp tools/eqcheck.yaml $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; test $$status -eq 0
	python3 tools/eq_points.py $(EQ_DIR)/report.json > $(EQ_DIR)/points.txt; status=$$?; cat $(EQ_DIR)/points.txt; test $$status -eq 0
	touch $@

# simulator runs of the project's own checks, four-state, on the kit's functional cell models
# every flop and latch of the kit gets a clock-to-output delay of 1 ns, because with zero-delay models a flop behind
# more clock buffers or a clock gate than the flop before it in a chain could take the new value
simulate = timeout $(3) $(SIM) sim --top $(1) --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 $(DEFINES:%=-D%) $(2)

# equivalence of the ECO's final netlist with the patched RTL, by the same job as the placed design's
# $(1) is the job's real folder, $(2) the netlist, $(3) the patched RTL, $(4) and $(5) the stages of its synthesis and
# of the base's, both only guides of the search
ECO_EQUIVALENCE_JOB := tools/eqcheck_eco.yaml
define eco_equivalence
rm -rf $(1); mkdir -p $(1)/in
$(SYNTH) ref --top $(DESIGN) $(DEFINES:%=-D %) --threads $(THREADS) --remove-port scan_out --lib $(CELL_LIB) $(MACRO_LIBS:%=--lib %) \
  -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
sed -e 's/^    scan_in,$$/    scan_in);/' -e '/^    scan_out);$$/d' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' \
  $(2) > $(1)/in/final.v
! grep -q "output \[15:0\] scan_out" $(1)/in/final.v
cp -r $(4) $(1)/in/stages
cp -r $(5) $(1)/in/base_stages
cp $(CELL_LIB) $(MACRO_LIBS) $(1)/in/
cp $(ECO_EQUIVALENCE_JOB) $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; test $$status -eq 0
python3 tools/eq_points.py $(1)/report.json > $(1)/points.txt; status=$$?; cat $(1)/points.txt; test $$status -eq 0
endef

# equivalence of each surviving mutant (tests/mutants) with the RTL, both synthesized alone, scan outputs on both sides
# a mutant that the checker proves equal changes nothing at the ports; any other verdict leaves it open, and the
# target fails
MUTANT_PATCHES := $(sort $(wildcard tests/mutants/*.patch))
MUTANT_DIR = $(shell realpath -m $(OWN))/mutants
MUTANT_BUDGET ?= 3000
.PHONY: mutant-equivalence
mutant-equivalence: $(MACRO_LIBS)
	@rm -rf $(MUTANT_DIR); mkdir -p $(MUTANT_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(DEFINES:%=-D %) --threads $(CHECK_THREADS) --lib $(CELL_LIB) $(MACRO_LIBS:%=--lib %) \
	  -o $(MUTANT_DIR)/in/ref.v $(RTL_FILES) > $(MUTANT_DIR)/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/ref.log; exit 1; }
	@failed=0; for patch in $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(MUTANT_DIR)/$$name; mkdir -p $$dir/in; cp -r rtl $$dir/rtl; \
	  patch -p1 -d $$dir --batch --no-backup-if-mismatch < $$patch > $$dir/patch.log || exit 1; \
	  $(MAKE) --no-print-directory synth BLD=$$dir/build THREADS=$(CHECK_THREADS) RTL_FILES="$(RTL_FILES:%=$$dir/%)" \
	    > $$dir/synth.log 2>&1 || { tail -20 $$dir/synth.log; exit 1; }; \
	  cp $(MUTANT_DIR)/in/ref.v $(MUTANT_DIR)/in/ref.v.boxes $(CELL_LIB) $(MACRO_LIBS) $$dir/in/; \
	  cp $$dir/build/synth/netlist.v $$dir/in/mutant.v; cp -r $$dir/build/synth/stages $$dir/in/stages; \
	  sed -e 's#in/placed.v#in/mutant.v#' -e 's/^threads: .*/threads: $(CHECK_THREADS)/' \
	    -e 's/^budget_wall_s: .*/budget_wall_s: $(MUTANT_BUDGET)/' tools/eqcheck.yaml > $$dir/job.yaml; \
	  (cd $$dir && $(EQCHECK) --config job.yaml > run.log 2>&1); status=$$?; \
	  echo "$$name: $$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $$dir/run.log || echo "no verdict, exit $$status")"; \
	  test $$status -eq 0 || failed=1; \
	done; test $$failed -eq 0

# the testbench in the simulator, as a project check with the cycle model's probe bound in, in four states
# $(1) top, $(2) files and plusargs
bench_sim = timeout 120 $(SIM) sim --top $(1) --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(DEFINES:%=-D%) $(2)

# equivalence of the RTL at the design file's lane count with the released four-lane RTL (release 1.3; rtl/ of
# RELEASED_RTL), with the two SRAM wrappers as black boxes on both sides: a black box's clock pin can't be proved
# against a gated copy of its clock, so the wrappers' inside is left to the bench, the cycle check and the mutants of
# the port gates. The job takes clock gates as enables, and every compare point has to be proved.
# The released copy takes RELEASED_REPAIRS first, the later repairs of the egress status write and of the strobe
# flush, written against release 1.3.
RELEASED_RTL := b46a561
RELEASED_REPAIRS := tests/equivalence/released_repairs.patch
RELEASE_EQUIVALENCE := $(BLD)/release_equivalence/pass
RELEASE_EQ_DIR = $(shell realpath -m $(BLD))/release_equivalence
.PHONY: release-equivalence
release-equivalence: $(RELEASE_EQUIVALENCE)
$(BLD)/release_equivalence.md5: $(RTL_FILES) $(RELEASED_REPAIRS) tools/synth.tcl tools/eqcheck_release.yaml \
  tools/eq_points.py $(MACRO_LIBS) $(SDC_FILES) FORCE
	$(call stamp,$(RTL_FILES) $(CELL_LIB) $(DONT_USE) $(DEFINES) $(RELEASED_RTL))
$(RELEASE_EQUIVALENCE): $(BLD)/release_equivalence.md5
	rm -rf $(RELEASE_EQ_DIR); mkdir -p $(RELEASE_EQ_DIR)/in $(RELEASE_EQ_DIR)/golden $(RELEASE_EQ_DIR)/synth
	git archive $(RELEASED_RTL) rtl | tar -x -C $(RELEASE_EQ_DIR)/golden
	patch -p1 --batch --forward -d $(RELEASE_EQ_DIR)/golden < $(RELEASED_REPAIRS)
	$(SYNTH) ref --top $(DESIGN) $(DEFINES:%=-D %) --threads $(THREADS) --lib $(CELL_LIB) $(MACRO_LIBS:%=--lib %) \
	  --blackbox sram_bank --blackbox sram_ct -o $(RELEASE_EQ_DIR)/in/golden.v $(RELEASE_EQ_DIR)/golden/rtl/*.sv \
	  > $(RELEASE_EQ_DIR)/golden.log 2>&1 || { tail -20 $(RELEASE_EQ_DIR)/golden.log; exit 1; }
	SYNTH_DIR=$(RELEASE_EQ_DIR)/synth THREADS=$(THREADS) DESIGN=$(DESIGN) DEFINES="$(DEFINES)" RTL_FILES="$(RTL_FILES)" FLOW_SDC=$(SYNTH_SDC) \
	  SYNTH_OPTIONS="$(SYNTH_OPTIONS)" READ_OPTIONS="-blackbox sram_bank -blackbox sram_ct" SLOW_LIB=$(CELL_LIB) \
	  MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) DONT_USE="$(DONT_USE)" \
	  $(synthesize) > $(RELEASE_EQ_DIR)/synth.log 2>&1 || { tail -20 $(RELEASE_EQ_DIR)/synth.log; exit 1; }
	cp $(RELEASE_EQ_DIR)/synth/netlist.v $(RELEASE_EQ_DIR)/in/netlist.v
	cp -r $(RELEASE_EQ_DIR)/synth/stages $(RELEASE_EQ_DIR)/in/stages
	cp $(CELL_LIB) $(MACRO_LIBS) $(RELEASE_EQ_DIR)/in/
	cp tools/eqcheck_release.yaml $(RELEASE_EQ_DIR)/job.yaml
	cd $(RELEASE_EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; test $$status -eq 0
	python3 tools/eq_points.py $(RELEASE_EQ_DIR)/report.json > $(RELEASE_EQ_DIR)/points.txt; status=$$?; \
	  cat $(RELEASE_EQ_DIR)/points.txt; test $$status -eq 0
	touch $@
