.PHONY: depth-runs depth-runs-cases

# the error and merge runs at depths 24, 32 and 48 (review rows R6 and R11)
depth-runs:
	BUILD=$(BUILD) scripts/depth_runs.sh

# a run that does not exist must fail
depth-runs-cases:
	@if BUILD=$(BUILD)/bad DEPTHS=32 TESTS=no_such_run scripts/depth_runs.sh; then \
	  echo "depth runs: a missing run passed"; exit 1; \
	else \
	  echo "depth runs: a missing run fails as expected"; \
	fi
