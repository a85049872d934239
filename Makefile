# Mesh output packer: build, test and layout targets.
# Tool command lines live in tools/ (see tools/README.rst).

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include tools/tools.mk
-include model/model.mk

.PHONY: help
help:
	@echo "targets: bench test-bist test-probe model flow-part flow-top signoff ci"
