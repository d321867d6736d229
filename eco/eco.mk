# release 1.1: a copy of the sources with the ECO's patches applied
ECO_SOURCE := $(ROOT)/build/eco_source
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for fix in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$fix; done
	@echo "patched copy in $(ECO_SOURCE): $(ECO_PATCHES)"

# the ECO configuration's function checks on the patched copy
ECO_SIGNOFF := signoff/rpr_fsu_hop_mismatch.toml

.PHONY: eco-bench
eco-bench: eco-source
	signoff run $(ECO_SIGNOFF) --only $(SIGNOFF_FUNCTION) -j $(NUM_CORES) --out build/signoff_eco_bench
