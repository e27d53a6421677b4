# answers to the mutants that the sign-off draw leaves alive: a unit test that kills each of UNIT_MUTANTS, the
# FIFO counter test that kills each of COUNTER_MUTANTS, the memory clock gate simulation that kills each of
# GATE_MUTANTS, an equivalence proof of the RTL against each of PROVED_MUTANTS, and a model-checking proof for
# each of MODEL_MUTANTS, all made from the mutant's patch in tests/mutants/. The patch of a mutant that stays
# open is kept, so that build/mutants/RELEASE/N/proof.done tries it again. Each release's answers are made on its
# own RTL.
MUTANT_DIR := $(BUILD)/mutants/$(RELEASE)
MUTANT_ROOT := $(shell realpath -m $(BUILD))/mutants/$(RELEASE)
MODEL_MUTANTS := 94 97 101
SOLVE_TEST := tests/mutants/tb_engine_solve.sv
COUNTER_TEST := tests/mutants/tb_fifo_counters.sv

# The draw numbers the mutants of each RTL anew. The memory clock gates of release 1.2 bring in mutant 9, and
# the survivors 13 and 14 of the earlier draws come as 14 and 15, so those two take the earlier patches. The
# revision cells of release 1.3 change no mutant of the draw, which is that of release 1.2.
MUTANT_DRAW_1.3-base := 1.2
MUTANT_DRAW_1.3 := 1.2
MUTANT_DRAW_1.5 := 1.2
DRAW = $(or $(MUTANT_DRAW_$(RELEASE)),$(RELEASE))
UNIT_MUTANTS_1.0 := 13 91
UNIT_MUTANTS_1.1 := 13 91
UNIT_MUTANTS_1.2 := 14 91
UNIT_MUTANTS = $(UNIT_MUTANTS_$(DRAW))
PROVED_MUTANTS_1.0 := 14
PROVED_MUTANTS_1.1 := 14
PROVED_MUTANTS_1.2 := 15
PROVED_MUTANTS = $(PROVED_MUTANTS_$(DRAW))
GATE_MUTANTS_1.2 := 9
GATE_MUTANTS = $(GATE_MUTANTS_$(DRAW))
MUTANT_PATCH_1.2_14 := tests/mutants/mutant_13.patch
MUTANT_PATCH_1.2_15 := tests/mutants/mutant_14.patch

# Release 1.4's draw, on release 1.3's RTL with the new version byte, leaves the seven survivors of release 1.2's
# under the same numbers, and 105 (bit 1 of the overflow counter stuck at 0), which the bench's overflow run no
# longer catches at the grade's clocks.
UNIT_MUTANTS_1.4 := 14 91
COUNTER_MUTANTS_1.4 := 105
COUNTER_MUTANTS = $(COUNTER_MUTANTS_$(DRAW))
PROVED_MUTANTS_1.4 := 15
GATE_MUTANTS_1.4 := 9
MUTANT_PATCH_1.4_14 := tests/mutants/mutant_13.patch
MUTANT_PATCH_1.4_15 := tests/mutants/mutant_14.patch

# Release 1.6's draw, on the merged weight memory, leaves the survivors of release 1.2's draw under the same numbers
# but for 9: its 9 is an OCC gate enable, which the occ run catches, and no mutant of the merged gate is drawn. The
# merged gate held open is still killed by the gate simulation, so that the simulation is seen to reach that pin.
UNIT_MUTANTS_1.6 := 14 91
PROVED_MUTANTS_1.6 := 15
GATE_MUTANTS_1.6 := merged_gate
MUTANT_PATCH_1.6_14 := tests/mutants/mutant_13.patch
MUTANT_PATCH_1.6_15 := tests/mutants/mutant_14.patch

# Release 1.7's draw, on the repaired RTL, leaves the six survivors of release 1.6's draw. Its OCC changes bring
# no mutant of the gate enable into the draw, so the engine and filter survivors come as 13 and 14, as in release
# 1.0's, with the same patches.
UNIT_MUTANTS_1.7 := 13 91
PROVED_MUTANTS_1.7 := 14
GATE_MUTANTS_1.7 := merged_gate

mutant_patch = $(or $(MUTANT_PATCH_$(DRAW)_$(1)),tests/mutants/mutant_$(1).patch)

.PHONY: mutants mutant-units mutant-counters mutant-gates mutant-proofs
mutants: mutant-units mutant-gates mutant-proofs
ifneq ($(COUNTER_MUTANTS),)
mutants: mutant-counters
endif

# mutated copy of the RTL
define mutant_copy
$(MUTANT_DIR)/$(1)/rtl.done: $(call mutant_patch,$(1)) $(RELEASE_SOURCES) $(RTL_LIST) $(RTL_FILES)
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)
	cp -r $(RTL_DIR) $(MUTANT_DIR)/$(1)/rtl
	patch -s -d $(MUTANT_DIR)/$(1) -p1 < $(call mutant_patch,$(1))
	sed -e 's@^\([[:space:]]*\)rtl/@\1$(MUTANT_DIR)/$(1)/rtl/@' $(RTL_DIR)/alic.f > $(MUTANT_DIR)/$(1)/alic.f
	@touch $$@
endef

$(foreach number,$(sort $(UNIT_MUTANTS) $(COUNTER_MUTANTS) $(GATE_MUTANTS) $(PROVED_MUTANTS) $(MODEL_MUTANTS)),\
  $(eval $(call mutant_copy,$(number))))

# A unit test must pass on the RTL and fail with its own error message on each mutant.
# $(call unit_kills,MUTANTS,LOG,COMMAND), where COMMAND names the mutated RTL as $$rtl
define unit_kills
@for number in $(1); do \
  rtl=$(MUTANT_DIR)/$$number/rtl; \
  $(3) > $(MUTANT_DIR)/$$number/$(2) 2>&1 && { echo "FAIL mutant $$number: the unit test passes on it"; exit 1; }; \
  grep -q '^ERROR ' $(MUTANT_DIR)/$$number/$(2) \
    || { tail -5 $(MUTANT_DIR)/$$number/$(2); echo "FAIL mutant $$number: the unit test did not run"; exit 1; }; \
  echo "mutant $$number: killed, $$(grep -m1 '^ERROR ' $(MUTANT_DIR)/$$number/$(2))"; \
done
endef

mutant-units: $(foreach number,$(UNIT_MUTANTS),$(MUTANT_DIR)/$(number)/rtl.done)
	poppy sim $(SOLVE_TEST) rtl/alic_engine_solve.sv --top tb_engine_solve --seed 1
	$(call unit_kills,$(UNIT_MUTANTS),unit.log,poppy sim $(SOLVE_TEST) $$rtl/alic_engine_solve.sv --top tb_engine_solve --seed 1)

# The FIFO runs with the release's macro model and the bench's cell models.
counter_test = poppy sim $(COUNTER_TEST) $(addprefix $(1)/,alic_sync.sv alic_reset_sync.sv alic_clock_gate.sv \
  alic_ram_fifo.sv alic_fifo.sv models/fakeregfile_64x64.sv) \
  $(addprefix $(RTL_DIR)/../tb/cells/,AO22x1_ASAP7_75t_R.sv ICGx2_ASAP7_75t_SL.sv) --top tb_fifo_counters --seed 1

mutant-counters: $(foreach number,$(COUNTER_MUTANTS),$(MUTANT_DIR)/$(number)/rtl.done)
	$(call counter_test,$(RTL_DIR))
	$(call unit_kills,$(COUNTER_MUTANTS),counters.log,$(call counter_test,$$rtl))

# The gate simulation must pass on the RTL, which the own checks run, and fail on each mutant.
mutant-gates: $(foreach number,$(GATE_MUTANTS),$(MUTANT_DIR)/$(number)/rtl.done)
	@for number in $(GATE_MUTANTS); do \
	  $(MAKE) --no-print-directory gate-sim RTL_DIR=$(MUTANT_DIR)/$$number/rtl GATE_TB_DIR=$(RTL_DIR)/../tb \
	    > $(MUTANT_DIR)/$$number/gates.log 2>&1 && { echo "FAIL mutant $$number: the gate simulation passes on it"; exit 1; }; \
	  grep -q 'GATE SIM FAIL' $(MUTANT_DIR)/$$number/gates.log \
	    || { tail -5 $(MUTANT_DIR)/$$number/gates.log; echo "FAIL mutant $$number: the gate simulation did not run"; exit 1; }; \
	  echo "mutant $$number: killed, $$(grep -m1 'ERROR' $(MUTANT_DIR)/$$number/gates.log)"; \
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
# the release's own OCC, which release 1.7 holds at rest while scan_en is seen high
MODEL_97_FILES = $(RTL_DIR)/alic_sync.sv $(RTL_DIR)/alic_clock_gate.sv $(RTL_DIR)/alic_clock_mux.sv $(RTL_DIR)/alic_occ.sv \
  tb/cells/ICGx2_ASAP7_75t_SL.sv tb/cells/AO22x2_ASAP7_75t_SL.sv

# each macro is cut down to bit 0 of its words
MODEL_101_MODULE := alic_fifo
MODEL_101_MITER := fifo_miter
# The release's own FIFO and wrapper are read, and from release 1.2 the miter passes scan_en to both copies.
MODEL_101_FILES = $(RTL_DIR)/alic_sync.sv $(RTL_DIR)/alic_reset_sync.sv $(RTL_DIR)/alic_clock_gate.sv \
  $(RTL_DIR)/alic_ram_fifo.sv $(RTL_DIR)/alic_fifo.sv tests/mutants/regfile_lane.sv tb/cells/AO22x1_ASAP7_75t_R.sv \
  tb/cells/ICGx2_ASAP7_75t_SL.sv
MODEL_101_DEFINES_1.2 := -DMEMORY_CLOCK_GATES
MODEL_101_DEFINES_1.4 := -DMEMORY_CLOCK_GATES
MODEL_101_DEFINES_1.6 := -DMEMORY_CLOCK_GATES
MODEL_101_DEFINES_1.7 := -DMEMORY_CLOCK_GATES
MODEL_101_DEFINES = $(MODEL_101_DEFINES_$(DRAW))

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
	sed -i -e 's/@DEFINES@/$(MODEL_$(1)_DEFINES)/' $(MUTANT_DIR)/$(1)/model/files/$(MODEL_$(1)_MITER).sby
	sed -e 's/^module $(MODEL_$(1)_MODULE)\b/module $(MODEL_$(1)_MODULE)_mutant/' $(MUTANT_DIR)/$(1)/rtl/$(MODEL_$(1)_MODULE).sv \
	  > $(MUTANT_DIR)/$(1)/model/files/$(MODEL_$(1)_MODULE)_mutant.sv
	cd $(MUTANT_DIR)/$(1)/model/files && timeout $(MODEL_SECONDS) sby -f -d ../proof $(MODEL_$(1)_MITER).sby \
	  > ../proof.log 2>&1 || { tail -5 ../proof.log; echo "FAIL mutant $(1): not proved"; exit 1; }
	@echo "mutant $(1): $$$$(grep -m1 'DONE' $(MUTANT_DIR)/$(1)/model/proof.log)"
	@touch $$@
endef

$(foreach number,$(MODEL_MUTANTS),$(eval $(call model_check,$(number))))
