# Full rebuild and sign-off of both levels

# The slice is built, viewed and signed off first, since the top reads its
# views and its sign-off verdict. The project's own scripts follow. Every
# stage runs even when an earlier one fails, and the tally ends the run.
SIGNOFF_STAGES ?= flow-slice-views signoff-slice flow-top-final signoff-top \
  check-targets scan-shift flat-timing budget-table clock-skew level-figures short-edges bench-iverilog

signoff-slice:
	@echo "signoff: dcc_slice, full run"
	@signoff run signoff/dcc_slice.toml --out $(BUILD)/signoff/dcc_slice > $(BUILD)/signoff_dcc_slice.log 2>&1; \
	  code=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|ERROR)|^SIGNOFF' $(BUILD)/signoff_dcc_slice.log; test $$code -eq 0

signoff-top:
	@echo "signoff: phobos_dcc, full run"
	@signoff run signoff/phobos_dcc.toml --out $(BUILD)/signoff/phobos_dcc > $(BUILD)/signoff_phobos_dcc.log 2>&1; \
	  code=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|ERROR)|^SIGNOFF' $(BUILD)/signoff_phobos_dcc.log; test $$code -eq 0

signoff:
	@passed=0; failed=0; \
	for stage in $(SIGNOFF_STAGES); do \
	  echo "signoff: $$stage"; \
	  if $(MAKE) --no-print-directory $$stage; then \
	    passed=$$((passed + 1)); echo "signoff: $$stage passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$stage FAILED"; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff signoff-slice signoff-top
