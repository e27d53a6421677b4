# final wire length by net class
WIRE_RELEASES ?= 1.3 1.5 1.6
WIRE_DEFS = $(foreach release,$(WIRE_RELEASES),$(FINAL_$(release)).def)
# a generated file that is committed
WIRE_RECORD ?= runs/wire_classes.rst

.PHONY: wire-classes
wire-classes: $(WIRE_RECORD)

$(WIRE_RECORD): scripts/wire_classes.py $(WIRE_DEFS)
	mkdir -p $(@D)
	python3 scripts/wire_classes.py $(WIRE_DEFS) --names $(WIRE_RELEASES) --lef-dir $(PLATFORM)/lef --rst $@
