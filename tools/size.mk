# synthesized size at each array width, for the size section of the plan
SIZE_DIR := $(BUILD)/size
SIZE_TAPS := 1 2 3

.PHONY: size
size: $(foreach taps,$(SIZE_TAPS),$(SIZE_DIR)/taps$(taps)/alic.v)
	@printf "%-5s %8s %10s %12s\n" TAPS cells registers "area (um2)"
	@for taps in $(SIZE_TAPS); do \
	  sed -n "s/.*FLOW-040\] \([0-9]*\) cells, \([0-9]*\) of them registers, area \([0-9.]*\);.*/$$taps \1 \2 \3/p" \
	    $(SIZE_DIR)/taps$$taps/synth.log | awk '{printf "%-5s %8s %10s %12s\n", $$1, $$2, $$3, $$4}'; \
	done

$(SIZE_DIR)/taps%/alic.v: $(STAMPS)/synth.sum
	@mkdir -p $(SIZE_DIR)/taps$*
	ALIC_TAPS=$* ALIC_FILELIST=$(RTL_LIST) ALIC_SYNTH_DIR=$(SIZE_DIR)/taps$* ALIC_THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl > $(SIZE_DIR)/taps$*/synth.log 2>&1 || { tail -20 $(SIZE_DIR)/taps$*/synth.log; exit 1; }
