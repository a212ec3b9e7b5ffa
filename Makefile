# Ulysses-DIR build
BUILD ?= build
export BUILD

.PHONY: all model bench views signoff ci clean
all: views

include tools/tools.mk
include tools/sim.mk
include model/model.mk
include tb/bench.mk
include tb/checks.mk
include flow/flow.mk
include flow/top.mk
include flow/checks.mk

# hand-off views of both levels: the slice's final views first, since the
# top's layout takes them
views:
	$(MAKE) slice-final slice-views
	$(MAKE) top-final top-views

# every level from the checkout to GDS, the sign-off command on each, then
# the project's own checks of both levels together
# SIGNOFF_FLAGS takes --record after a change that moves the figures, or
# --release for the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
signoff: views
	signoff run signoff/ulysses_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ulysses_dir.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) flat-timing check-targets scan-check-final xcheck

clean:
	rm -rf $(BUILD)/*

# the test command of every landing
ci:
	scripts/ci_checks.sh
