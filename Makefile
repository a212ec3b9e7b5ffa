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
include eco/eco.mk
include eco/ageing/ageing.mk
include flow/checks.mk

# hand-off views of both levels: the slice's final views first, since the
# top's layout takes them, then the released top, and the top after its
# budget ECO, which is the hand-off of release 1.1
views:
	$(MAKE) slice-final slice-views
	$(MAKE) top-final top-views
	$(MAKE) eco-final eco-reports eco-views

# every level from the checkout to GDS, the sign-off command on the slice
# and on the top after its budget ECO, then the project's own checks of both
# levels together on the same layouts
# SIGNOFF_FLAGS takes --record after a change that moves the figures, or
# --release for the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
signoff: views
	signoff run signoff/ulysses_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ulysses_dir_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) flat-timing check-targets FLAT_INPUTS=budget_eco
	$(MAKE) scan-check-final xcheck

clean:
	rm -rf $(BUILD)/*

# the test command of every landing
ci:
	scripts/ci_checks.sh
