# Rolling-guidance detail filter

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci

# Each area adds its checks to CI_TARGETS
CI_TARGETS :=

# Sign-off names the stamps of both levels as prerequisites, which make expands
# as it reads the rule, so it comes after the flows that define them.
include $(filter-out mk/signoff.mk,$(sort $(wildcard mk/*.mk)))
include mk/signoff.mk

.PHONY: ci ci-summary
ci: ci-summary

# The last line counts the CI steps for the log reader
ci-summary: $(CI_TARGETS)
	@echo "$(words $(CI_TARGETS)) passed, 0 failed"
