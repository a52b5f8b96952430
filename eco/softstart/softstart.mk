# SOFT START ECO
# The release 1.1 RTL and bench stay frozen in rtl/ and tb/. The soft start is a patch over a copy of them, and
# every soft-start target reads that copy.
SOFTSTART_BUILD ?= build/softstart
SOFTSTART_SRC := $(SOFTSTART_BUILD)/src
SOFTSTART_PATCHES := eco/softstart/rtl.patch eco/softstart/tb.patch eco/softstart/scripts.patch
SOFTSTART_CONFIG := signoff/karibib_softstart.toml

.PHONY: softstart-src softstart-bench

# Patches apply exactly or not at all: fuzz or offset means the frozen files moved under them.
$(SOFTSTART_SRC)/.applied: $(RTL) $(wildcard tb/*.sv tb/models/*.v) scripts/power_harness.sv $(SOFTSTART_PATCHES)
	rm -rf $(SOFTSTART_SRC)
	mkdir -p $(SOFTSTART_SRC)/scripts
	cp -r rtl tb $(SOFTSTART_SRC)/
	cp scripts/power_harness.sv $(SOFTSTART_SRC)/scripts/
	for patch_file in $(SOFTSTART_PATCHES); do \
		[ -s $$patch_file ] || continue; \
		patch -d $(SOFTSTART_SRC) -p1 -F0 -N --no-backup-if-mismatch < $$patch_file > $(SOFTSTART_SRC)/patch.log 2>&1 \
			|| { cat $(SOFTSTART_SRC)/patch.log; exit 1; }; \
		if grep -q 'offset\|fuzz' $(SOFTSTART_SRC)/patch.log; then cat $(SOFTSTART_SRC)/patch.log; exit 1; fi; \
	done
	touch $@

softstart-src: $(SOFTSTART_SRC)/.applied

softstart-bench: softstart-src
	mkdir -p build/signoff
	signoff run $(SOFTSTART_CONFIG) --only lock,design,bench --out build/signoff/softstart_bench

# Every patched RTL file, the new ones included, for the synthesis of the copy.
SOFTSTART_RTL := $(addprefix $(SOFTSTART_SRC)/,$(RTL) rtl/lane_join.v)
SOFTSTART_FLOW ?= $(SOFTSTART_BUILD)/flow
