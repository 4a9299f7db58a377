# Layout rule check
# The routed block is checked against the three layout rules (clock layers,
# cell padding, reserved met4 tracks). A failed check leaves its report as
# rule_check_failed.rpt, so that no later target takes it for a pass.

RULE_CHECK_DIR ?= $(FLOW_BUILD)/rule_check
RULE_CHECK_DB ?= $(FLOW_BUILD)/route/$(DESIGN_NAME).odb

.PHONY: check_rules check_rules_fails

rule_check_run = RULE_CHECK_DB=$(1) RULE_REPORT=$(2) $(PNR) scripts/check_rules.tcl > $(basename $(2)).log 2>&1

check_rules: $(RULE_CHECK_DIR)/rule_check.rpt

$(RULE_CHECK_DIR)/rule_check.rpt: $(RULE_CHECK_DB) scripts/check_rules.tcl
	mkdir -p $(@D)
	rm -f $@ $(@D)/rule_check.new $(@D)/rule_check_failed.rpt
	$(call rule_check_run,$<,$(@D)/rule_check.new); status=$$?; \
	if ! grep -q '^Result: ' $(@D)/rule_check.new 2> /dev/null; then \
	  tail -5 $(@D)/rule_check.log; echo "rule check did not finish (exit $$status)"; exit 1; \
	fi; \
	grep '^Rule [0-9] ' $(@D)/rule_check.new; \
	if [ $$status -ne 0 ] || ! grep -q '^Result: PASS$$' $(@D)/rule_check.new; then \
	  mv $(@D)/rule_check.new $(@D)/rule_check_failed.rpt; \
	  echo "rule check failed, report in $(@D)/rule_check_failed.rpt"; exit 1; \
	fi
	mv $(@D)/rule_check.new $@

# Refused bad copies
# Each copy of the block carries one planted fault of one rule. The check must
# fail that rule with more faults than on the block itself and leave the other
# two rules as they were. A missing database, a missing rule set-up and a
# damaged database must stop the check without a report, and an empty block
# must fail all three rules.
RULE_BAD_DIR = $(RULE_CHECK_DIR)/bad
RULE_FAULTS = clock:1 padding:2 tracks:3
rule_result = $$(awk -v rule=$(2) '$$1 == "Rule" && $$2 == rule {print $$3, $$4}' $(1))
rule_break = RULE_CHECK_DB=$(RULE_CHECK_DB) RULE_FAULT=$(1) BAD_DB=$(RULE_BAD_DIR)/$(1).odb \
  $(PNR) scripts/break_rules.tcl > $(RULE_BAD_DIR)/$(1).break.log 2>&1 \
  || { tail -5 $(RULE_BAD_DIR)/$(1).break.log; exit 1; }; grep '^planted' $(RULE_BAD_DIR)/$(1).break.log

check_rules_fails: $(RULE_CHECK_DB) scripts/check_rules.tcl scripts/break_rules.tcl
	rm -rf $(RULE_BAD_DIR)
	mkdir -p $(RULE_BAD_DIR)/no_rules
	$(call rule_check_run,$(RULE_CHECK_DB),$(RULE_BAD_DIR)/original.rpt) || true
	grep '^Rule [0-9] ' $(RULE_BAD_DIR)/original.rpt
	@for fault in $(RULE_FAULTS); do \
	  name=$${fault%:*}; broken=$${fault#*:}; \
	  $(call rule_break,$$name); \
	  if $(call rule_check_run,$(RULE_BAD_DIR)/$$name.odb,$(RULE_BAD_DIR)/$$name.rpt); then \
	    echo "rule check passed the $$name copy"; exit 1; \
	  fi; \
	  for rule in 1 2 3; do \
	    before="$(call rule_result,$(RULE_BAD_DIR)/original.rpt,$$rule)"; \
	    after="$(call rule_result,$(RULE_BAD_DIR)/$$name.rpt,$$rule)"; \
	    if [ $$rule = $$broken ]; then \
	      [ "$${after% *}" = FAIL ] && [ "$${after#* }" -gt "$${before#* }" ] \
	        || { echo "$$name copy: rule $$rule reads '$$after', on the block '$$before'"; exit 1; }; \
	      echo "$$name copy: rule $$rule FAIL with $${after#* } faults, $${before#* } on the block"; \
	    elif [ "$$after" != "$$before" ]; then \
	      echo "$$name copy: rule $$rule reads '$$after', on the block '$$before'"; exit 1; \
	    fi; \
	  done; \
	done
	@head -c 1000000 $(RULE_CHECK_DB) > $(RULE_BAD_DIR)/damaged.odb; \
	for case in missing damaged no_rules; do \
	  database=$(RULE_BAD_DIR)/$$case.odb; rules=$(RULE_DIR); \
	  if [ $$case = no_rules ]; then database=$(RULE_CHECK_DB); rules=$(RULE_BAD_DIR)/no_rules; fi; \
	  if RULE_DIR=$$rules $(call rule_check_run,$$database,$(RULE_BAD_DIR)/$$case.rpt); then \
	    echo "rule check passed with a $$case input"; exit 1; \
	  fi; \
	  [ ! -e $(RULE_BAD_DIR)/$$case.rpt ] || { echo "rule check wrote a report with a $$case input"; exit 1; }; \
	  echo "$$case input: $$(tail -1 $(RULE_BAD_DIR)/$$case.log)"; \
	done
	@$(call rule_break,empty); \
	if $(call rule_check_run,$(RULE_BAD_DIR)/empty.odb,$(RULE_BAD_DIR)/empty.rpt); then \
	  echo "rule check passed the empty block"; exit 1; \
	fi; \
	grep -x 'Result: FAIL (rule 1, 2, 3)' $(RULE_BAD_DIR)/empty.rpt \
	  || { echo "rule check did not fail every rule on the empty block"; exit 1; }
	@echo "rule check refused every bad copy"
