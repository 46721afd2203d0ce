BUILD ?= build
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all check ci signoff signoff-port signoff-plane bench-signoff early clean

all: ci

include tools/tools.mk
include $(wildcard mk/*.mk)

# sign-off of the testbench and sources, as CI runs it
bench-signoff:
	$(SIGNOFF) run signoff/chp_port.toml --only lock,design,bench --out $(BUILD)/signoff/chp_port.bench
	$(SIGNOFF) run signoff/chp_plane.toml --only lock,design,bench --out $(BUILD)/signoff/chp_plane.bench

# whole sign-off, one level at a time, partition first
signoff-port:
	$(SIGNOFF) run signoff/chp_port.toml -j $(JOBS)

signoff-plane:
	$(SIGNOFF) run signoff/chp_plane.toml -j $(JOBS)

signoff: signoff-port signoff-plane

clean:
	rm -rf $(BUILD)/*
