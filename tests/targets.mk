# Checks of the targets that sign-off does not measure, included after tools/targets.mk

TARGET_LIMITS ?= scripts/targets.toml
TARGET_LINK_REPORT ?= build/signoff/rll_link/report.json
TARGET_TOP_REPORT ?= build/signoff/rll_top/report.json

# $(call check_targets,LIMITS,PARTITION REPORT,TOP REPORT)
check_targets = python3 scripts/check_targets.py --limits $(1) \
  --floorplan $(TARGET_FIGURES)/rll_link_scan.txt --placed-top $(TARGET_FIGURES)/rll_top_placed.txt \
  --final rll_link=$(TARGET_FIGURES)/rll_link_final.txt --final rll_top=$(TARGET_FIGURES)/rll_top_final.txt \
  --report rll_link=$(2) --report rll_top=$(3)

check-targets: target-figures
	@$(call check_targets,$(TARGET_LIMITS),$(TARGET_LINK_REPORT),$(TARGET_TOP_REPORT))

# The bad case allows 1% SLVT, which the partition exceeds, and gives two
# reports whose drops of 0.5% and 2.9% add up to more than 3%.
TARGET_BAD_DIR = $(TARGETS_DIR)/bad

check-targets-bad: target-figures
	@mkdir -p $(TARGET_BAD_DIR)
	@sed 's/^slvt_max_pct = .*/slvt_max_pct = 1.0/' $(TARGET_LIMITS) > $(TARGET_BAD_DIR)/targets.toml
	@$(call check_targets,$(TARGET_BAD_DIR)/targets.toml,tests/cases/ir_report_link.json,tests/cases/ir_report_top.json) \
	  > $(TARGET_BAD_DIR)/check.log; status=$$?; cat $(TARGET_BAD_DIR)/check.log; \
	  if [ $$status -ne 1 ]; then echo "check-targets-bad: the check passed a bad case"; exit 1; fi; \
	  grep -q '^rll_link SLVT share .* FAIL' $(TARGET_BAD_DIR)/check.log \
	    || { echo "check-targets-bad: the check missed the partition's SLVT share"; exit 1; }; \
	  grep -q '^static drop, both levels .*0.50 + 2.90 = 3.40 % .* FAIL' $(TARGET_BAD_DIR)/check.log \
	    || { echo "check-targets-bad: the check missed the drop of both levels"; exit 1; }; \
	  echo "check-targets-bad: the check failed on the SLVT share and the drop, as it must"

.PHONY: check-targets check-targets-bad
