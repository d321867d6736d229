# stage inputs of the signed-off releases against their committed stamps
RELEASE_STAMPS := runs/stamps
RELEASE_STAMP_VARIANTS := base hop_mismatch planned status_write grade150

# The stamps hold the Makefile's default settings (8 threads), so the check reads the
# Makefile without this make's command-line variables.
RELEASE_INPUTS = python3 scripts/stage_inputs.py --build $(ROOT)/build --recorded-databases --default-settings

.PHONY: stage-inputs-releases stage-inputs-releases-case
stage-inputs-releases: eco-source status-write-source grade150-source
	status=0; for variant in $(RELEASE_STAMP_VARIANTS); do \
	  $(RELEASE_INPUTS) --all-stages --variant $$variant --stamps $(RELEASE_STAMPS)/$$variant || status=1; \
	done; exit $$status

# release 1.1.1's ECO stamp with a script's hash changed, then with the path of its
# input database changed
RELEASE_CASE := $(STAGE_DIR)/case_release_stamps

stage-inputs-releases-case:
	rm -rf $(RELEASE_CASE) && mkdir -p $(RELEASE_CASE)/script $(RELEASE_CASE)/database
	sed '/  flow\/hop_mismatch_eco.tcl$$/s/^[0-9a-f]\{8\}/00000000/' $(RELEASE_STAMPS)/hop_mismatch/6_1_eco.stamp \
	  > $(RELEASE_CASE)/script/6_1_eco.stamp
	sed '/build\/flow\/base\/6_final.odb$$/s/6_final.odb$$/5_3_clock.odb/' $(RELEASE_STAMPS)/hop_mismatch/6_1_eco.stamp \
	  > $(RELEASE_CASE)/database/6_1_eco.stamp
	for kind in script database; do \
	  ! $(RELEASE_INPUTS) --variant hop_mismatch --stamps $(RELEASE_CASE)/$$kind > $(RELEASE_CASE)/$$kind.log 2>&1 \
	    || { cat $(RELEASE_CASE)/$$kind.log; exit 1; }; \
	done
	grep -q "^DIFFERENT hop_mismatch 6_1_eco: line 7: '00000000" $(RELEASE_CASE)/script.log
	grep -q "^DIFFERENT hop_mismatch 6_1_eco: line 2: .*5_3_clock.odb' against .*(not in the stamp)  .*6_final.odb'" \
	  $(RELEASE_CASE)/database.log
	@echo "release stage input check fails on the changed script and on the moved database"
