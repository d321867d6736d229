# release 1.4: release 1.1's patched copy with the status write change on top
STATUS_WRITE_SOURCE := $(STATUS_SOURCE)
STATUS_WRITE_BASE_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
STATUS_WRITE_MODEL_PATCHES := eco/status_write/model.patch eco/status_write/tb.patch
STATUS_WRITE_PATCHES := $(STATUS_WRITE_BASE_PATCHES) eco/status_write/rtl.patch $(STATUS_WRITE_MODEL_PATCHES)

# The bench reads the committed scripts in tests/cases, so the patched model must
# write the same ones.
.PHONY: status-write-source
status-write-source:
	rm -rf $(STATUS_WRITE_SOURCE) && mkdir -p $(STATUS_WRITE_SOURCE)
	cp -r rtl tb model tests $(STATUS_WRITE_SOURCE)/
	for fix in $(STATUS_WRITE_PATCHES); do patch -s -d $(STATUS_WRITE_SOURCE) -p1 < $$fix; done
	python3 $(STATUS_WRITE_SOURCE)/model/rpr_fsu_model.py --self-test
	python3 $(STATUS_WRITE_SOURCE)/model/make_cases.py > /dev/null
	diff -r tests/cases $(STATUS_WRITE_SOURCE)/tests/cases > /dev/null || { echo "the patched model changes the scripts in tests/cases" >&2; exit 1; }
	@echo "patched copy in $(STATUS_WRITE_SOURCE): $(STATUS_WRITE_PATCHES)"

# function checks of release 1.4's configuration on the patched copy
.PHONY: status-write-bench
status-write-bench: status-write-source
	signoff run signoff/rpr_fsu_status_write.toml --only $(SIGNOFF_FUNCTION) -j 4 \
	  --out build/signoff_status_write_bench

# the status write check on release 1.3's RTL and on the patched copy
STATUS_WRITE_TERM_DIR := $(ROOT)/build/status_write_term_case
STATUS_WRITE_TERM_RELEASE := $(STATUS_WRITE_TERM_DIR)/release
STATUS_WRITE_TERM_PATCHED := $(STATUS_WRITE_TERM_DIR)/patched

.PHONY: status-write-term-case
status-write-term-case: status-write-source
	rm -rf $(STATUS_WRITE_TERM_DIR)
	$(MAKE) --no-print-directory -j 2 $(STATUS_WRITE_TERM_RELEASE)/obj/bench $(STATUS_WRITE_TERM_PATCHED)/obj/bench
	cd $(STATUS_WRITE_TERM_RELEASE) && obj/bench +test=config_meet +period_ns=7.5 > config_meet.log 2>&1 || true
	! grep -q "^BENCH PASS" $(STATUS_WRITE_TERM_RELEASE)/config_meet.log
	grep -qE "^BENCH FAIL .*: write to status answered with status 0, expected 1 \(refused\)" \
	  $(STATUS_WRITE_TERM_RELEASE)/config_meet.log
	@echo "status write check fails on the release 1.3 RTL, which answers the write as done"
	cd $(STATUS_WRITE_SOURCE) && $(STATUS_WRITE_TERM_PATCHED)/obj/bench +test=config_meet +period_ns=7.5 \
	  > $(STATUS_WRITE_TERM_PATCHED)/config_meet.log 2>&1
	grep -q "^BENCH PASS" $(STATUS_WRITE_TERM_PATCHED)/config_meet.log
	! grep -q "BENCH FAIL" $(STATUS_WRITE_TERM_PATCHED)/config_meet.log
	@echo "status write check passes on the patched copy"

# release 1.3's RTL (release 1.1's patched copy) with release 1.4's model and bench
$(STATUS_WRITE_TERM_RELEASE)/obj/bench:
	mkdir -p $(STATUS_WRITE_TERM_RELEASE)
	cp -r rtl tb model tests $(STATUS_WRITE_TERM_RELEASE)/
	for fix in $(STATUS_WRITE_BASE_PATCHES) $(STATUS_WRITE_MODEL_PATCHES); do \
	  patch -s -d $(STATUS_WRITE_TERM_RELEASE) -p1 < $$fix; done
	$(call eco_term_build,$(STATUS_WRITE_TERM_RELEASE),$(STATUS_WRITE_TERM_RELEASE))

$(STATUS_WRITE_TERM_PATCHED)/obj/bench:
	mkdir -p $(STATUS_WRITE_TERM_PATCHED)
	$(call eco_term_build,$(STATUS_WRITE_SOURCE),$(STATUS_WRITE_TERM_PATCHED))
