# Landing checks, run by .ci/run: the bench with coverage, mutants and the
# planted faults, the flow to placement with its own checks, and the early
# sign-off run on the placed database. The last line counts the three.

SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-early

ci:
	@passed=0; failed=0; \
	for step in ci-function ci-flow ci-early; do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run signoff/kinsale.toml --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/ci-function

ci-early: $(call stage_db,place)
	signoff run signoff/kinsale.toml --early $(call stage_db,place) --out $(SIGNOFF_OUT)/ci-early
