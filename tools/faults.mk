# damage to the final database, for the fault runs of sign-off, which plant it in a copy of the build
.PHONY: fault-clock-leaf

# The database is written beside the final one and renamed over it, so that a linked file is never
# written through.
fault-clock-leaf:
	@mkdir -p $(BUILD)/faults
	ALIC_IN=$(FINAL).odb ALIC_OUT=$(BUILD)/faults/clock_leaf.odb $(LAYPNR) -log $(BUILD)/faults/clock_leaf.log \
	  tools/faults/clock_leaf_delay.tcl > /dev/null || { tail -20 $(BUILD)/faults/clock_leaf.log; exit 1; }
	mv $(BUILD)/faults/clock_leaf.odb $(FINAL).odb
	@grep 'clock leaf delay' $(BUILD)/faults/clock_leaf.log
