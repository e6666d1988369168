# Implementation flow

.DEFAULT_GOAL := help
ROOT := $(abspath .)
BUILD := $(ROOT)/build

include flow/common/grades.mk
include tools/tools.mk
include flow/common/kit.mk
include flow/common/block.mk
include flow/bbfb_lane/lane.mk
-include flow/bbfb_core/core.mk
include tools/equiv.mk
-include scripts/checks.mk
-include scripts/targets.mk
-include scripts/placed.mk
-include scripts/ci.mk
-include scripts/handoff.mk
-include scripts/strip_usage.mk
-include scripts/decap_case.mk
-include tests/unit/table_bench.mk

.PHONY: help
help:
	@echo "targets: $(sort $(BLOCK_TARGETS))"
