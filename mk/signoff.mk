# Sign-off of both levels from a clean checkout, with the project's own checks

SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-slice signoff-top signoff-own ir-sum ir-sum-case

signoff-slice: slice-final slice-gds slice-views
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/vrc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/vrc_slice.log 2>&1; \
	  status=$$?; tail -n 40 $(SIGNOFF_DIR)/vrc_slice.log; exit $$status

# The top's level check reads the slice's own run on the same layout, so
# make signoff runs the slice first
signoff-top: top-final top-gds
	signoff run signoff/vrc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/vrc_top.log 2>&1; \
	  status=$$?; tail -n 40 $(SIGNOFF_DIR)/vrc_top.log; exit $$status

# Drops of the two levels add, so their sum is held to the block's 2.5%
ir-sum:
	python3 scripts/check_ir_sum.py --slice $(SIGNOFF_DIR)/vrc_slice/report.json \
	  --top $(SIGNOFF_DIR)/vrc_top/report.json

ir-sum-case:
	if python3 scripts/check_ir_sum.py --slice tests/cases/ir_sum/slice_report.json \
	  --top tests/cases/ir_sum/top_report.json; then echo "ir-sum-case: passed a bad input"; exit 1; fi

test: ir-sum-case

# Each check runs whether or not one before it failed (make -k), and the
# target fails if any did
signoff-own: slice-final top-final
	status=0; \
	$(MAKE) -k SLICE_PLACED=$(BUILD)/vrc_slice/final.odb TOP_PLACED=$(BUILD)/vrc_top/final.odb \
	  scan-shift-slice scan-shift-top xcheck-top || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) -k CHECK_SLICE_STAGE=final CHECK_TOP_DB=$(BUILD)/vrc_top/final \
	  check-floorplan-slice check-vt-slice check-floorplan-top check-vt-top || status=1; \
	$(MAKE) fill-write-faults || status=1; \
	exit $$status

# Every step runs even when one before it fails, and the target fails if any
# did. The own checks read only the layouts, so they run beside the top's
# sign-off.
signoff:
	status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) top-final top-gds || status=1; \
	$(MAKE) -j 2 signoff-top signoff-own || status=1; \
	$(MAKE) ir-sum || status=1; \
	exit $$status
