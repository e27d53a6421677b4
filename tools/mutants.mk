# answers to the mutants that the sign-off draw leaves alive: a unit test that kills each of UNIT_MUTANTS, an
# equivalence proof of the RTL against each of PROVED_MUTANTS, and a model-checking proof for each of
# MODEL_MUTANTS, all made from tests/mutants/mutant_N.patch. The patch of a mutant that stays open is kept, so
# that build/mutants/RELEASE/N/proof.done tries it again. Each release's answers are made on its own RTL.
MUTANT_DIR := $(BUILD)/mutants/$(RELEASE)
MUTANT_ROOT := $(shell realpath -m $(BUILD))/mutants/$(RELEASE)
UNIT_MUTANTS := 13 91
PROVED_MUTANTS := 14
MODEL_MUTANTS := 94 97 101
SOLVE_TEST := tests/mutants/tb_engine_solve.sv

.PHONY: mutants mutant-units mutant-proofs
mutants: mutant-units mutant-proofs

# mutated copy of the RTL
$(MUTANT_DIR)/%/rtl.done: tests/mutants/mutant_%.patch $(RELEASE_SOURCES) $(RTL_LIST) $(RTL_FILES)
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*
	cp -r $(RTL_DIR) $(MUTANT_DIR)/$*/rtl
	patch -s -d $(MUTANT_DIR)/$* -p1 < $<
	sed -e 's@^\([[:space:]]*\)rtl/@\1$(MUTANT_DIR)/$*/rtl/@' $(RTL_DIR)/alic.f > $(MUTANT_DIR)/$*/alic.f
	@touch $@

# The unit test must pass on the RTL and fail with its own error message on each mutant.
mutant-units: $(foreach number,$(UNIT_MUTANTS),$(MUTANT_DIR)/$(number)/rtl.done)
	poppy sim $(SOLVE_TEST) rtl/alic_engine_solve.sv --top tb_engine_solve --seed 1
	@for number in $(UNIT_MUTANTS); do \
	  poppy sim $(SOLVE_TEST) $(MUTANT_DIR)/$$number/rtl/alic_engine_solve.sv --top tb_engine_solve --seed 1 \
	    > $(MUTANT_DIR)/$$number/unit.log 2>&1 && { echo "FAIL mutant $$number: the unit test passes on it"; exit 1; }; \
	  grep -q '^ERROR ' $(MUTANT_DIR)/$$number/unit.log \
	    || { tail -5 $(MUTANT_DIR)/$$number/unit.log; echo "FAIL mutant $$number: the unit test did not run"; exit 1; }; \
	  echo "mutant $$number: killed, $$(grep -m1 '^ERROR ' $(MUTANT_DIR)/$$number/unit.log)"; \
	done

# Each mutated RTL is synthesized and proved against a reference of the RTL as it stands, in the same job as
# the synthesis check. Only exit 0 is a proof; a time-out or a difference leaves the mutant a survivor.
mutant-proofs: $(foreach number,$(PROVED_MUTANTS),$(MUTANT_DIR)/$(number)/proof.done) \
  $(foreach number,$(MODEL_MUTANTS),$(MUTANT_DIR)/$(number)/model.done)

$(MUTANT_DIR)/%/proof.done: $(MUTANT_DIR)/%/rtl.done tools/synth.tcl tools/eqcheck/alic.yaml.in tools/eqcheck/drop_ports.py
	rm -rf $(MUTANT_DIR)/$*/synth $(MUTANT_ROOT)/$*/job
	mkdir -p $(MUTANT_DIR)/$*/synth $(MUTANT_ROOT)/$*/job/in
	ALIC_FILELIST=$(MUTANT_DIR)/$*/alic.f ALIC_SYNTH_DIR=$(MUTANT_DIR)/$*/synth ALIC_THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl > $(MUTANT_DIR)/$*/synth/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/synth/synth.log; exit 1; }
	$(GATESYN) ref --top alic $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(MUTANT_ROOT)/$*/job/in/findings.txt -o $(MUTANT_ROOT)/$*/job/in/alic_ref.v -f $(RELEASE_LIST) \
	  > $(MUTANT_ROOT)/$*/job/ref.log 2>&1
	python3 tools/eqcheck/drop_ports.py $(MUTANT_DIR)/$*/synth/alic.v $(MUTANT_ROOT)/$*/job/in/alic_net.v alic scan_out
	cp -r $(MUTANT_DIR)/$*/synth/stages $(MUTANT_ROOT)/$*/job/in/stages
	sed -e "s#@LIBERTY@#$(EQ_LIBS)#" -e "s/@IGNORED@/$(EQ_IGNORED)/" \
	  -e "s/@THREADS@/$(THREADS)/" tools/eqcheck/alic.yaml.in > $(MUTANT_ROOT)/$*/job/job.yaml
	cd $(MUTANT_ROOT)/$*/job && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -3 run.log; echo "FAIL mutant $*: not proved equivalent"; exit 1; }
	@echo "mutant $*: $$(grep Verdict $(MUTANT_ROOT)/$*/job/run.log)"
	@touch $@

# The equivalence job compares clock cells and macros at their pins, so it reports a difference for a mutant
# that changes only the width of a clock pulse (97) or a macro read that nothing uses (101), and it runs out of
# time on 94. The open model checker proves these instead. 97 and 101 run on a miter of the original module and
# the mutated one that asserts equal outputs at every step. 94 runs on the RTL engine alone with flags that
# follow where the mutant's entry registers differ, so its rule first checks that the patch made that change.
MODEL_SECONDS ?= 600

MODEL_97_MODULE := alic_occ
MODEL_97_MITER := occ_miter
MODEL_97_FILES := rtl/alic_sync.sv rtl/alic_clock_gate.sv rtl/alic_clock_mux.sv rtl/alic_occ.sv \
  tb/cells/ICGx2_ASAP7_75t_SL.sv tb/cells/AO22x2_ASAP7_75t_SL.sv

# each macro is cut down to bit 0 of its words
MODEL_101_MODULE := alic_fifo
MODEL_101_MITER := fifo_miter
MODEL_101_FILES := rtl/alic_sync.sv rtl/alic_reset_sync.sv rtl/alic_ram_fifo.sv rtl/alic_fifo.sv \
  tests/mutants/regfile_lane.sv tb/cells/AO22x1_ASAP7_75t_R.sv

# abc pdr proves 94 in under a minute. On a failure the witness converter stops with an error, so the run
# ends in ERROR (rc 16) after the line "returned FAIL" and leaves no trace.
MODEL_94_MODULE := alic_engine
MODEL_94_MITER := engine_entries
MODEL_94_LINE := engine_data <= cap_rd & 1.b1;
MODEL_94_FILES := rtl/alic_sync.sv rtl/alic_clock_gate.sv rtl/alic_corr_update.sv rtl/alic_engine_multiplier.sv \
  rtl/alic_engine_gradient.sv rtl/alic_engine_solve.sv rtl/alic_engine.sv tb/cells/ICGx2_ASAP7_75t_SL.sv

# $(call model_check,NUMBER)
define model_check
$(MUTANT_DIR)/$(1)/model.done: $(MUTANT_DIR)/$(1)/rtl.done $(MODEL_$(1)_FILES) tests/mutants/$(MODEL_$(1)_MITER).sv \
  tests/mutants/$(MODEL_$(1)_MITER).sby
	rm -rf $(MUTANT_DIR)/$(1)/model
	mkdir -p $(MUTANT_DIR)/$(1)/model/files
	$(if $(MODEL_$(1)_LINE),grep -q '^ *$(MODEL_$(1)_LINE)$$$$' $(MUTANT_DIR)/$(1)/rtl/$(MODEL_$(1)_MODULE).sv \
	  || { echo "FAIL mutant $(1): the patch does not make the change that the proof follows"; exit 1; })
	cp $(MODEL_$(1)_FILES) tests/mutants/$(MODEL_$(1)_MITER).sv tests/mutants/$(MODEL_$(1)_MITER).sby \
	  $(MUTANT_DIR)/$(1)/model/files/
	sed -e 's/^module $(MODEL_$(1)_MODULE)\b/module $(MODEL_$(1)_MODULE)_mutant/' $(MUTANT_DIR)/$(1)/rtl/$(MODEL_$(1)_MODULE).sv \
	  > $(MUTANT_DIR)/$(1)/model/files/$(MODEL_$(1)_MODULE)_mutant.sv
	cd $(MUTANT_DIR)/$(1)/model/files && timeout $(MODEL_SECONDS) sby -f -d ../proof $(MODEL_$(1)_MITER).sby \
	  > ../proof.log 2>&1 || { tail -5 ../proof.log; echo "FAIL mutant $(1): not proved"; exit 1; }
	@echo "mutant $(1): $$$$(grep -m1 'DONE' $(MUTANT_DIR)/$(1)/model/proof.log)"
	@touch $$@
endef

$(foreach number,$(MODEL_MUTANTS),$(eval $(call model_check,$(number))))
