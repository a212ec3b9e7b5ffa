# Ulysses-DIR build
BUILD ?= build
export BUILD

.PHONY: all model bench synth place views signoff ci clean
all: views

include tools/tools.mk
include tools/sim.mk
include model/model.mk
include tb/bench.mk
include tb/checks.mk
include flow/flow.mk
include flow/top.mk
include flow/checks.mk

clean:
	rm -rf $(BUILD)/*

# the test command of every landing
ci:
	scripts/ci_checks.sh
