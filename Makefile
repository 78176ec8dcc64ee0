# Rolling-guidance detail filter

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci

# Each area adds its checks to CI_TARGETS
CI_TARGETS :=

include $(sort $(wildcard mk/*.mk))

.PHONY: ci
ci: $(CI_TARGETS)
