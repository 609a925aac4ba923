.PHONY: test
test:
	bash scripts/ci_steps.sh
